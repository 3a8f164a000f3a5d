`timescale 1ns / 1ps

module power_tb;

  localparam int CORES = 16;
  localparam int CLASSES = 10;
  localparam logic [15:0] FANOUT_BASE = 16'h0800;
  localparam logic [15:0] TICK_COUNT = 16'h1003;
  localparam logic [15:0] DELAY_DROPS = 16'h100A;
  localparam logic [15:0] POOL_OVERFLOW = 16'h100C;

  // delay of each source class; classes are used in turn, so the entries
  // take delays 1, 2, 3 and 4 in the ratio 4:3:2:1
  localparam int CLASS_DELAY [CLASSES] = '{1, 1, 1, 1, 2, 2, 2, 3, 3, 4};
  localparam int LONGEST_DELAY = 4;

  real clk_period = 8.696;
  int tick_cycles = 115000;
  int spikes_per_core = 0;
  int dma_active = 0;
  int warmup_ticks = 1;
  int window_ticks = 1;
  string dump = "";
  string dump_file = "power.saif";

  logic clk = 1'b0;
  logic dma_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic dma_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [15:0] core_spike_valid = '0;
  logic [255:0] core_spike_data = '0;
  wire [15:0] core_spike_ready;
  wire [15:0] core_event_valid;
  wire [255:0] core_event_data;
  logic [15:0] core_done = '0;
  wire [15:0] core_tick;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic [135:0] dma_eastbound_in = '0;
  logic [39:0] dma_westbound_in = '0;
  wire [135:0] dma_eastbound_out;
  wire [39:0] dma_westbound_out;
  wire [63:0] scan_out;

  spike_router dut (
    .clk(clk), .rst_n(rst_n),
    .core_spike_valid(core_spike_valid), .core_spike_data(core_spike_data), .core_spike_ready(core_spike_ready),
    .core_event_valid(core_event_valid), .core_event_data(core_event_data), .core_event_ready(16'hFFFF),
    .core_done(core_done), .core_tick(core_tick),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .dma_clk(dma_clk), .dma_rst_n(dma_rst_n),
    .dma_eastbound_in(dma_eastbound_in), .dma_eastbound_out(dma_eastbound_out),
    .dma_westbound_in(dma_westbound_in), .dma_westbound_out(dma_westbound_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(64'd0), .scan_out(scan_out)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL at %.3f ns: %s", $realtime, text);
  endtask

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #1.3;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #2.9;
    forever begin
      dma_clk = 1'b1;
      #5.0;
      dma_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #7.7;
    forever begin
      reg_clk = 1'b1;
      #20.0;
      reg_clk = 1'b0;
      #20.0;
    end
  end

  // register port host

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] rdata);
    int edges = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      edges++;
      if (edges > 100) begin
        fail($sformatf("no reg_ack for the access to %04h", address));
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  // tables: every core's neuron n of class n reads rows 2n and 2n+1, whose
  // four entries go to the four quadrants

  function automatic logic [20:0] entry(input int quadrant, input int core, input int class_index, input int slot);
    logic [15:0] event_value = 16'hA5C3 ^ 16'(class_index * 16'h1357) ^ 16'(slot * 16'h0F0F) ^ 16'(quadrant * 16'h2492);
    return {1'b1, 2'(quadrant), 2'(core), event_value};
  endfunction

  task automatic load_tables();
    for (int n = 0; n < CLASSES; n++) begin
      for (int half = 0; half < 2; half++) begin
        logic [56:0] row;
        row = '0;
        row[20:0] = entry(2 * half, n % 4, n, 0);
        row[41:21] = entry(2 * half + 1, (n + 1) % 4, n, 1);
        row[46:42] = 5'(CLASS_DELAY[n]);
        reg_write_word(FANOUT_BASE + 16'(2 * (2 * n + half)), row[31:0]);
        reg_write_word(FANOUT_BASE + 16'(2 * (2 * n + half) + 1), {7'd0, row[56:32]});
      end
    end
    for (int core = 0; core < CORES; core++) begin
      for (int n = 0; n < CLASSES; n++) begin
        reg_write_word(16'(64 * core + n), {6'd0, 10'd2, 10'(2 * n)});
      end
    end
  endtask

  // cores: spikes spread over the tick, done at a fixed cycle of it, every
  // event taken when offered; outputs are sampled at the falling edge, and a
  // transfer seen there happens at the next rising edge

  int tick = 0;
  int cycle_in_tick = 0;
  bit ticking = 1'b0;
  int tick_start_cycle = 0;
  longint cycle = 0;
  int sent [CORES];
  int spikes_in_tick = 0;
  int events_in_tick = 0;
  int due [int];
  int window_first_tick = 0;
  longint window_spikes = 0;
  longint window_events = 0;
  real window_start_ns = 0;
  real window_end_ns = 0;
  bit window_done = 1'b0;
  bit start_ticks = 1'b0;
  bit out_of_reset = 1'b0;
  bit started = 1'b0;
  logic [15:0] spike_taken = '0;
  logic [15:0] event_taken = '0;

  function automatic int spike_cycle(input int core, input int index);
    return 200 + (tick_cycles - 1000) * index / spikes_per_core + 37 * core;
  endfunction

  task automatic start_dump();
    $dumpfile(dump_file);
    $dumpvars(0, power_tb.dut);
    $display("power: toggle counts from %.3f ns into %s", $realtime, dump_file);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (out_of_reset) step_cores();
  end

  task automatic step_cores();

    // transfers at the rising edge just past
    for (int core = 0; core < CORES; core++) begin
      if (spike_taken[core]) begin
        int n = int'(core_spike_data[16 * core +: 6]);
        core_spike_valid[core] = 1'b0;
        sent[core]++;
        spikes_in_tick++;
        due[tick + CLASS_DELAY[n]] += 4;
      end
      if (event_taken[core]) events_in_tick++;
    end

    if (core_tick[0] === 1'b1) begin
      if (core_tick !== 16'hFFFF) fail($sformatf("core_tick %04h", core_tick));
      if (ticking && tick >= 1 && cycle - tick_start_cycle != tick_cycles)
        fail($sformatf("tick %0d lasted %0d cycles, not %0d", tick, cycle - tick_start_cycle, tick_cycles));
      if (events_in_tick != (due.exists(tick) ? due[tick] : 0))
        fail($sformatf("tick %0d delivered %0d events, %0d due", tick, events_in_tick, due.exists(tick) ? due[tick] : 0));
      if (tick >= window_first_tick && tick < window_first_tick + window_ticks) begin
        window_spikes += spikes_in_tick;
        window_events += events_in_tick;
      end
      tick++;
      ticking = 1'b1;
      tick_start_cycle = cycle;
      cycle_in_tick = 0;
      spikes_in_tick = 0;
      events_in_tick = 0;
      foreach (sent[core]) sent[core] = 0;
      if (tick == window_first_tick) begin
        window_start_ns = $realtime;
        if (dump == "start") start_dump();
      end
      if (tick == window_first_tick + window_ticks) begin
        window_end_ns = $realtime;
        window_done = 1'b1;
        if (dump == "end") start_dump();
      end
    end else begin
      cycle_in_tick++;
    end

    core_done = '0;
    if (start_ticks && !ticking && !started) begin
      core_done = '1;
      started = 1'b1;
    end
    if (ticking) begin
      if (tick >= 1 && tick <= window_first_tick + window_ticks) begin
        for (int core = 0; core < CORES; core++) begin
          if (!core_spike_valid[core] && sent[core] < spikes_per_core && cycle_in_tick >= spike_cycle(core, sent[core])) begin
            core_spike_valid[core] = 1'b1;
            core_spike_data[16 * core +: 16] = 16'((core + sent[core] + tick * spikes_per_core) % CLASSES);
          end
        end
      end
      if (cycle_in_tick == tick_cycles - 6) begin
        if (core_spike_valid !== '0) fail("a spike is still waiting at the end of the tick");
        core_done = '1;
      end
    end

    spike_taken = core_spike_valid & core_spike_ready;
    event_taken = core_event_valid;
  endtask

  // DMA bus: random words in every cycle when active, held at zero otherwise

  logic [135:0] east_sent [2];
  logic [39:0] west_sent [2];
  longint dma_checks = 0;
  bit dma_running = 1'b0;

  always @(negedge dma_clk) begin
    if (dma_running) begin
      if (dma_eastbound_out !== east_sent[1] || dma_westbound_out !== west_sent[1])
        fail("DMA output differs from its input two cycles before");
      dma_checks++;
    end
    east_sent[1] = east_sent[0];
    west_sent[1] = west_sent[0];
    if (dma_active != 0) begin
      for (int k = 0; k < 5; k++) dma_eastbound_in[32 * k +: 32] = $urandom;
      dma_westbound_in = {$urandom, $urandom};
    end
    east_sent[0] = dma_eastbound_in;
    west_sent[0] = dma_westbound_in;
  end

  // run

  initial begin
    logic [31:0] value;
    int overflow = 0;

    void'($value$plusargs("tick_cycles=%d", tick_cycles));
    void'($value$plusargs("spikes_per_core=%d", spikes_per_core));
    void'($value$plusargs("dma_active=%d", dma_active));
    void'($value$plusargs("warmup_ticks=%d", warmup_ticks));
    void'($value$plusargs("window_ticks=%d", window_ticks));
    void'($value$plusargs("dump=%s", dump));
    void'($value$plusargs("dump_file=%s", dump_file));
    window_first_tick = warmup_ticks + 1;
    if (spikes_per_core > 0 && warmup_ticks <= LONGEST_DELAY) fail("warm-up not longer than the longest delay");

    // every asynchronous reset falls once, since a flop behind a closed gate
    // keeps its start value until its reset falls
    #120;
    rst_n = 1'b0;
    dma_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #400;
    rst_n = 1'b1;
    dma_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge dma_clk);
    dma_running = 1'b1;
    out_of_reset = 1'b1;

    load_tables();

    // tick 0 ends as soon as the tables are loaded
    start_ticks = 1'b1;
    wait (window_done);
    repeat (10) @(negedge clk);

    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      reg_read_word(POOL_OVERFLOW + 16'(quadrant), value);
      overflow += int'(value);
    end
    reg_read_word(TICK_COUNT, value);
    if (value < 32'(window_first_tick + window_ticks)) fail($sformatf("TICK_COUNT %0d", value));
    reg_read_word(DELAY_DROPS, value);
    if (value != 0) fail($sformatf("DELAY_DROPS %0d", value));
    if (spikes_per_core > 0 && window_events == 0) fail("no event in the window");

    $display("FIGURE window_start_ns %.3f", window_start_ns);
    $display("FIGURE window_end_ns %.3f", window_end_ns);
    $display("FIGURE window_ticks %0d", window_ticks);
    $display("FIGURE window_first_tick %0d", window_first_tick);
    $display("FIGURE warmup_ticks %0d", warmup_ticks);
    $display("FIGURE tick_cycles %0d", tick_cycles);
    $display("FIGURE spikes_in_window %0d", window_spikes);
    $display("FIGURE entries_in_window %0d", window_spikes * 4);
    $display("FIGURE events_in_window %0d", window_events);
    $display("FIGURE pool_overflow %0d", overflow);
    $display("FIGURE dma_checks %0d", dma_checks);
    if (overflow != 0) fail($sformatf("POOL_OVERFLOW %0d", overflow));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real watchdog_ns = 20.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import router_pkg::*;

  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * QUAD_SCAN_CHAINS;
  localparam int RESET_REG_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_TICKS = 3;
  localparam int TIMEOUT_CYCLES = 400;

  // every input known from time 0, resets asserted
  logic                   clk = 1'b0;
  logic                   dma_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   dma_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [15:0]  core_spike_valid = '0;
  logic [255:0] core_spike_data = '0;
  logic [15:0]  core_spike_ready;
  logic [15:0]  core_event_valid;
  logic [255:0] core_event_data;
  logic [15:0]  core_event_ready = '1;
  logic [15:0]  core_done = '0;
  logic [15:0]  core_tick;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [135:0] dma_eastbound_in = '0;
  logic [135:0] dma_eastbound_out;
  logic [39:0]  dma_westbound_in = '0;
  logic [39:0]  dma_westbound_out;

  always #4.348 clk = ~clk;
  always #5.0 dma_clk = ~dma_clk;
  always #20.0 reg_clk = ~reg_clk;

  spike_router dut (
    .clk(clk),
    .rst_n(rst_n),
    .dma_clk(dma_clk),
    .dma_rst_n(dma_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_spike_valid(core_spike_valid),
    .core_spike_data(core_spike_data),
    .core_spike_ready(core_spike_ready),
    .core_event_valid(core_event_valid),
    .core_event_data(core_event_data),
    .core_event_ready(core_event_ready),
    .core_done(core_done),
    .core_tick(core_tick),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .dma_eastbound_in(dma_eastbound_in),
    .dma_eastbound_out(dma_eastbound_out),
    .dma_westbound_in(dma_westbound_in),
    .dma_westbound_out(dma_westbound_out)
  );

  // unknown outputs, reported once each and counted
  int unknown_count [string];
  int errors = 0;

  function automatic void unknown_seen(string name, logic [255:0] value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $error("%s is unknown at %t: %0h", name, $realtime, value);
    end
    unknown_count[name]++;
    errors++;
  endfunction

  // a reset acts at the second edge of its clock, and the ports start asserted
  int core_edges = 0;
  int dma_edges = 0;
  int reg_edges = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge dma_clk) dma_edges <= dma_edges + 1;
  always @(posedge reg_clk) reg_edges <= reg_edges + 1;

  always @(negedge clk) begin
    if (core_edges >= 2) begin
      if ($isunknown(core_spike_ready)) unknown_seen("core_spike_ready", core_spike_ready);
      if ($isunknown(core_event_valid)) unknown_seen("core_event_valid", core_event_valid);
      if ($isunknown(core_tick)) unknown_seen("core_tick", core_tick);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 2) begin
      if ($isunknown(reg_ack)) unknown_seen("reg_ack", reg_ack);
    end
  end

  always @(negedge dma_clk) begin
    if (dma_edges >= 2) begin
      if ($isunknown(dma_eastbound_out)) unknown_seen("dma_eastbound_out", dma_eastbound_out);
      if ($isunknown(dma_westbound_out)) unknown_seen("dma_westbound_out", dma_westbound_out);
    end
  end

  // known dma data once the dma reset is released
  always @(negedge dma_clk) begin
    if (dma_rst_n) begin
      dma_eastbound_in <= 136'({$urandom, $urandom, $urandom, $urandom, $urandom});
      dma_westbound_in <= 40'({$urandom, $urandom});
    end
  end

  // register port, four-phase; read data is checked while reg_ack is high
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $error("no reg_ack for the access to %h", address);
      errors++;
    end else if (!write && $isunknown(reg_rdata)) begin
      unknown_seen($sformatf("reg_rdata of register %h", address), reg_rdata);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $error("reg_ack stays high after the access to %h", address);
      errors++;
    end
  endtask

  task automatic write_fanout_row(input int row, input logic [56:0] data);
    register_access(1'b1, 16'h0800 + 16'(2 * row), data[31:0]);
    register_access(1'b1, 16'h0801 + 16'(2 * row), {7'd0, data[56:32]});
  endtask

  function automatic logic [20:0] entry(input int quadrant, input int core, input logic [15:0] event_value);
    return {1'b1, 2'(quadrant), 2'(core), event_value};
  endfunction

  // one spike from a core, held until it is taken
  task automatic send_spike(input int core, input logic [5:0] neuron);
    int waited;

    @(negedge clk);
    core_spike_data[16 * core +: 16] = {10'd0, neuron};
    core_spike_valid[core] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (core_spike_ready[core] !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (core_spike_ready[core] !== 1'b1) begin
      $error("the spike of core %0d is never taken", core);
      errors++;
    end
    @(negedge clk);
    core_spike_valid[core] = 1'b0;
    core_spike_data[16 * core +: 16] = '0;
  endtask

  // cores stall their events now and then, with known values
  always @(negedge clk) begin
    if (rst_n) begin
      core_event_ready <= 16'($urandom) | 16'($urandom);
    end
  end

  task automatic end_tick();
    int waited;

    @(negedge clk);
    core_done = '1;
    @(negedge clk);
    core_done = '0;
    waited = 0;
    while (core_tick[0] !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (core_tick[0] !== 1'b1) begin
      $error("the tick never advances");
      errors++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 1);
    void'($urandom(1));

    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    rst_n = 1'b1;
    dma_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // status, then two sources and their rows: core 0 neuron 0 to rows 0 and 1,
    // core 5 neuron 3 to row 2
    register_access(1'b0, 16'h1000, '0);
    register_access(1'b0, 16'h1001, '0);
    register_access(1'b1, 16'h0000, {12'd0, 10'd2, 10'd0});
    register_access(1'b1, 16'h0143, {12'd0, 10'd1, 10'd2});
    write_fanout_row(0, {10'd0, 5'd1, entry(3, 2, 16'h00a5), entry(0, 1, 16'h1234)});
    write_fanout_row(1, {10'd0, 5'd2, entry(1, 3, 16'h0f0f), entry(2, 0, 16'h5a5a)});
    write_fanout_row(2, {10'd0, 5'd1, 21'd0, entry(1, 0, 16'h0001)});
    register_access(1'b0, 16'h0000, '0);
    register_access(1'b0, 16'h0802, '0);

    for (int tick = 0; tick < TRAFFIC_TICKS; tick++) begin
      fork
        send_spike(0, 6'd0);
        send_spike(5, 6'd3);
      join
      repeat (20) @(negedge clk);
      end_tick();
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    register_access(1'b1, 16'h1010, '0);
    register_access(1'b0, 16'h1003, '0);
    register_access(1'b0, 16'h1004, '0);
    register_access(1'b0, 16'h1011, '0);
    register_access(1'b0, 16'h1012, '0);
    repeat (20) @(negedge clk);

    foreach (unknown_count[name]) begin
      $display("unknown %s in %0d samples", name, unknown_count[name]);
    end
    $display("checked %0d clk, %0d dma_clk and %0d reg_clk cycles", core_edges, dma_edges, reg_edges);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

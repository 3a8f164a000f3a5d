module register_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h5352_0002;
  localparam logic [15:0] INJECT = 16'h1002;
  localparam logic [15:0] TICK_COUNT = 16'h1003;
  localparam logic [15:0] PERF_SNAPSHOT = 16'h1010;
  localparam logic [15:0] PERF_ENTRIES = 16'h1011;
  localparam logic [15:0] PERF_CYCLES = 16'h1012;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic reg_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic reg_sync_rst_n;

  // a test may change the clk half period, and sets it back to nominal after
  localparam real CLK_HALF_NOMINAL = 4.348;

  real clk_half = CLK_HALF_NOMINAL;

  initial begin
    forever begin
      #clk_half clk = ~clk;
    end
  end

  // reg_clk wanders by up to 0.3 ns a half period to sweep its phase against clk
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #3.1;
    forever begin
      #(20.0 + (real'($urandom_range(600)) - 300.0) / 1000.0) reg_clk = ~reg_clk;
    end
  end

  reset_sync u_core_reset_sync (
    .clk(clk),
    .test_mode(1'b0),
    .rst_in_n(rst_pin_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .test_mode(1'b0),
    .rst_in_n(reg_rst_pin_n),
    .rst_out_n(reg_sync_rst_n)
  );

  // device under test
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        source_req;
  logic        source_write;
  logic [9:0]  source_index;
  logic [31:0] source_wdata;
  logic        source_done;
  logic [31:0] source_rdata;
  logic        fanout_req;
  logic        fanout_write;
  logic [9:0]  fanout_index;
  logic [63:0] fanout_wdata;
  logic        fanout_done;
  logic [63:0] fanout_rdata;

  logic [31:0] tick_count = '0;
  logic [31:0] entry_count;
  logic        spike_drop = 1'b0;
  logic        source_corrected = 1'b0;
  logic        source_uncorrectable = 1'b0;
  logic        range_drop = 1'b0;
  logic        fanout_corrected = 1'b0;
  logic        fanout_uncorrectable = 1'b0;
  logic [1:0]  delay_drops = 2'd0;
  logic [3:0]  pool_overflow = 4'd0;

  register_port dut (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_sync_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .source_req(source_req),
    .source_write(source_write),
    .source_index(source_index),
    .source_wdata(source_wdata),
    .source_done(source_done),
    .source_rdata(source_rdata),
    .fanout_req(fanout_req),
    .fanout_write(fanout_write),
    .fanout_index(fanout_index),
    .fanout_wdata(fanout_wdata),
    .fanout_done(fanout_done),
    .fanout_rdata(fanout_rdata),
    .tick_count(tick_count),
    .entry_count(entry_count),
    .spike_drop(spike_drop),
    .source_corrected(source_corrected),
    .source_uncorrectable(source_uncorrectable),
    .range_drop(range_drop),
    .fanout_corrected(fanout_corrected),
    .fanout_uncorrectable(fanout_uncorrectable),
    .delay_drops(delay_drops),
    .pool_overflow(pool_overflow)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0d ns: %s", $time, message);
  endfunction

  // table code from the Interface chapter
  function automatic logic [63:0] encode(logic [63:0] data, int check_count);
    logic [63:0] position;
    logic [63:0] codeword;
    logic [5:0]  check;
    int          data_count;
    int          k;

    position = '0;
    check = '0;
    data_count = (1 << check_count) - 1 - check_count;
    k = 0;
    for (int p = 1; p < (1 << check_count); p++) begin
      if ((p & (p - 1)) != 0) begin
        position[p] = data[k];
        k++;
      end
    end
    for (int i = 0; i < check_count; i++) begin
      for (int p = 1; p < (1 << check_count); p++) begin
        if (((p >> i) & 1) != 0) begin
          check[i] = check[i] ^ position[p];
        end
      end
    end
    codeword = '0;
    for (int i = 0; i < data_count; i++) begin
      codeword[i] = data[i];
    end
    for (int i = 0; i < check_count; i++) begin
      codeword[data_count + i] = check[i];
    end
    codeword[data_count + check_count] = ^codeword;
    return codeword;
  endfunction

  function automatic logic [31:0] source_codeword(logic [31:0] word);
    logic [63:0] full;
    full = encode({38'd0, word[25:0]}, 5);
    return full[31:0];
  endfunction

  function automatic logic [63:0] fanout_codeword(logic [31:0] low, logic [31:0] high);
    return encode({7'd0, high[24:0], low}, 6);
  endfunction

  // behavioural table responder
  logic [31:0] source_table [1024];
  logic [63:0] fanout_table [1024];
  int          source_writes = 0;
  int          fanout_writes = 0;
  logic [9:0]  last_source_index;
  logic [9:0]  last_fanout_index;
  bit          slow_table = 1'b0;
  bit          watch_fanout = 1'b0;
  logic [9:0]  watch_row;
  logic [63:0] watch_data;
  int          source_latency = 0;
  int          fanout_latency = 0;
  logic        source_pending = 1'b0;
  logic        fanout_pending = 1'b0;
  logic        source_held_write;
  logic [9:0]  source_held_index;
  logic [31:0] source_held_wdata;
  logic        fanout_held_write;
  logic [9:0]  fanout_held_index;
  logic [63:0] fanout_held_wdata;

  // nothing is judged before each reset has acted once
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_sync_rst_n === 1'b0) begin
      reg_reset_seen <= 1'b1;
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_done <= 1'b0;
      source_pending <= 1'b0;
    end else if (core_reset_seen) begin
      source_done <= 1'b0;
      if (source_req) begin
        if (source_pending) begin
          fail("source request while one is open");
        end
        source_pending <= 1'b1;
        source_latency <= slow_table ? $urandom_range(20, 60) : $urandom_range(3);
        source_held_write <= source_write;
        source_held_index <= source_index;
        source_held_wdata <= source_wdata;
      end else if (source_pending) begin
        if (source_write != source_held_write || source_index != source_held_index || source_wdata != source_held_wdata) begin
          fail("source request fields changed before done");
        end
        if (source_latency == 0) begin
          if (source_held_write) begin
            source_table[source_held_index] <= source_held_wdata;
            source_writes <= source_writes + 1;
            last_source_index <= source_held_index;
            source_rdata <= $urandom;
          end else begin
            source_rdata <= source_table[source_held_index];
          end
          source_done <= 1'b1;
          source_pending <= 1'b0;
        end else begin
          source_latency <= source_latency - 1;
        end
      end
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fanout_done <= 1'b0;
      fanout_pending <= 1'b0;
    end else if (core_reset_seen) begin
      fanout_done <= 1'b0;
      if (fanout_req) begin
        if (fanout_pending) begin
          fail("fan-out request while one is open");
        end
        fanout_pending <= 1'b1;
        fanout_latency <= slow_table ? $urandom_range(20, 60) : $urandom_range(3);
        fanout_held_write <= fanout_write;
        fanout_held_index <= fanout_index;
        fanout_held_wdata <= fanout_wdata;
      end else if (fanout_pending) begin
        if (fanout_write != fanout_held_write || fanout_index != fanout_held_index || fanout_wdata != fanout_held_wdata) begin
          fail("fan-out request fields changed before done");
        end
        if (fanout_latency == 0) begin
          if (fanout_held_write) begin
            if (watch_fanout && (fanout_held_index != watch_row || fanout_held_wdata !== watch_data)) begin
              fail($sformatf("row %0d written as %h, expected row %0d as %h", fanout_held_index, fanout_held_wdata, watch_row, watch_data));
            end
            fanout_table[fanout_held_index] <= fanout_held_wdata;
            fanout_writes <= fanout_writes + 1;
            last_fanout_index <= fanout_held_index;
            fanout_rdata <= {$urandom, $urandom};
          end else begin
            fanout_rdata <= fanout_table[fanout_held_index];
          end
          fanout_done <= 1'b1;
          fanout_pending <= 1'b0;
        end else begin
          fanout_latency <= fanout_latency - 1;
        end
      end
    end
  end

  // core cycle count, for the snapshot
  logic [31:0] bench_cycle;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bench_cycle <= '0;
    end else begin
      bench_cycle <= bench_cycle + 32'd1;
    end
  end

  assign entry_count = 32'd3 * bench_cycle + 32'd5;

  // handshake monitor
  logic monitor_ack = 1'b0;
  logic monitor_req = 1'b0;

  always @(posedge reg_clk) begin
    #1;
    if (reg_reset_seen && reg_sync_rst_n) begin
      if (reg_ack && !monitor_ack && !monitor_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && monitor_ack && monitor_req) begin
        fail("reg_ack fell while reg_req was high");
      end
    end else if (reg_reset_seen && reg_ack) begin
      fail("reg_ack high in register-port reset");
    end
    monitor_ack = reg_ack;
    monitor_req = reg_req;
  end

  // An acknowledged access is complete and the next one starts only after
  // reg_ack falls, so no table request may start while reg_ack is high.
  logic table_request_seen = 1'b0;

  always @(posedge clk) begin
    if ((source_req || fanout_req) && !table_request_seen && reg_ack === 1'b1) begin
      fail("table request while reg_ack is high");
    end
    table_request_seen <= source_req || fanout_req;
  end

  // times that the reset sweeps judge by
  realtime ack_rise_time = 0.0;
  realtime core_reset_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
  end

  // host
  int latency_min = 1000;
  int latency_max = 0;
  bit check_latency = 1'b1;

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge reg_clk);
    access_now(write, addr, wdata, rdata);
  endtask

  // request raised at the current falling reg_clk edge
  task automatic access_now(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no reg_ack for address %h", addr));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    if (check_latency) begin
      if (cycles < 4 || cycles > 8) begin
        fail($sformatf("access to %h took %0d reg_clk cycles", addr, cycles));
      end
      latency_min = cycles < latency_min ? cycles : latency_min;
      latency_max = cycles > latency_max ? cycles : latency_max;
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(1));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    cycles = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 200) begin
        fail("reg_ack stuck high");
        break;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, value, addr, expected));
    end
  endtask

  task automatic write_fanout_row(input logic [9:0] row, input logic [31:0] low, input logic [31:0] high);
    write_register(16'h0800 + {5'd0, row, 1'b0}, low);
    write_register(16'h0800 + {5'd0, row, 1'b1}, high);
  endtask

  // counters in address order, 0x100B aside
  function automatic logic [15:0] counter_address(int i);
    return i < 7 ? 16'h1004 + 16'(i) : 16'h1005 + 16'(i);
  endfunction

  task automatic pulse_counter(input int i, input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      case (i)
        0: spike_drop = 1'b1;
        1: source_corrected = 1'b1;
        2: source_uncorrectable = 1'b1;
        3: range_drop = 1'b1;
        4: fanout_corrected = 1'b1;
        5: fanout_uncorrectable = 1'b1;
        6: delay_drops = 2'd1;
        default: pool_overflow[i - 7] = 1'b1;
      endcase
      @(negedge clk);
      spike_drop = 1'b0;
      source_corrected = 1'b0;
      source_uncorrectable = 1'b0;
      range_drop = 1'b0;
      fanout_corrected = 1'b0;
      fanout_uncorrectable = 1'b0;
      delay_drops = 2'd0;
      pool_overflow = 4'd0;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_pin_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    @(negedge reg_clk);
    reg_rst_pin_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_pin_n = 1'b1;
  endtask

  // access that tolerates a reset: the host holds the request until reg_ack
  task automatic hold_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    bit saved;
    saved = check_latency;
    check_latency = 1'b0;
    access(write, addr, wdata, rdata);
    check_latency = saved;
  endtask

  // core reset around the acknowledge of a held request
  typedef enum int {
    INJECT_WRITE,
    SNAPSHOT_WRITE,
    COUNTER_CLEAR,
    ID_THEN_CONFIG,
    ID_THEN_INJECT,
    SOURCE_WRITE
  } sweep_kind_t;

  localparam logic [31:0] INJECT_BOTH = 32'h0000_515C;
  localparam logic [31:0] INJECT_FLIPS = 32'h1002_0000;
  localparam logic [15:0] RANGE_DROPS = 16'h1007;

  int sweep_trials = 0;
  int sweep_failures [6];
  int offset_trials [int];

  // The reset pin falls at the falling clk edge lead + 1 after the first
  // request rises, so the reset can take effect before or after the
  // acknowledge. The host keeps the
  // request for hold reg_clk cycles after it sees reg_ack, and at least until
  // the reset has taken effect, then makes the second access as soon as
  // reg_ack is low.
  task automatic reset_near_ack(input sweep_kind_t kind, input int lead, input int length, input int hold);
    logic        first_write;
    logic [15:0] first_addr;
    logic [31:0] first_wdata;
    logic [31:0] first_rdata;
    logic [31:0] second_rdata;
    logic [31:0] snapshot_cycles;
    logic [31:0] snapshot_entries;
    logic [31:0] cycles_at_stop;
    logic [31:0] stored;
    logic [31:0] source_word;
    logic [9:0]  index;
    realtime     raise_time;
    realtime     seen_time;
    realtime     rise_time;
    bit          complete;
    int          offset;
    int          cycles;
    int          errors_before;
    string       trial;

    errors_before = errors;
    first_write = 1'b1;
    first_wdata = $urandom;
    case (kind)
      INJECT_WRITE: begin
        first_addr = INJECT;
        first_wdata = INJECT_BOTH;
      end
      SNAPSHOT_WRITE: begin
        first_addr = PERF_SNAPSHOT;
      end
      COUNTER_CLEAR: begin
        first_addr = RANGE_DROPS;
        @(negedge clk);
        range_drop = 1'b1;
      end
      SOURCE_WRITE: begin
        index = 10'($urandom);
        first_addr = {6'd0, index};
      end
      default: begin
        first_write = 1'b0;
        first_addr = 16'h1000;
      end
    endcase

    // first access, with the core reset timed from its request
    @(negedge reg_clk);
    reg_write = first_write;
    reg_addr = first_addr;
    reg_wdata = first_wdata;
    reg_req = 1'b1;
    raise_time = $realtime;
    fork
      begin
        repeat (lead) @(negedge clk);
        core_reset(length);
      end
    join_none
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("no reg_ack for address %h under a core reset", first_addr));
        break;
      end
    end while (!reg_ack);
    seen_time = $realtime;
    rise_time = ack_rise_time;
    first_rdata = reg_rdata;

    repeat (hold) @(negedge reg_clk);
    while (core_reset_time < raise_time) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(1));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    cycles = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 400) begin
        fail("reg_ack stuck high after a core reset");
        break;
      end
    end

    // An access whose reg_ack rose before the reset took effect is complete.
    // Any other may be carried out again or keep its result from before.
    complete = rise_time < core_reset_time;
    offset = int'($floor((core_reset_time - seen_time) / (2.0 * clk_half)));
    trial = $sformatf("clk %0.3f ns, reset pin falling at clk edge %0d after the request, in effect at %0d clk cycles from the acknowledge for %0d cycles, request held %0d reg_clk cycles", 2.0 * clk_half, lead + 1, offset, length, hold);

    // second access at once, then the state left behind
    case (kind)
      INJECT_WRITE: begin
        access_now(1'b0, INJECT, 32'd0, second_rdata);
        if (complete && second_rdata !== 32'd0) begin
          fail($sformatf("INJECT read %h after the core reset, expected 0 (%s)", second_rdata, trial));
        end else if (second_rdata !== 32'd0 && second_rdata !== INJECT_BOTH) begin
          fail($sformatf("INJECT read %h after the core reset, expected 0 or %h (%s)", second_rdata, INJECT_BOTH, trial));
        end
        index = 10'($urandom);
        source_word = $urandom;
        write_register({6'd0, index}, source_word);
        stored = source_codeword(source_word) ^ (!complete && second_rdata === INJECT_BOTH ? INJECT_FLIPS : 32'd0);
        if (source_table[index] !== stored) begin
          fail($sformatf("source %0d stored %h after the core reset, expected %h (%s)", index, source_table[index], stored, trial));
        end
      end
      SNAPSHOT_WRITE: begin
        access_now(1'b0, PERF_CYCLES, 32'd0, snapshot_cycles);
        access(1'b0, PERF_ENTRIES, 32'd0, snapshot_entries);
        if (complete && (snapshot_cycles !== 32'd0 || snapshot_entries !== 32'd0)) begin
          fail($sformatf("PERF_CYCLES %0d and PERF_ENTRIES %0d after the core reset, expected 0 (%s)", snapshot_cycles, snapshot_entries, trial));
        end else if (snapshot_cycles === 32'd0 && snapshot_entries !== 32'd0) begin
          fail($sformatf("PERF_ENTRIES %0d with PERF_CYCLES 0 after the core reset (%s)", snapshot_entries, trial));
        end else if (snapshot_cycles !== 32'd0 && (snapshot_cycles > bench_cycle || snapshot_entries !== 32'd3 * snapshot_cycles + 32'd5)) begin
          fail($sformatf("PERF_CYCLES %0d and PERF_ENTRIES %0d not from one cycle since the core reset (%s)", snapshot_cycles, snapshot_entries, trial));
        end
      end
      COUNTER_CLEAR: begin
        access_now(1'b0, RANGE_DROPS, 32'd0, second_rdata);
        @(negedge clk);
        range_drop = 1'b0;
        cycles_at_stop = bench_cycle;
        repeat (4) @(negedge clk);
        access(1'b0, RANGE_DROPS, 32'd0, second_rdata);
        if (second_rdata > cycles_at_stop || (complete && second_rdata + 32'd2 < cycles_at_stop)) begin
          fail($sformatf("RANGE_DROPS %0d after pulses in each of %0d cycles since the core reset (%s)", second_rdata, cycles_at_stop, trial));
        end
      end
      ID_THEN_CONFIG: begin
        access_now(1'b0, 16'h1001, 32'd0, second_rdata);
        if (first_rdata !== ID_VALUE) begin
          fail($sformatf("ID read %h under the core reset (%s)", first_rdata, trial));
        end
        if (second_rdata !== 32'(router_pkg::SLOT_COUNT)) begin
          fail($sformatf("CONFIG read %h after a held ID read, expected %h (%s)", second_rdata, 32'(router_pkg::SLOT_COUNT), trial));
        end
      end
      SOURCE_WRITE: begin
        access_now(1'b0, first_addr, 32'd0, second_rdata);
        if (second_rdata !== source_codeword(first_wdata)) begin
          fail($sformatf("source %0d read %h after a write under the core reset, expected %h (%s)", index, second_rdata, source_codeword(first_wdata), trial));
        end
      end
      default: begin
        access_now(1'b1, INJECT, INJECT_BOTH, second_rdata);
        access(1'b0, INJECT, 32'd0, second_rdata);
        if (first_rdata !== ID_VALUE) begin
          fail($sformatf("ID read %h under the core reset (%s)", first_rdata, trial));
        end
        if (second_rdata !== INJECT_BOTH) begin
          fail($sformatf("INJECT read %h just after its write was acknowledged, expected %h (%s)", second_rdata, INJECT_BOTH, trial));
        end
        write_register(INJECT, 32'd0);
      end
    endcase
    wait fork;

    sweep_trials++;
    if (offset_trials.exists(offset)) begin
      offset_trials[offset]++;
    end else begin
      offset_trials[offset] = 1;
    end

    // let a stray access end before the next trial
    if (errors != errors_before) begin
      sweep_failures[kind]++;
      repeat (100) @(negedge reg_clk);
    end
  endtask

  // every kind, reset length and hold at one clk period
  task automatic sweep_reset_near_ack(input real half, input int lead_first, input int lead_last, input int read_hold_first, input int read_hold_last, input int offset_first, input int offset_last);
    int    earliest;
    string spread;

    repeat (10) @(negedge clk);
    clk_half = half;
    repeat (10) @(negedge clk);
    sweep_trials = 0;
    sweep_failures = '{default: 0};
    offset_trials.delete();

    for (int lead = lead_first; lead <= lead_last; lead++) begin
      for (int length = 2; length <= 4; length++) begin
        for (int hold = 1; hold <= 6; hold++) begin
          reset_near_ack(INJECT_WRITE, lead, length, hold);
          reset_near_ack(SNAPSHOT_WRITE, lead, length, hold);
          reset_near_ack(COUNTER_CLEAR, lead, length, hold);
          reset_near_ack(SOURCE_WRITE, lead, length, hold);
        end
        for (int hold = read_hold_first; hold <= read_hold_last; hold++) begin
          reset_near_ack(ID_THEN_CONFIG, lead, length, hold);
          reset_near_ack(ID_THEN_INJECT, lead, length, hold);
        end
      end
    end

    spread = "";
    foreach (offset_trials[offset]) begin
      spread = {spread, $sformatf(" %0d:%0d", offset, offset_trials[offset])};
    end
    $display("reset sweep at clk %0.3f ns: %0d trials, failing: INJECT write %0d, PERF_SNAPSHOT write %0d, counter clear %0d, ID then CONFIG %0d, ID then INJECT %0d, source write %0d", 2.0 * half, sweep_trials, sweep_failures[INJECT_WRITE], sweep_failures[SNAPSHOT_WRITE], sweep_failures[COUNTER_CLEAR], sweep_failures[ID_THEN_CONFIG], sweep_failures[ID_THEN_INJECT], sweep_failures[SOURCE_WRITE]);
    $display("trials by clk cycles from the acknowledge to the reset:%s", spread);
    for (int offset = offset_first; offset <= offset_last; offset++) begin
      if (!offset_trials.exists(offset)) begin
        fail($sformatf("reset sweep at clk %0.3f ns never took effect %0d clk cycles from the acknowledge", 2.0 * half, offset));
      end
    end
    if (!offset_trials.first(earliest) || earliest >= offset_first) begin
      fail($sformatf("reset sweep at clk %0.3f ns never took effect before %0d clk cycles from the acknowledge", 2.0 * half, offset_first));
    end

    repeat (10) @(negedge clk);
    clk_half = CLK_HALF_NOMINAL;
    repeat (10) @(negedge clk);
    write_register(INJECT, 32'd0);
    write_register(RANGE_DROPS, 32'd0);
  endtask

  // Register-port reset that cuts a source write, and a new source write raised
  // at the first edge after the reset ends. The new write must be carried out
  // and acknowledged, never acknowledged with the result of the cut write, and
  // the cut write is carried out whole or not at all. The rule holds while the
  // reset is in effect for more than four clk periods (Interface, Resets).
  int cut_trials = 0;
  int cut_before_ack = 0;
  int cut_failures = 0;

  task automatic cut_then_request(input int lead, input int length);
    logic [9:0]  cut_index;
    logic [9:0]  new_index;
    logic [31:0] cut_word;
    logic [31:0] new_word;
    logic [31:0] cut_before;
    logic [31:0] value;
    int          writes_start;
    int          errors_before;
    int          cycles;
    bit          acknowledged;

    errors_before = errors;
    cut_index = 10'($urandom);
    new_index = cut_index ^ 10'h155;
    cut_word = $urandom;
    new_word = $urandom;
    cut_before = source_table[cut_index];
    writes_start = source_writes;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = {6'd0, cut_index};
    reg_wdata = cut_word;
    reg_req = 1'b1;
    repeat (lead) @(negedge reg_clk);
    reg_rst_pin_n = 1'b0;
    acknowledged = 1'b0;
    fork
      begin
        repeat (length) @(negedge reg_clk);
        reg_rst_pin_n = 1'b1;
      end
      begin
        wait (!reg_sync_rst_n);
        // the reset takes effect at a rising edge, and reg_ack is sampled
        // just before it
        acknowledged = monitor_ack;
      end
    join
    reg_req = 1'b0;
    wait (reg_sync_rst_n);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = {6'd0, new_index};
    reg_wdata = new_word;
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles <= 200) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the source write raised after a register-port reset (reset pin falling %0d reg_clk cycles after the request, for %0d cycles, clk %0.3f ns)", lead, length, 2.0 * clk_half));
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(1));
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    while (reg_ack) begin
      @(negedge reg_clk);
    end
    repeat (4) @(negedge reg_clk);
    if (source_table[new_index] !== source_codeword(new_word)) begin
      fail($sformatf("source write after a register-port reset not carried out: word %0d holds %h, expected %h (reset pin falling %0d reg_clk cycles after the request, for %0d cycles, clk %0.3f ns)", new_index, source_table[new_index], source_codeword(new_word), lead, length, 2.0 * clk_half));
    end
    if (source_table[cut_index] !== cut_before && source_table[cut_index] !== source_codeword(cut_word)) begin
      fail($sformatf("source write cut by a register-port reset left word %0d as %h", cut_index, source_table[cut_index]));
    end
    if (source_writes - writes_start > 2) begin
      fail($sformatf("%0d source writes for two requests around a register-port reset", source_writes - writes_start));
    end
    expect_read({6'd0, new_index}, source_codeword(new_word), "source word written after a register-port reset");
    cut_trials++;
    if (!acknowledged) begin
      cut_before_ack++;
    end
    if (errors != errors_before) begin
      cut_failures++;
    end
  endtask

  task automatic sweep_cut_then_request(input real half, input int length);
    repeat (10) @(negedge clk);
    clk_half = half;
    repeat (10) @(negedge clk);
    cut_trials = 0;
    cut_before_ack = 0;
    cut_failures = 0;
    for (int lead = 0; lead <= 5; lead++) begin
      for (int n = 0; n < 8; n++) begin
        cut_then_request(lead, length);
      end
    end
    $display("register-port reset of %0d reg_clk cycles at clk %0.3f ns: %0d trials, %0d cut before reg_ack, %0d failing", length, 2.0 * half, cut_trials, cut_before_ack, cut_failures);
    if (cut_before_ack == 0) begin
      fail($sformatf("register-port reset sweep at clk %0.3f ns never cut an access before its reg_ack", 2.0 * half));
    end
    repeat (10) @(negedge clk);
    clk_half = CLK_HALF_NOMINAL;
    repeat (10) @(negedge clk);
  endtask

  // tests
  logic [31:0] value;
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] word;
  logic [63:0] row_word;
  logic [31:0] entries;
  logic [31:0] cycles_seen;
  logic [31:0] cycle_before;
  int          writes_before;
  int          counts [11];
  logic        reset_done;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #100;
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    repeat (30) @(negedge clk);

    // identification
    expect_read(16'h1000, ID_VALUE, "ID");
    expect_read(16'h1001, 32'(router_pkg::SLOT_COUNT), "CONFIG");

    // unmapped and read-only addresses
    expect_read(16'h0400, 32'd0, "unmapped");
    expect_read(16'h07FF, 32'd0, "unmapped");
    expect_read(16'h100B, 32'd0, "unmapped");
    expect_read(PERF_SNAPSHOT, 32'd0, "write-only");
    expect_read(16'h1013, 32'd0, "unmapped");
    expect_read(16'h101F, 32'd0, "unmapped");
    expect_read(16'h1020, 32'd0, "unmapped");
    expect_read(16'h2000, 32'd0, "unmapped");
    expect_read(16'hFFFF, 32'd0, "unmapped");
    writes_before = source_writes + fanout_writes;
    write_register(16'h0400, 32'hFFFF_FFFF);
    write_register(16'h1000, 32'h0);
    write_register(16'h1001, 32'h0);
    write_register(16'h100B, 32'hFFFF_FFFF);
    write_register(16'h1013, 32'hFFFF_FFFF);
    write_register(16'hFFFF, 32'hFFFF_FFFF);
    expect_read(16'h1000, ID_VALUE, "ID after write");
    expect_read(16'h1001, 32'(router_pkg::SLOT_COUNT), "CONFIG after write");
    expect_read(INJECT, 32'd0, "INJECT after unmapped writes");
    if (source_writes + fanout_writes != writes_before) begin
      fail("unmapped write reached a table");
    end

    // source table
    for (int n = 0; n < 12; n++) begin
      logic [9:0] index;
      index = n < 2 ? 10'(n * 1023) : 10'($urandom);
      word = $urandom;
      writes_before = source_writes;
      write_register({6'd0, index}, word);
      if (source_writes != writes_before + 1 || last_source_index != index) begin
        fail($sformatf("source write %0d not seen at the table", index));
      end
      if (source_table[index] !== source_codeword(word)) begin
        fail($sformatf("source %0d stored %h, expected %h", index, source_table[index], source_codeword(word)));
      end
      expect_read({6'd0, index}, source_codeword(word), "source read");
    end

    // fan-out table and staging
    for (int n = 0; n < 12; n++) begin
      logic [9:0] row;
      row = n < 4 ? 10'(n * 341) : 10'($urandom);
      low = $urandom;
      high = $urandom;
      writes_before = fanout_writes;
      write_register(16'h0800 + {5'd0, row, 1'b0}, low);
      if (fanout_writes != writes_before) begin
        fail("even fan-out write reached the table");
      end
      write_register(16'h0800 + {5'd0, row, 1'b1}, high);
      if (fanout_writes != writes_before + 1 || last_fanout_index != row) begin
        fail($sformatf("fan-out row %0d not written", row));
      end
      row_word = fanout_codeword(low, high);
      if (fanout_table[row] !== row_word) begin
        fail($sformatf("row %0d stored %h, expected %h", row, fanout_table[row], row_word));
      end
      expect_read(16'h0800 + {5'd0, row, 1'b0}, row_word[31:0], "fan-out low read");
      expect_read(16'h0800 + {5'd0, row, 1'b1}, row_word[63:32], "fan-out high read");
    end

    // staged word is reused by a second odd write
    write_register(16'h0810, 32'hA5A5_0F0F);
    write_register(16'h0811, 32'h0000_1234);
    write_register(16'h0813, 32'h0155_4321);
    if (fanout_table[9] !== fanout_codeword(32'hA5A5_0F0F, 32'h0155_4321)) begin
      fail("second odd write did not reuse the staged word");
    end

    // injection
    write_register(16'h0123, $urandom);
    write_register(INJECT, 32'hFFFF_FFFF);
    expect_read(INJECT, 32'h0000_7F7F, "INJECT reserved bits");
    write_register(INJECT, {17'd0, 1'b1, 6'd40, 1'b0, 1'b1, 6'd3});
    expect_read(INJECT, {17'd0, 1'b1, 6'd40, 1'b0, 1'b1, 6'd3}, "INJECT readback");
    expect_read(16'h0123, source_table[10'h123], "source read with INJECT armed");
    expect_read(INJECT, {17'd0, 1'b1, 6'd40, 1'b0, 1'b1, 6'd3}, "INJECT kept over a read");
    word = $urandom;
    write_register(16'h0123, word);
    if (source_table[10'h123] !== (source_codeword(word) ^ 32'h0000_0008)) begin
      fail($sformatf("source injection: stored %h, expected %h", source_table[10'h123], source_codeword(word) ^ 32'h8));
    end
    expect_read(INJECT, 32'd0, "INJECT cleared after a source write");
    write_register(16'h0124, word);
    if (source_table[10'h124] !== source_codeword(word)) begin
      fail("injection applied to a second write");
    end

    write_register(INJECT, {17'd0, 1'b1, 6'd60, 1'b0, 1'b1, 6'd5});
    low = $urandom;
    high = $urandom;
    write_register(16'h0900, low);
    expect_read(INJECT, {17'd0, 1'b1, 6'd60, 1'b0, 1'b1, 6'd5}, "INJECT kept over an even write");
    write_register(16'h0901, high);
    row_word = fanout_codeword(low, high) ^ (64'd1 << 60) ^ (64'd1 << 5);
    if (fanout_table[10'h080] !== row_word) begin
      fail($sformatf("fan-out injection: stored %h, expected %h", fanout_table[10'h080], row_word));
    end
    expect_read(INJECT, 32'd0, "INJECT cleared after a fan-out write");

    write_register(INJECT, {17'd0, 1'b1, 6'd17, 1'b0, 1'b1, 6'd17});
    write_register(16'h0125, word);
    if (source_table[10'h125] !== (source_codeword(word) ^ 32'h0002_0000)) begin
      fail("equal injection bits did not give a single flip");
    end
    write_register(INJECT, {17'd0, 1'b0, 6'd2, 1'b0, 1'b0, 6'd1});
    write_register(16'h0126, word);
    if (source_table[10'h126] !== source_codeword(word)) begin
      fail("disabled injection bits flipped the word");
    end

    // counters
    for (int i = 0; i < 11; i++) begin
      counts[i] = $urandom_range(1, 40);
      pulse_counter(i, counts[i]);
      repeat (4) @(negedge clk);
      for (int j = 0; j < 11; j++) begin
        expect_read(counter_address(j), j <= i ? 32'(counts[j]) : 32'd0, $sformatf("counter %0d after pulses on %0d", j, i));
      end
    end
    @(negedge clk);
    delay_drops = 2'd2;
    @(negedge clk);
    delay_drops = 2'd1;
    @(negedge clk);
    delay_drops = 2'd2;
    @(negedge clk);
    delay_drops = 2'd0;
    repeat (4) @(negedge clk);
    expect_read(16'h100A, 32'(counts[6] + 5), "DELAY_DROPS adding 2");
    @(negedge clk);
    pool_overflow = 4'b1111;
    spike_drop = 1'b1;
    range_drop = 1'b1;
    @(negedge clk);
    pool_overflow = 4'b0000;
    spike_drop = 1'b0;
    range_drop = 1'b0;
    repeat (4) @(negedge clk);
    for (int q = 0; q < 4; q++) begin
      expect_read(16'h100C + 16'(q), 32'(counts[7 + q] + 1), "POOL_OVERFLOW with all four at once");
    end
    expect_read(16'h1004, 32'(counts[0] + 1), "SPIKE_DROPS");
    expect_read(16'h100B, 32'd0, "unmapped between the counters");
    expect_read(16'h1013, 32'd0, "unmapped after the snapshot registers");
    for (int i = 0; i < 11; i++) begin
      write_register(counter_address(i), $urandom);
      expect_read(counter_address(i), 32'd0, "counter after clearing write");
    end

    // a clear under a steady stream of pulses restarts the count
    @(negedge clk);
    spike_drop = 1'b1;
    repeat (200) @(negedge clk);
    write_register(16'h1004, 32'd0);
    access(1'b0, 16'h1004, 32'd0, value);
    @(negedge clk);
    spike_drop = 1'b0;
    if (value == 0 || value > 80) begin
      fail($sformatf("SPIKE_DROPS read %0d soon after a clear under steady pulses", value));
    end
    write_register(16'h1004, 32'd0);

    // saturation
    @(negedge clk);
    spike_drop = 1'b1;
    delay_drops = 2'd2;
    repeat (65540) @(negedge clk);
    spike_drop = 1'b0;
    delay_drops = 2'd0;
    repeat (4) @(negedge clk);
    expect_read(16'h1004, 32'h0000_FFFF, "SPIKE_DROPS saturated");
    expect_read(16'h100A, 32'h0000_FFFF, "DELAY_DROPS saturated");
    pulse_counter(0, 3);
    repeat (4) @(negedge clk);
    expect_read(16'h1004, 32'h0000_FFFF, "SPIKE_DROPS stays saturated");
    write_register(16'h1004, 32'd0);
    write_register(16'h100A, 32'd0);
    expect_read(16'h1004, 32'd0, "SPIKE_DROPS cleared from saturation");

    // tick count
    for (int n = 0; n < 4; n++) begin
      tick_count = $urandom;
      expect_read(TICK_COUNT, tick_count, "TICK_COUNT");
    end

    // performance snapshot
    expect_read(PERF_ENTRIES, 32'd0, "PERF_ENTRIES before a snapshot");
    expect_read(PERF_CYCLES, 32'd0, "PERF_CYCLES before a snapshot");
    for (int n = 0; n < 3; n++) begin
      cycle_before = bench_cycle;
      write_register(PERF_SNAPSHOT, $urandom);
      access(1'b0, PERF_CYCLES, 32'd0, cycles_seen);
      access(1'b0, PERF_ENTRIES, 32'd0, entries);
      if (cycles_seen < cycle_before || cycles_seen > bench_cycle) begin
        fail($sformatf("PERF_CYCLES %0d outside %0d to %0d", cycles_seen, cycle_before, bench_cycle));
      end
      if (entries != 32'd3 * cycles_seen + 32'd5) begin
        fail($sformatf("PERF_ENTRIES %0d and PERF_CYCLES %0d not from one cycle", entries, cycles_seen));
      end
      write_register(PERF_ENTRIES, 32'd0);
      expect_read(PERF_ENTRIES, entries, "PERF_ENTRIES is read-only");
      repeat ($urandom_range(50, 500)) @(negedge clk);
    end

    // register-port reset in the middle of a fan-out row write, at every phase
    $display("latency %0d to %0d reg_clk cycles", latency_min, latency_max);
    write_register(16'h0077, 32'h0123_4567);
    for (int n = 0; n < 40; n++) begin
      logic [9:0] row;
      logic [63:0] old_row;
      logic [63:0] new_row;
      int delay;
      bit keep_request;
      row = 10'($urandom);
      low = $urandom;
      high = $urandom;
      old_row = fanout_table[row];
      new_row = fanout_codeword(low, high);
      write_register(16'h0800 + {5'd0, row, 1'b0}, low);
      writes_before = fanout_writes;
      delay = n % 10;
      keep_request = n % 3 == 0;
      slow_table = n % 4 >= 2;
      watch_row = row;
      watch_data = new_row;
      watch_fanout = 1'b1;
      @(negedge reg_clk);
      reg_write = 1'b1;
      reg_addr = 16'h0800 + {5'd0, row, 1'b1};
      reg_wdata = high;
      reg_req = 1'b1;
      reset_done = 1'b0;
      fork
        begin
          repeat (delay) @(posedge reg_clk);
          #($urandom_range(39000) * 1ps);
          reg_rst_pin_n = 1'b0;
          repeat ($urandom_range(1, 3)) @(posedge reg_clk);
          #($urandom_range(39000) * 1ps);
          reg_rst_pin_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none
      for (int cycles = 0; cycles < 200; cycles++) begin
        @(negedge reg_clk);
        if (reg_ack || (!keep_request && !reg_sync_rst_n)) begin
          break;
        end
      end
      reg_req = 1'b0;
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
      wait (reset_done);
      wait (reg_rst_pin_n && reg_sync_rst_n && !reg_ack);

      // a read at once after the reset must return its own data, in the usual
      // time unless the table is still busy with the write
      check_latency = !slow_table;
      slow_table = 1'b0;
      watch_fanout = 1'b0;
      expect_read(16'h0077, source_codeword(32'h0123_4567), "first read after register-port reset");
      check_latency = 1'b1;
      if (fanout_writes > writes_before + (keep_request ? 2 : 1)) begin
        fail($sformatf("row %0d written %0d times", row, fanout_writes - writes_before));
      end
      if (fanout_table[row] !== old_row && fanout_table[row] !== new_row) begin
        fail($sformatf("register-port reset left row %0d as %h", row, fanout_table[row]));
      end
      if (keep_request && fanout_table[row] !== new_row) begin
        fail($sformatf("held request not carried out after register-port reset, row %0d", row));
      end
    end

    // core reset in the middle of accesses: each is carried out again
    for (int n = 0; n < 30; n++) begin
      logic [9:0] row;
      int delay;
      int kind;
      row = 10'($urandom);
      low = $urandom;
      high = $urandom;
      word = $urandom;
      kind = n % 3;
      slow_table = n % 4 >= 2;
      if (kind == 0) begin
        write_register(16'h0800 + {5'd0, row, 1'b0}, low);
      end
      writes_before = fanout_writes + source_writes;
      delay = n % 10;
      fork
        begin
          case (kind)
            0: hold_access(1'b1, 16'h0800 + {5'd0, row, 1'b1}, high, value);
            1: hold_access(1'b1, {6'd0, row}, word, value);
            default: hold_access(1'b0, 16'h1000, 32'd0, value);
          endcase
        end
        begin
          repeat (delay) @(posedge reg_clk);
          #($urandom_range(39000) * 1ps);
          rst_pin_n = 1'b0;
          repeat ($urandom_range(1, 6)) @(posedge clk);
          #($urandom_range(8000) * 1ps);
          rst_pin_n = 1'b1;
        end
      join
      slow_table = 1'b0;
      case (kind)
        0: begin
          if (fanout_table[row] !== fanout_codeword(low, high)) begin
            fail($sformatf("core reset: row %0d is %h", row, fanout_table[row]));
          end
        end
        1: begin
          if (source_table[row] !== source_codeword(word)) begin
            fail($sformatf("core reset: source %0d is %h", row, source_table[row]));
          end
        end
        default: begin
          if (value !== ID_VALUE) begin
            fail($sformatf("core reset: ID read %h", value));
          end
        end
      endcase
      if (kind != 2 && fanout_writes + source_writes == writes_before) begin
        fail("core reset: write never reached the table");
      end
    end

    // state after a core reset, and an access at once after it
    write_register(INJECT, 32'h0000_0041);
    pulse_counter(3, 5);
    write_register(PERF_SNAPSHOT, 32'd0);
    fork
      core_reset(3);
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        latency_min = 1000;
        latency_max = 0;
        expect_read(16'h1007, 32'd0, "RANGE_DROPS after core reset");
        $display("first access after a core reset: %0d reg_clk cycles", latency_max);
      end
    join
    expect_read(INJECT, 32'd0, "INJECT after core reset");
    expect_read(PERF_ENTRIES, 32'd0, "PERF_ENTRIES after core reset");
    expect_read(PERF_CYCLES, 32'd0, "PERF_CYCLES after core reset");

    // register-port reset alone leaves the core side alone
    pulse_counter(1, 7);
    repeat (4) @(negedge clk);
    reg_reset(2);
    @(posedge reg_sync_rst_n);
    expect_read(16'h1005, 32'd7, "SOURCE_CORRECTED over a register-port reset");

    // back to back, with the host slow to lower its request
    for (int n = 0; n < 20; n++) begin
      logic [9:0] index;
      index = 10'($urandom);
      word = $urandom;
      write_register({6'd0, index}, word);
      @(negedge reg_clk);
      reg_write = 1'b0;
      reg_addr = {6'd0, index};
      reg_req = 1'b1;
      wait (reg_ack);
      repeat ($urandom_range(4)) @(negedge reg_clk);
      if (reg_rdata !== source_codeword(word)) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      reg_req = 1'b0;
      wait (!reg_ack);
    end

    // core reset around the acknowledge of a held request: at the nominal clk;
    // at the longest reg_clk period that the Interface chapter allows, taken
    // here as a faster clk against the same reg_clk; and at a
    // clk period of two and two and a half times the reg_clk period
    check_latency = 1'b0;
    sweep_reset_near_ack(CLK_HALF_NOMINAL, 4, 26, 1, 6, -12, 8);
    sweep_reset_near_ack(40.0 / 11.0, 4, 30, 1, 6, -12, 8);
    sweep_reset_near_ack(40.0, 1, 8, 16, 24, -1, 4);
    sweep_reset_near_ack(50.0, 1, 8, 22, 30, -1, 4);

    // register-port reset that cuts an access, and a request at once after it:
    // one reg_clk cycle at the nominal clk, three at a clk of 20 ns
    sweep_cut_then_request(CLK_HALF_NOMINAL, 1);
    sweep_cut_then_request(10.0, 3);
    check_latency = 1'b1;

    repeat (10) @(negedge reg_clk);
    $display("latency %0d to %0d reg_clk cycles", latency_min, latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

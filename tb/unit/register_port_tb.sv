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

  initial begin
    forever begin
      #4.348 clk = ~clk;
    end
  end

  // reg_clk wanders by up to 0.3 ns a half period to sweep its phase against clk
  initial begin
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
    $display("ERROR at %0t ns: %s", $time, message);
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

  // host
  int latency_min = 1000;
  int latency_max = 0;
  bit check_latency = 1'b1;

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(negedge reg_clk);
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

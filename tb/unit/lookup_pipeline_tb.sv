module lookup_pipeline_tb;
  import router_pkg::*;

  localparam int CREDIT_LATENCY = 2;
  localparam int WINDOW = 2400;
  localparam int CYCLE_LIMIT = 40000;

  localparam int MODE_IDLE = 0;
  localparam int MODE_SHORT = 1;
  localparam int MODE_LONG = 2;
  localparam int MODE_MIXED = 3;

  logic clk;
  logic rst_n;

  // uplinks and downlinks
  logic [3:0]              up_valid;
  logic [4*UP_WIDTH-1:0]   up_data;
  logic [3:0]              up_credit;
  logic [3:0]              down_valid;
  logic [4*DOWN_WIDTH-1:0] down_data;
  logic [3:0]              down_credit;
  logic [31:0]             entry_count;

  // links between the stages
  logic        item_valid;
  logic        item_ready;
  logic        item_marker;
  logic        item_spike_valid;
  logic        item_parity;
  logic [1:0]  item_quadrant;
  logic [1:0]  item_core;
  logic [15:0] item_spike;

  logic        source_valid;
  logic        source_ready;
  logic        source_marker;
  logic        source_rows_valid;
  logic        source_parity;
  logic [9:0]  source_pointer;
  logic [9:0]  source_count;

  logic        row_valid;
  logic        row_ready;
  logic        row_read;
  logic [9:0]  row_index;
  logic        row_parity;
  logic [2:0]  row_markers;

  logic        out_valid;
  logic        out_ready;
  logic        out_entry0_valid;
  logic [19:0] out_entry0;
  logic        out_entry1_valid;
  logic [19:0] out_entry1;
  logic [DELAY_BITS-1:0] out_delay;
  logic        out_parity;
  logic [2:0]  out_markers;

  // table ports and status pulses
  logic        source_table_req;
  logic        source_table_write;
  logic [9:0]  source_table_index;
  logic [31:0] source_table_wdata;
  logic        source_table_done;
  logic [31:0] source_table_rdata;
  logic        fanout_table_req;
  logic        fanout_table_write;
  logic [9:0]  fanout_table_index;
  logic [63:0] fanout_table_wdata;
  logic        fanout_table_done;
  logic [63:0] fanout_table_rdata;

  logic        spike_drop;
  logic        source_corrected;
  logic        source_uncorrectable;
  logic        range_drop;
  logic        fanout_corrected;
  logic        fanout_uncorrectable;
  logic [1:0]  delay_drops;

  ingress_arbiter u_ingress_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_marker(item_marker),
    .item_spike_valid(item_spike_valid),
    .item_parity(item_parity),
    .item_quadrant(item_quadrant),
    .item_core(item_core),
    .item_spike(item_spike)
  );

  source_lookup u_source_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_marker(item_marker),
    .item_spike_valid(item_spike_valid),
    .item_parity(item_parity),
    .item_quadrant(item_quadrant),
    .item_core(item_core),
    .item_spike(item_spike),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_marker(source_marker),
    .source_rows_valid(source_rows_valid),
    .source_parity(source_parity),
    .source_pointer(source_pointer),
    .source_count(source_count),
    .table_req(source_table_req),
    .table_write(source_table_write),
    .table_index(source_table_index),
    .table_wdata(source_table_wdata),
    .table_done(source_table_done),
    .table_rdata(source_table_rdata),
    .spike_drop(spike_drop),
    .corrected(source_corrected),
    .uncorrectable(source_uncorrectable),
    .range_drop(range_drop)
  );

  row_sequencer u_row_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_marker(source_marker),
    .source_rows_valid(source_rows_valid),
    .source_parity(source_parity),
    .source_pointer(source_pointer),
    .source_count(source_count),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_read(row_read),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_markers(row_markers)
  );

  fanout_lookup u_fanout_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_read(row_read),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_markers(row_markers),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_entry0_valid(out_entry0_valid),
    .out_entry0(out_entry0),
    .out_entry1_valid(out_entry1_valid),
    .out_entry1(out_entry1),
    .out_delay(out_delay),
    .out_parity(out_parity),
    .out_markers(out_markers),
    .table_req(fanout_table_req),
    .table_write(fanout_table_write),
    .table_index(fanout_table_index),
    .table_wdata(fanout_table_wdata),
    .table_done(fanout_table_done),
    .table_rdata(fanout_table_rdata),
    .corrected(fanout_corrected),
    .uncorrectable(fanout_uncorrectable),
    .delay_drops(delay_drops)
  );

  entry_distributor u_entry_distributor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .row_valid(out_valid),
    .row_ready(out_ready),
    .entry0_valid(out_entry0_valid),
    .entry0(out_entry0),
    .entry1_valid(out_entry1_valid),
    .entry1(out_entry1),
    .delay(out_delay),
    .parity(out_parity),
    .markers(out_markers),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .entry_count(entry_count)
  );

  // table contents as loaded; error counts 1 and 2 are injected bit flips
  logic [25:0] source_data [1024];
  logic [31:0] source_stored [1024];
  int          source_flips [1024];
  logic [56:0] fanout_data [1024];
  logic [63:0] fanout_stored [1024];
  int          fanout_flips [1024];

  // traffic state
  longint      cycle;
  int          tick;
  int          mode [4];
  int          send_percent [4];
  bit          marker_owed [4];
  bit          marker_alone [4];
  int          up_credits [4];
  int          credit_hold [4];
  longint      credit_due [4][$];
  int          in_flight [4];
  int          markers_seen [4];

  // expected entries by {link, parity, delay, core, event}
  int          expected [logic [25:0]];
  int          outstanding [4][2];

  int          errors;
  bit          passed;
  logic [31:0] random_state;

  longint      sent_spikes;
  longint      sent_markers;
  longint      received_entries;
  longint      received_markers;
  longint      alone_markers;

  int          expect_spike_drops;
  int          expect_source_corrected;
  int          expect_source_uncorrectable;
  int          expect_range_drops;
  int          expect_fanout_corrected;
  int          expect_fanout_uncorrectable;
  int          expect_delay_drops;
  int          expect_zero_entries;
  int          seen_spike_drops;
  int          seen_source_corrected;
  int          seen_source_uncorrectable;
  int          seen_range_drops;
  int          seen_fanout_corrected;
  int          seen_fanout_uncorrectable;
  int          seen_delay_drops;

  initial begin
    clk = 1'b0;
    forever begin
      #4 clk = ~clk;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % 32'(range));
  endfunction

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // reference code, position by position
  function automatic logic [63:0] encode(logic [56:0] data, int data_bits, int check_bits);
    logic [63:0] codeword;
    logic [5:0]  check;
    int          index;
    codeword = '0;
    check = '0;
    index = 0;
    for (int position = 1; position < (1 << check_bits); position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index]) begin
          check ^= 6'(position);
        end
        index++;
      end
    end
    for (int k = 0; k < data_bits; k++) begin
      codeword[k] = data[k];
    end
    for (int i = 0; i < check_bits; i++) begin
      codeword[data_bits + i] = check[i];
    end
    codeword[data_bits + check_bits] = ^codeword;
    return codeword;
  endfunction

  function automatic logic [63:0] flip_bits(logic [63:0] codeword, int width, int flips);
    int first;
    int second;
    first = pick(width);
    second = (first + 1 + pick(width - 1)) % width;
    if (flips >= 1) begin
      codeword[first] = !codeword[first];
    end
    if (flips >= 2) begin
      codeword[second] = !codeword[second];
    end
    return codeword;
  endfunction

  // good rows hold two valid entries for two quadrants and a legal delay
  function automatic bit good_row(int row);
    return (row < 384) || (row >= 512 && row < 896);
  endfunction

  function automatic int good_start(int count);
    int start;
    start = pick(384 - count + 1);
    if (pick(2) == 1) begin
      start += 512;
    end
    return start;
  endfunction

  // one draw per statement, because the order of calls inside one
  // expression differs between simulators
  function automatic logic [20:0] random_entry(bit valid, int quadrant);
    logic [1:0]  core;
    logic [15:0] event_field;
    core = 2'(pick(4));
    event_field = 16'(next_random());
    return {valid, 2'(quadrant), core, event_field};
  endfunction

  task automatic build_tables();
    int quadrant_0;
    int quadrant_1;
    int count;
    int pointer;
    int spike;
    logic [4:0]  delay;
    logic [9:0]  spare;
    logic [20:0] entry_0;
    logic [20:0] entry_1;
    for (int row = 0; row < 1024; row++) begin
      fanout_flips[row] = 0;
      spare = 10'(next_random());
      if (good_row(row)) begin
        quadrant_0 = pick(4);
        quadrant_1 = (quadrant_0 + 1 + pick(3)) % 4;
        delay = 5'(1 + pick(SLOT_COUNT - 1));
        entry_0 = random_entry(1'b1, quadrant_0);
        entry_1 = random_entry(1'b1, quadrant_1);
      end else begin
        case (pick(10))
          0: delay = 5'(0);
          1: delay = 5'(SLOT_COUNT);
          2: delay = 5'(SLOT_COUNT + pick(32 - SLOT_COUNT));
          3: delay = 5'(SLOT_COUNT - 1);
          default: delay = 5'(1 + pick(SLOT_COUNT - 1));
        endcase
        quadrant_0 = pick(4);
        entry_0 = random_entry(pick(4) != 0, quadrant_0);
        quadrant_1 = pick(4);
        entry_1 = random_entry(pick(4) != 0, quadrant_1);
        if (pick(10) == 0) begin
          fanout_flips[row] = 1;
        end else if (pick(16) == 0) begin
          fanout_flips[row] = 2;
        end
      end
      fanout_data[row] = {spare, delay, entry_1, entry_0};
      fanout_stored[row] = flip_bits(encode(fanout_data[row], 57, 6), 64, fanout_flips[row]);
    end

    for (int index = 0; index < 1024; index++) begin
      spike = index % 64;
      source_flips[index] = 0;
      count = 1;
      pointer = good_start(1);
      if (spike >= 32 && spike < 48) begin
        count = 2 + pick(3);
        pointer = good_start(count);
      end else if (spike == 48) begin
        count = 0;
        pointer = pick(1024);
      end else if (spike == 49) begin
        count = 5;
        pointer = 1020;
      end else if (spike == 50) begin
        count = 1023;
        pointer = 1 + pick(1023);
      end else if (spike == 51) begin
        count = 3;
        pointer = 1021;
      end else if (spike == 52) begin
        count = 2;
        pointer = good_start(2);
        source_flips[index] = 1;
      end else if (spike == 53) begin
        count = 2;
        pointer = good_start(2);
        source_flips[index] = 2;
      end else if (spike >= 54) begin
        count = 1 + pick(3);
        pointer = 384 + pick(128 - count + 1);
        if (pick(2) == 1) begin
          pointer += 512;
        end
      end
      source_data[index] = {6'(next_random()), 10'(count), 10'(pointer)};
      source_stored[index] = 32'(flip_bits({32'b0, encode({31'b0, source_data[index]}, 26, 5)[31:0]}, 32, source_flips[index]));
    end
  endtask

  // the main sequence acts just after each edge, since under Verilator a
  // flop can see a nonblocking write made by a process that woke on the
  // same edge, and so that every simulator runs the same sequence
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // table port accesses, driven like the register port
  task automatic source_access(input bit write, input int index, input logic [31:0] wdata, output logic [31:0] rdata);
    next_cycle();
    source_table_req = 1'b1;
    source_table_write = write;
    source_table_index = 10'(index);
    source_table_wdata = wdata;
    next_cycle();
    source_table_req = 1'b0;
    do begin
      next_cycle();
    end while (!source_table_done);
    rdata = source_table_rdata;
  endtask

  task automatic fanout_access(input bit write, input int index, input logic [63:0] wdata, output logic [63:0] rdata);
    next_cycle();
    fanout_table_req = 1'b1;
    fanout_table_write = write;
    fanout_table_index = 10'(index);
    fanout_table_wdata = wdata;
    next_cycle();
    fanout_table_req = 1'b0;
    do begin
      next_cycle();
    end while (!fanout_table_done);
    rdata = fanout_table_rdata;
  endtask

  task automatic check_source_word(int index);
    logic [31:0] word;
    source_access(1'b0, index, '0, word);
    if (word !== source_stored[index]) begin
      fail($sformatf("source word %0d reads %h, stored %h", index, word, source_stored[index]));
    end
  endtask

  task automatic check_fanout_row(int row);
    logic [63:0] word;
    fanout_access(1'b0, row, '0, word);
    if (word !== fanout_stored[row]) begin
      fail($sformatf("fan-out row %0d reads %h, stored %h", row, word, fanout_stored[row]));
    end
  endtask

  // what a spike must produce, from the table contents
  function automatic void expect_spike(int quadrant, int core, logic [15:0] spike, bit parity);
    int index;
    int pointer;
    int count;
    logic [56:0] row;
    logic [20:0] entry;
    logic [4:0]  delay;
    logic [25:0] key;
    if (spike[15:6] != '0) begin
      expect_spike_drops++;
      return;
    end
    index = quadrant * 256 + core * 64 + int'(spike[5:0]);
    if (source_flips[index] == 2) begin
      expect_source_uncorrectable++;
      return;
    end
    if (source_flips[index] == 1) begin
      expect_source_corrected++;
    end
    pointer = int'(source_data[index][9:0]);
    count = int'(source_data[index][19:10]);
    if (pointer + count > 1024) begin
      expect_range_drops++;
      return;
    end
    for (int r = pointer; r < pointer + count; r++) begin
      if (fanout_flips[r] == 2) begin
        expect_fanout_uncorrectable++;
        continue;
      end
      if (fanout_flips[r] == 1) begin
        expect_fanout_corrected++;
      end
      row = fanout_data[r];
      delay = row[46:42];
      for (int e = 0; e < 2; e++) begin
        entry = e == 0 ? row[20:0] : row[41:21];
        if (!entry[20]) begin
          continue;
        end
        // a delay-0 entry is counted as a drop and kept with delay 1
        if (delay == 0 || 32'(delay) >= 32'(SLOT_COUNT)) begin
          expect_delay_drops++;
        end
        if (32'(delay) >= 32'(SLOT_COUNT)) begin
          continue;
        end
        if (delay == 0) begin
          expect_zero_entries++;
        end
        key = {entry[19:18], parity, delay == 0 ? 5'd1 : delay, entry[17:0]};
        if (expected.exists(key)) begin
          expected[key] = expected[key] + 1;
        end else begin
          expected[key] = 1;
        end
        outstanding[entry[19:18]][parity]++;
      end
    end
  endfunction

  function automatic logic [15:0] choose_spike(int quadrant);
    logic [15:0] spike;
    case (mode[quadrant])
      MODE_SHORT: spike = 16'(pick(32));
      MODE_LONG: begin
        if (pick(16) == 0) begin
          spike = 16'(pick(64));
          spike[15:6] = 10'(1 + pick(1023));
        end else begin
          spike = 16'(32 + pick(16));
        end
      end
      default: begin
        if (pick(32) == 0) begin
          spike = 16'(next_random() | 32'h40);
        end else if (pick(32) == 0) begin
          spike = 16'(pick(64));
          spike[6 + pick(10)] = 1'b1;
        end else begin
          spike = 16'(pick(64));
        end
      end
    endcase
    return spike;
  endfunction

  // quadrant models: uplink senders
  always @(posedge clk) begin
    logic [UP_WIDTH-1:0] item;
    logic [15:0] spike;
    int core;
    bit parity;
    if (!rst_n) begin
      up_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (up_credit[q]) begin
          up_credits[q]++;
          if (up_credits[q] > UP_CREDITS) begin
            fail($sformatf("uplink %0d got more credits than it started with", q));
          end
        end
        parity = tick[0];
        item = '0;
        if (up_credits[q] > 0 && marker_owed[q] && (marker_alone[q] || mode[q] == MODE_IDLE)) begin
          item = {1'b1, 1'b0, parity, 18'b0};
          marker_owed[q] = 1'b0;
          sent_markers++;
        end else if (up_credits[q] > 0 && mode[q] != MODE_IDLE && pick(100) < send_percent[q]) begin
          spike = choose_spike(q);
          core = pick(4);
          item = {marker_owed[q], 1'b1, parity, 2'(core), spike};
          if (marker_owed[q]) begin
            sent_markers++;
          end
          marker_owed[q] = 1'b0;
          expect_spike(q, core, spike, parity);
          sent_spikes++;
        end
        up_valid[q] <= item != '0;
        up_data[q*UP_WIDTH +: UP_WIDTH] <= item;
        if (item != '0) begin
          up_credits[q]--;
        end
      end
    end
  end

  // quadrant models: downlink receivers and credit return
  always @(posedge clk) begin
    logic [31:0] data;
    logic [25:0] key;
    int          new_tick;
    cycle <= cycle + 1;
    for (int q = 0; q < 4; q++) begin
      down_credit[q] <= 1'b0;
      if (credit_hold[q] > 0) begin
        credit_hold[q]--;
      end else if (credit_due[q].size() > 0 && credit_due[q][0] <= cycle) begin
        void'(credit_due[q].pop_front());
        down_credit[q] <= 1'b1;
        in_flight[q]--;
      end

      if (rst_n && down_valid[q]) begin
        data = down_data[q*DOWN_WIDTH +: DOWN_WIDTH];
        in_flight[q]++;
        if (in_flight[q] > DOWN_CREDITS) begin
          fail($sformatf("downlink %0d has %0d items in flight", q, in_flight[q]));
        end
        credit_due[q].push_back(cycle + longint'(CREDIT_LATENCY));
        if (data[31:26] != '0 || (!data[24] && !data[25])) begin
          fail($sformatf("downlink %0d carries %h", q, data));
        end
        if (data[25]) begin
          new_tick = markers_seen[q] + 1;
          if (outstanding[q][(new_tick - 1) % 2] != 0) begin
            fail($sformatf("marker %0d on downlink %0d overtakes %0d entries", new_tick, q, outstanding[q][(new_tick - 1) % 2]));
          end
          if (!data[24] && (data[23] != 1'(new_tick) || data[22:0] != '0)) begin
            fail($sformatf("lone marker %0d on downlink %0d is %h", new_tick, q, data));
          end
          if (data[24] && data[23] != 1'(new_tick)) begin
            fail($sformatf("marker %0d on downlink %0d rides an entry of the old tick", new_tick, q));
          end
          if (!data[24]) begin
            alone_markers++;
          end
          markers_seen[q] = new_tick;
          received_markers++;
        end
        if (data[24]) begin
          key = {2'(q), data[23:0]};
          if (!expected.exists(key) || expected[key] == 0) begin
            fail($sformatf("unexpected entry %h on downlink %0d", data, q));
          end else begin
            expected[key] = expected[key] - 1;
            outstanding[q][data[23]]--;
            received_entries++;
          end
        end
      end
    end
  end

  // status pulses
  always @(posedge clk) begin
    if (rst_n) begin
      seen_spike_drops += int'(spike_drop);
      seen_source_corrected += int'(source_corrected);
      seen_source_uncorrectable += int'(source_uncorrectable);
      seen_range_drops += int'(range_drop);
      seen_fanout_corrected += int'(fanout_corrected);
      seen_fanout_uncorrectable += int'(fanout_uncorrectable);
      seen_delay_drops += int'(delay_drops);
    end
  end

  // no row leaves the lookup with a kept entry and delay 0
  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready && (out_entry0_valid || out_entry1_valid) && out_delay == '0) begin
      fail("a row with a kept entry leaves the fan-out lookup with delay 0");
    end
  end

  // a lost marker or entry would otherwise stall the bench for ever
  always @(posedge clk) begin
    if (cycle > longint'(CYCLE_LIMIT)) begin
      $display("ERROR at cycle %0d: the bench did not finish, %0d entries missing, tick %0d, markers %0d %0d %0d %0d",
        cycle, total_outstanding(), tick, markers_seen[0], markers_seen[1], markers_seen[2], markers_seen[3]);
      $display("BENCH FAIL");
      $fatal(1, "lookup pipeline bench timed out");
    end
  end

  // the next tick starts once every downlink has its marker
  function automatic bit tick_may_advance();
    for (int q = 0; q < 4; q++) begin
      if (markers_seen[q] != tick || marker_owed[q]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic advance_tick();
    while (!tick_may_advance()) begin
      next_cycle();
    end
    tick++;
    for (int q = 0; q < 4; q++) begin
      marker_owed[q] = 1'b1;
    end
  endtask

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int q = 0; q < 4; q++) begin
      total += outstanding[q][0] + outstanding[q][1];
    end
    return total;
  endfunction

  task automatic set_modes(int new_mode, int percent);
    for (int q = 0; q < 4; q++) begin
      mode[q] = new_mode;
      send_percent[q] = percent;
      marker_alone[q] = 1'b0;
    end
  endtask

  task automatic drain(string phase);
    int waited;
    set_modes(MODE_IDLE, 0);
    advance_tick();
    waited = 0;
    while ((total_outstanding() != 0 || !tick_may_advance()) && waited < 5000) begin
      next_cycle();
      waited++;
    end
    repeat (20) next_cycle();
    if (total_outstanding() != 0 || !tick_may_advance()) begin
      fail($sformatf("%s: %0d entries and some markers still missing", phase, total_outstanding()));
    end
  endtask

  // exactly two entries per cycle between two snapshots
  task automatic measure(string phase, int tick_cycles);
    longint first_cycle;
    longint last_cycle;
    longint first_count;
    longint last_count;
    int     first_tick;
    longint first_markers;
    repeat (300) next_cycle();
    first_cycle = cycle;
    first_count = longint'(entry_count);
    first_tick = tick;
    first_markers = received_markers;
    for (int n = 0; n < WINDOW; n++) begin
      next_cycle();
      if (n % tick_cycles == tick_cycles - 1 && tick_may_advance()) begin
        advance_tick();
      end
    end
    last_cycle = cycle;
    last_count = longint'(entry_count);
    $display("%s: %0d entries in %0d cycles, %0.3f per cycle, %0d ticks and %0d markers in the window",
      phase, last_count - first_count, last_cycle - first_cycle,
      real'(last_count - first_count) / real'(last_cycle - first_cycle), tick - first_tick, received_markers - first_markers);
    if (last_count - first_count != 2 * (last_cycle - first_cycle)) begin
      fail($sformatf("%s: rate is not 2 entries per cycle", phase));
    end
    if (tick - first_tick < 4) begin
      fail($sformatf("%s: only %0d ticks in the window", phase, tick - first_tick));
    end
  endtask

  task automatic check_count(string name, int seen, int expect_count);
    if (seen != expect_count) begin
      fail($sformatf("%s: %0d pulses, expected %0d", name, seen, expect_count));
    end
  endtask

  initial begin
    logic [31:0] source_word;
    logic [63:0] fanout_word;
    int          index;

    errors = 0;
    passed = 1'b0;
    random_state = 32'h1f2e_3d4c;
    cycle = 0;
    tick = 0;
    rst_n = 1'b0;
    up_valid = '0;
    up_data = '0;
    down_credit = '0;
    source_table_req = 1'b0;
    source_table_write = 1'b0;
    source_table_index = '0;
    source_table_wdata = '0;
    fanout_table_req = 1'b0;
    fanout_table_write = 1'b0;
    fanout_table_index = '0;
    fanout_table_wdata = '0;
    for (int q = 0; q < 4; q++) begin
      mode[q] = MODE_IDLE;
      send_percent[q] = 0;
      marker_owed[q] = 1'b0;
      marker_alone[q] = 1'b0;
      up_credits[q] = UP_CREDITS;
      credit_hold[q] = 0;
      in_flight[q] = 0;
      markers_seen[q] = 0;
      outstanding[q][0] = 0;
      outstanding[q][1] = 0;
    end

    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // table load and read-back
    build_tables();
    for (int i = 0; i < 1024; i++) begin
      source_access(1'b1, i, source_stored[i], source_word);
      fanout_access(1'b1, i, fanout_stored[i], fanout_word);
    end
    for (int i = 0; i < 1024; i += 7) begin
      check_source_word(i);
      check_fanout_row(i);
    end
    for (int i = 0; i < 1024; i++) begin
      if (source_flips[i] != 0) begin
        check_source_word(i);
      end
      if (fanout_flips[i] != 0) begin
        check_fanout_row(i);
      end
    end
    $display("tables loaded at cycle %0d", cycle);

    // mixed traffic with drops, errors, back pressure and table reads
    set_modes(MODE_MIXED, 60);
    marker_alone[3] = 1'b1;
    for (int n = 0; n < 30; n++) begin
      repeat (60 + pick(80)) next_cycle();
      if (tick_may_advance()) begin
        advance_tick();
      end
      if (n == 10) begin
        credit_hold[2] = 250;
      end
      if (n == 18) begin
        credit_hold[0] = 120;
        credit_hold[1] = 120;
      end
      index = pick(1024);
      check_source_word(index);
      source_access(1'b1, index, source_stored[index], source_word);
      check_fanout_row(pick(1024));
    end
    drain("mixed traffic");
    $display("mixed traffic: %0d spikes, %0d entries, %0d markers (%0d alone) at cycle %0d",
      sent_spikes, received_entries, received_markers, alone_markers, cycle);

    // sustained rate with one row per spike, markers riding spikes
    set_modes(MODE_SHORT, 100);
    measure("one row per spike", 300);
    drain("one row per spike");

    // sustained rate with several rows per spike, lone and dropped markers
    set_modes(MODE_LONG, 100);
    marker_alone[1] = 1'b1;
    marker_alone[3] = 1'b1;
    measure("several rows per spike", 250);
    drain("several rows per spike");

    // delay 0 in every fourth good row, at one row per spike
    for (int row = 0; row < 1024; row += 4) begin
      if (good_row(row)) begin
        fanout_data[row][46:42] = 5'd0;
        fanout_stored[row] = encode(fanout_data[row], 57, 6);
        fanout_access(1'b1, row, fanout_stored[row], fanout_word);
      end
    end
    set_modes(MODE_SHORT, 100);
    measure("one row per spike, a quarter of delay 0", 300);
    drain("a quarter of delay 0");

    check_count("spike drops", seen_spike_drops, expect_spike_drops);
    check_count("source corrected", seen_source_corrected, expect_source_corrected);
    check_count("source uncorrectable", seen_source_uncorrectable, expect_source_uncorrectable);
    check_count("range drops", seen_range_drops, expect_range_drops);
    check_count("fan-out corrected", seen_fanout_corrected, expect_fanout_corrected);
    check_count("fan-out uncorrectable", seen_fanout_uncorrectable, expect_fanout_uncorrectable);
    check_count("delay drops", seen_delay_drops, expect_delay_drops);
    for (int q = 0; q < 4; q++) begin
      if (up_credits[q] != UP_CREDITS) begin
        fail($sformatf("uplink %0d ends with %0d credits", q, up_credits[q]));
      end
    end
    if (expect_spike_drops == 0 || expect_source_corrected == 0 || expect_source_uncorrectable == 0
        || expect_range_drops == 0 || expect_fanout_corrected == 0 || expect_fanout_uncorrectable == 0
        || expect_delay_drops == 0 || expect_zero_entries == 0 || alone_markers == 0) begin
      fail("a drop, error or marker case never occurred");
    end

    $display("entries of delay-0 rows: %0d kept with delay 1", expect_zero_entries);
    $display("total: %0d spikes, %0d entries, %0d markers, %0d ticks, drops %0d/%0d/%0d/%0d/%0d/%0d/%0d, %0d errors",
      sent_spikes, received_entries, received_markers, tick,
      seen_spike_drops, seen_source_corrected, seen_source_uncorrectable, seen_range_drops,
      seen_fanout_corrected, seen_fanout_uncorrectable, seen_delay_drops, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lookup pipeline bench failed");
    end
    passed = 1'b1;
    $finish;
  end

  // the verdict goes last, after the simulator's own finish message
  final begin
    if (passed) begin
      $display("BENCH PASS");
    end
  end

endmodule

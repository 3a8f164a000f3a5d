`timescale 1ns / 1ps

module spike_router_tb;

  localparam int CORES = 16;
  localparam int SCAN_CHAINS = 64;
  localparam int MAX_TICKS = 256;
  localparam int CASE_RECORDS = 4096;
  localparam int POOL_CAP = 1000;
  localparam int TRAFFIC_ROWS = 64;
  localparam int SPARE_ROW = 900;
  localparam int BETWEEN_ROW = 800;

  localparam logic [15:0] FANOUT_BASE = 16'h0800;
  localparam logic [15:0] ID = 16'h1000;
  localparam logic [15:0] CONFIG = 16'h1001;
  localparam logic [15:0] INJECT = 16'h1002;
  localparam logic [15:0] TICK_COUNT = 16'h1003;
  localparam logic [15:0] SPIKE_DROPS = 16'h1004;
  localparam logic [15:0] SOURCE_CORRECTED = 16'h1005;
  localparam logic [15:0] SOURCE_UNCORRECTABLE = 16'h1006;
  localparam logic [15:0] RANGE_DROPS = 16'h1007;
  localparam logic [15:0] FANOUT_CORRECTED = 16'h1008;
  localparam logic [15:0] FANOUT_UNCORRECTABLE = 16'h1009;
  localparam logic [15:0] DELAY_DROPS = 16'h100A;
  localparam logic [15:0] POOL_OVERFLOW = 16'h100C;
  localparam logic [15:0] PERF_SNAPSHOT = 16'h1010;
  localparam logic [15:0] PERF_ENTRIES = 16'h1011;
  localparam logic [15:0] PERF_CYCLES = 16'h1012;
  localparam logic [31:0] ID_VALUE = 32'h5352_0002;

  localparam int RECORD_END = 0;
  localparam int RECORD_WRITE = 1;
  localparam int RECORD_READ = 2;
  localparam int RECORD_RANGE = 3;
  localparam int RECORD_SPIKE = 4;
  localparam int RECORD_EVENT = 5;
  localparam int RECORD_TICKS = 6;
  localparam int RECORD_RUN = 7;
  localparam int RECORD_DRAIN = 8;
  localparam int RECORD_WAIT = 9;
  localparam int RECORD_SETUP = 10;
  localparam int RECORD_START = 11;
  localparam int RECORD_STALL = 12;

  localparam int CORE_IDLE = 0;
  localparam int CORE_START = 1;
  localparam int CORE_SEND = 2;
  localparam int CORE_DONE_WAIT = 3;
  localparam int CORE_DONE = 4;
  localparam int CORE_WAIT_TICK = 5;

  localparam int HOST_IDLE = 0;
  localparam int HOST_WAIT_ACK = 1;
  localparam int HOST_WAIT_LOW = 2;

  localparam int STREAM_CORE = 0;
  localparam int STREAM_PROGRAM = 1;
  localparam int STREAM_DMA = 2;
  localparam int STREAM_RESET = 3;

  // ports; the resets start released and bring_up asserts them, so that every
  // asynchronous reset falls once, which a two-state start may otherwise skip
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic dma_clk = 1'b0;
  logic dma_rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [15:0] core_spike_valid = '0;
  logic [255:0] core_spike_data = '0;
  logic [15:0] core_spike_ready;
  logic [15:0] core_event_valid;
  logic [255:0] core_event_data;
  logic [15:0] core_event_ready = '0;
  logic [15:0] core_done;
  logic [15:0] core_tick;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [135:0] dma_eastbound_in = '0;
  logic [135:0] dma_eastbound_out;
  logic [39:0] dma_westbound_in = '0;
  logic [39:0] dma_westbound_out;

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

  // run settings

  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  real clk_period = 8.696;
  int errors = 0;
  bit finishing = 1'b0;

  // a variable bound keeps the simulator from unrolling every loop over the cores
  int core_count = CORES;
  int traffic_rows = TRAFFIC_ROWS;
  int workload_rows = 64;
  int barrier_rows = 32;
  int core_reset_rounds = 3;
  int reg_reset_rounds = 12;
  int dma_reset_rounds = 8;
  longint cycle = 0;

  int count_spike_drops = 0;
  int count_source_corrected = 0;
  int count_source_uncorrectable = 0;
  int count_range_drops = 0;
  int count_fanout_corrected = 0;
  int count_fanout_uncorrectable = 0;
  int count_delay_drops = 0;
  int missing [4];

  // entries of delay-0 rows, by the key of their delivery
  int zero_keys [bit [39:0]];
  int zero_entries = 0;
  int zero_delivered = 0;

  logic [31:0] streams [4] = '{32'h1, 32'h2, 32'h3, 32'h4};

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned draw(int stream, int unsigned limit);
    streams[stream] = xorshift(streams[stream]);
    if (limit == 0) return 0;
    return streams[stream] % limit;
  endfunction

  function automatic logic [31:0] draw_word(int stream);
    streams[stream] = xorshift(streams[stream]);
    return streams[stream];
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0t ps: %s", $time, message);
    if (errors == 31) $display("ERROR: further errors are not printed");
  endfunction

  // table code

  // check bit i covers the data bits whose position has bit i set
  logic [56:0] check_mask [6];
  int data_index [64];

  initial begin
    int index;
    index = 0;
    for (int i = 0; i < 6; i++) check_mask[i] = '0;
    for (int position = 1; position < 64; position++) begin
      data_index[position] = -1;
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 6; i++) check_mask[i][index] = position[i];
        data_index[position] = index;
        index++;
      end
    end
    data_index[0] = -1;
  end

  function automatic logic [5:0] syndrome_of(logic [56:0] data);
    logic [5:0] syndrome;
    for (int i = 0; i < 6; i++) syndrome[i] = ^(data & check_mask[i]);
    return syndrome;
  endfunction

  function automatic logic [63:0] encode_word(logic [56:0] data, int data_bits);
    logic [5:0] check = syndrome_of(data);
    logic [63:0] word;
    if (data_bits == 26) begin
      word = {32'b0, 1'b0, check[4:0], data[25:0]};
      word[31] = ^word[30:0];
    end else begin
      word = {1'b0, check, data};
      word[63] = ^word[62:0];
    end
    return word;
  endfunction

  // returns 0 for a clean word, 1 for a corrected one and 2 for an uncorrectable one
  function automatic int decode_word(logic [63:0] word, int data_bits, output logic [56:0] data);
    logic [5:0] syndrome;
    logic odd;
    int index;
    if (data_bits == 26) begin
      data = {31'b0, word[25:0]};
      syndrome = syndrome_of(data) ^ {1'b0, word[30:26]};
      odd = ^word[31:0];
    end else begin
      data = word[56:0];
      syndrome = syndrome_of(data) ^ word[62:57];
      odd = ^word;
    end
    if (syndrome == 0 && !odd) return 0;
    if (!odd) return 2;
    index = data_index[syndrome];
    if (index >= 0 && index < data_bits) data[index] = ~data[index];
    return 1;
  endfunction

  // bench copy of the tables

  int slot_count = 16;
  logic [31:0] source_mirror [1024];
  bit source_known [1024];
  logic [63:0] fanout_mirror [1024];
  bit fanout_known [1024];
  logic [31:0] staged_low = '0;
  logic [14:0] inject_mirror = '0;

  function automatic logic [63:0] inject_mask(int width);
    logic [63:0] mask = '0;
    if (inject_mirror[6] && inject_mirror[5:0] < width) mask[inject_mirror[5:0]] = ~mask[inject_mirror[5:0]];
    if (inject_mirror[14] && inject_mirror[13:8] < width) mask[inject_mirror[13:8]] = ~mask[inject_mirror[13:8]];
    return mask;
  endfunction

  function automatic void mirror_write(logic [15:0] address, logic [31:0] value);
    if (address < 16'h0400) begin
      source_mirror[address] = encode_word(57'(value[25:0]), 26) ^ inject_mask(32);
      source_known[address] = 1'b1;
      inject_mirror = '0;
    end else if (address >= FANOUT_BASE && address < 16'h1000) begin
      if (!address[0]) begin
        staged_low = value;
      end else begin
        fanout_mirror[(address - FANOUT_BASE) >> 1] = encode_word({value[24:0], staged_low}, 57) ^ inject_mask(64);
        fanout_known[(address - FANOUT_BASE) >> 1] = 1'b1;
        inject_mirror = '0;
      end
    end else if (address == INJECT) begin
      inject_mirror = {value[14:8], 1'b0, value[6:0]};
    end else begin
      case (address)
        SPIKE_DROPS: count_spike_drops = 0;
        SOURCE_CORRECTED: count_source_corrected = 0;
        SOURCE_UNCORRECTABLE: count_source_uncorrectable = 0;
        RANGE_DROPS: count_range_drops = 0;
        FANOUT_CORRECTED: count_fanout_corrected = 0;
        FANOUT_UNCORRECTABLE: count_fanout_uncorrectable = 0;
        DELAY_DROPS: count_delay_drops = 0;
        default: if (address >= POOL_OVERFLOW && address < POOL_OVERFLOW + 4) missing[address - POOL_OVERFLOW] = 0;
      endcase
    end
  endfunction

  function automatic bit mirror_read(logic [15:0] address, output logic [31:0] value);
    value = '0;
    if (address < 16'h0400) begin
      value = source_mirror[address];
      return source_known[address];
    end
    if (address >= FANOUT_BASE && address < 16'h1000) begin
      value = address[0] ? fanout_mirror[(address - FANOUT_BASE) >> 1][63:32] : fanout_mirror[(address - FANOUT_BASE) >> 1][31:0];
      return fanout_known[(address - FANOUT_BASE) >> 1];
    end
    return 1'b0;
  endfunction

  // scoreboard

  int expected_events [bit [39:0]];
  int model_events [bit [39:0]];
  bit model_loaded = 1'b0;
  bit model_exact = 1'b1;
  int tick_pending [MAX_TICKS][4];
  int tick_delivered [MAX_TICKS][4];
  longint tick_last_event [MAX_TICKS];
  longint tick_length [MAX_TICKS];
  longint quadrant_first_event [MAX_TICKS][4];
  longint quadrant_last_event [MAX_TICKS][4];
  bit quadrant_stalled [MAX_TICKS][4];
  int quadrant_pending [4];
  int pending_total = 0;
  int last_due_tick = 0;
  bit pool_drops_allowed = 1'b0;

  longint entries_sent = 0;
  longint events_delivered = 0;
  longint spikes_accepted = 0;

  int tick_now = 0;
  longint tick_start_cycle = 0;
  bit done_seen [CORES];
  longint done_cycle [CORES];
  int checked_ticks = 0;
  int unchecked_ticks = 0;
  int worst_latency = 0;
  int best_latency = 1000;
  int prompt_tick_zero = 0;
  longint prompt_latency = 0;
  int advances = 0;

  // events taken by each core since the core reset
  int core_taken [CORES];

  // spikes accepted from the other cores of a quadrant while a core's spike waits
  localparam int TURN_LIMIT = 12;
  int turns_passed [CORES][4];
  int worst_turns = 0;

  function automatic int bump(int counter);
    return counter < 16'hFFFF ? counter + 1 : counter;
  endfunction

  function automatic void clear_scoreboard();
    expected_events.delete();
    zero_keys.delete();
    zero_entries = 0;
    zero_delivered = 0;
    for (int t = 0; t < MAX_TICKS; t++) begin
      for (int q = 0; q < 4; q++) begin
        tick_pending[t][q] = 0;
        tick_delivered[t][q] = 0;
        quadrant_first_event[t][q] = 0;
        quadrant_last_event[t][q] = 0;
        quadrant_stalled[t][q] = 1'b0;
      end
      tick_last_event[t] = 0;
      tick_length[t] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      quadrant_pending[q] = 0;
      missing[q] = 0;
    end
    pending_total = 0;
    last_due_tick = 0;
    count_spike_drops = 0;
    count_source_corrected = 0;
    count_source_uncorrectable = 0;
    count_range_drops = 0;
    count_fanout_corrected = 0;
    count_fanout_uncorrectable = 0;
    count_delay_drops = 0;
    entries_sent = 0;
    tick_now = 0;
    for (int n = 0; n < core_count; n++) begin
      done_seen[n] = 1'b0;
      done_cycle[n] = 0;
      core_taken[n] = 0;
      for (int k = 0; k < 4; k++) turns_passed[n][k] = 0;
    end
  endfunction

  // entries of a spike by target quadrant, without counting anything
  function automatic void spike_load(int core, logic [15:0] spike, output int load [4]);
    logic [56:0] data;
    int pointer;
    int count;
    for (int q = 0; q < 4; q++) load[q] = 0;
    if (spike[15:6] != 0) return;
    if (decode_word(64'(source_mirror[core * 64 + spike[5:0]]), 26, data) == 2) return;
    pointer = int'(data[9:0]);
    count = int'(data[19:10]);
    if (pointer + count > 1024) return;
    for (int row = pointer; row < pointer + count; row++) begin
      logic [56:0] row_data;
      if (decode_word(fanout_mirror[row], 57, row_data) == 2) continue;
      if (row_data[46:42] >= slot_count) continue;
      if (row_data[20]) load[row_data[19:18]]++;
      if (row_data[41]) load[row_data[40:39]]++;
    end
  endfunction

  function automatic void expect_event(int core, logic [15:0] event_data, int due);
    bit [39:0] key = {16'(due), 8'(core), event_data};
    if (due >= MAX_TICKS) begin
      fail($sformatf("bench limit: event due in tick %0d", due));
      return;
    end
    if (expected_events.exists(key)) expected_events[key]++;
    else expected_events[key] = 1;
    tick_pending[due][core / 4]++;
    quadrant_pending[core / 4]++;
    pending_total++;
    if (due > last_due_tick) last_due_tick = due;
    entries_sent++;
  endfunction

  function automatic void accept_spike(int core, logic [15:0] spike, int tick);
    logic [56:0] data;
    int status;
    int pointer;
    int count;
    int index;
    spikes_accepted++;
    if (spike[15:6] != 0) begin
      count_spike_drops = bump(count_spike_drops);
      return;
    end
    index = core * 64 + int'(spike[5:0]);
    if (!source_known[index]) begin
      fail($sformatf("bench fault: core %0d sent spike %0d with no source word", core, spike));
      return;
    end
    status = decode_word(64'(source_mirror[index]), 26, data);
    if (status == 2) begin
      count_source_uncorrectable = bump(count_source_uncorrectable);
      return;
    end
    if (status == 1) count_source_corrected = bump(count_source_corrected);
    pointer = int'(data[9:0]);
    count = int'(data[19:10]);
    if (pointer + count > 1024) begin
      count_range_drops = bump(count_range_drops);
      return;
    end
    for (int row = pointer; row < pointer + count; row++) begin
      logic [56:0] row_data;
      int delay;
      if (!fanout_known[row]) begin
        fail($sformatf("bench fault: row %0d read but never written", row));
        continue;
      end
      status = decode_word(fanout_mirror[row], 57, row_data);
      if (status == 2) begin
        count_fanout_uncorrectable = bump(count_fanout_uncorrectable);
        continue;
      end
      if (status == 1) count_fanout_corrected = bump(count_fanout_corrected);
      delay = int'(row_data[46:42]);
      for (int e = 0; e < 2; e++) begin
        logic [20:0] field = e == 0 ? row_data[20:0] : row_data[41:21];
        if (!field[20]) continue;
        // a delay-0 entry is counted as a drop and yet delivered as one of delay 1
        if (delay == 0 || delay >= slot_count) count_delay_drops = bump(count_delay_drops);
        if (delay >= slot_count) continue;
        if (delay == 0) begin
          bit [39:0] key = {16'(tick + 1), 8'(field[19:16]), field[15:0]};
          if (zero_keys.exists(key)) zero_keys[key]++;
          else zero_keys[key] = 1;
          zero_entries++;
        end
        expect_event(int'(field[19:16]), field[15:0], tick + (delay == 0 ? 1 : delay));
      end
    end
  endfunction

  function automatic void deliver_event(int core, logic [15:0] event_data, longint now);
    bit [39:0] key = {16'(tick_now), 8'(core), event_data};
    events_delivered++;
    if (model_loaded) begin
      if (model_events.exists(key) && model_events[key] > 0) model_events[key]--;
      else fail($sformatf("core %0d took event %04h in tick %0d, which the reference model does not give", core, event_data, tick_now));
    end
    if (expected_events.exists(key) && expected_events[key] > 0) begin
      if (zero_keys.exists(key) && zero_keys[key] > 0) begin
        zero_keys[key]--;
        zero_delivered++;
      end
      expected_events[key]--;
      if (expected_events[key] == 0) expected_events.delete(key);
      tick_pending[tick_now][core / 4]--;
      if (tick_delivered[tick_now][core / 4] == 0) quadrant_first_event[tick_now][core / 4] = now;
      tick_delivered[tick_now][core / 4]++;
      quadrant_pending[core / 4]--;
      pending_total--;
      tick_last_event[tick_now] = now;
      quadrant_last_event[tick_now][core / 4] = now;
      return;
    end
    for (int t = 0; t < MAX_TICKS; t++) begin
      if (expected_events.exists({16'(t), 8'(core), event_data})) begin
        fail($sformatf("core %0d took event %04h in tick %0d, due in tick %0d", core, event_data, tick_now, t));
        return;
      end
    end
    fail($sformatf("core %0d took event %04h in tick %0d, not expected at all", core, event_data, tick_now));
  endfunction

  function automatic void close_tick(int tick);
    bit [39:0] stale [$];
    int left = 0;
    for (int q = 0; q < 4; q++) left += tick_pending[tick][q];
    if (left == 0) return;
    for (int q = 0; q < 4; q++) begin
      if (tick_pending[tick][q] == 0) continue;
      if (pool_drops_allowed) begin
        missing[q] += tick_pending[tick][q];
      end else begin
        fail($sformatf("tick %0d advanced with %0d events of quadrant %0d not delivered", tick, tick_pending[tick][q], q));
      end
      quadrant_pending[q] -= tick_pending[tick][q];
      pending_total -= tick_pending[tick][q];
      tick_pending[tick][q] = 0;
    end
    foreach (expected_events[key]) begin
      if (int'(key[39:24]) == tick) stale.push_back(key);
    end
    foreach (stale[i]) expected_events.delete(stale[i]);
  endfunction

  // traffic plans

  localparam int MODE_NONE = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_WORKLOAD = 3;
  localparam int MODE_BARRIER = 4;
  localparam int MODE_DRAIN = 5;
  localparam int MODE_DELAY_ZERO = 6;

  int traffic_mode = MODE_NONE;
  bit traffic_on = 1'b0;
  int traffic_ticks = 0;
  int event_stall_percent = 0;
  int gap_percent = 0;
  int done_delay_max = 4;
  int max_spikes = 3;
  int bad_spike_percent = 0;
  int same_cycle_done_percent = 0;
  int late_core_percent = 0;
  int burst_stall_percent = 0;
  int drain_stall_tick = MAX_TICKS;
  int drain_stall_cycles = 0;
  bit quiet_tick_zero = 1'b0;
  bit spikes_held = 1'b0;

  logic [5:0] active_neurons [CORES][4];
  int active_count = 0;

  logic [15:0] case_spike_value [CASE_RECORDS];
  int case_spike_tick [CASE_RECORDS];
  int case_spike_core [CASE_RECORDS];
  int case_spikes = 0;
  int case_start_tick [64];
  int case_start_core [64];
  int case_start_cycles [64];
  int case_starts = 0;
  int case_stall_tick [64];
  int case_stall_core [64];
  int case_stall_cycles [64];
  int case_stalls = 0;

  // core models

  int core_phase [CORES];
  int core_wait [CORES];
  logic [15:0] plan [CORES][$];
  bit offer_valid [CORES];
  logic [15:0] offer_data [CORES];
  bit done_level [CORES];
  logic [15:0] done_now = '0;
  int done_hold [CORES];
  bit wants_same_cycle_done [CORES];
  bit ready_level [CORES];
  longint stall_until [CORES];
  bit stall_for_spikes [CORES];
  bit held_event_valid [CORES];
  logic [15:0] held_event_data [CORES];
  logic [15:0] previous_tick_bits = '0;
  logic [15:0] done_port = '0;

  assign core_done = done_port | done_now;

  function automatic bit participates();
    return traffic_on && (tick_now < traffic_ticks || tick_now < last_due_tick);
  endfunction

  function automatic void plan_random(int planned [4]);
    for (int n = 0; n < core_count; n++) begin
      int spikes = int'(draw(STREAM_CORE, max_spikes + 1));
      for (int s = 0; s < spikes; s++) begin
        logic [15:0] spike = {10'b0, active_neurons[n][draw(STREAM_CORE, active_count)]};
        int load [4];
        bit fits = 1'b1;
        if (int'(draw(STREAM_CORE, 100)) < bad_spike_percent) spike[6 + draw(STREAM_CORE, 10)] = 1'b1;
        spike_load(n, spike, load);
        for (int q = 0; q < 4; q++) if (quadrant_pending[q] + planned[q] + load[q] > POOL_CAP) fits = 1'b0;
        if (!fits) continue;
        for (int q = 0; q < 4; q++) planned[q] += load[q];
        plan[n].push_back(spike);
      end
    end
  endfunction

  // four delay-1 spikes, one of delay 2 and one of delay 7 give each quadrant 24 events a tick
  function automatic void plan_drain();
    for (int s = 0; s < 6; s++) begin
      int sender = int'(draw(STREAM_CORE, 16));
      plan[sender].push_back({10'b0, active_neurons[sender][s < 4 ? 0 : s - 3]});
    end
    if (tick_now < 3) plan[2 * tick_now + 1].push_back({10'b0, active_neurons[2 * tick_now + 1][3]});
  endfunction

  // pool run, in steps of one tick: a spike of POOL_NEURON gives every
  // quadrant 32 entries of delay 1, one of POOL_LATE_NEURON the same of delay 3
  localparam int MODE_POOL = 7;
  localparam int POOL_WORDS = 1024;
  localparam int POOL_ENTRIES = 32;
  localparam int POOL_STEPS = 16;
  localparam int POOL_FILL_STEP = 12;
  localparam int POOL_CUT_STEP = 15;
  localparam int POOL_NEURON = 40;
  localparam int POOL_LATE_NEURON = 41;
  localparam int POOL_LIGHT_NEURON = 42;
  localparam int POOL_FLOOD_NEURON = 43;
  localparam int POOL_SPREAD_NEURON = 44;
  localparam int POOL_FILL_NEURON = 45;
  localparam int POOL_SPREAD_STEP = 9;
  localparam int POOL_SPREAD_ROW = 160;
  localparam int POOL_FILL_ROW = 216;
  localparam int POOL_LIGHT_ROW = 128;
  localparam int POOL_FLOOD_ROW = 136;

  int pool_first_tick = 0;
  int pool_light_ticks = 0;
  int pool_program [$];
  int pool_spikes [POOL_STEPS] = '{29, 0, 29, 0, 18, 11, 18, 9, 18, 0, 29, 0, 8, 0, 29, 40};
  int pool_neuron [POOL_STEPS] = '{40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 41, 40, 45, 40, 41, 43};

  function automatic void plan_pool();
    int step = tick_now - pool_first_tick;
    if (step < 0) return;
    if (step < pool_light_ticks) begin
      plan[step % CORES].push_back(16'(POOL_LIGHT_NEURON));
      return;
    end
    step -= pool_light_ticks;
    if (step >= pool_program.size()) return;
    step = pool_program[step];
    for (int s = 0; s < pool_spikes[step]; s++) plan[step == POOL_FILL_STEP ? 0 : s % CORES].push_back(16'(pool_neuron[step]));
    if (step == POOL_SPREAD_STEP) plan[0].push_back(16'(POOL_SPREAD_NEURON));
    // one core of each quadrant holds its port while the walk fills its FIFO
    for (int q = 0; q < 4; q++) stall_until[4 * q + int'(draw(STREAM_CORE, 4))] = cycle + 100 + longint'(draw(STREAM_CORE, 100));
  endfunction

  // Egress holds, in steps of one tick. A spike of core p (p < 8) gives
  // cores p and p + 8 the same number of events, each from its own row, in
  // the next tick, in which they hold their event ports off for EGRESS_HOLD
  // cycles. In the first twenty steps every core gets one to five events and
  // holds, and in the last sixteen one core of each quadrant in turn gets six
  // and holds while the others get one. Between two holds of the same depth
  // a core takes a number of events that is not a multiple of four, so that
  // every hold starts at each place of the egress FIFO.
  localparam int MODE_EGRESS = 8;
  localparam int EGRESS_ROW = 600;
  localparam int EGRESS_NEURON = 48;
  localparam int EGRESS_HOLD = 100;
  localparam int EGRESS_SHALLOW = 20;
  localparam int EGRESS_STEPS = 36;
  localparam int EGRESS_DEEP = 6;

  int egress_first_tick = 0;
  logic [31:0] egress_held [CORES];

  function automatic int egress_depth(int step, int core);
    if (step < EGRESS_SHALLOW) return 1 + (step + core % 8) % 5;
    return (step - EGRESS_SHALLOW) % 4 == core % 4 ? EGRESS_DEEP : 1;
  endfunction

  function automatic void plan_egress();
    int step = tick_now - egress_first_tick;
    if (step < 0 || step >= EGRESS_STEPS) return;
    for (int p = 0; p < 8; p++) plan[p].push_back(16'(EGRESS_NEURON + egress_depth(step, p) - 1));
  endfunction

  // A core that holds its port off with six events due finds them in front
  // of the port once it takes events again: five in the egress and one in the
  // walk. Until it has taken all six, every cycle in which it is ready must
  // offer one. The ports alone are sampled.
  int deep_state [CORES];
  int deep_taken [CORES];
  int deep_checks = 0;

  always @(posedge clk) begin
    for (int n = 0; n < core_count; n++) begin
      if (rst_n !== 1'b1) begin
        deep_state[n] = 0;
      end else if (deep_state[n] == 1 && core_event_ready[n] === 1'b0) begin
        deep_state[n] = 2;
        deep_taken[n] = 0;
      end else if (deep_state[n] == 2 && core_event_ready[n] === 1'b1) begin
        if (core_event_valid[n] !== 1'b1) begin
          fail($sformatf("core %0d was ready with %0d of the six events it held off taken, and none was offered", n, deep_taken[n]));
          deep_state[n] = 0;
        end else if (++deep_taken[n] == EGRESS_DEEP) begin
          deep_checks++;
          deep_state[n] = 0;
        end
      end
    end
  end

  // the held depth and the number of events taken before, modulo 4
  function automatic void hold_egress();
    int step = tick_now - egress_first_tick - 1;
    if (step < 0 || step >= EGRESS_STEPS) return;
    for (int n = 0; n < core_count; n++) begin
      int depth = egress_depth(step, n);
      if (step >= EGRESS_SHALLOW && depth != EGRESS_DEEP) continue;
      stall_until[n] = cycle + EGRESS_HOLD;
      egress_held[n][8 * (core_taken[n] % 4) + depth - 1] = 1'b1;
      if (depth == EGRESS_DEEP) deep_state[n] = 1;
    end
  endfunction

  // Ingress turns. In one tick every core sends TURN_SPIKES spikes that each
  // read TURN_ROWS rows of invalid entries, after a tick without spikes, so
  // that the lookups fall behind and every core waits with four spikes in
  // the router. Each spike then leaves in its core's turn, and the next of
  // that core is accepted in its place.
  localparam int MODE_TURNS = 9;
  localparam int TURN_NEURON = 56;
  localparam int TURN_ROW = 700;
  localparam int TURN_ROWS = 8;
  localparam int TURN_SPIKES = 12;

  int turn_tick = 0;
  bit turn_watch = 1'b0;
  int turn_checks = 0;

  function automatic void plan_turns();
    if (tick_now != turn_tick) return;
    for (int n = 0; n < core_count; n++) repeat (TURN_SPIKES) plan[n].push_back(16'(TURN_NEURON));
  endfunction

  // A core waits once it offers a spike that is not accepted, and keeps
  // waiting while it offers. Between two spikes of a waiting core, every
  // other core of the quadrant that waited throughout has exactly one
  // accepted. The ports alone are sampled, so this runs beside the core models.
  bit turn_waiting [CORES];
  bit turn_armed [CORES];
  bit turn_kept [CORES][4];
  int turn_seen [CORES][4];

  always @(posedge clk) begin
    logic [15:0] taken;
    bit restarted [CORES];
    taken = core_spike_valid & core_spike_ready;
    if (!turn_watch || rst_n !== 1'b1 || core_tick !== 16'h0) begin
      for (int n = 0; n < core_count; n++) begin
        turn_waiting[n] = 1'b0;
        turn_armed[n] = 1'b0;
      end
    end else begin
      for (int n = 0; n < core_count; n++) begin
        restarted[n] = 1'b0;
        if (taken[n] !== 1'b1) continue;
        if (turn_armed[n] && turn_waiting[n]) begin
          for (int k = 0; k < 4; k++) begin
            int other;
            other = 4 * (n / 4) + k;
            if (other == n || !turn_kept[n][k]) continue;
            turn_checks++;
            if (turn_seen[n][k] != 1) fail($sformatf("core %0d had %0d spikes accepted between two of core %0d, while both waited", other, turn_seen[n][k], n));
          end
        end
        turn_armed[n] = turn_waiting[n];
        restarted[n] = 1'b1;
        for (int k = 0; k < 4; k++) begin
          turn_seen[n][k] = 0;
          turn_kept[n][k] = turn_waiting[4 * (n / 4) + k];
        end
      end
      for (int n = 0; n < core_count; n++) begin
        for (int k = 0; k < 4; k++) begin
          int other;
          other = 4 * (n / 4) + k;
          if (!restarted[n] && taken[other] === 1'b1) turn_seen[n][k]++;
        end
      end
      for (int n = 0; n < core_count; n++) begin
        if (core_spike_valid[n] !== 1'b1) turn_waiting[n] = 1'b0;
        else if (core_spike_ready[n] !== 1'b1) turn_waiting[n] = 1'b1;
      end
      for (int n = 0; n < core_count; n++) begin
        for (int k = 0; k < 4; k++) if (!turn_waiting[4 * (n / 4) + k]) turn_kept[n][k] = 1'b0;
      end
    end
  end

  task automatic ingress_turns();
    for (int row = TURN_ROW; row < TURN_ROW + TURN_ROWS; row++) begin
      write_row(row, make_row(make_entry(int'(draw(STREAM_PROGRAM, 4)), int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), 1'b0),
        make_entry(int'(draw(STREAM_PROGRAM, 4)), int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), 1'b0), 1));
    end
    for (int n = 0; n < core_count; n++) write_source(n * 64 + TURN_NEURON, {6'd0, 10'(TURN_ROWS), 10'(TURN_ROW)});
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 2;
    same_cycle_done_percent = 0;
    turn_tick = tick_now + 1;
    turn_watch = 1'b1;
    start_traffic(MODE_TURNS, turn_tick + 2);
    drain_traffic();
    turn_watch = 1'b0;
    $display("ingress turns: %0d turns checked", turn_checks);
    if (turn_checks < 16 * 3 * 4) fail($sformatf("bench fault: only %0d turns checked while cores waited", turn_checks));
  endtask

  // counter saturation: every core sends neuron 0 SATURATION_SPIKES times a tick
  localparam int MODE_SATURATE = 10;
  localparam int SATURATION_SPIKES = 456;

  function automatic void plan_saturation();
    for (int n = 0; n < core_count; n++) repeat (SATURATION_SPIKES) plan[n].push_back(16'd0);
  endfunction

  // all cores, all cores, odd cores, quadrants 0 and 2
  function automatic bit stall_pattern(int round, int core);
    case (round)
      0, 1: return 1'b1;
      2: return core[0];
      default: return core[2] == 1'b0;
    endcase
  endfunction

  function automatic void begin_tick();
    int planned [4] = '{0, 0, 0, 0};
    bit generate_spikes = traffic_on && tick_now < traffic_ticks && !(quiet_tick_zero && tick_now == 0);
    int late_core = -1;
    int burst_core = -1;
    if (traffic_mode == MODE_BARRIER && generate_spikes && int'(draw(STREAM_CORE, 100)) < late_core_percent) late_core = int'(draw(STREAM_CORE, CORES));
    if ((traffic_mode == MODE_BARRIER || traffic_mode == MODE_DELAY_ZERO) && int'(draw(STREAM_CORE, 100)) < burst_stall_percent) burst_core = int'(draw(STREAM_CORE, CORES));
    for (int n = 0; n < core_count; n++) begin
      plan[n].delete();
      stall_until[n] = 0;
      stall_for_spikes[n] = 1'b0;
    end
    if (generate_spikes) begin
      case (traffic_mode)
        MODE_CASE: begin
          for (int i = 0; i < case_spikes; i++) begin
            if (case_spike_tick[i] == tick_now) plan[case_spike_core[i]].push_back(case_spike_value[i]);
          end
        end
        MODE_RANDOM: plan_random(planned);
        MODE_WORKLOAD, MODE_DELAY_ZERO: begin
          for (int n = 0; n < core_count; n++) begin
            plan[n].push_back(16'd0);
            plan[n].push_back(16'd1);
          end
        end
        MODE_BARRIER: begin
          for (int n = 0; n < core_count; n++) begin
            int spikes = 1 + int'(draw(STREAM_CORE, 2));
            for (int s = 0; s < spikes; s++) plan[n].push_back({10'b0, active_neurons[n][draw(STREAM_CORE, active_count)]});
          end
        end
        MODE_DRAIN: plan_drain();
        MODE_POOL: plan_pool();
        MODE_EGRESS: plan_egress();
        MODE_TURNS: plan_turns();
        MODE_SATURATE: plan_saturation();
        default: ;
      endcase
    end
    for (int n = 0; n < core_count; n++) begin
      core_phase[n] = participates() ? CORE_START : CORE_IDLE;
      core_wait[n] = 0;
      if (traffic_mode == MODE_RANDOM || traffic_mode == MODE_CASE) core_wait[n] = int'(draw(STREAM_CORE, 4));
      if (n == late_core) core_wait[n] = 60 + int'(draw(STREAM_CORE, 100));
      if (n == burst_core) stall_until[n] = cycle + 20 + longint'(draw(STREAM_CORE, 80));
      wants_same_cycle_done[n] = int'(draw(STREAM_CORE, 100)) < same_cycle_done_percent;
    end
    if (traffic_mode == MODE_EGRESS) hold_egress();
    if (traffic_mode == MODE_DRAIN && tick_now >= drain_stall_tick && tick_now < drain_stall_tick + 4) begin
      for (int n = 0; n < core_count; n++) begin
        if (stall_pattern(tick_now - drain_stall_tick, n)) stall_until[n] = cycle + longint'(drain_stall_cycles);
      end
    end
    if (traffic_mode == MODE_CASE && generate_spikes) begin
      for (int i = 0; i < case_starts; i++) if (case_start_tick[i] == tick_now) core_wait[case_start_core[i]] = case_start_cycles[i];
      for (int i = 0; i < case_stalls; i++) begin
        if (case_stall_tick[i] == tick_now) begin
          stall_until[case_stall_core[i]] = cycle + longint'(case_stall_cycles[i]);
          stall_for_spikes[case_stall_core[i]] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void reset_cores();
    for (int n = 0; n < core_count; n++) begin
      plan[n].delete();
      core_phase[n] = CORE_IDLE;
      offer_valid[n] = 1'b0;
      done_level[n] = 1'b0;
      done_hold[n] = 0;
      held_event_valid[n] = 1'b0;
      stall_until[n] = 0;
      stall_for_spikes[n] = 1'b0;
    end
  endfunction

  // core reset as the router sees it: two flops of clk

  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  bit core_in_reset = 1'b0;
  bit core_zero_check = 1'b0;
  logic [15:0] event_data_cleared = '0;
  bit core_started = 1'b0;
  longint core_release_cycle = 0;
  longint core_end_cycle = 0;
  int core_resets = 0;
  bit traffic_start_request = 1'b0;
  longint last_advance_cycle = 0;

  // a test_mode pulse that falls between two edges, taken by the next edge
  bit core_pulsed = 1'b0;
  logic [15:0] accepted_now = '0;

  always @(negedge clk) begin
    for (int n = 0; n < core_count; n++) begin
      done_now[n] = core_phase[n] == CORE_SEND && wants_same_cycle_done[n] && plan[n].size() == 1 && offer_valid[n] && core_spike_ready[n] === 1'b1;
    end
  end

  always @(posedge clk) begin
    bit was_in_reset;
    bit release_edge;
    bit effect_edge;
    logic [15:0] tick_bits;
    logic [255:0] spike_data_next;
    logic [15:0] spike_valid_next;
    logic [15:0] event_ready_next;
    logic [15:0] done_next;

    cycle++;
    was_in_reset = core_in_reset;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    core_in_reset = test_mode ? !rst_n : !core_sync2;
    effect_edge = !was_in_reset && core_in_reset;
    release_edge = was_in_reset && !core_in_reset;
    if (core_pulsed && !was_in_reset && !core_in_reset) begin
      effect_edge = 1'b1;
      release_edge = 1'b1;
    end
    core_pulsed = 1'b0;
    accepted_now = '0;

    // outputs held low from the reset's effect until the edge after it ends
    if (core_zero_check) begin
      if (core_spike_ready !== 16'h0) fail($sformatf("core_spike_ready %04h during core reset", core_spike_ready));
      if (core_event_valid !== 16'h0) fail($sformatf("core_event_valid %04h during core reset", core_event_valid));
      if (core_tick !== 16'h0) fail($sformatf("core_tick %04h during core reset", core_tick));
    end
    // event data zero from the reset's effect until the core's first event
    for (int n = 0; n < core_count; n++) begin
      if (core_event_valid[n] === 1'b1) event_data_cleared[n] = 1'b0;
      else if (event_data_cleared[n] && core_event_data[16 * n +: 16] !== 16'h0) begin
        fail($sformatf("core %0d event data %04h after the core reset, before its first event", n, core_event_data[16 * n +: 16]));
        event_data_cleared[n] = 1'b0;
      end
    end
    if (core_started && !core_in_reset && !was_in_reset && cycle == core_release_cycle + 2) begin
      for (int n = 0; n < core_count; n++) begin
        if (offer_valid[n] && core_spike_ready[n] !== 1'b1) fail($sformatf("core %0d spike not accepted at the second edge after the core reset ended", n));
      end
    end

    if (effect_edge) begin
      core_started = 1'b1;
      core_resets++;
      event_data_cleared = '1;
      clear_scoreboard();
      reset_cores();
      previous_tick_bits = '0;
    end
    if (release_edge) begin
      core_release_cycle = cycle;
      // in test_mode the reset ends as the port rises, so this is already the first edge after its end
      core_end_cycle = test_mode ? cycle - 1 : cycle;
      last_advance_cycle = cycle;
      tick_start_cycle = cycle;
      if (traffic_on) begin
        begin_tick();
        for (int n = 0; n < core_count; n++) if (core_phase[n] == CORE_START) core_wait[n] = 0;
        step_cores();
      end
    end
    // in test_mode the flops leave reset at the release edge itself
    core_zero_check = core_in_reset || (release_edge && !test_mode);

    if (core_started && !core_in_reset && !release_edge) begin
      if (traffic_start_request) begin
        traffic_start_request = 1'b0;
        traffic_on = 1'b1;
        tick_start_cycle = cycle;
        last_advance_cycle = cycle;
        begin_tick();
      end

      // tick advance
      tick_bits = core_tick;
      if (tick_bits !== 16'h0) begin
        if (tick_bits !== 16'hFFFF) fail($sformatf("core_tick %04h is not on every core at once", tick_bits));
        if (previous_tick_bits !== 16'h0) begin
          fail($sformatf("core_tick high for more than one cycle in tick %0d", tick_now));
        end else begin
          advance_tick();
        end
      end
      previous_tick_bits = tick_bits;

      // spikes
      for (int n = 0; n < core_count; n++) begin
        if (offer_valid[n] && core_spike_ready[n] === 1'b1) begin
          accepted_now[n] = 1'b1;
          accept_spike(n, offer_data[n], tick_now);
          void'(plan[n].pop_front());
          offer_valid[n] = 1'b0;
          if (done_now[n]) begin
            done_seen[n] = 1'b1;
            done_cycle[n] = cycle;
            core_phase[n] = CORE_WAIT_TICK;
          end
        end
      end

      // turns between the cores of a quadrant
      for (int n = 0; n < core_count; n++) begin
        for (int k = 0; k < 4; k++) begin
          int other;
          other = 4 * (n / 4) + k;
          if (!offer_valid[n] || other == n) begin
            turns_passed[n][k] = 0;
          end else if (accepted_now[other]) begin
            turns_passed[n][k]++;
            if (turns_passed[n][k] > worst_turns) worst_turns = turns_passed[n][k];
            if (turns_passed[n][k] == TURN_LIMIT + 1) fail($sformatf("core %0d had %0d spikes accepted while a spike of core %0d waited", other, TURN_LIMIT + 1, n));
          end
        end
      end

      // events
      for (int n = 0; n < core_count; n++) begin
        if (held_event_valid[n]) begin
          if (core_event_valid[n] !== 1'b1) fail($sformatf("core %0d event withdrawn before it was taken", n));
          else if (core_event_data[16 * n +: 16] !== held_event_data[n]) fail($sformatf("core %0d event changed before it was taken", n));
        end
        held_event_valid[n] = 1'b0;
        if (core_event_valid[n] === 1'b1) begin
          if (ready_level[n]) begin
            deliver_event(n, core_event_data[16 * n +: 16], cycle);
            core_taken[n]++;
          end else begin
            held_event_valid[n] = 1'b1;
            held_event_data[n] = core_event_data[16 * n +: 16];
          end
        end
      end

      // done pulses as the router samples them
      for (int n = 0; n < core_count; n++) begin
        if ((done_level[n] || done_now[n]) && !done_seen[n]) begin
          done_seen[n] = 1'b1;
          done_cycle[n] = cycle;
        end
      end

      step_cores();
      for (int n = 0; n < core_count; n++) if (!ready_level[n]) quadrant_stalled[tick_now][n / 4] = 1'b1;

      if (traffic_on && cycle - last_advance_cycle > 20000) begin
        fail($sformatf("no tick advance for 20000 cycles in tick %0d", tick_now));
        report_state();
        finish_run();
      end
    end

    for (int n = 0; n < core_count; n++) begin
      spike_valid_next[n] = offer_valid[n];
      spike_data_next[16 * n +: 16] = offer_data[n];
      event_ready_next[n] = ready_level[n];
      done_next[n] = done_level[n];
    end
    done_port <= done_next;
    core_spike_valid <= spike_valid_next;
    core_spike_data <= spike_data_next;
    core_event_ready <= event_ready_next;
  end

  // Every event of a slot is in the store when its walk starts, and the walk
  // reads one word a cycle from the two banks in turn. Events that reach the
  // four cores in turn therefore leave at one a cycle once the first is taken.
  localparam int DRAIN_SLACK = 4;
  int drain_checks = 0;
  int drain_worst = -1000;
  logic [31:0] drain_slots [4] = '{0, 0, 0, 0};

  function automatic void check_drain(int tick);
    for (int q = 0; q < 4; q++) begin
      int events = tick_delivered[tick][q];
      int span = int'(quadrant_last_event[tick][q] - quadrant_first_event[tick][q]) + 1;
      if (events < 8 || quadrant_stalled[tick][q]) continue;
      drain_checks++;
      drain_slots[q][tick % slot_count] = 1'b1;
      if (span - events > drain_worst) drain_worst = span - events;
      if (span > events + DRAIN_SLACK) begin
        fail($sformatf("quadrant %0d took %0d cycles for the %0d events of slot %0d in tick %0d", q, span, events, tick % slot_count, tick));
      end
    end
  endfunction

  function automatic void advance_tick();
    int tick = tick_now;
    longint flag = 0;
    bit evidence = 1'b1;
    bit prompt = 1'b1;
    for (int n = 0; n < core_count; n++) begin
      if (!done_seen[n]) fail($sformatf("tick %0d advanced before core %0d pulsed core_done", tick, n));
      if (done_cycle[n] > flag) flag = done_cycle[n];
      if (done_cycle[n] != core_end_cycle + 1) prompt = 1'b0;
    end
    if (tick_last_event[tick] > flag) flag = tick_last_event[tick];

    // the empty slot of tick 0 is walked once the core reset ends and counts as drained from the second cycle after
    if (tick == 0) begin
      if (core_end_cycle + 2 > flag) flag = core_end_cycle + 2;
      if (prompt) begin
        prompt_tick_zero++;
        prompt_latency = cycle - core_end_cycle - 1;
      end
    end

    // the drain also waits for the previous tick's marker, which only a delivered event shows
    if (tick > 0) begin
      for (int q = 0; q < 4; q++) if (tick_delivered[tick][q] == 0) evidence = 1'b0;
    end
    assert (cycle - flag >= 6)
    else fail($sformatf("core_tick of tick %0d came %0d cycles after the last flag, before the sixth", tick + 1, cycle - flag));
    assert (!evidence || cycle - flag == 6)
    else fail($sformatf("core_tick of tick %0d came %0d cycles after the last flag, not the sixth", tick + 1, cycle - flag));
    if (evidence) begin
      checked_ticks++;
      if (int'(cycle - flag) > worst_latency) worst_latency = int'(cycle - flag);
      if (int'(cycle - flag) < best_latency) best_latency = int'(cycle - flag);
    end else begin
      unchecked_ticks++;
    end

    if (traffic_mode == MODE_DRAIN) check_drain(tick);
    close_tick(tick);
    tick_length[tick] = cycle - tick_start_cycle;
    tick_now++;
    advances++;
    if (tick_now >= MAX_TICKS - 40) fail("bench limit: too many ticks");
    tick_start_cycle = cycle;
    last_advance_cycle = cycle;
    for (int n = 0; n < core_count; n++) begin
      if (core_phase[n] != CORE_WAIT_TICK && core_phase[n] != CORE_IDLE) fail($sformatf("tick advanced while core %0d was still busy", n));
      done_seen[n] = 1'b0;
      done_cycle[n] = 0;
      offer_valid[n] = 1'b0;
      done_level[n] = 1'b0;
    end
    begin_tick();
  endfunction

  function automatic void step_cores();
    for (int n = 0; n < core_count; n++) begin
      case (core_phase[n])
        CORE_START: begin
          if (core_wait[n] > 0) core_wait[n]--;
          else if (!spikes_held) core_phase[n] = CORE_SEND;
        end
        CORE_DONE_WAIT: begin
          if (core_wait[n] > 0) begin
            core_wait[n]--;
          end else begin
            done_level[n] = 1'b1;
            done_hold[n] = 1 + int'(draw(STREAM_CORE, 2));
            core_phase[n] = CORE_DONE;
          end
        end
        CORE_DONE: begin
          done_hold[n]--;
          if (done_hold[n] == 0) begin
            done_level[n] = 1'b0;
            core_phase[n] = CORE_WAIT_TICK;
          end
        end
        default: ;
      endcase
      if (core_phase[n] == CORE_SEND && !offer_valid[n]) begin
        if (plan[n].size() == 0) begin
          core_wait[n] = int'(draw(STREAM_CORE, done_delay_max + 1));
          if (core_wait[n] == 0) begin
            done_level[n] = 1'b1;
            done_hold[n] = 1 + int'(draw(STREAM_CORE, 2));
            core_phase[n] = CORE_DONE;
          end else begin
            core_wait[n]--;
            core_phase[n] = CORE_DONE_WAIT;
          end
        end else if (cycle == core_release_cycle || int'(draw(STREAM_CORE, 100)) >= gap_percent) begin
          offer_valid[n] = 1'b1;
          offer_data[n] = plan[n][0];
        end
      end
      ready_level[n] = int'(draw(STREAM_CORE, 100)) >= event_stall_percent;
      if (cycle < stall_until[n]) ready_level[n] = 1'b0;
      if (stall_for_spikes[n] && (plan[n].size() > 0 || offer_valid[n])) ready_level[n] = 1'b0;
    end
  endfunction

  function automatic void report_state();
    $display("state: tick %0d, %0d events pending, cycle %0d", tick_now, pending_total, cycle);
    for (int q = 0; q < 4; q++) $display("  quadrant %0d: %0d pending in this tick, %0d delivered", q, tick_pending[tick_now][q], tick_delivered[tick_now][q]);
    for (int n = 0; n < core_count; n++) begin
      $display("  core %0d: phase %0d, %0d spikes left, done %0b, spike ready %0b, event valid %0b, event ready %0b",
        n, core_phase[n], plan[n].size(), done_seen[n], core_spike_ready[n], core_event_valid[n], ready_level[n]);
    end
  endfunction

  // register port host

  logic reg_sync1 = 1'b1;
  logic reg_sync2 = 1'b1;
  bit reg_in_reset = 1'b0;
  bit reg_zero_check = 1'b0;
  bit reg_started = 1'b0;
  int reg_resets = 0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;

  int host_state = HOST_IDLE;
  bit op_valid = 1'b0;
  bit op_write = 1'b0;
  logic [15:0] op_addr = '0;
  logic [31:0] op_wdata = '0;
  logic [31:0] op_rdata = '0;
  bit op_finished = 1'b0;
  bit op_completed = 1'b0;
  int op_edges = 0;
  int release_edges = 0;
  int op_core_resets = 0;
  bit op_after_abort = 1'b0;
  bit last_op_aborted = 1'b0;
  longint op_start_cycle = 0;
  longint op_ack_cycle = 0;
  int op_start_tick = 0;
  int op_ack_tick = 0;
  int worst_access = 0;
  int best_access = 1000;
  int accesses = 0;

  always @(posedge reg_clk) begin
    bit was_in_reset;
    bit release_edge;
    bit effect_edge;
    was_in_reset = reg_in_reset;
    reg_sync2 = reg_sync1;
    reg_sync1 = reg_rst_n;
    reg_in_reset = test_mode ? !reg_rst_n : !reg_sync2;
    effect_edge = !was_in_reset && reg_in_reset;
    release_edge = was_in_reset && !reg_in_reset;

    if (reg_zero_check && reg_ack !== 1'b0) fail("reg_ack high during register port reset");
    if (reg_started && !reg_zero_check && !was_in_reset) begin
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && previous_req !== 1'b1) fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req === 1'b1 && reg_req === 1'b1) fail("reg_ack fell while reg_req was high");
    end
    previous_ack = reg_ack;
    previous_req = reg_req;

    if (effect_edge) begin
      reg_started = 1'b1;
      reg_resets++;
      reg_req <= 1'b0;
      reg_addr <= 16'(draw_word(STREAM_RESET));
      reg_wdata <= draw_word(STREAM_RESET);
      reg_write <= draw_word(STREAM_RESET) % 2 == 1;
      previous_req = 1'b0;
      if (host_state != HOST_IDLE) begin
        host_state = HOST_IDLE;
        op_completed = 1'b0;
        op_finished = 1'b1;
        last_op_aborted = 1'b1;
      end
    end
    reg_zero_check = reg_in_reset || (release_edge && !test_mode);

    if (!reg_in_reset) begin
      case (host_state)
        HOST_IDLE: begin
          if (op_valid && !op_finished) begin
            reg_write <= op_write;
            reg_addr <= op_addr;
            reg_wdata <= op_wdata;
            reg_req <= 1'b1;
            op_edges = 0;
            op_core_resets = core_resets;
            op_after_abort = last_op_aborted;
            last_op_aborted = 1'b0;
            op_start_cycle = cycle;
            op_start_tick = tick_now;
            host_state = HOST_WAIT_ACK;
          end
        end
        HOST_WAIT_ACK: begin
          op_edges++;
          if (reg_ack === 1'b1) begin
            op_rdata = reg_rdata;
            op_ack_cycle = cycle;
            op_ack_tick = tick_now;
            reg_req <= 1'b0;
            host_state = HOST_WAIT_LOW;
            release_edges = 0;
            // the first access after an aborted one may wait for the core side to finish the old one
            if (op_core_resets == core_resets && !core_in_reset && !op_after_abort) begin
              accesses++;
              if (op_edges > worst_access) worst_access = op_edges;
              if (op_edges < best_access) best_access = op_edges;
              if (op_edges < 4 || op_edges > 8) fail($sformatf("access to %04h took %0d reg_clk cycles", op_addr, op_edges));
            end
          end else if (op_edges > 4000) begin
            fail($sformatf("no reg_ack for the access to %04h", op_addr));
            finish_run();
          end
        end
        HOST_WAIT_LOW: begin
          // reg_ack may fall at the fourth edge after the one that samples reg_req low, seen here at the fifth
          release_edges++;
          if (reg_ack !== 1'b1 && release_edges < 5) begin
            fail($sformatf("reg_ack fell %0d reg_clk edges after reg_req was first sampled low in the access to %04h", release_edges - 1, op_addr));
          end
          if (reg_ack !== 1'b1) begin
            host_state = HOST_IDLE;
            op_completed = 1'b1;
            op_finished = 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] value, output logic [31:0] rdata, output bit completed);
    op_write = write;
    op_addr = address;
    op_wdata = value;
    op_finished = 1'b0;
    op_valid = 1'b1;
    wait (op_finished);
    op_valid = 1'b0;
    rdata = op_rdata;
    completed = op_completed;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, value, unused, completed);
    if (completed) mirror_write(address, value);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] value);
    bit completed;
    logic [31:0] stored;
    reg_access(1'b0, address, 32'h0, value, completed);
    if (!completed) fail($sformatf("read of %04h did not complete", address));
    if (mirror_read(address, stored) && value !== stored) fail($sformatf("table word %04h reads %08h, written %08h", address, value, stored));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] low, input logic [31:0] high, input string name);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value < low || value > high) begin
      if (low == high) fail($sformatf("%s (%04h) reads %0d, expected %0d", name, address, value, low));
      else fail($sformatf("%s (%04h) reads %0d, expected %0d to %0d", name, address, value, low, high));
    end
  endtask

  // dma pass-through and its reset

  logic dma_sync1 = 1'b1;
  logic dma_sync2 = 1'b1;
  bit dma_started = 1'b0;
  logic [135:0] east_stage1 = '0;
  logic [135:0] east_stage2 = '0;
  logic [39:0] west_stage1 = '0;
  logic [39:0] west_stage2 = '0;
  longint dma_checks = 0;
  int dma_resets = 0;

  always @(posedge dma_clk) begin
    bit was_in_reset;
    bit in_reset;
    logic [135:0] east_next;
    logic [39:0] west_next;
    was_in_reset = !dma_sync2;
    dma_sync2 = dma_sync1;
    dma_sync1 = dma_rst_n;
    in_reset = test_mode ? !dma_rst_n : !dma_sync2;

    // in test_mode the port clears both stages at once and releases them before the next edge
    if (test_mode && in_reset) begin
      east_stage1 = '0;
      east_stage2 = '0;
      west_stage1 = '0;
      west_stage2 = '0;
    end

    if (dma_started) begin
      if (dma_eastbound_out !== east_stage2) fail($sformatf("dma_eastbound_out %h, expected %h", dma_eastbound_out, east_stage2));
      if (dma_westbound_out !== west_stage2) fail($sformatf("dma_westbound_out %h, expected %h", dma_westbound_out, west_stage2));
      dma_checks++;
    end
    if (!was_in_reset && in_reset) begin
      dma_started = 1'b1;
      dma_resets++;
    end

    if (in_reset || (was_in_reset && !test_mode)) begin
      east_stage1 = '0;
      east_stage2 = '0;
      west_stage1 = '0;
      west_stage2 = '0;
    end else begin
      east_stage2 = east_stage1;
      east_stage1 = dma_eastbound_in;
      west_stage2 = west_stage1;
      west_stage1 = dma_westbound_in;
    end
    for (int k = 0; k < 5; k++) east_next[32 * k +: 32] = draw_word(STREAM_DMA);
    west_next = {draw_word(STREAM_DMA), draw_word(STREAM_DMA)};
    dma_eastbound_in <= east_next;
    dma_westbound_in <= west_next;
  end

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

  // resets at a random phase of their own clock

  task automatic wait_phase(input int domain);
    real period = domain == 0 ? clk_period : (domain == 1 ? 40.0 : 10.0);
    case (domain)
      0: @(posedge clk);
      1: @(posedge reg_clk);
      default: @(posedge dma_clk);
    endcase
    #(period * real'(10 + draw(STREAM_RESET, 80)) / 100.0);
  endtask

  task automatic wait_edges(input int domain, input int edges);
    repeat (edges) begin
      case (domain)
        0: @(posedge clk);
        1: @(posedge reg_clk);
        default: @(posedge dma_clk);
      endcase
    end
  endtask

  task automatic assert_reset(input int domain);
    wait_phase(domain);
    case (domain)
      0: rst_n = 1'b0;
      1: reg_rst_n = 1'b0;
      default: dma_rst_n = 1'b0;
    endcase
  endtask

  task automatic release_reset(input int domain);
    wait_phase(domain);
    case (domain)
      0: rst_n = 1'b1;
      1: reg_rst_n = 1'b1;
      default: dma_rst_n = 1'b1;
    endcase
  endtask

  task automatic pulse_reset(input int domain, input int edges);
    assert_reset(domain);
    wait_edges(domain, edges);
    release_reset(domain);
  endtask

  // a reset pulse runs in its own thread, so that an access can be under way when it hits
  int pulse_domain = -1;
  int pulse_edges = 1;
  int pulse_delay = 0;
  bit pulse_after_request = 1'b0;

  initial begin
    forever begin
      wait (pulse_domain >= 0);
      if (pulse_after_request) wait (host_state == HOST_WAIT_ACK);
      else wait_edges(1, pulse_delay);
      pulse_reset(pulse_domain, pulse_edges);
      pulse_domain = -1;
    end
  end

  task automatic request_pulse(input int domain, input int delay, input int edges, input bit after_request);
    pulse_delay = delay;
    pulse_edges = edges;
    pulse_after_request = after_request;
    pulse_domain = domain;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_tick(input int tick);
    wait (tick_now >= tick);
  endtask

  // traffic control

  task automatic start_traffic(input int mode, input int ticks);
    traffic_mode = mode;
    traffic_ticks = ticks;
    traffic_start_request = 1'b1;
    wait (!traffic_start_request);
  endtask

  function automatic bit cores_quiet();
    for (int n = 0; n < core_count; n++) if (core_phase[n] != CORE_IDLE) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain_traffic();
    int waited = 0;
    while (!(traffic_on && !participates() && cores_quiet())) @(posedge clk);
    while (pending_total != 0 && waited < 20000) begin
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(40);
    if (pending_total != 0) begin
      if (pool_drops_allowed) close_tick(tick_now);
      else fail($sformatf("%0d events never delivered in the last tick %0d", pending_total, tick_now));
    end
    if (core_event_valid !== 16'h0) fail("events offered after every expected event was delivered");
    traffic_on = 1'b0;
  endtask

  // table loading

  task automatic write_source(input int index, input logic [25:0] data);
    reg_write_word(16'(index), {6'(draw(STREAM_PROGRAM, 64)), data});
  endtask

  task automatic write_row(input int row, input logic [56:0] data);
    reg_write_word(FANOUT_BASE + 16'(2 * row), data[31:0]);
    reg_write_word(FANOUT_BASE + 16'(2 * row + 1), {7'(draw(STREAM_PROGRAM, 128)), data[56:32]});
  endtask

  task automatic write_row_injected(input int row, input logic [56:0] data, input logic [14:0] inject);
    reg_write_word(FANOUT_BASE + 16'(2 * row), data[31:0]);
    reg_write_word(INJECT, 32'(inject));
    reg_write_word(FANOUT_BASE + 16'(2 * row + 1), {7'b0, data[56:32]});
  endtask

  function automatic logic [20:0] make_entry(int quadrant, int core, logic [15:0] event_data, bit valid);
    return {valid, 2'(quadrant), 2'(core), event_data};
  endfunction

  function automatic logic [56:0] make_row(logic [20:0] entry0, logic [20:0] entry1, int delay);
    return {10'(draw(STREAM_PROGRAM, 1024)), 5'(delay), entry1, entry0};
  endfunction

  function automatic int random_delay();
    int pick = int'(draw(STREAM_PROGRAM, 100));
    if (pick < 45) return 1;
    if (pick < 70) return 2 + int'(draw(STREAM_PROGRAM, 3));
    if (pick < 85) return 1 + int'(draw(STREAM_PROGRAM, slot_count - 1));
    if (pick < 90) return slot_count - 1;
    if (pick < 95) return 0;
    return slot_count + int'(draw(STREAM_PROGRAM, 32 - slot_count));
  endfunction

  function automatic logic [14:0] random_inject(int width, bit two);
    int first = int'(draw(STREAM_PROGRAM, width));
    int second = (first + 1 + int'(draw(STREAM_PROGRAM, width - 1))) % width;
    logic [14:0] value = {1'b0, 6'(second), 1'b0, 1'b1, 6'(first)};
    if (two) value[14] = 1'b1;
    return value;
  endfunction

  task automatic load_random_tables(input int neurons, input int max_count);
    active_count = neurons;
    for (int row = 0; row < traffic_rows; row++) begin
      logic [20:0] entry0 = make_entry(int'(draw(STREAM_PROGRAM, 4)), int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), draw(STREAM_PROGRAM, 100) < 85);
      logic [20:0] entry1 = make_entry(int'(draw(STREAM_PROGRAM, 4)), int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), draw(STREAM_PROGRAM, 100) < 85);
      logic [56:0] data = make_row(entry0, entry1, random_delay());
      int pick = int'(draw(STREAM_PROGRAM, 100));
      if (pick < 6) write_row_injected(row, data, random_inject(64, 1'b0));
      else if (pick < 9) write_row_injected(row, data, random_inject(64, 1'b1));
      else write_row(row, data);
    end
    for (int n = 0; n < core_count; n++) begin
      for (int k = 0; k < neurons; k++) begin
        int count = int'(draw(STREAM_PROGRAM, max_count + 1));
        int pointer = int'(draw(STREAM_PROGRAM, TRAFFIC_ROWS - count + 1));
        int pick = int'(draw(STREAM_PROGRAM, 100));
        active_neurons[n][k] = 6'(k * 13 % 63);
        if (pick < 4) begin
          pointer = 1020 + int'(draw(STREAM_PROGRAM, 4));
          count = 5 + int'(draw(STREAM_PROGRAM, 8));
        end
        if (pick >= 4 && pick < 8) begin
          reg_write_word(INJECT, 32'(random_inject(32, pick >= 6)));
        end
        write_source(n * 64 + active_neurons[n][k], {6'd0, 10'(count), 10'(pointer)});
      end
    end
  endtask

  // register checks

  task automatic check_counters();
    logic [31:0] value;
    longint earliest;
    longint latest;
    expect_register(SPIKE_DROPS, count_spike_drops, count_spike_drops, "SPIKE_DROPS");
    expect_register(SOURCE_CORRECTED, count_source_corrected, count_source_corrected, "SOURCE_CORRECTED");
    expect_register(SOURCE_UNCORRECTABLE, count_source_uncorrectable, count_source_uncorrectable, "SOURCE_UNCORRECTABLE");
    expect_register(RANGE_DROPS, count_range_drops, count_range_drops, "RANGE_DROPS");
    expect_register(FANOUT_CORRECTED, count_fanout_corrected, count_fanout_corrected, "FANOUT_CORRECTED");
    expect_register(FANOUT_UNCORRECTABLE, count_fanout_uncorrectable, count_fanout_uncorrectable, "FANOUT_UNCORRECTABLE");
    expect_register(DELAY_DROPS, count_delay_drops, count_delay_drops, "DELAY_DROPS");
    for (int q = 0; q < 4; q++) begin
      int dropped = missing[q] > 16'hFFFF ? 16'hFFFF : missing[q];
      expect_register(POOL_OVERFLOW + 16'(q), dropped, dropped, $sformatf("POOL_OVERFLOW[%0d]", q));
    end
    expect_register(TICK_COUNT, tick_now, tick_now, "TICK_COUNT");
    reg_write_word(PERF_SNAPSHOT, draw_word(STREAM_PROGRAM));
    earliest = op_start_cycle - core_release_cycle;
    latest = op_ack_cycle - core_release_cycle;
    expect_register(PERF_ENTRIES, 32'(entries_sent), 32'(entries_sent), "PERF_ENTRIES");
    reg_read_word(PERF_CYCLES, value);
    if (longint'(value) + 4 < earliest || longint'(value) > latest + 4) begin
      fail($sformatf("PERF_CYCLES reads %0d, the snapshot fell between %0d and %0d cycles after reset", value, earliest, latest));
    end
  endtask

  // end of a run

  task automatic finish_run();
    int left = 0;
    if (finishing) return;
    finishing = 1'b1;
    if (model_loaded) begin
      foreach (model_events[key]) left += model_events[key];
      if (model_exact && left != 0) fail($sformatf("%0d events of the reference model were never delivered", left));
    end
    if (dma_checks < 100) fail("the DMA pass-through was hardly checked");
    $display("summary: test %s, seed %0d, %0d cycles, %0d spikes, %0d entries, %0d events, %0d advances",
      test_name, seed, cycle, spikes_accepted, entries_sent, events_delivered, advances);
    $display("summary: barrier latency checked in %0d ticks (%0d to %0d cycles), %0d ticks without an event in every quadrant",
      checked_ticks, best_latency, worst_latency, unchecked_ticks);
    $display("summary: %0d register accesses of %0d to %0d reg_clk cycles; %0d DMA cycles checked; resets core %0d, register %0d, DMA %0d",
      accesses, best_access, worst_access, dma_checks, core_resets, reg_resets, dma_resets);
    $display("summary: at most %0d spikes of another core of the quadrant accepted while a spike waited", worst_turns);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  initial begin
    longint limit_ns;
    limit_ns = 4_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
    report_state();
    finish_run();
  end

  // runs

  task automatic bring_up();
    logic [31:0] value;
    #(120.0) rst_n = 1'b0;  // after two reg_clk edges, which load the synchronizers
    reg_rst_n = 1'b0;
    dma_rst_n = 1'b0;
    #(100.0);
    release_reset(0);
    release_reset(1);
    release_reset(2);
    wait (core_started && !core_in_reset && reg_started && !reg_in_reset);
    wait_edges(1, 2);
    reg_read_word(CONFIG, value);
    slot_count = int'(value[5:0]);
    if (slot_count < 8 || slot_count > 32) begin
      fail($sformatf("CONFIG reads %08h, the slot count is outside 8 to 32", value));
      slot_count = 16;
    end
  endtask

  task automatic run_case(input string name, input string folder = "");
    string path = $sformatf("%s/%sslots%0d/%s.hex", case_dir, folder, slot_count, name);
    logic [127:0] records [CASE_RECORDS];
    int kind;
    int ticks = 0;
    logic [31:0] value;
    for (int i = 0; i < CASE_RECORDS; i++) records[i] = '0;
    $readmemh(path, records);
    if (records[0][127:120] != 8'(RECORD_SETUP)) begin
      fail($sformatf("case file %s is missing or does not start with its setup", path));
      return;
    end
    if (records[CASE_RECORDS - 1] != '0) begin
      fail($sformatf("case file %s is longer than the bench's %0d records", path, CASE_RECORDS));
      return;
    end
    if (int'(records[0][95:64]) != slot_count) begin
      fail($sformatf("case %s was generated for %0d slots, the router has %0d", name, records[0][95:64], slot_count));
      return;
    end
    model_exact = records[0][32];
    pool_drops_allowed = records[0][33];
    event_stall_percent = int'(records[0][31:0]);
    gap_percent = 10;
    done_delay_max = 4;
    model_loaded = 1'b1;
    for (int i = 0; i < CASE_RECORDS && records[i][127:120] != 8'(RECORD_END); i++) begin
      logic [127:0] r = records[i];
      case (int'(r[127:120]))
        RECORD_SPIKE: begin
          case_spike_tick[case_spikes] = int'(r[119:104]);
          case_spike_core[case_spikes] = int'(r[103:96]);
          case_spike_value[case_spikes] = r[79:64];
          case_spikes++;
        end
        RECORD_EVENT: model_events[{r[119:104], r[103:96], r[79:64]}] = int'(r[63:32]);
        RECORD_START: begin
          case_start_tick[case_starts] = int'(r[119:104]);
          case_start_core[case_starts] = int'(r[103:96]);
          case_start_cycles[case_starts] = int'(r[95:64]);
          case_starts++;
        end
        RECORD_STALL: begin
          case_stall_tick[case_stalls] = int'(r[119:104]);
          case_stall_core[case_stalls] = int'(r[103:96]);
          case_stall_cycles[case_stalls] = int'(r[95:64]);
          case_stalls++;
        end
        RECORD_TICKS: ticks = int'(r[95:64]);
        default: ;
      endcase
    end

    for (int i = 1; i < CASE_RECORDS; i++) begin
      logic [127:0] r = records[i];
      logic [15:0] address = r[119:104];
      kind = int'(r[127:120]);
      if (kind == RECORD_END) break;
      case (kind)
        RECORD_WRITE: reg_write_word(address, r[95:64]);
        RECORD_READ: begin
          reg_read_word(address, value);
          if ((value & r[63:32]) !== (r[95:64] & r[63:32])) fail($sformatf("%04h reads %08h, the reference model gives %08h", address, value, r[95:64]));
        end
        RECORD_RANGE: begin
          reg_read_word(address, value);
          if (value < r[95:64] || value > r[63:32]) begin
            fail($sformatf("%04h reads %0d, the reference model gives %0d to %0d", address, value, r[95:64], r[63:32]));
          end
        end
        RECORD_RUN: start_traffic(MODE_CASE, ticks);
        RECORD_WAIT: begin
          wait_tick(int'(r[119:104]));
          wait_cycles(int'(r[95:64]));
        end
        RECORD_DRAIN: begin
          drain_traffic();
          check_counters();
        end
        default: ;
      endcase
    end
  endtask

  task automatic run_random(input int ticks);
    load_random_tables(4, 6);
    event_stall_percent = 5 + int'(draw(STREAM_PROGRAM, 30));
    gap_percent = int'(draw(STREAM_PROGRAM, 30));
    done_delay_max = 12;
    // up to eight spikes a tick fill a core's spike fifo behind a slow lookup
    max_spikes = 8;
    bad_spike_percent = 4;
    same_cycle_done_percent = 20;
    start_traffic(MODE_RANDOM, ticks);
  endtask

  task automatic run_workload();
    longint first_entries;
    longint first_cycles;
    int first_tick;
    longint window_entries;
    longint window_cycles;
    logic [31:0] value;
    real rate;
    real early_mean = 0.0;
    real late_mean = 0.0;

    // rows alternate between quadrants 0 and 1 and quadrants 2 and 3, all with delay 1
    for (int row = 0; row < workload_rows; row++) begin
      int base = row[0] ? 2 : 0;
      int target = (row >> 1) % 4;
      write_row(row, make_row(make_entry(base, target, 16'(draw_word(STREAM_PROGRAM)), 1'b1),
        make_entry(base + 1, (target + 1) % 4, 16'(draw_word(STREAM_PROGRAM)), 1'b1), 1));
    end
    for (int n = 0; n < core_count; n++) begin
      write_source(n * 64, {6'd0, 10'd16, 10'((2 * n * 16) % 64)});
      write_source(n * 64 + 1, {6'd0, 10'd16, 10'(((2 * n + 1) * 16) % 64)});
    end
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 1;
    start_traffic(MODE_WORKLOAD, 14);

    wait_tick(4);
    wait_cycles(50);
    reg_write_word(PERF_SNAPSHOT, 32'h0);
    first_tick = op_ack_tick;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    reg_read_word(PERF_ENTRIES, value);
    first_entries = value;
    reg_read_word(PERF_CYCLES, value);
    first_cycles = value;

    wait_tick(10);
    wait_cycles(50);
    reg_write_word(PERF_SNAPSHOT, 32'h0);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    if (op_start_tick - first_tick < 4) fail($sformatf("the window spans only ticks %0d to %0d", first_tick, op_start_tick));
    reg_read_word(PERF_ENTRIES, value);
    window_entries = longint'(value) - first_entries;
    reg_read_word(PERF_CYCLES, value);
    window_cycles = longint'(value) - first_cycles;
    if (window_cycles < 2000) fail($sformatf("the window is only %0d cycles", window_cycles));
    rate = window_cycles > 0 ? real'(window_entries) / real'(window_cycles) : 0.0;
    $display("workload: %0d entries in %0d cycles from tick %0d to tick %0d", window_entries, window_cycles, first_tick, op_start_tick);
    $display("FIGURE events_per_cycle %0.4f", rate);
    if (window_entries < 2 * window_cycles) fail($sformatf("sustained rate %0.4f entries per cycle, below 2", rate));

    drain_traffic();
    for (int t = 2; t < 14; t++) $display("workload: tick %0d lasted %0d cycles", t, tick_length[t]);
    for (int t = 3; t < 7; t++) early_mean += real'(tick_length[t]) / 4.0;
    for (int t = 9; t < 13; t++) late_mean += real'(tick_length[t]) / 4.0;
    if (late_mean > early_mean * 1.02 + 2.0) fail($sformatf("ticks grow from %0.1f to %0.1f cycles", early_mean, late_mean));
  endtask

  task automatic run_barrier();
    // every source starts with a pair of delay-1 rows, so that every quadrant has events in every tick
    for (int row = 0; row < barrier_rows; row++) begin
      int base = row[0] ? 2 : 0;
      int delay = row < 16 ? 1 : 1 + int'(draw(STREAM_PROGRAM, 4));
      write_row(row, make_row(make_entry(base, int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), 1'b1),
        make_entry(base + 1, int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), 1'b1), delay));
    end
    active_count = 4;
    for (int n = 0; n < core_count; n++) begin
      for (int k = 0; k < active_count; k++) begin
        active_neurons[n][k] = 6'(k * 5 + 3);
        write_source(n * 64 + k * 5 + 3, {6'd0, 10'(2 + draw(STREAM_PROGRAM, 3)), 10'(2 * draw(STREAM_PROGRAM, 8))});
      end
    end
    event_stall_percent = 10;
    gap_percent = 0;
    done_delay_max = 0;
    same_cycle_done_percent = 50;
    late_core_percent = 40;
    burst_stall_percent = 30;
    start_traffic(MODE_BARRIER, 24);
    drain_traffic();
    if (checked_ticks < 20) fail($sformatf("barrier latency checked in only %0d ticks", checked_ticks));
    check_counters();
    tick_edge_resets();
    egress_holds();
  endtask

  task automatic egress_holds();
    for (int p = 0; p < 8; p++) begin
      for (int row = 0; row < EGRESS_DEEP; row++) begin
        write_row(EGRESS_ROW + 8 * p + row, make_row(make_entry(p / 4, p % 4, {13'(draw_word(STREAM_PROGRAM)), 3'(row)}, 1'b1),
          make_entry(p / 4 + 2, p % 4, {13'(draw_word(STREAM_PROGRAM)), 3'(row)}, 1'b1), 1));
      end
      for (int depth = 1; depth <= EGRESS_DEEP; depth++) write_source(p * 64 + EGRESS_NEURON + depth - 1, {6'd0, 10'(depth), 10'(EGRESS_ROW + 8 * p)});
    end
    for (int n = 0; n < core_count; n++) egress_held[n] = '0;
    egress_first_tick = tick_now;
    start_traffic(MODE_EGRESS, tick_now + EGRESS_STEPS + 1);
    drain_traffic();
    for (int n = 0; n < core_count; n++) begin
      for (int place = 0; place < 4; place++) begin
        if (egress_held[n][8 * place +: EGRESS_DEEP] != 6'h3F) fail($sformatf("bench fault: core %0d held its event port after %0d mod 4 events with only the depths %b", n, place, egress_held[n][8 * place +: EGRESS_DEEP]));
      end
    end
    $display("egress holds: %0d holds of six events taken without a gap", deep_checks);
    if (deep_checks < 4 * (EGRESS_STEPS - EGRESS_SHALLOW) / 2) fail($sformatf("bench fault: only %0d holds of six events were timed", deep_checks));
  endtask

  // A core reset between two edges in test_mode acts at once, so core_tick
  // is checked with the spike and event ports just after rst_n falls.
  task automatic short_core_reset();
    #(clk_period * 0.05);
    rst_n = 1'b0;
    #0.5;
    if (core_tick !== 16'h0) fail($sformatf("core_tick %04h just after a short rst_n pulse fell in test_mode", core_tick));
    if (core_spike_ready !== 16'h0) fail($sformatf("core_spike_ready %04h just after a short rst_n pulse fell in test_mode", core_spike_ready));
    if (core_event_valid !== 16'h0) fail($sformatf("core_event_valid %04h just after a short rst_n pulse fell in test_mode", core_event_valid));
    #(clk_period * 0.2);
    rst_n = 1'b1;
    core_pulsed = 1'b1;
    wait_edges(0, 2);
  endtask

  function automatic bit tick_flags_known();
    for (int n = 0; n < core_count; n++) if (!done_seen[n]) return 1'b0;
    for (int q = 0; q < 4; q++) if (tick_pending[tick_now][q] != 0 || tick_delivered[tick_now][q] == 0) return 1'b0;
    return 1'b1;
  endfunction

  // Short core resets at each cycle from the last flag of a tick to 39 cycles
  // later, one per restart, so that one falls on every stage of the advance,
  // the walk's start and the first entries of the next tick.
  task automatic tick_edge_resets();
    test_mode = 1'b1;
    start_traffic(MODE_BARRIER, MAX_TICKS - 60);
    for (int offset = 0; offset < 40; offset++) begin
      longint flag = 0;
      do @(negedge clk); while (!(tick_now >= 1 && tick_flags_known()));
      for (int n = 0; n < core_count; n++) if (done_cycle[n] > flag) flag = done_cycle[n];
      if (tick_last_event[tick_now] > flag) flag = tick_last_event[tick_now];
      while (cycle < flag + offset) @(negedge clk);
      if (offset == 39) traffic_ticks = 0;
      short_core_reset();
    end
    drain_traffic();
    test_mode = 1'b0;
  endtask

  // Every word of the pool passes through the free lists before a slot of
  // each quadrant is filled: 928 entries of delay 3, then 128 of core 0's
  // spikes, one entry a row, two ticks later. Only the first of those that
  // find room may be stored, so the drops are exactly the rest and the events
  // of the fill rows come in the numbers of row order. A last flood of
  // quadrant 0 is cut by a short core reset, after which POOL_OVERFLOW must
  // read 0. Before it, a short core reset comes while the free lists hold
  // the words of the fill, and nineteen more ticks of up to 928 entries per
  // quadrant must run as after a first reset.
  // The run starts with a core reset, so that every slot's toggle points at
  // bank 0. The light ticks turn it to bank 1 in quadrants 0 and 1, where
  // each slot gets three entries, and leave it in quadrants 2 and 3. The
  // single entries of the spread then fill one bank first, which leaves the
  // other with free-list words alone for the last entries of the fill.
  bit fill_watch = 1'b0;
  int fill_delivered [bit [23:0]];

  always @(posedge clk) begin
    bit [23:0] key;
    if (fill_watch) begin
      for (int n = 0; n < core_count; n++) begin
        if (core_event_valid[n] === 1'b1 && core_event_ready[n] === 1'b1 && core_event_data[16 * n + 15] === 1'b1) begin
          key = {8'(n), core_event_data[16 * n +: 16]};
          if (fill_delivered.exists(key)) fill_delivered[key]++;
          else fill_delivered[key] = 1;
        end
      end
    end
  end

  function automatic logic [15:0] fill_event(int row);
    return 16'h8000 | 16'(row);
  endfunction

  task automatic run_pool();
    int spread = slot_count - 5;
    int room = POOL_WORDS - pool_spikes[POOL_FILL_STEP - 2] * POOL_ENTRIES - spread;
    int dropped = pool_spikes[POOL_FILL_STEP] * 16 - room;
    int stored [bit [23:0]];
    int first;
    int sent;
    logic [31:0] value;

    // rows 0 to 63 at delay 1 and 64 to 127 at delay 3, each with both entries for one quadrant
    for (int row = 0; row < 64; row++) begin
      int core = (row / 4) % 4;
      write_row(row, make_row(make_entry(row % 4, core, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1),
        make_entry(row % 4, int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1), 1));
      write_row(64 + row, make_row(make_entry(row % 4, core, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1),
        make_entry(row % 4, int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1), 3));
      write_row(POOL_FILL_ROW + row, make_row(make_entry(row / 16, row % 4, fill_event(row), 1'b1),
        make_entry(row / 16, 0, 16'h0, 1'b0), 1));
    end
    // back-to-back entries for each quadrant, three for quadrants 0 and 1 and
    // four for 2 and 3, then sixteen rows for quadrant 0
    for (int row = 0; row < 8; row++) begin
      write_row(POOL_LIGHT_ROW + row, make_row(make_entry(row / 2, row % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1),
        make_entry(row / 2, (row + 1) % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, row >= 4 || !row[0]), 1));
    end
    for (int row = 0; row < 16; row++) begin
      write_row(POOL_FLOOD_ROW + row, make_row(make_entry(0, row % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1),
        make_entry(0, (row + 3) % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1), 1));
    end
    // one entry for every quadrant in each slot from 5 ticks ahead to the last
    for (int delay = 5; delay < slot_count; delay++) begin
      write_row(POOL_SPREAD_ROW + 2 * (delay - 5), make_row(make_entry(0, delay % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1),
        make_entry(1, delay % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1), delay));
      write_row(POOL_SPREAD_ROW + 2 * (delay - 5) + 1, make_row(make_entry(2, delay % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1),
        make_entry(3, delay % 4, 16'(draw_word(STREAM_PROGRAM)) & 16'h7FFF, 1'b1), delay));
    end
    for (int n = 0; n < core_count; n++) begin
      write_source(n * 64 + POOL_SPREAD_NEURON, {6'd0, 10'(2 * spread), 10'(POOL_SPREAD_ROW)});
      write_source(n * 64 + POOL_NEURON, {6'd0, 10'd64, 10'd0});
      write_source(n * 64 + POOL_LATE_NEURON, {6'd0, 10'd64, 10'd64});
      write_source(n * 64 + POOL_LIGHT_NEURON, {6'd0, 10'd8, 10'(POOL_LIGHT_ROW)});
      write_source(n * 64 + POOL_FLOOD_NEURON, {6'd0, 10'd16, 10'(POOL_FLOOD_ROW)});
      write_source(n * 64 + POOL_FILL_NEURON, {6'd0, 10'd64, 10'(POOL_FILL_ROW)});
    end

    // the first entries of each quadrant in spike and row order find room
    for (int q = 0; q < 4; q++) begin
      int taken = 0;
      for (int spike = 0; spike < pool_spikes[POOL_FILL_STEP]; spike++) begin
        for (int row = 16 * q; row < 16 * q + 16; row++) begin
          bit [23:0] key = {8'(4 * q + row % 4), fill_event(row)};
          if (taken++ >= room) continue;
          if (stored.exists(key)) stored[key]++;
          else stored[key] = 1;
        end
      end
    end

    request_pulse(0, 0, 4, 1'b0);
    wait (pulse_domain < 0);
    wait (!core_in_reset);
    wait_cycles(2);

    event_stall_percent = 30;
    gap_percent = 0;
    done_delay_max = 4;
    pool_first_tick = tick_now;
    pool_light_ticks = slot_count;
    first = pool_first_tick + pool_light_ticks;
    pool_program.delete();
    for (int step = 0; step < POOL_STEPS; step++) pool_program.push_back(step);
    fill_delivered.delete();
    fill_watch = 1'b1;
    start_traffic(MODE_POOL, first + POOL_STEPS);

    // the fill, read once its slot has been walked
    wait_tick(first + POOL_FILL_STEP - 2);
    pool_drops_allowed = 1'b1;
    wait_tick(first + POOL_FILL_STEP + 2);
    fill_watch = 1'b0;
    for (int q = 0; q < 4; q++) begin
      expect_register(POOL_OVERFLOW + 16'(q), dropped, dropped, $sformatf("POOL_OVERFLOW[%0d] after the fill", q));
      if (missing[q] != dropped) fail($sformatf("quadrant %0d lost %0d events of the fill, %0d entries found no room", q, missing[q], dropped));
    end
    foreach (stored[key]) begin
      int count = fill_delivered.exists(key) ? fill_delivered[key] : 0;
      if (count != stored[key]) fail($sformatf("core %0d took event %04h %0d times from the fill, the first %0d entries in row order give %0d", key[23:16], key[15:0], count, room, stored[key]));
    end
    foreach (fill_delivered[key]) begin
      if (!stored.exists(key)) fail($sformatf("core %0d took event %04h from the fill, which only entries beyond the first %0d in row order give", key[23:16], key[15:0], room));
    end

    // a reset with words in the free lists, then the cut flood once 400 of its
    // entries have left the top
    pool_drops_allowed = 1'b0;
    pool_first_tick = 0;
    pool_light_ticks = 0;
    // Steps 0 and 2 use up every never-used word, and in three rounds of
    // steps 4 to 8 each walk runs while the next tick's entries arrive. The
    // core held off at the start of a tick then stops its bank's walk with an
    // event parked, while the entries take words from the free list.
    pool_program = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 4, 5, 6, 7, 8, 4, 5, 6, 7, 8, POOL_CUT_STEP - 1, POOL_CUT_STEP};
    traffic_ticks = pool_program.size();
    test_mode = 1'b1;
    @(negedge clk);
    short_core_reset();
    test_mode = 1'b0;
    wait_tick(pool_program.size() - 1);
    sent = entries_sent;
    do begin
      reg_write_word(PERF_SNAPSHOT, 32'h0);
      reg_read_word(PERF_ENTRIES, value);
    end while (value < 32'(sent + 400) && tick_now == pool_program.size() - 1);
    traffic_ticks = 0;
    test_mode = 1'b1;
    @(negedge clk);
    short_core_reset();
    drain_traffic();
    test_mode = 1'b0;
  endtask

  task automatic run_drain();
    int blocks [4] = '{200, 460, 720, 980};
    int delays [4] = '{1, 2, 7, 0};
    logic [31:0] every_slot = slot_count == 32 ? 32'hFFFF_FFFF : (32'd1 << slot_count) - 32'd1;
    delays[3] = slot_count - 1;

    // each quadrant gets four entries of a block, for its cores in turn
    for (int b = 0; b < 4; b++) begin
      int taken [4] = '{0, 0, 0, 0};
      for (int i = 0; i < 8; i++) begin
        int first = i % 4;
        int second = (i + 2) % 4;
        logic [20:0] entry0 = make_entry(first, taken[first], 16'(draw_word(STREAM_PROGRAM)), 1'b1);
        logic [20:0] entry1 = make_entry(second, taken[second], 16'(draw_word(STREAM_PROGRAM)), 1'b1);
        taken[first]++;
        taken[second]++;
        write_row(blocks[b] + i, make_row(entry0, entry1, delays[b]));
      end
    end
    active_count = 4;
    for (int n = 0; n < core_count; n++) begin
      for (int k = 0; k < 4; k++) begin
        active_neurons[n][k] = 6'(20 + k);
        if (k < 3 || (n < 6 && n[0])) write_source(n * 64 + 20 + k, {6'd0, 10'd8, 10'(blocks[k])});
      end
    end

    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 4;
    drain_stall_tick = slot_count + 4;
    drain_stall_cycles = 80;
    start_traffic(MODE_DRAIN, slot_count + 8);
    drain_traffic();
    check_counters();
    run_pool();
    $display("drain: %0d slot walks timed, at most %0d cycles over one event a cycle", drain_checks, drain_worst);
    for (int q = 0; q < 4; q++) begin
      if (drain_slots[q] != every_slot) fail($sformatf("the walk rate of quadrant %0d was timed only in slots %h", q, drain_slots[q]));
    end
  endtask

  // Rows of delay 0 among rows of delays 1 to 3, at the workload's load. The
  // rate is taken while the cores take every event when offered. DELAY_DROPS
  // is read once in a tick whose spikes are held until every event due in it
  // has arrived, since the lookups of the previous tick may still be running
  // when it starts. The last ticks stall events and spikes at random.
  task automatic run_delay_zero();
    int zero_rows = 0;
    int hold_tick;
    int waited;
    int first_tick;
    longint first_entries;
    longint first_cycles;
    longint window_entries;
    longint window_cycles;
    longint accepted;
    logic [31:0] value;
    real rate;
    real share;

    reg_read_word(ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));

    // Rows alternate between quadrants 0 and 1 and quadrants 2 and 3, the
    // first six of every sixteen have delay 0, and the low byte of each event
    // names its row and entry.
    for (int row = 0; row < workload_rows; row++) begin
      int base = row[0] ? 2 : 0;
      int target = (row >> 1) % 4;
      int delay = 0;
      logic [7:0] tag0 = 8'(draw(STREAM_PROGRAM, 256));
      logic [7:0] tag1 = 8'(draw(STREAM_PROGRAM, 256));
      logic [20:0] entry0 = make_entry(base, target, {tag0, 8'(2 * row)}, 1'b1);
      logic [20:0] entry1 = make_entry(base + 1, (target + 1) % 4, {tag1, 8'(2 * row + 1)}, 1'b1);
      if (row % 16 >= 6) delay = 1 + int'(draw(STREAM_PROGRAM, 3));
      else zero_rows++;
      write_row(row, make_row(entry0, entry1, delay));
    end
    for (int n = 0; n < core_count; n++) begin
      write_source(n * 64, {6'd0, 10'd16, 10'((2 * n * 16) % 64)});
      write_source(n * 64 + 1, {6'd0, 10'd16, 10'(((2 * n + 1) * 16) % 64)});
    end
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 1;
    start_traffic(MODE_DELAY_ZERO, 16);

    // sustained rate from tick 3 to tick 9
    wait_tick(3);
    wait_cycles(50);
    reg_write_word(PERF_SNAPSHOT, 32'h0);
    first_tick = op_ack_tick;
    reg_read_word(PERF_ENTRIES, value);
    first_entries = value;
    reg_read_word(PERF_CYCLES, value);
    first_cycles = value;
    wait_tick(9);
    wait_cycles(50);
    reg_write_word(PERF_SNAPSHOT, 32'h0);
    if (op_start_tick - first_tick < 4) fail($sformatf("the window spans only ticks %0d to %0d", first_tick, op_start_tick));
    reg_read_word(PERF_ENTRIES, value);
    window_entries = longint'(value) - first_entries;
    reg_read_word(PERF_CYCLES, value);
    window_cycles = longint'(value) - first_cycles;
    if (window_cycles < 2000) fail($sformatf("the window is only %0d cycles", window_cycles));
    rate = window_cycles > 0 ? real'(window_entries) / real'(window_cycles) : 0.0;
    $display("delay_zero: %0d entries in %0d cycles from tick %0d to tick %0d, %0.4f per cycle", window_entries, window_cycles, first_tick, op_start_tick, rate);
    if (window_entries < 2 * window_cycles) fail($sformatf("sustained rate %0.4f entries per cycle, below 2", rate));

    // DELAY_DROPS in the middle of the run
    spikes_held = 1'b1;
    hold_tick = tick_now + 1;
    wait_tick(hold_tick);
    waited = 0;
    while (waited < 4000 && tick_pending[hold_tick][0] + tick_pending[hold_tick][1] + tick_pending[hold_tick][2] + tick_pending[hold_tick][3] != 0) begin
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(40);
    accepted = spikes_accepted;
    reg_read_word(DELAY_DROPS, value);
    $display("delay_zero: DELAY_DROPS reads %0d in tick %0d, %0d cycles after it started, after %0d entries of delay-0 rows",
      value, hold_tick, cycle - tick_start_cycle, zero_entries);
    if (value !== 32'(count_delay_drops)) fail($sformatf("DELAY_DROPS (%04h) reads %0d in tick %0d, expected %0d", DELAY_DROPS, value, hold_tick, count_delay_drops));
    if (spikes_accepted != accepted || tick_now != hold_tick) fail($sformatf("DELAY_DROPS was read in tick %0d after a spike, not in the held tick %0d", tick_now, hold_tick));

    // random event stalls, spike gaps and one core held off for up to 100 cycles
    event_stall_percent = 20;
    gap_percent = 10;
    done_delay_max = 6;
    burst_stall_percent = 50;
    spikes_held = 1'b0;
    drain_traffic();

    share = entries_sent > 0 ? real'(zero_entries) / real'(entries_sent) : 0.0;
    $display("delay_zero: %0d of %0d rows with delay 0 gave %0d of %0d entries (%0.3f), %0d of them delivered in the tick after their spike",
      zero_rows, workload_rows, zero_entries, entries_sent, share, zero_delivered);
    if (share < 0.25 || share > 0.5) fail($sformatf("entries of delay-0 rows are %0.3f of all, outside a quarter to a half", share));
    if (zero_delivered != zero_entries) fail($sformatf("%0d of the %0d entries of delay-0 rows arrived in the tick after their spike", zero_delivered, zero_entries));
    if (count_delay_drops != zero_entries) fail($sformatf("bench fault: %0d delay drops counted for %0d entries of delay-0 rows", count_delay_drops, zero_entries));
  endtask

  // spare words are never read by a lookup, so writes to them may overlap traffic
  task automatic spare_access(input bit rows);
    int pick = int'(draw(STREAM_PROGRAM, 3));
    logic [31:0] value;
    if (pick == 0) begin
      write_source(int'(draw(STREAM_PROGRAM, 16)) * 64 + 63, 26'(draw_word(STREAM_PROGRAM)));
    end else if (pick == 1 && rows) begin
      write_row(SPARE_ROW + int'(draw(STREAM_PROGRAM, 100)), {25'(draw_word(STREAM_PROGRAM)), draw_word(STREAM_PROGRAM)});
    end else begin
      reg_read_word(16'(64 * draw(STREAM_PROGRAM, 16) + active_neurons[draw(STREAM_PROGRAM, 16)][0]), value);
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    load_random_tables(4, 5);
    event_stall_percent = 15;
    gap_percent = 10;
    done_delay_max = 8;
    max_spikes = 4;
    bad_spike_percent = 5;
    start_traffic(MODE_RANDOM, 14);
    for (int round = 0; round < core_reset_rounds; round++) begin
      wait_tick(3 + int'(draw(STREAM_PROGRAM, 5)));
      wait_cycles(int'(draw(STREAM_PROGRAM, 60)));
      // the first round resets the core while an access waits for its acknowledge
      request_pulse(0, int'(draw(STREAM_PROGRAM, 4)), 2 + int'(draw(STREAM_RESET, 12)), round == 0);
      spare_access(1'b0);
      wait (pulse_domain < 0);
      wait (!core_in_reset);
    end
    repeat (6) spare_access(1'b1);
    drain_traffic();
    for (int n = 0; n < core_count; n++) reg_read_word(16'(n * 64 + active_neurons[n][0]), value);
    for (int row = 0; row < traffic_rows; row += 9) begin
      reg_read_word(FANOUT_BASE + 16'(2 * row), value);
      reg_read_word(FANOUT_BASE + 16'(2 * row + 1), value);
    end

    // Every core pulses core_done in the first cycle after the core reset
    // ends, with no spike in tick 0. The slot of tick 0 is then the last flag.
    done_delay_max = 0;
    quiet_tick_zero = 1'b1;
    start_traffic(MODE_RANDOM, 4);
    request_pulse(0, 0, 2 + int'(draw(STREAM_RESET, 12)), 1'b0);
    wait (pulse_domain < 0);
    wait (!core_in_reset);
    drain_traffic();
    quiet_tick_zero = 1'b0;
    $display("reset_core: core_tick %0d cycles after every core pulsed core_done in the first cycle after the core reset", prompt_latency);
    if (prompt_tick_zero == 0) fail("no tick 0 in which every core pulsed core_done in the first cycle after the core reset ended");

    // in test_mode the port resets the core side at once and releases it at the next edge
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #1.0;
    if (core_spike_ready !== 16'h0) fail($sformatf("core_spike_ready %04h just after rst_n fell in test_mode", core_spike_ready));
    wait_edges(0, 3);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    wait_edges(0, 1);
    #1.0;
    if (core_spike_ready !== 16'hFFFF) fail($sformatf("core_spike_ready %04h at the first edge after rst_n rose in test_mode", core_spike_ready));
    wait_edges(0, 2);

    // Shorter pulses, each between two edges, come just after every core has
    // had a spike accepted and then in the middle of a slot's walk. Neither
    // the spikes nor the events in flight may leave a trace, nor may the
    // lookups in flight be counted, so every row and source word they read
    // carries a single-bit error.
    for (int row = 0; row < 4; row++) begin
      int base = row[0] ? 2 : 0;
      write_row_injected(BETWEEN_ROW + row, make_row(make_entry(base, row, 16'(draw_word(STREAM_PROGRAM)), 1'b1),
        make_entry(base + 1, 3 - row, 16'(draw_word(STREAM_PROGRAM)), 1'b1), 1), random_inject(64, 1'b0));
    end
    for (int n = 0; n < core_count; n++) begin
      reg_write_word(INJECT, 32'(random_inject(32, 1'b0)));
      write_source(n * 64, {6'd0, 10'd2, 10'(BETWEEN_ROW)});
      reg_write_word(INJECT, 32'(random_inject(32, 1'b0)));
      write_source(n * 64 + 1, {6'd0, 10'd2, 10'(BETWEEN_ROW + 2)});
    end
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 1;
    start_traffic(MODE_WORKLOAD, 6);
    wait (accepted_now == 16'hFFFF);
    pulse_between_edges();
    wait_tick(3);
    for (int round = 0; round < 3; round++) begin
      wait (tick_now > 0 && tick_delivered[tick_now][round] >= 5 + 3 * round);
      pulse_between_edges();
    end

    drain_traffic();
    sweep_lookups();
    release_under_core_reset();
    cut_delay_zero_lookups();
    test_mode = 1'b0;
  endtask

  task automatic pulse_between_edges();
    #(clk_period * 0.2);
    rst_n = 1'b0;
    #1.0;
    if (core_spike_ready !== 16'h0) fail($sformatf("core_spike_ready %04h just after a short rst_n pulse fell in test_mode", core_spike_ready));
    if (core_event_valid !== 16'h0) fail($sformatf("core_event_valid %04h just after a short rst_n pulse fell in test_mode", core_event_valid));
    #(clk_period * 0.2 - 1.0);
    rst_n = 1'b1;
    core_pulsed = 1'b1;
    wait_edges(0, 2);
  endtask

  // One tick of the same spikes per restart, cut by a pulse one cycle later
  // each time, from the cycle of the first accepted spike until every
  // quadrant has delivered an event of the next tick. The tick may advance
  // while the lookups are still at work, but a slot's walk starts only once
  // all of its entries are stored, so by then every lookup of the tick has
  // ended. Every stage of both lookups is cut while it holds a word with a
  // single-bit error, and no lookup counter may count it.
  int lookup_cuts = 0;

  task automatic sweep_lookups();
    bit finished = 1'b0;
    for (int offset = 0; !finished; offset++) begin
      int first_tick = tick_now;
      longint first;
      start_traffic(MODE_WORKLOAD, first_tick + 1);
      wait (accepted_now != 16'h0);
      first = cycle;
      @(negedge clk);
      while (cycle < first + offset) @(negedge clk);
      finished = tick_now > first_tick;
      for (int q = 0; q < 4; q++) if (tick_delivered[first_tick + 1][q] == 0) finished = 1'b0;
      traffic_ticks = 0;
      pulse_between_edges();
      traffic_on = 1'b0;
      lookup_cuts++;
      expect_register(SOURCE_CORRECTED, count_source_corrected, count_source_corrected, $sformatf("SOURCE_CORRECTED after a pulse %0d cycles into the lookups", offset));
      expect_register(FANOUT_CORRECTED, count_fanout_corrected, count_fanout_corrected, $sformatf("FANOUT_CORRECTED after a pulse %0d cycles into the lookups", offset));
      if (offset > 400) begin
        fail("bench fault: no event of the next tick in some quadrant 400 cycles after the first spike");
        break;
      end
    end
    $display("reset_core: %0d short pulses cut the lookups, up to the first events of the next tick", lookup_cuts);
  endtask

  task automatic check_row_whole(input int row, input logic [63:0] old_word, input logic [63:0] new_word);
    logic [31:0] high;
    logic [31:0] low;
    bit completed;
    reg_access(1'b0, FANOUT_BASE + 16'(2 * row + 1), 32'h0, high, completed);
    if (!completed) fail("the first access after the register port reset did not complete");
    reg_access(1'b0, FANOUT_BASE + 16'(2 * row), 32'h0, low, completed);
    if ({high, low} === new_word) begin
      fanout_mirror[row] = new_word;
      fanout_known[row] = 1'b1;
    end else if ({high, low} !== old_word) begin
      fail($sformatf("row %0d reads %08h_%08h after a register port reset, neither old %h nor new %h", row, high, low, old_word, new_word));
    end
  endtask

  // The core reset keeps the clk side from starting an access that the
  // register port has taken. The port is then reset and the host drives
  // another address and data, yet the access must be carried out, when at
  // all, at the address and with the data of the request.
  int held_accesses = 0;

  task automatic abandon_held_access(input real lead_ns);
    int taken = int'(draw(STREAM_PROGRAM, 16)) * 64 + 62;
    int other = int'(draw(STREAM_PROGRAM, 16)) * 64 + 61;
    logic [31:0] value = draw_word(STREAM_PROGRAM);
    logic [31:0] old_word;
    logic [31:0] read_back;
    bit completed;
    write_source(taken, 26'(draw_word(STREAM_PROGRAM)));
    write_source(other, 26'(draw_word(STREAM_PROGRAM)));
    old_word = source_mirror[taken];

    assert_reset(0);
    wait (core_in_reset);
    op_write = 1'b1;
    op_addr = 16'(taken);
    op_wdata = value;
    op_finished = 1'b0;
    op_valid = 1'b1;

    // the request is taken at the reg_clk edge after it is raised
    wait (host_state == HOST_WAIT_ACK);
    #(40.0 - lead_ns);
    rst_n = 1'b1;
    #(lead_ns + 1.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 16'(other);
    reg_wdata = ~value;
    wait (op_finished);
    op_valid = 1'b0;
    wait_edges(1, 2);
    release_reset(1);
    wait (!reg_in_reset && !core_in_reset);

    reg_read_word(16'(other), read_back);
    reg_access(1'b0, 16'(taken), 32'h0, read_back, completed);
    if (read_back === (encode_word(57'(value[25:0]), 26) & 64'hFFFF_FFFF)) begin
      source_mirror[taken] = read_back;
      held_accesses++;
    end else if (read_back !== old_word) begin
      fail($sformatf("source word %0d reads %08h after an abandoned write of %08h, neither old %08h nor new", taken, read_back, value, old_word));
    end
  endtask

  // With clk at 200 ns a table write keeps the clk side busy for several
  // reg_clk cycles. The register port is reset in mid-access and the host
  // raises the next write in the first cycle after the reset ends, about 20
  // reg_clk cycles after the first was taken, while the busy level is already
  // synchronized and the done level is not. The port must hold the new request
  // until the old access has finished, and then carry it out.
  int slow_accesses = 0;

  task automatic reset_slow_access(input bit row_first);
    int row = SPARE_ROW + reg_reset_rounds + int'(row_first);
    int source = int'(draw(STREAM_PROGRAM, 16)) * 64 + 60;
    logic [56:0] row_old = {25'(draw_word(STREAM_PROGRAM)), draw_word(STREAM_PROGRAM)};
    logic [56:0] row_new = {25'(draw_word(STREAM_PROGRAM)), draw_word(STREAM_PROGRAM)};
    logic [31:0] source_new = {6'd0, 26'(draw_word(STREAM_PROGRAM))};
    logic [15:0] row_address = FANOUT_BASE + 16'(2 * row + 1);
    logic [31:0] row_high = {7'd0, row_new[56:32]};
    logic [63:0] row_word;
    logic [31:0] source_word;
    logic [31:0] value;
    bit completed;
    real nominal = clk_period;

    write_row(row, row_old);
    write_source(source, 26'(draw_word(STREAM_PROGRAM)));
    reg_write_word(FANOUT_BASE + 16'(2 * row), row_new[31:0]);
    row_word = fanout_mirror[row];
    source_word = source_mirror[source];

    // slow clk
    @(posedge clk);
    clk_period = 200.0;
    wait_edges(0, 2);

    // first write, taken one edge after the host raises reg_req
    op_write = 1'b1;
    op_addr = row_first ? row_address : 16'(source);
    op_wdata = row_first ? row_high : source_new;
    op_finished = 1'b0;
    op_valid = 1'b1;
    wait (host_state == HOST_WAIT_ACK);
    wait_edges(1, 17);
    #10.0;
    reg_rst_n = 1'b0;
    wait (op_finished);
    if (op_completed) fail("the write before the register port reset was acknowledged");

    // second write, raised at the edge that ends the reset
    op_addr = row_first ? 16'(source) : row_address;
    op_wdata = row_first ? source_new : row_high;
    op_finished = 1'b0;
    wait_edges(1, 1);
    #10.0;
    reg_rst_n = 1'b1;
    wait (op_finished);
    op_valid = 1'b0;
    if (!op_completed) fail($sformatf("the write to %04h after the register port reset did not complete", op_addr));
    else mirror_write(op_addr, op_wdata);

    // back to the nominal clk
    @(posedge clk);
    clk_period = nominal;
    wait_edges(0, 4);

    // the cut write may or may not be done, the second must be
    if (row_first) begin
      reg_read_word(16'(source), value);
      check_row_whole(row, row_word, encode_word(row_new, 57));
    end else begin
      reg_access(1'b0, 16'(source), 32'h0, value, completed);
      if (value === (encode_word(57'(source_new[25:0]), 26) & 64'hFFFF_FFFF)) source_mirror[source] = value;
      else if (value !== source_word) fail($sformatf("source word %0d reads %08h after a register port reset, neither old %08h nor new", source, value, source_word));
      reg_read_word(row_address, value);
      reg_read_word(row_address - 16'd1, value);
    end
    slow_accesses++;
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    load_random_tables(4, 5);
    event_stall_percent = 15;
    gap_percent = 10;
    done_delay_max = 8;
    max_spikes = 4;
    bad_spike_percent = 5;
    for (int row = SPARE_ROW; row < SPARE_ROW + reg_reset_rounds; row++) write_row(row, {25'(draw_word(STREAM_PROGRAM)), draw_word(STREAM_PROGRAM)});
    start_traffic(MODE_RANDOM, 24);
    wait_tick(2);
    for (int round = 0; round < reg_reset_rounds; round++) begin
      int row = SPARE_ROW + round;
      logic [56:0] data = {25'(draw_word(STREAM_PROGRAM)), draw_word(STREAM_PROGRAM)};
      logic [63:0] old_word = fanout_mirror[row];
      logic [63:0] new_word = encode_word(data, 57);
      logic [31:0] unused;
      bit completed;
      int place = round < 2 ? 0 : (round < reg_reset_rounds - 2 ? 1 : 3);

      // The reset takes effect at the edge that first samples reg_req at an
      // offset of 0. Offsets from -1 to 2 sweep the request's crossing.
      int offset = round % 4 - 1;
      int lead = offset < 0 ? 2 : 1;
      if (place != 0) begin
        reg_access(1'b1, FANOUT_BASE + 16'(2 * row), data[31:0], unused, completed);
        staged_low = data[31:0];
      end
      wait_edges(1, 1);
      request_pulse(1, lead - 1 + offset, 2 + int'(draw(STREAM_RESET, 4)), 1'b0);
      wait_edges(1, lead);
      #1.0;
      if (place == 0) reg_access(1'b1, FANOUT_BASE + 16'(2 * row), data[31:0], unused, completed);
      else if (place != 3) reg_access(1'b1, FANOUT_BASE + 16'(2 * row + 1), {7'b0, data[56:32]}, unused, completed);
      wait (pulse_domain < 0);
      check_row_whole(row, old_word, place == 0 || place == 3 ? old_word : new_word);
      wait_cycles(int'(draw(STREAM_PROGRAM, 100)));
    end
    drain_traffic();
    for (int round = 0; round < 3; round++) abandon_held_access(15 + 5 * round);
    $display("reset_reg: %0d of 3 abandoned writes were carried out", held_accesses);
    reset_slow_access(1'b1);
    reset_slow_access(1'b0);
    $display("reset_reg: %0d writes taken after a register port reset in a slow clk access", slow_accesses);

    // an access cut by the reset must not have written any other word
    for (int n = 0; n < core_count; n++) reg_read_word(16'(n * 64 + active_neurons[n][0]), value);
    for (int row = 0; row < 4; row++) begin
      reg_read_word(FANOUT_BASE + 16'(2 * row), value);
      reg_read_word(FANOUT_BASE + 16'(2 * row + 1), value);
    end
    reg_reset_test_mode();
    single_entry_rate();
    ingress_turns();
  endtask

  task automatic run_reset_dma();
    logic [31:0] value;
    load_random_tables(4, 5);
    event_stall_percent = 15;
    gap_percent = 10;
    done_delay_max = 8;
    max_spikes = 4;
    bad_spike_percent = 5;
    start_traffic(MODE_RANDOM, 14);
    for (int round = 0; round < dma_reset_rounds; round++) begin
      wait_cycles(100 + int'(draw(STREAM_PROGRAM, 400)));
      request_pulse(2, 0, 2 + int'(draw(STREAM_RESET, 5)), 1'b0);
      reg_read_word(16'(64 * draw(STREAM_PROGRAM, 16) + active_neurons[draw(STREAM_PROGRAM, 16)][0]), value);
      wait (pulse_domain < 0);
    end
    drain_traffic();
    drop_burst();
    pool_fill();
    range_saturation();
    check_counter_reads();
    check_counter_clears();
    check_snapshot_kept();
    dma_reset_test_mode();
  endtask

  // register map checks

  function automatic bit mapped(logic [15:0] address);
    if (address < 16'h0400) return 1'b1;
    if (address >= FANOUT_BASE && address < 16'h1000) return 1'b1;
    return address >= ID && address <= PERF_CYCLES && address != 16'h100B;
  endfunction

  function automatic int counter_model(logic [15:0] address);
    case (address)
      SPIKE_DROPS: return count_spike_drops;
      SOURCE_CORRECTED: return count_source_corrected;
      SOURCE_UNCORRECTABLE: return count_source_uncorrectable;
      RANGE_DROPS: return count_range_drops;
      FANOUT_CORRECTED: return count_fanout_corrected;
      FANOUT_UNCORRECTABLE: return count_fanout_uncorrectable;
      DELAY_DROPS: return count_delay_drops;
      default: return missing[address - POOL_OVERFLOW] > 16'hFFFF ? 16'hFFFF : missing[address - POOL_OVERFLOW];
    endcase
  endfunction

  // Every address one bit away from a source word, a fan-out row or INJECT
  // that lies outside the map, and every unused register address, is written
  // and read while a fan-out row is half written and INJECT is armed. Each
  // must read 0, and the staged half, INJECT and the table words must be
  // unchanged.
  task automatic check_unmapped();
    int source = 64 * int'(draw(STREAM_PROGRAM, 16)) + 1 + int'(draw(STREAM_PROGRAM, 62));
    int row = SPARE_ROW + int'(draw(STREAM_PROGRAM, 100));
    logic [56:0] data = {25'(draw_word(STREAM_PROGRAM)), draw_word(STREAM_PROGRAM)};
    logic [14:0] inject = random_inject(64, 1'b1);
    logic [15:0] bases [4];
    logic [15:0] tried [$];
    bit done [logic [15:0]];
    logic [31:0] value;

    write_source(source, 26'(draw_word(STREAM_PROGRAM)));
    reg_write_word(FANOUT_BASE + 16'(2 * row), data[31:0]);
    reg_write_word(INJECT, 32'(inject));
    bases = '{16'(source), FANOUT_BASE + 16'(2 * row), FANOUT_BASE + 16'(2 * row + 1), INJECT};
    foreach (bases[i]) begin
      for (int b = 0; b < 16; b++) tried.push_back(bases[i] ^ (16'd1 << b));
    end
    tried.push_back(16'h100B);
    for (int address = 16'h1013; address < 16'h1020; address++) tried.push_back(16'(address));

    foreach (tried[i]) begin
      if (mapped(tried[i]) || done.exists(tried[i])) continue;
      done[tried[i]] = 1'b1;
      reg_write_word(tried[i], draw_word(STREAM_PROGRAM));
      reg_read_word(tried[i], value);
      if (value !== 32'h0) fail($sformatf("unmapped address %04h reads %08h", tried[i], value));
    end

    reg_read_word(INJECT, value);
    if (value !== {17'd0, inject_mirror}) fail($sformatf("INJECT reads %08h after writes to unmapped addresses, written %08h", value, inject));
    reg_write_word(FANOUT_BASE + 16'(2 * row + 1), {7'd0, data[56:32]});
    reg_read_word(16'(source), value);
    reg_read_word(FANOUT_BASE + 16'(2 * row), value);
    reg_read_word(FANOUT_BASE + 16'(2 * row + 1), value);
  endtask

  // A write clears exactly the counter at its address. Writes to the other
  // registers and to unused register addresses clear none.
  task automatic check_counter_clears();
    logic [15:0] counters [11] = '{SPIKE_DROPS, SOURCE_CORRECTED, SOURCE_UNCORRECTABLE, RANGE_DROPS,
      FANOUT_CORRECTED, FANOUT_UNCORRECTABLE, DELAY_DROPS, POOL_OVERFLOW, POOL_OVERFLOW + 16'd1,
      POOL_OVERFLOW + 16'd2, POOL_OVERFLOW + 16'd3};
    logic [15:0] others [6] = '{ID, CONFIG, INJECT, TICK_COUNT, 16'h100B, PERF_SNAPSHOT};

    foreach (others[i]) reg_write_word(others[i], others[i] == INJECT ? 32'h0 : draw_word(STREAM_PROGRAM));
    for (int address = 16'h1013; address < 16'h1020; address++) reg_write_word(16'(address), draw_word(STREAM_PROGRAM));
    foreach (counters[i]) begin
      int value = counter_model(counters[i]);
      expect_register(counters[i], value, value, "counter after writes to other registers");
    end
    foreach (counters[i]) begin
      reg_write_word(counters[i], draw_word(STREAM_PROGRAM));
      for (int j = i; j < 11; j++) begin
        int value = counter_model(counters[j]);
        expect_register(counters[j], value, value, $sformatf("counter after a write to %04h", counters[i]));
      end
    end
  endtask

  // Every core sends spikes whose rows run past row 1,023, a tenth of them
  // with bits 15 to 6 set, until RANGE_DROPS has counted beyond 8,192.
  task automatic drop_burst();
    for (int n = 0; n < core_count; n++) begin
      write_source(n * 64 + active_neurons[n][0], {6'd0, 10'd12, 10'(1016 + n % 8)});
    end
    active_count = 1;
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 2;
    max_spikes = 240;
    bad_spike_percent = 10;
    start_traffic(MODE_RANDOM, tick_now + 6);
    drain_traffic();
    $display("reset_dma: %0d range drops and %0d spike drops counted", count_range_drops, count_spike_drops);
    if (count_range_drops < 8192) fail($sformatf("bench fault: only %0d range drops, fewer than 8,192", count_range_drops));
    expect_register(RANGE_DROPS, count_range_drops, count_range_drops, "RANGE_DROPS");
    expect_register(SPIKE_DROPS, count_spike_drops, count_spike_drops, "SPIKE_DROPS");
  endtask

  // in test_mode the register port reset acts as the port falls and ends as it rises
  task automatic reg_reset_test_mode();
    logic [31:0] value;
    test_mode = 1'b1;
    wait_edges(1, 2);
    op_write = 1'b0;
    op_addr = 16'(active_neurons[0][0]);
    op_finished = 1'b0;
    op_valid = 1'b1;
    wait (host_state == HOST_WAIT_LOW);
    #10.0;
    reg_rst_n = 1'b0;
    #1.0;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b just after reg_rst_n fell in test_mode", reg_ack));
    wait (op_finished);
    op_valid = 1'b0;
    wait_edges(1, 3);
    #10.0;
    reg_rst_n = 1'b1;
    for (int n = 0; n < core_count; n += 5) reg_read_word(16'(n * 64 + active_neurons[n][0]), value);
    wait_edges(1, 2);
    test_mode = 1'b0;
  endtask

  // in test_mode the DMA reset clears both outputs as the port falls
  task automatic dma_reset_test_mode();
    test_mode = 1'b1;
    wait_edges(2, 2);
    #3.0;
    dma_rst_n = 1'b0;
    #1.0;
    if (dma_eastbound_out !== '0 || dma_westbound_out !== '0) begin
      fail($sformatf("DMA outputs %h and %h just after dma_rst_n fell in test_mode", dma_eastbound_out, dma_westbound_out));
    end
    wait_edges(2, 3);
    #3.0;
    dma_rst_n = 1'b1;
    wait_edges(2, 6);
    test_mode = 1'b0;
  endtask

  // reg_rdata holds its value at every reg_clk edge but the one that raises reg_ack
  logic [31:0] rdata_before = '0;
  logic ack_before = 1'b0;
  bit rdata_watch = 1'b0;
  int rdata_loads = 0;

  always @(posedge reg_clk) begin
    if (rdata_watch && reg_rdata !== rdata_before) begin
      if (reg_ack === 1'b1 && ack_before === 1'b0) rdata_loads++;
      else fail($sformatf("reg_rdata changed from %08h to %08h at a reg_clk edge that did not raise reg_ack", rdata_before, reg_rdata));
    end
    rdata_before = reg_rdata;
    ack_before = reg_ack;
    if (reg_started && !reg_in_reset) rdata_watch = 1'b1;
  end

  logic [15:0] counter_addresses [11] = '{SPIKE_DROPS, SOURCE_CORRECTED, SOURCE_UNCORRECTABLE, RANGE_DROPS,
    FANOUT_CORRECTED, FANOUT_UNCORRECTABLE, DELAY_DROPS, POOL_OVERFLOW, POOL_OVERFLOW + 16'd1,
    POOL_OVERFLOW + 16'd2, POOL_OVERFLOW + 16'd3};

  // Reads clear no counter. Each counter is read twice, with a source word
  // and a fan-out half of the same five low address bits read in between.
  task automatic check_counter_reads();
    logic [31:0] value;
    int nonzero = 0;
    foreach (counter_addresses[i]) begin
      logic [15:0] address = counter_addresses[i];
      int expected = counter_model(address);
      if (expected != 0) nonzero++;
      expect_register(address, expected, expected, "counter");
      reg_read_word(16'(address[4:0]), value);
      reg_read_word(FANOUT_BASE | 16'(address[4:0]), value);
      expect_register(address, expected, expected, "counter after reads of it and of words with its low address bits");
    end
    $display("counter reads: %0d of 11 counters above 0", nonzero);
  endtask

  // The snapshot registers change only at a write to PERF_SNAPSHOT. Every
  // other register address is written and read, the snapshot ones included.
  task automatic check_snapshot_kept();
    logic [31:0] entries;
    logic [31:0] cycles;
    logic [31:0] value;
    reg_write_word(PERF_SNAPSHOT, draw_word(STREAM_PROGRAM));
    expect_register(PERF_ENTRIES, 32'(entries_sent), 32'(entries_sent), "PERF_ENTRIES");
    reg_read_word(PERF_CYCLES, cycles);
    entries = 32'(entries_sent);
    for (int address = 16'h1000; address < 16'h1020; address++) begin
      if (address == PERF_SNAPSHOT) continue;
      reg_write_word(16'(address), address == INJECT ? 32'h0 : draw_word(STREAM_PROGRAM));
      reg_read_word(16'(address), value);
    end
    expect_register(PERF_ENTRIES, entries, entries, "PERF_ENTRIES after writes to every other register");
    expect_register(PERF_CYCLES, cycles, cycles, "PERF_CYCLES after writes to every other register");
  endtask

  // A short core reset just after the host lowers reg_req, while reg_ack is
  // still high, clears the clk side's done state early. reg_ack must still
  // fall by the rule of every access.
  task automatic release_under_core_reset();
    for (int round = 0; round < 4; round++) begin
      op_write = round[0];
      op_addr = round[0] ? INJECT : ID;
      op_wdata = 32'h0;
      op_finished = 1'b0;
      op_valid = 1'b1;
      wait (host_state == HOST_WAIT_LOW);
      wait_edges(0, 1 + 2 * (round / 2));
      pulse_between_edges();
      wait (op_finished);
      op_valid = 1'b0;
      if (op_write && op_completed) mirror_write(op_addr, op_wdata);
    end
  endtask

  // Short core resets cut lookups of rows of delay 0, whose entries are
  // counted in DELAY_DROPS. The rows in flight must be counted nowhere.
  localparam int ZERO_ROW = 820;
  localparam int ZERO_ROWS = 24;

  task automatic cut_delay_zero_lookups();
    for (int row = 0; row < ZERO_ROWS; row++) begin
      write_row(ZERO_ROW + row, make_row(make_entry(row % 4, (row / 4) % 4, 16'(draw_word(STREAM_PROGRAM)), 1'b1),
        make_entry((row + 1) % 4, int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), 1'b1), 0));
    end
    for (int n = 0; n < core_count; n++) begin
      write_source(n * 64, {6'd0, 10'(ZERO_ROWS), 10'(ZERO_ROW)});
      write_source(n * 64 + 1, {6'd0, 10'(ZERO_ROWS), 10'(ZERO_ROW)});
    end
    start_traffic(MODE_WORKLOAD, 2);
    wait (accepted_now == 16'hFFFF);
    wait_cycles(40);
    pulse_between_edges();
    wait (accepted_now == 16'hFFFF);
    wait_cycles(150);
    pulse_between_edges();
    drain_traffic();
    // where delay-0 entries are dropped no event is due, so the drain ends
    // before the lookups do; the wait covers the rows of both ticks
    wait_cycles(2 * 2 * CORES * ZERO_ROWS + 200);
  endtask

  // Rows with a single valid entry, entry 0 in half of them and entry 1 in
  // the other half, and the other entry's target the same quadrant or not.
  // The top must issue one entry a cycle.
  localparam int SINGLE_ROW = 64;

  task automatic single_entry_rate();
    longint first_entries;
    longint first_cycles;
    int first_tick;
    longint window_entries;
    longint window_cycles;
    logic [31:0] value;
    real rate;

    for (int row = 0; row < 32; row++) begin
      int quadrant = row % 4;
      logic [20:0] used = make_entry(quadrant, int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), 1'b1);
      logic [20:0] unused = make_entry(row[3] ? (quadrant + 2) % 4 : quadrant, int'(draw(STREAM_PROGRAM, 4)), 16'(draw_word(STREAM_PROGRAM)), 1'b0);
      write_row(SINGLE_ROW + row, row[2] ? make_row(unused, used, 1) : make_row(used, unused, 1));
    end
    for (int n = 0; n < core_count; n++) begin
      write_source(n * 64, {6'd0, 10'd16, 10'(SINGLE_ROW)});
      write_source(n * 64 + 1, {6'd0, 10'd16, 10'(SINGLE_ROW + 16)});
    end
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 1;
    start_traffic(MODE_WORKLOAD, 8);

    wait_tick(2);
    wait_cycles(50);
    reg_write_word(PERF_SNAPSHOT, 32'h0);
    first_tick = op_ack_tick;
    reg_read_word(PERF_ENTRIES, value);
    first_entries = value;
    reg_read_word(PERF_CYCLES, value);
    first_cycles = value;
    wait_tick(6);
    wait_cycles(50);
    reg_write_word(PERF_SNAPSHOT, 32'h0);
    reg_read_word(PERF_ENTRIES, value);
    window_entries = longint'(value) - first_entries;
    reg_read_word(PERF_CYCLES, value);
    window_cycles = longint'(value) - first_cycles;
    rate = window_cycles > 0 ? real'(window_entries) / real'(window_cycles) : 0.0;
    $display("single entries: %0d entries in %0d cycles from tick %0d to tick %0d, %0.4f per cycle", window_entries, window_cycles, first_tick, op_start_tick, rate);
    if (window_cycles < 1500) fail($sformatf("the window of single-entry rows is only %0d cycles", window_cycles));
    if (window_entries < window_cycles) fail($sformatf("rows of one valid entry gave %0.4f entries per cycle, below 1", rate));
    drain_traffic();
  endtask

  // Every pool fills before the counter reads. For two ticks every core
  // sends two spikes of 64 rows of the largest delay, each row with entries
  // for two quadrants, so that each quadrant gets 2,048 entries and no slot
  // of them is walked before the end. The last tick's dropped events never
  // come, so it is closed once its walk has been quiet for 200 cycles.
  localparam int FULL_ROW = 700;
  localparam int FULL_TICKS = 2;

  task automatic pool_fill();
    int quiet = 0;
    for (int row = 0; row < 64; row++) begin
      write_row(FULL_ROW + row, make_row(make_entry(row % 4, (row / 4) % 4, 16'(draw_word(STREAM_PROGRAM)), 1'b1),
        make_entry((row + 1) % 4, (row / 16) % 4, 16'(draw_word(STREAM_PROGRAM)), 1'b1), slot_count - 1));
    end
    for (int n = 0; n < core_count; n++) begin
      write_source(n * 64, {6'd0, 10'd64, 10'(FULL_ROW)});
      write_source(n * 64 + 1, {6'd0, 10'd64, 10'(FULL_ROW)});
    end
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 1;
    pool_drops_allowed = 1'b1;
    start_traffic(MODE_WORKLOAD, tick_now + FULL_TICKS);
    while (!(traffic_on && !participates() && cores_quiet())) @(posedge clk);
    while (quiet < 200) begin
      @(posedge clk);
      quiet = core_event_valid === 16'h0 ? quiet + 1 : 0;
    end
    close_tick(tick_now);
    traffic_on = 1'b0;
    pool_drops_allowed = 1'b0;
    $display("pool fill: %0d, %0d, %0d and %0d entries dropped", missing[0], missing[1], missing[2], missing[3]);
    for (int q = 0; q < 4; q++) if (missing[q] == 0) fail($sformatf("bench fault: the pool of quadrant %0d did not fill", q));
  endtask

  // Every core sends neuron 0 of its own, whose rows run past row 1,023, so
  // that each spike is a range drop and RANGE_DROPS passes 0xFFFF on top of
  // the 8,192 or more of drop_burst. It must stop at 0xFFFF.
  localparam int SATURATION_TICKS = 8;

  task automatic range_saturation();
    for (int n = 0; n < core_count; n++) write_source(n * 64, {6'd0, 10'd12, 10'(1016 + n % 8)});
    event_stall_percent = 0;
    gap_percent = 0;
    done_delay_max = 1;
    start_traffic(MODE_SATURATE, tick_now + SATURATION_TICKS);
    drain_traffic();
    $display("range saturation: %0d range drops counted", count_range_drops);
    if (count_range_drops < 32'hFFFF) fail($sformatf("bench fault: only %0d range drops, fewer than 65,535", count_range_drops));
    expect_register(RANGE_DROPS, 32'hFFFF, 32'hFFFF, "RANGE_DROPS after more than 65,535 drops");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    streams[STREAM_CORE] = xorshift(32'h9E3779B9 ^ 32'(seed));
    streams[STREAM_PROGRAM] = xorshift(32'h7F4A7C15 ^ 32'(seed * 3));
    streams[STREAM_DMA] = xorshift(32'h94D049BB ^ 32'(seed * 5));
    streams[STREAM_RESET] = xorshift(32'hBF58476D ^ 32'(seed * 7));
    for (int i = 0; i < 1024; i++) begin
      source_known[i] = 1'b0;
      fanout_known[i] = 1'b0;
      source_mirror[i] = '0;
      fanout_mirror[i] = '0;
    end
    reset_cores();
    clear_scoreboard();
    for (int n = 0; n < core_count; n++) begin
      ready_level[n] = 1'b0;
      offer_data[n] = '0;
      for (int k = 0; k < 4; k++) active_neurons[n][k] = '0;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    bring_up();
    case (test_name)
      "workload": run_workload();
      "basics": run_case("basics", "fix_bench/");
      "ecc": run_case("ecc");
      "overflow": run_case("overflow");
      "recycle": run_case("recycle");
      "random": begin
        run_random(24);
        drain_traffic();
      end
      "barrier": run_barrier();
      "drain": run_drain();
      "delay_zero": run_delay_zero();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_dma": run_reset_dma();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "basics") check_unmapped();
    if (test_name == "overflow") check_counter_clears();
    if (!model_loaded) check_counters();
    finish_run();
  end

endmodule

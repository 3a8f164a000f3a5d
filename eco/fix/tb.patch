diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 02:15:01.241137675 +0000
+++ b/tb/README.rst	2026-12-24 02:15:01.247274362 +0000
@@ -36,8 +36,9 @@
        table load and read-back, a row and a source word at address 0 and at
        each single address bit of both macros of each table, all written
        before any is read back, one spike, fan-out, delays 1 and
-       ``SLOT_COUNT`` - 1 delivered, delay 0 dropped, delays ``SLOT_COUNT`` and
-       31 dropped where they exceed the largest delay, invalid entries, row
+       ``SLOT_COUNT`` - 1 delivered, delay 0 delivered in the next tick and
+       counted in ``DELAY_DROPS``, delays ``SLOT_COUNT`` and 31 dropped where
+       they exceed the largest delay, invalid entries, row
        count 0, range drop, spike drop, counter clears. In the last tick
        with spikes, core 8 sends twenty spikes that each read 24 rows of
        invalid entries and core 12 thirty spikes whose source word has no
@@ -165,6 +166,18 @@
        place of the egress FIFO. Once a core that held six events takes
        events again, it must be offered one in every cycle in which it is
        ready until it has taken all six.
+   * - ``delay_zero``
+     - The workload's load of 16 ticks, with the first six of every sixteen
+       rows at delay 0 (37.5% of the entries) and the others at delays 1 to 3.
+       Every entry of a delay-0 row must arrive once, at its core, in the tick
+       after its spike's tick. ``ID`` must read 0x5352_0002. The rate of
+       ticks 3 to 9, in which the cores take every event when offered, must
+       reach two entries per cycle. In tick 10 the cores hold their spikes
+       until every event due in it has arrived, and ``DELAY_DROPS`` must then
+       equal the number of valid entries of delay-0 rows so far. Ticks 11 to
+       15 have 20% event stalls, 10% spike gaps and a core held off for 20 to
+       100 cycles in half of them. At the end ``DELAY_DROPS`` is checked with
+       the other counters.
    * - ``drain``
      - Rows of delay 1, 2, 7 and ``SLOT_COUNT`` - 1 give every quadrant 24
        events a tick, for its four cores in turn, over ``SLOT_COUNT`` + 8
@@ -199,7 +212,8 @@
 Checks made in every run:
 
 * every event arrives exactly once, at its core, in the tick given by the
-  spike's tick plus the row's delay, and is held stable until taken;
+  spike's tick plus the row's delay (1 for a delay of 0), and is held stable
+  until taken;
 * the tick advances only after every core has pulsed ``core_done`` and every
   event of the tick has been taken, with one ``core_tick`` pulse of one cycle
   on all sixteen cores;
@@ -235,11 +249,14 @@
 The directed cases are written by ``tests/cases/generate.py`` from the
 reference model in ``model/``, once for each slot count of 8, 16, 24 and 32 in
 ``tests/cases/slotsN/``, and the bench reads the set that matches ``CONFIG``.
+``basics`` is read from ``tests/cases/fix_bench/slotsN/``, which
+``tests/cases/fix_bench/generate.py`` writes from the same model with the
+delay-0 rule and ``ID`` of release 1.1.
 Another slot count needs ``python3 tests/cases/generate.py --slot-count N``.
 ``python3 model/router_model.py tests/cases/slots*/*.hex`` replays every case
 through the model, and ``python3 model/test_router_model.py`` tests the model
-itself. With 32 slots a delay of ``SLOT_COUNT`` does not fit the 5-bit field, so
-``basics`` then drops only delay 0.
+itself. With 32 slots a delay of ``SLOT_COUNT`` does not fit the 5-bit field and
+is written as 0, so ``basics`` then drops no entry for its delay.
 
 Quadrant testbench
 ==================
diff -ru a/tb/spike_router_tb.sv b/tb/spike_router_tb.sv
--- a/tb/spike_router_tb.sv	2026-12-24 02:15:01.241495144 +0000
+++ b/tb/spike_router_tb.sv	2026-12-24 02:15:01.247907077 +0000
@@ -27,6 +27,7 @@
   localparam logic [15:0] PERF_SNAPSHOT = 16'h1010;
   localparam logic [15:0] PERF_ENTRIES = 16'h1011;
   localparam logic [15:0] PERF_CYCLES = 16'h1012;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0002;
 
   localparam int RECORD_END = 0;
   localparam int RECORD_WRITE = 1;
@@ -151,6 +152,11 @@
   int count_delay_drops = 0;
   int missing [4];
 
+  // entries of delay-0 rows, by the key of their delivery
+  int zero_keys [bit [39:0]];
+  int zero_entries = 0;
+  int zero_delivered = 0;
+
   logic [31:0] streams [4] = '{32'h1, 32'h2, 32'h3, 32'h4};
 
   function automatic logic [31:0] xorshift(logic [31:0] state);
@@ -346,6 +352,9 @@
 
   function automatic void clear_scoreboard();
     expected_events.delete();
+    zero_keys.delete();
+    zero_entries = 0;
+    zero_delivered = 0;
     for (int t = 0; t < MAX_TICKS; t++) begin
       for (int q = 0; q < 4; q++) begin
         tick_pending[t][q] = 0;
@@ -394,7 +403,7 @@
     for (int row = pointer; row < pointer + count; row++) begin
       logic [56:0] row_data;
       if (decode_word(fanout_mirror[row], 57, row_data) == 2) continue;
-      if (row_data[46:42] == 0 || row_data[46:42] >= slot_count) continue;
+      if (row_data[46:42] >= slot_count) continue;
       if (row_data[20]) load[row_data[19:18]]++;
       if (row_data[41]) load[row_data[40:39]]++;
     end
@@ -460,11 +469,16 @@
       for (int e = 0; e < 2; e++) begin
         logic [20:0] field = e == 0 ? row_data[20:0] : row_data[41:21];
         if (!field[20]) continue;
-        if (delay == 0 || delay >= slot_count) begin
-          count_delay_drops = bump(count_delay_drops);
-          continue;
+        // a delay-0 entry is counted as a drop and yet delivered as one of delay 1
+        if (delay == 0 || delay >= slot_count) count_delay_drops = bump(count_delay_drops);
+        if (delay >= slot_count) continue;
+        if (delay == 0) begin
+          bit [39:0] key = {16'(tick + 1), 8'(field[19:16]), field[15:0]};
+          if (zero_keys.exists(key)) zero_keys[key]++;
+          else zero_keys[key] = 1;
+          zero_entries++;
         end
-        expect_event(int'(field[19:16]), field[15:0], tick + delay);
+        expect_event(int'(field[19:16]), field[15:0], tick + (delay == 0 ? 1 : delay));
       end
     end
   endfunction
@@ -477,6 +491,10 @@
       else fail($sformatf("core %0d took event %04h in tick %0d, which the reference model does not give", core, event_data, tick_now));
     end
     if (expected_events.exists(key) && expected_events[key] > 0) begin
+      if (zero_keys.exists(key) && zero_keys[key] > 0) begin
+        zero_keys[key]--;
+        zero_delivered++;
+      end
       expected_events[key]--;
       if (expected_events[key] == 0) expected_events.delete(key);
       tick_pending[tick_now][core / 4]--;
@@ -527,6 +545,7 @@
   localparam int MODE_WORKLOAD = 3;
   localparam int MODE_BARRIER = 4;
   localparam int MODE_DRAIN = 5;
+  localparam int MODE_DELAY_ZERO = 6;
 
   int traffic_mode = MODE_NONE;
   bit traffic_on = 1'b0;
@@ -542,6 +561,7 @@
   int drain_stall_tick = MAX_TICKS;
   int drain_stall_cycles = 0;
   bit quiet_tick_zero = 1'b0;
+  bit spikes_held = 1'b0;
 
   logic [5:0] active_neurons [CORES][4];
   int active_count = 0;
@@ -839,7 +859,7 @@
     int late_core = -1;
     int burst_core = -1;
     if (traffic_mode == MODE_BARRIER && generate_spikes && int'(draw(STREAM_CORE, 100)) < late_core_percent) late_core = int'(draw(STREAM_CORE, CORES));
-    if (traffic_mode == MODE_BARRIER && int'(draw(STREAM_CORE, 100)) < burst_stall_percent) burst_core = int'(draw(STREAM_CORE, CORES));
+    if ((traffic_mode == MODE_BARRIER || traffic_mode == MODE_DELAY_ZERO) && int'(draw(STREAM_CORE, 100)) < burst_stall_percent) burst_core = int'(draw(STREAM_CORE, CORES));
     for (int n = 0; n < core_count; n++) begin
       plan[n].delete();
       stall_until[n] = 0;
@@ -853,7 +873,7 @@
           end
         end
         MODE_RANDOM: plan_random(planned);
-        MODE_WORKLOAD: begin
+        MODE_WORKLOAD, MODE_DELAY_ZERO: begin
           for (int n = 0; n < core_count; n++) begin
             plan[n].push_back(16'd0);
             plan[n].push_back(16'd1);
@@ -1183,7 +1203,7 @@
       case (core_phase[n])
         CORE_START: begin
           if (core_wait[n] > 0) core_wait[n]--;
-          else core_phase[n] = CORE_SEND;
+          else if (!spikes_held) core_phase[n] = CORE_SEND;
         end
         CORE_DONE_WAIT: begin
           if (core_wait[n] > 0) begin
@@ -1744,8 +1764,8 @@
     end
   endtask
 
-  task automatic run_case(input string name);
-    string path = $sformatf("%s/slots%0d/%s.hex", case_dir, slot_count, name);
+  task automatic run_case(input string name, input string folder = "");
+    string path = $sformatf("%s/%sslots%0d/%s.hex", case_dir, folder, slot_count, name);
     logic [127:0] records [CASE_RECORDS];
     int kind;
     int ticks = 0;
@@ -2186,6 +2206,107 @@
     end
   endtask
 
+  // Rows of delay 0 among rows of delays 1 to 3, at the workload's load. The
+  // rate is taken while the cores take every event when offered. DELAY_DROPS
+  // is read once in a tick whose spikes are held until every event due in it
+  // has arrived, since the lookups of the previous tick may still be running
+  // when it starts. The last ticks stall events and spikes at random.
+  task automatic run_delay_zero();
+    int zero_rows = 0;
+    int hold_tick;
+    int waited;
+    int first_tick;
+    longint first_entries;
+    longint first_cycles;
+    longint window_entries;
+    longint window_cycles;
+    longint accepted;
+    logic [31:0] value;
+    real rate;
+    real share;
+
+    reg_read_word(ID, value);
+    if (value !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
+
+    // Rows alternate between quadrants 0 and 1 and quadrants 2 and 3, the
+    // first six of every sixteen have delay 0, and the low byte of each event
+    // names its row and entry.
+    for (int row = 0; row < workload_rows; row++) begin
+      int base = row[0] ? 2 : 0;
+      int target = (row >> 1) % 4;
+      int delay = 0;
+      logic [7:0] tag0 = 8'(draw(STREAM_PROGRAM, 256));
+      logic [7:0] tag1 = 8'(draw(STREAM_PROGRAM, 256));
+      logic [20:0] entry0 = make_entry(base, target, {tag0, 8'(2 * row)}, 1'b1);
+      logic [20:0] entry1 = make_entry(base + 1, (target + 1) % 4, {tag1, 8'(2 * row + 1)}, 1'b1);
+      if (row % 16 >= 6) delay = 1 + int'(draw(STREAM_PROGRAM, 3));
+      else zero_rows++;
+      write_row(row, make_row(entry0, entry1, delay));
+    end
+    for (int n = 0; n < core_count; n++) begin
+      write_source(n * 64, {6'd0, 10'd16, 10'((2 * n * 16) % 64)});
+      write_source(n * 64 + 1, {6'd0, 10'd16, 10'(((2 * n + 1) * 16) % 64)});
+    end
+    event_stall_percent = 0;
+    gap_percent = 0;
+    done_delay_max = 1;
+    start_traffic(MODE_DELAY_ZERO, 16);
+
+    // sustained rate from tick 3 to tick 9
+    wait_tick(3);
+    wait_cycles(50);
+    reg_write_word(PERF_SNAPSHOT, 32'h0);
+    first_tick = op_ack_tick;
+    reg_read_word(PERF_ENTRIES, value);
+    first_entries = value;
+    reg_read_word(PERF_CYCLES, value);
+    first_cycles = value;
+    wait_tick(9);
+    wait_cycles(50);
+    reg_write_word(PERF_SNAPSHOT, 32'h0);
+    if (op_start_tick - first_tick < 4) fail($sformatf("the window spans only ticks %0d to %0d", first_tick, op_start_tick));
+    reg_read_word(PERF_ENTRIES, value);
+    window_entries = longint'(value) - first_entries;
+    reg_read_word(PERF_CYCLES, value);
+    window_cycles = longint'(value) - first_cycles;
+    if (window_cycles < 2000) fail($sformatf("the window is only %0d cycles", window_cycles));
+    rate = window_cycles > 0 ? real'(window_entries) / real'(window_cycles) : 0.0;
+    $display("delay_zero: %0d entries in %0d cycles from tick %0d to tick %0d, %0.4f per cycle", window_entries, window_cycles, first_tick, op_start_tick, rate);
+    if (window_entries < 2 * window_cycles) fail($sformatf("sustained rate %0.4f entries per cycle, below 2", rate));
+
+    // DELAY_DROPS in the middle of the run
+    spikes_held = 1'b1;
+    hold_tick = tick_now + 1;
+    wait_tick(hold_tick);
+    waited = 0;
+    while (waited < 4000 && tick_pending[hold_tick][0] + tick_pending[hold_tick][1] + tick_pending[hold_tick][2] + tick_pending[hold_tick][3] != 0) begin
+      wait_cycles(10);
+      waited += 10;
+    end
+    wait_cycles(40);
+    accepted = spikes_accepted;
+    reg_read_word(DELAY_DROPS, value);
+    $display("delay_zero: DELAY_DROPS reads %0d in tick %0d, %0d cycles after it started, after %0d entries of delay-0 rows",
+      value, hold_tick, cycle - tick_start_cycle, zero_entries);
+    if (value !== 32'(count_delay_drops)) fail($sformatf("DELAY_DROPS (%04h) reads %0d in tick %0d, expected %0d", DELAY_DROPS, value, hold_tick, count_delay_drops));
+    if (spikes_accepted != accepted || tick_now != hold_tick) fail($sformatf("DELAY_DROPS was read in tick %0d after a spike, not in the held tick %0d", tick_now, hold_tick));
+
+    // random event stalls, spike gaps and one core held off for up to 100 cycles
+    event_stall_percent = 20;
+    gap_percent = 10;
+    done_delay_max = 6;
+    burst_stall_percent = 50;
+    spikes_held = 1'b0;
+    drain_traffic();
+
+    share = entries_sent > 0 ? real'(zero_entries) / real'(entries_sent) : 0.0;
+    $display("delay_zero: %0d of %0d rows with delay 0 gave %0d of %0d entries (%0.3f), %0d of them delivered in the tick after their spike",
+      zero_rows, workload_rows, zero_entries, entries_sent, share, zero_delivered);
+    if (share < 0.25 || share > 0.5) fail($sformatf("entries of delay-0 rows are %0.3f of all, outside a quarter to a half", share));
+    if (zero_delivered != zero_entries) fail($sformatf("%0d of the %0d entries of delay-0 rows arrived in the tick after their spike", zero_delivered, zero_entries));
+    if (count_delay_drops != zero_entries) fail($sformatf("bench fault: %0d delay drops counted for %0d entries of delay-0 rows", count_delay_drops, zero_entries));
+  endtask
+
   // spare words are never read by a lookup, so writes to them may overlap traffic
   task automatic spare_access(input bit rows);
     int pick = int'(draw(STREAM_PROGRAM, 3));
@@ -2934,7 +3055,7 @@
     bring_up();
     case (test_name)
       "workload": run_workload();
-      "basics": run_case("basics");
+      "basics": run_case("basics", "fix_bench/");
       "ecc": run_case("ecc");
       "overflow": run_case("overflow");
       "recycle": run_case("recycle");
@@ -2944,6 +3065,7 @@
       end
       "barrier": run_barrier();
       "drain": run_drain();
+      "delay_zero": run_delay_zero();
       "reset_core": run_reset_core();
       "reset_reg": run_reset_reg();
       "reset_dma": run_reset_dma();
diff -ru a/tb/unit/lookup_pipeline_tb.sv b/tb/unit/lookup_pipeline_tb.sv
--- a/tb/unit/lookup_pipeline_tb.sv	2026-12-24 02:15:01.241886818 +0000
+++ b/tb/unit/lookup_pipeline_tb.sv	2026-12-24 02:15:01.248628970 +0000
@@ -233,6 +233,7 @@
   int          expect_fanout_corrected;
   int          expect_fanout_uncorrectable;
   int          expect_delay_drops;
+  int          expect_zero_entries;
   int          seen_spike_drops;
   int          seen_source_corrected;
   int          seen_source_uncorrectable;
@@ -504,11 +505,17 @@
         if (!entry[20]) begin
           continue;
         end
+        // a delay-0 entry is counted as a drop and kept with delay 1
         if (delay == 0 || 32'(delay) >= 32'(SLOT_COUNT)) begin
           expect_delay_drops++;
+        end
+        if (32'(delay) >= 32'(SLOT_COUNT)) begin
           continue;
         end
-        key = {entry[19:18], parity, delay, entry[17:0]};
+        if (delay == 0) begin
+          expect_zero_entries++;
+        end
+        key = {entry[19:18], parity, delay == 0 ? 5'd1 : delay, entry[17:0]};
         if (expected.exists(key)) begin
           expected[key] = expected[key] + 1;
         end else begin
@@ -657,6 +664,13 @@
     end
   end
 
+  // no row leaves the lookup with a kept entry and delay 0
+  always @(posedge clk) begin
+    if (rst_n && out_valid && out_ready && (out_entry0_valid || out_entry1_valid) && out_delay == '0) begin
+      fail("a row with a kept entry leaves the fan-out lookup with delay 0");
+    end
+  end
+
   // a lost marker or entry would otherwise stall the bench for ever
   always @(posedge clk) begin
     if (cycle > longint'(CYCLE_LIMIT)) begin
@@ -852,6 +866,18 @@
     measure("several rows per spike", 250);
     drain("several rows per spike");
 
+    // delay 0 in every fourth good row, at one row per spike
+    for (int row = 0; row < 1024; row += 4) begin
+      if (good_row(row)) begin
+        fanout_data[row][46:42] = 5'd0;
+        fanout_stored[row] = encode(fanout_data[row], 57, 6);
+        fanout_access(1'b1, row, fanout_stored[row], fanout_word);
+      end
+    end
+    set_modes(MODE_SHORT, 100);
+    measure("one row per spike, a quarter of delay 0", 300);
+    drain("a quarter of delay 0");
+
     check_count("spike drops", seen_spike_drops, expect_spike_drops);
     check_count("source corrected", seen_source_corrected, expect_source_corrected);
     check_count("source uncorrectable", seen_source_uncorrectable, expect_source_uncorrectable);
@@ -866,10 +892,11 @@
     end
     if (expect_spike_drops == 0 || expect_source_corrected == 0 || expect_source_uncorrectable == 0
         || expect_range_drops == 0 || expect_fanout_corrected == 0 || expect_fanout_uncorrectable == 0
-        || expect_delay_drops == 0 || alone_markers == 0) begin
+        || expect_delay_drops == 0 || expect_zero_entries == 0 || alone_markers == 0) begin
       fail("a drop, error or marker case never occurred");
     end
 
+    $display("entries of delay-0 rows: %0d kept with delay 1", expect_zero_entries);
     $display("total: %0d spikes, %0d entries, %0d markers, %0d ticks, drops %0d/%0d/%0d/%0d/%0d/%0d/%0d, %0d errors",
       sent_spikes, received_entries, received_markers, tick,
       seen_spike_drops, seen_source_corrected, seen_source_uncorrectable, seen_range_drops,
diff -ru a/tb/unit/register_port_tb.sv b/tb/unit/register_port_tb.sv
--- a/tb/unit/register_port_tb.sv	2026-12-24 02:15:01.242081483 +0000
+++ b/tb/unit/register_port_tb.sv	2026-12-24 02:15:01.249043547 +0000
@@ -3,7 +3,7 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0002;
   localparam logic [15:0] INJECT = 16'h1002;
   localparam logic [15:0] TICK_COUNT = 16'h1003;
   localparam logic [15:0] PERF_SNAPSHOT = 16'h1010;

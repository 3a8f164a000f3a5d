module slot_store_tb;
  import router_pkg::*;

  localparam int POOL_WORDS = 1024;
  localparam int EGRESS_DEPTH = 2;
  localparam int MAX_DELAY = SLOT_COUNT - 1;

  logic                  clk;
  logic                  rst_n;
  logic                  down_valid;
  logic [DOWN_WIDTH-1:0] down_data;
  logic                  down_credit;
  logic [SLOT_BITS-1:0]  slot_index;
  logic                  tick_parity;
  logic                  tick_advance_now;
  logic                  walk_valid;
  logic [1:0]            walk_core;
  logic [15:0]           walk_event;
  logic [3:0]            core_room;
  logic                  slot_drained;
  logic                  pool_overflow;

  slot_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .slot_index(slot_index),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .walk_valid(walk_valid),
    .walk_core(walk_core),
    .walk_event(walk_event),
    .core_room(core_room),
    .slot_drained(slot_drained),
    .pool_overflow(pool_overflow)
  );

  // the clock stops at the end, so that the last line printed is the verdict
  bit  running = 1'b1;

  initial begin
    clk = 1'b0;
    while (running) begin
      #5 clk = !clk;
    end
  end

  // knobs, set by the tests
  int  send_percent;
  int  marker_with_entry_percent;
  int  late_max;
  int  delay_mode;
  int  fixed_delay;
  int  core_mode;
  int  fixed_core;
  int  take_percent [4];
  bit  core_frozen [4];
  bit  advance_enable;
  bit  marker_hold;
  int  advance_wait_max;
  int  send_limit;

  localparam int DELAY_RANDOM = 0;
  localparam int DELAY_FIXED = 1;
  localparam int CORE_RANDOM = 0;
  localparam int CORE_ROUND = 1;
  localparam int CORE_FIXED = 2;

  // bench state
  int  tick;
  int  cycle;
  int  credits;
  int  next_id;
  int  sent;
  int  late_left;
  bit  marker_due;
  int  advance_wait;
  int  egress_count [4];
  int  due_tick [int];
  int  due_core [int];
  int  due_count [int];
  int  done_count [int];
  int  writes;
  int  emitted;
  int  drops;
  bit  drop_seen;
  int  credit_gap;
  int  credit_gap_max;
  int  errors;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s cycle %0d tick %0d: %s", test_name, cycle, tick, message);
    end
  endfunction

  function automatic int slot_of(input int absolute_tick);
    return absolute_tick % SLOT_COUNT;
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // one entry of the given tick, recorded as due at its tick plus delay
  function automatic logic [DOWN_WIDTH-1:0] make_entry(input int entry_tick, input bit marker);
    int delay;
    int core;
    int id;
    case (delay_mode)
      DELAY_FIXED: delay = fixed_delay;
      default: delay = 1 + int'($urandom_range(MAX_DELAY - 1));
    endcase
    if (delay < 1 || delay > MAX_DELAY) begin
      delay = 1 + int'($urandom_range(MAX_DELAY - 1));
    end
    case (core_mode)
      CORE_ROUND: core = next_id % 4;
      CORE_FIXED: core = fixed_core;
      default: core = int'($urandom_range(3));
    endcase
    id = next_id % 65536;
    next_id++;
    if (due_tick.exists(id)) begin
      fail($sformatf("event %0d reused while still stored", id));
    end
    due_tick[id] = entry_tick + delay;
    due_core[id] = core;
    if (due_count.exists(entry_tick + delay)) begin
      due_count[entry_tick + delay]++;
    end else begin
      due_count[entry_tick + delay] = 1;
    end
    return {6'b000000, marker, 1'b1, 1'(entry_tick % 2), 5'(delay), 2'(core), 16'(id)};
  endfunction

  function automatic int done_at(input int at_tick);
    return done_count.exists(at_tick) ? done_count[at_tick] : 0;
  endfunction

  function automatic int due_at(input int at_tick);
    return due_count.exists(at_tick) ? due_count[at_tick] : 0;
  endfunction

  function automatic bit egress_empty();
    return egress_count[0] == 0 && egress_count[1] == 0 && egress_count[2] == 0 && egress_count[3] == 0;
  endfunction

  // environment: the top's sender, the egress FIFOs and the barrier
  always @(posedge clk) begin
    int count_before [4];
    bit send;

    if (!rst_n) begin
      down_valid <= 1'b0;
      down_data <= '0;
      tick_advance_now <= 1'b0;
      core_room <= 4'hf;
      slot_index <= '0;
      tick_parity <= 1'b0;
    end else begin
      cycle++;

      // store outputs of the cycle that ends here
      if ($isunknown({down_credit, walk_valid, walk_core, walk_event, slot_drained, pool_overflow})) begin
        fail("unknown value on an output");
      end
      if (dut.write_enable != 2'b00) begin
        writes++;
      end
      if (pool_overflow != drop_seen) begin
        fail("pool_overflow does not follow the dropped entry");
      end
      drop_seen = dut.entry_drop;
      if (dut.entry_drop) begin
        int id;
        id = int'(dut.entry_event);
        drops++;
        if (writes - emitted < POOL_WORDS) begin
          fail($sformatf("entry dropped with %0d words in use", writes - emitted));
        end
        if (!due_tick.exists(id)) begin
          fail($sformatf("dropped event %0d was never sent", id));
        end else begin
          done_count[due_tick[id]] = done_at(due_tick[id]) + 1;
          due_tick.delete(id);
          due_core.delete(id);
        end
      end
      if (walk_valid) begin
        int id;
        id = int'(walk_event);
        emitted++;
        if (!due_tick.exists(id)) begin
          fail($sformatf("event %0d walked but not stored", id));
        end else begin
          if (due_tick[id] != tick) begin
            fail($sformatf("event %0d due at tick %0d walked in tick %0d", id, due_tick[id], tick));
          end
          if (due_core[id] != int'(walk_core)) begin
            fail($sformatf("event %0d for core %0d walked to core %0d", id, due_core[id], walk_core));
          end
          done_count[due_tick[id]] = done_at(due_tick[id]) + 1;
          due_tick.delete(id);
          due_core.delete(id);
        end
      end
      if (slot_drained && !tick_advance_now && done_at(tick) != due_at(tick)) begin
        fail($sformatf("slot drained with %0d of %0d events walked", done_at(tick), due_at(tick)));
      end

      // egress FIFOs; the room flag lags one cycle behind a push
      for (int c = 0; c < 4; c++) begin
        count_before[c] = egress_count[c];
        if (egress_count[c] > 0 && !core_frozen[c] && chance(take_percent[c])) begin
          egress_count[c]--;
        end
      end
      if (walk_valid) begin
        if (!core_room[walk_core] || egress_count[walk_core] >= EGRESS_DEPTH) begin
          fail($sformatf("event pushed to the full egress FIFO of core %0d", walk_core));
        end
        egress_count[walk_core]++;
      end
      for (int c = 0; c < 4; c++) begin
        core_room[c] <= count_before[c] < EGRESS_DEPTH;
      end

      // barrier
      if (tick_advance_now) begin
        if (done_at(tick) != due_at(tick)) begin
          fail($sformatf("tick ends with %0d of %0d events walked", done_at(tick), due_at(tick)));
        end
        tick++;
        slot_index <= SLOT_BITS'(slot_of(tick));
        tick_parity <= 1'(tick % 2);
        marker_due = 1'b1;
        late_left = int'($urandom_range(late_max));
        advance_wait = int'($urandom_range(advance_wait_max));
      end
      if (!tick_advance_now && advance_enable && slot_drained && !walk_valid && egress_empty()) begin
        if (advance_wait == 0) begin
          tick_advance_now <= 1'b1;
        end else begin
          advance_wait--;
          tick_advance_now <= 1'b0;
        end
      end else begin
        tick_advance_now <= 1'b0;
      end

      // sender with credits; entries of the old tick go ahead of its marker
      if (down_credit) begin
        credits++;
        if (credits > DOWN_CREDITS) begin
          fail("more credits returned than items sent");
        end
      end
      if (down_credit || credits == DOWN_CREDITS) begin
        credit_gap = 0;
      end else begin
        credit_gap++;
        if (credit_gap > credit_gap_max) begin
          credit_gap_max = credit_gap;
        end
      end
      if (credits == 0) begin
        send = 1'b0;
      end else if (marker_due) begin
        send = !marker_hold;
      end else begin
        send = sent < send_limit && chance(send_percent);
      end
      down_valid <= send;
      if (send) begin
        credits--;
        if (marker_due && late_left == 0) begin
          marker_due = 1'b0;
          if (chance(marker_with_entry_percent)) begin
            down_data <= make_entry(tick, 1'b1);
            sent++;
          end else begin
            down_data <= {6'b000000, 1'b1, 1'b0, 1'(tick % 2), 23'd0};
          end
        end else if (marker_due) begin
          late_left--;
          down_data <= make_entry(tick - 1, 1'b0);
          sent++;
        end else begin
          down_data <= make_entry(tick, 1'b0);
          sent++;
        end
      end
    end
  end

  // test steps

  task automatic defaults();
    send_percent = 0;
    marker_with_entry_percent = 30;
    late_max = 3;
    delay_mode = DELAY_RANDOM;
    fixed_delay = 1;
    core_mode = CORE_RANDOM;
    fixed_core = 0;
    for (int c = 0; c < 4; c++) begin
      take_percent[c] = 100;
      core_frozen[c] = 1'b0;
    end
    advance_enable = 1'b1;
    marker_hold = 1'b0;
    advance_wait_max = 3;
    send_limit = 1 << 30;
  endtask

  task automatic restart(input string name);
    test_name = name;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    defaults();
    tick = 0;
    cycle = 0;
    credits = DOWN_CREDITS;
    sent = 0;
    late_left = 0;
    marker_due = 1'b0;
    advance_wait = 0;
    for (int c = 0; c < 4; c++) begin
      egress_count[c] = 0;
    end
    due_tick.delete();
    due_core.delete();
    due_count.delete();
    done_count.delete();
    writes = 0;
    emitted = 0;
    drops = 0;
    drop_seen = 1'b0;
    credit_gap = 0;
    credit_gap_max = 0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_tick(input int wanted, input int limit);
    int start;
    start = cycle;
    while (tick < wanted && cycle - start < limit) begin
      @(posedge clk);
    end
    if (tick < wanted) begin
      fail($sformatf("tick %0d not reached in %0d cycles", wanted, limit));
    end
  endtask

  // stop sending, then let every stored entry come out
  task automatic drain(input int limit);
    int start;
    send_percent = 0;
    late_max = 0;
    marker_with_entry_percent = 0;
    advance_enable = 1'b1;
    for (int c = 0; c < 4; c++) begin
      core_frozen[c] = 1'b0;
    end
    start = cycle;
    while ((due_tick.size() != 0 || marker_due) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (due_tick.size() != 0) begin
      fail($sformatf("%0d entries still stored after %0d cycles", due_tick.size(), limit));
      foreach (due_tick[id]) begin
        $display("  event %0d due at tick %0d", id, due_tick[id]);
      end
    end
  endtask

  // cycles from the first to the last event of the current tick's walk
  task automatic measure_walk(input int wanted, output int events, output int cycles);
    int first;
    int last;
    int limit;
    events = 0;
    first = -1;
    last = -1;
    limit = cycle + 20 * wanted + 200;
    while (events < wanted && cycle < limit) begin
      @(posedge clk);
      if (walk_valid) begin
        if (first < 0) begin
          first = cycle;
        end
        last = cycle;
        events++;
      end
    end
    cycles = last - first + 1;
  endtask

  task automatic report(input string figure, input real value);
    $display("%s %s %0.3f", test_name, figure, value);
  endtask

  // tests

  // random traffic; the knobs change every 500 cycles
  task automatic test_random();
    restart("random");
    for (int step = 0; step < 12; step++) begin
      send_percent = 30 + int'($urandom_range(70));
      late_max = int'($urandom_range(6));
      marker_with_entry_percent = int'($urandom_range(100));
      advance_wait_max = int'($urandom_range(60));
      delay_mode = chance(20) ? DELAY_FIXED : DELAY_RANDOM;
      fixed_delay = 1 + int'($urandom_range(MAX_DELAY - 1));
      core_mode = chance(20) ? CORE_FIXED : CORE_RANDOM;
      fixed_core = int'($urandom_range(3));
      for (int c = 0; c < 4; c++) begin
        take_percent[c] = 10 + int'($urandom_range(90));
        core_frozen[c] = chance(5);
      end
      run_cycles(500);
    end
    drain(20000);
    if (tick < SLOT_COUNT + 2) begin
      fail($sformatf("only %0d ticks", tick));
    end
    report("ticks", real'(tick));
    report("entries", real'(sent));
  endtask

  // long lists in both banks, walked while entries arrive at full rate
  task automatic test_long_lists();
    int events;
    int cycles;
    restart("long_lists");
    advance_enable = 1'b0;
    send_percent = 100;
    core_mode = CORE_ROUND;
    delay_mode = DELAY_FIXED;
    fixed_delay = 1;
    send_limit = 120;
    run_cycles(300);
    if (writes != 120) begin
      fail($sformatf("%0d of 120 entries written", writes));
    end
    send_limit = 1 << 30;
    delay_mode = DELAY_RANDOM;
    advance_enable = 1'b1;
    measure_walk(120, events, cycles);
    report("walk_events_per_cycle", real'(events) / real'(cycles));
    if (real'(events) / real'(cycles) < 0.9) begin
      fail($sformatf("walk of %0d events took %0d cycles", events, cycles));
    end
    for (int c = 0; c < 4; c++) begin
      take_percent[c] = 60;
    end
    core_mode = CORE_RANDOM;
    delay_mode = DELAY_FIXED;
    fixed_delay = 2;
    run_cycles(3000);
    drain(20000);
  endtask

  // entries of one slot arrive every second cycle while a long walk runs; a
  // bank choice that follows the walk's phase puts them all in one bank
  task automatic test_walk_phase();
    int events;
    int cycles;
    int walked;
    restart("walk_phase");
    advance_enable = 1'b0;
    core_mode = CORE_ROUND;
    delay_mode = DELAY_FIXED;
    fixed_delay = 1;
    send_percent = 100;
    send_limit = 200;
    run_cycles(400);
    send_limit = 1 << 30;
    advance_enable = 1'b1;
    wait_tick(1, 100);
    walked = emitted;
    while (emitted - walked < 150) begin
      send_percent = cycle % 2 == 0 ? 100 : 0;
      @(posedge clk);
    end
    send_percent = 0;
    wait_tick(2, 2000);
    measure_walk(due_at(2) - done_at(2), events, cycles);
    report("walk_events_per_cycle", real'(events) / real'(cycles));
    if (events < 50 || real'(events) / real'(cycles) < 0.9) begin
      fail($sformatf("walk of %0d entries written in step took %0d cycles", events, cycles));
    end
    drain(5000);
  endtask

  // Lists longer than the recycle FIFO are walked while entries arrive and
  // cores stall, so walked words go back to the free lists one by one. The
  // pool is then filled to its last word: a word on a free list and in a
  // recycle FIFO at once would be handed out twice.
  task automatic test_recycle_overflow();
    restart("recycle_overflow");
    advance_enable = 1'b0;
    core_mode = CORE_ROUND;
    delay_mode = DELAY_FIXED;
    fixed_delay = 1;
    send_percent = 100;
    send_limit = 120;
    run_cycles(300);
    send_limit = 1 << 30;
    delay_mode = DELAY_RANDOM;
    core_mode = CORE_RANDOM;
    for (int c = 0; c < 4; c++) begin
      take_percent[c] = 50;
    end
    advance_enable = 1'b1;
    wait_tick(2, 2000);
    advance_enable = 1'b0;
    send_limit = sent + POOL_WORDS + 50;
    run_cycles(POOL_WORDS + 400);
    if (drops == 0) begin
      fail("the pool never filled");
    end
    report("drops", real'(drops));
    drain(60000);
  endtask

  // the pool fills; drops start exactly when it is full, and every stored
  // entry still comes out
  task automatic test_exhaustion();
    restart("exhaustion");
    send_percent = 100;
    advance_enable = 1'b0;
    send_limit = POOL_WORDS + 100;
    run_cycles(1400);
    if (drops != 100) begin
      fail($sformatf("%0d drops, 100 expected", drops));
    end
    if (writes != POOL_WORDS) begin
      fail($sformatf("%0d writes, %0d expected", writes, POOL_WORDS));
    end
    report("drops", real'(drops));
    drain(40000);
  endtask

  // a full pool with one core stalled: entries are dropped at once, never held
  task automatic test_stalled_core();
    restart("stalled_core");
    send_percent = 100;
    advance_enable = 1'b0;
    send_limit = POOL_WORDS + 20;
    run_cycles(1200);
    core_frozen[0] = 1'b1;
    core_mode = CORE_FIXED;
    fixed_core = 1;
    send_limit = 1 << 30;
    credit_gap_max = 0;
    advance_enable = 1'b1;
    run_cycles(3000);
    report("longest_credit_gap", real'(credit_gap_max));
    if (credit_gap_max > 6) begin
      fail($sformatf("downlink held for %0d cycles behind a stalled core", credit_gap_max));
    end
    drain(60000);
  endtask

  // After the never-used words are gone, a burst runs from the free lists,
  // where every entry costs a pop read and a write in its bank. Entries of one
  // slot alternate banks and go at full rate; random slots meet in one bank.
  task automatic test_free_list_rate();
    int start;
    int writes_before;
    real rate;
    restart("free_list_rate");
    send_percent = 100;
    advance_enable = 1'b0;
    send_limit = POOL_WORDS + 8;
    run_cycles(1200);
    drain(40000);
    advance_enable = 1'b0;
    send_percent = 100;
    delay_mode = DELAY_FIXED;
    fixed_delay = 3;
    send_limit = sent + 400;
    run_cycles(50);
    start = cycle;
    writes_before = writes;
    run_cycles(300);
    rate = real'(writes - writes_before) / real'(cycle - start);
    report("one_slot_entries_per_cycle", rate);
    if (rate < 0.9) begin
      fail($sformatf("%0d entries of one slot written in %0d cycles from the free lists", writes - writes_before, cycle - start));
    end
    run_cycles(100);
    delay_mode = DELAY_RANDOM;
    send_limit = sent + 400;
    run_cycles(50);
    start = cycle;
    writes_before = writes;
    run_cycles(300);
    rate = real'(writes - writes_before) / real'(cycle - start);
    report("random_slot_entries_per_cycle", rate);
    if (rate < 0.6) begin
      fail($sformatf("%0d entries of random slots written in %0d cycles from the free lists", writes - writes_before, cycle - start));
    end
    drain(20000);
  endtask

  // entries arrive at full rate while a walk runs at full rate
  task automatic test_write_during_walk();
    int start;
    int writes_before;
    int walked;
    restart("write_during_walk");
    advance_enable = 1'b0;
    core_mode = CORE_ROUND;
    delay_mode = DELAY_FIXED;
    fixed_delay = 1;
    send_percent = 100;
    send_limit = 400;
    run_cycles(600);
    send_limit = 1 << 30;
    fixed_delay = 2;
    advance_enable = 1'b1;
    wait_tick(1, 100);
    run_cycles(40);
    start = cycle;
    writes_before = writes;
    walked = emitted;
    run_cycles(200);
    report("entries_per_cycle", real'(writes - writes_before) / real'(cycle - start));
    report("walk_events_per_cycle", real'(emitted - walked) / real'(cycle - start));
    if (emitted - walked < 180) begin
      fail($sformatf("walk gave %0d events in 200 cycles while entries arrived", emitted - walked));
    end
    drain(20000);
  endtask

  // an empty slot drains soon after its marker
  task automatic test_empty_slot();
    int start;
    restart("empty_slot");
    advance_wait_max = 0;
    late_max = 0;
    marker_with_entry_percent = 0;
    marker_hold = 1'b1;
    wait_tick(1, 50);
    run_cycles(5);
    marker_hold = 1'b0;
    start = cycle;
    while (!slot_drained && cycle - start < 50) begin
      @(posedge clk);
    end
    report("marker_to_drained_cycles", real'(cycle - start));
    if (cycle - start > 8) begin
      fail($sformatf("empty slot drained %0d cycles after its marker was sent", cycle - start));
    end
  endtask

  initial begin
    while (running && $time < 50000000) begin
      #10000;
    end
    if (running) begin
      $display("BENCH FAIL watchdog");
      running = 1'b0;
    end
  end

  initial begin
    int seed;
    rst_n = 1'b0;
    errors = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("slot count %0d", SLOT_COUNT);
    test_random();
    test_long_lists();
    test_walk_phase();
    test_recycle_overflow();
    test_exhaustion();
    test_stalled_core();
    test_free_list_rate();
    test_write_during_walk();
    test_empty_slot();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    running = 1'b0;
  end

endmodule

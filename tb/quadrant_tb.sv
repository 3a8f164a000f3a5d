`timescale 1ns / 1ps

module quadrant_tb;

  localparam int SCAN_CHAINS = 12;
  localparam int UP_CREDITS = 8;
  localparam int DOWN_CREDITS = 8;
  localparam int MAX_DELAY = 7;
  localparam int MAX_TICKS = 400;

  // ports

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [3:0] core_spike_valid = '0;
  logic [63:0] core_spike_data = '0;
  logic [3:0] core_spike_ready;
  logic [3:0] core_event_valid;
  logic [63:0] core_event_data;
  logic [3:0] core_event_ready = '0;
  logic [3:0] core_done = '0;
  logic [3:0] core_tick;

  logic up_valid;
  logic [20:0] up_data;
  logic up_credit = 1'b0;
  logic down_valid = 1'b0;
  logic [31:0] down_data = '0;
  logic down_credit;

  logic tick_advance = 1'b0;
  logic quad_ready;
  logic quad_phase;
  logic pool_overflow;

  quadrant dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .tick_advance(tick_advance),
    .quad_ready(quad_ready),
    .quad_phase(quad_phase),
    .pool_overflow(pool_overflow)
  );

  // run settings

  int seed = 1;
  real clk_period = 8.696;
  int errors = 0;
  longint cycle = 0;
  logic [31:0] stream = 32'h1;

  function automatic int unsigned draw(int unsigned limit);
    stream ^= stream << 13;
    stream ^= stream >> 17;
    stream ^= stream << 5;
    if (limit == 0) return 0;
    return stream % limit;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0t ps: %s", $time, message);
    if (errors == 31) $display("ERROR: further errors are not printed");
  endfunction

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

  // bench state

  bit running = 1'b0;
  bit in_reset = 1'b1;
  bit reset_request = 1'b0;
  bit reset_prompt = 1'b0;
  int reset_hold = 0;
  int resets = 0;
  longint reset_end_edge = 0;
  int tick_now = 0;
  int advances = 0;

  // top side of the barrier: input registers, phase and the advance register
  bit top_ready_in = 1'b0;
  bit top_phase_in = 1'b0;
  bit top_phase = 1'b0;
  bit advance_sent = 1'b0;
  longint advance_edge = 0;
  bit tick_seen = 1'b0;

  // last flags of the tick, as edges at which the quadrant samples them
  bit [3:0] done_seen = '0;
  longint done_edge = 0;
  longint event_edge = 0;
  bit events_in_tick = 1'b0;
  bit ready_seen = 1'b0;
  int exact_checks = 0;
  int bound_checks = 0;

  // downlink and uplink
  int down_credits = DOWN_CREDITS;
  int up_credits_owed = 0;
  int up_items = 0;
  int entries_left = 0;
  int entries_planned = 0;
  bit marker_sent = 1'b0;
  bit marker_due = 1'b0;
  int marker_wait = 0;
  int up_markers = 0;
  int down_markers = 0;
  int spikes_sent [4];
  int spikes_seen [4];
  logic [15:0] spike_log [4][$];
  bit spike_parity [4][$];

  // expected events by tick, core and event
  int expected [logic [31:0]];
  int pending [MAX_TICKS + MAX_DELAY + 1];
  int delivered = 0;
  int entries_sent = 0;

  // cores
  bit [3:0] done_pulsed = '0;
  int done_wait [4];
  int spikes_left [4];
  bit [3:0] ready_level = '0;
  int stall_percent = 20;

  function automatic logic [31:0] event_key(int tick, int core, logic [15:0] data);
    return {tick[13:0], core[1:0], data};
  endfunction

  function automatic void clear_state();
    expected.delete();
    for (int t = 0; t <= MAX_TICKS + MAX_DELAY; t++) pending[t] = 0;
    for (int n = 0; n < 4; n++) begin
      spike_log[n].delete();
      spike_parity[n].delete();
      spikes_left[n] = 0;
      done_wait[n] = 0;
    end
    tick_now = 0;
    top_ready_in = 1'b0;
    top_phase_in = 1'b0;
    top_phase = 1'b0;
    advance_sent = 1'b0;
    tick_seen = 1'b0;
    done_seen = '0;
    done_edge = 0;
    event_edge = 0;
    events_in_tick = 1'b0;
    ready_seen = 1'b0;
    down_credits = DOWN_CREDITS;
    up_credits_owed = 0;
    up_items = 0;
    entries_left = 0;
    entries_planned = 0;
    marker_due = 1'b0;
    marker_sent = 1'b0;
    done_pulsed = '0;
  endfunction

  // a new tick: after its marker, entries of this tick's parity, then core_done once they are sent
  function automatic void begin_tick();
    entries_left = 0;
    entries_planned = int'(draw(24));
    marker_sent = 1'b0;
    for (int n = 0; n < 4; n++) begin
      spikes_left[n] = int'(draw(4));
      done_wait[n] = int'(draw(30));
    end
    done_pulsed = '0;
    stall_percent = draw(4) == 0 ? 70 : 20;
  endfunction

  always @(posedge clk) begin
    logic [3:0] done_next;
    logic [3:0] spike_valid_next;
    logic [63:0] spike_data_next;
    logic [3:0] ready_next;
    bit down_valid_next;
    logic [31:0] down_data_next;
    bit advance_now;

    cycle++;
    done_next = '0;
    spike_valid_next = core_spike_valid;
    spike_data_next = core_spike_data;
    down_valid_next = 1'b0;
    down_data_next = '0;

    if (running && !in_reset) begin
      // ready and phase as the top registers them
      if (quad_ready === 1'b1 && !ready_seen) begin
        longint flag;
        flag = done_edge > event_edge ? done_edge : event_edge;
        ready_seen = 1'b1;
        if (done_seen != 4'hF) fail($sformatf("quad_ready in tick %0d before every core pulsed core_done", tick_now));
        if (pending[tick_now] != 0) fail($sformatf("quad_ready in tick %0d with %0d events not taken", tick_now, pending[tick_now]));
        if (quad_phase !== tick_now[0]) fail($sformatf("quad_phase %b in tick %0d", quad_phase, tick_now));
        if (tick_now == 0 && reset_end_edge + 2 > flag) flag = reset_end_edge + 2;
        if (cycle - flag < 2) fail($sformatf("quad_ready of tick %0d came %0d cycles after the last flag, before the second", tick_now, cycle - flag));
        bound_checks++;
        if (tick_now == 0 || events_in_tick) begin
          exact_checks++;
          if (cycle - flag > 2) fail($sformatf("quad_ready of tick %0d came %0d cycles after the last flag, not the second", tick_now, cycle - flag));
        end
      end
      if (ready_seen && quad_ready !== 1'b1 && !advance_sent) fail($sformatf("quad_ready fell in tick %0d before the advance", tick_now));
      advance_now = top_ready_in && top_phase_in == top_phase;
      top_ready_in = quad_ready === 1'b1;
      top_phase_in = quad_phase === 1'b1;
      if (advance_now) begin
        top_phase = !top_phase;
        advance_sent = 1'b1;
        advance_edge = cycle;
      end
      tick_advance <= advance_now;

      // core_tick two cycles after tick_advance, on every core, for one cycle
      if (core_tick !== 4'h0) begin
        if (core_tick !== 4'hF) fail($sformatf("core_tick %b is not on every core at once", core_tick));
        if (!advance_sent || tick_seen) fail($sformatf("core_tick in tick %0d without tick_advance", tick_now));
        else if (cycle != advance_edge + 3) fail($sformatf("core_tick came %0d cycles after tick_advance, not the second", cycle - advance_edge - 1));
        if (pending[tick_now] != 0) fail($sformatf("%0d events of tick %0d never arrived", pending[tick_now], tick_now));
        tick_seen = 1'b1;
        tick_now++;
        advances++;
        if (tick_now >= MAX_TICKS) fail("bench limit: too many ticks");
        advance_sent = 1'b0;
        tick_seen = 1'b0;
        ready_seen = 1'b0;
        done_seen = '0;
        events_in_tick = 1'b0;
        done_edge = 0;
        event_edge = 0;
        begin_tick();
      end else if (advance_sent && cycle > advance_edge + 3) begin
        fail($sformatf("no core_tick after tick_advance in tick %0d", tick_now));
        advance_sent = 1'b0;
      end

      // events
      for (int n = 0; n < 4; n++) begin
        if (core_event_valid[n] === 1'b1 && core_event_ready[n]) begin
          logic [31:0] key;
          key = event_key(tick_now, n, core_event_data[16 * n +: 16]);
          if (expected.exists(key) && expected[key] > 0) begin
            expected[key]--;
            pending[tick_now]--;
            delivered++;
            event_edge = cycle;
            events_in_tick = 1'b1;
          end else begin
            fail($sformatf("core %0d event %04h in tick %0d was not expected", n, core_event_data[16 * n +: 16], tick_now));
          end
        end
        ready_next[n] = int'(draw(100)) >= stall_percent;
      end
      core_event_ready <= ready_next;

      // spikes leave on the uplink in order, with the parity of their tick
      for (int n = 0; n < 4; n++) begin
        if (core_spike_valid[n] && core_spike_ready[n] === 1'b1) begin
          spike_log[n].push_back(core_spike_data[16 * n +: 16]);
          spike_parity[n].push_back(tick_now[0]);
          spikes_sent[n]++;
          spike_valid_next[n] = 1'b0;
        end
        if (!spike_valid_next[n] && spikes_left[n] > 0 && draw(3) == 0) begin
          spike_valid_next[n] = 1'b1;
          spike_data_next[16 * n +: 16] = 16'(draw(65536));
          spikes_left[n]--;
        end
      end
      if (up_credit) up_items--;
      up_credit <= 1'b0;
      if (up_credits_owed > 0 && draw(2) == 0) begin
        up_credit <= 1'b1;
        up_credits_owed--;
      end
      if (up_valid === 1'b1) begin
        int core;
        core = int'(up_data[17:16]);
        up_credits_owed++;
        up_items++;
        if (up_items > UP_CREDITS) fail("uplink item sent without a credit");
        if (up_data[20]) begin
          up_markers++;
          if (up_data[18] !== tick_now[0]) fail($sformatf("uplink marker with parity %b in tick %0d", up_data[18], tick_now));
          marker_due = 1'b1;
          marker_wait = 2 + int'(draw(20));
        end
        if (up_data[19]) begin
          spikes_seen[core]++;
          if (spike_log[core].size() == 0) begin
            fail($sformatf("uplink spike %04h of core %0d was never accepted", up_data[15:0], core));
          end else begin
            if (up_data[15:0] !== spike_log[core][0] || up_data[18] !== spike_parity[core][0]) begin
              fail($sformatf("uplink spike %04h parity %b of core %0d, expected %04h parity %b",
                up_data[15:0], up_data[18], core, spike_log[core][0], spike_parity[core][0]));
            end
            void'(spike_log[core].pop_front());
            void'(spike_parity[core].pop_front());
          end
        end
      end

      // downlink: the marker of the new tick, then this tick's entries
      if (down_credit === 1'b1) down_credits++;
      if (down_credits > DOWN_CREDITS) fail("down_credit beyond the credits given");
      if (marker_due && marker_wait > 0) marker_wait--;
      if (down_credits > 0 && marker_due && marker_wait == 0) begin
        down_valid_next = 1'b1;
        down_data_next = {6'b0, 1'b1, 1'b0, tick_now[0], 5'd0, 2'd0, 16'd0};
        down_credits--;
        down_markers++;
        marker_due = 1'b0;
        marker_sent = 1'b1;
        entries_left = entries_planned;
      end else if (down_credits > 0 && entries_left > 0 && !advance_sent && draw(2) == 0) begin
        int core;
        int delay;
        logic [15:0] data;
        logic [31:0] key;
        core = int'(draw(4));
        delay = 1 + int'(draw(MAX_DELAY));
        data = 16'(draw(65536));
        key = event_key(tick_now + delay, core, data);
        down_valid_next = 1'b1;
        down_data_next = {6'b0, 1'b0, 1'b1, tick_now[0], 5'(delay), 2'(core), data};
        down_credits--;
        entries_left--;
        entries_sent++;
        if (expected.exists(key)) expected[key]++;
        else expected[key] = 1;
        pending[tick_now + delay]++;
      end

      // core_done once the tick's entries and spikes are out
      for (int n = 0; n < 4; n++) begin
        if (core_done[n] && !done_seen[n]) begin
          done_seen[n] = 1'b1;
          done_edge = cycle;
        end
        if (!done_pulsed[n] && !advance_sent && marker_sent && entries_left == 0 && spikes_left[n] == 0 && !spike_valid_next[n]) begin
          if (done_wait[n] > 0) done_wait[n]--;
          else begin
            done_next[n] = 1'b1;
            done_pulsed[n] = 1'b1;
          end
        end
      end
    end

    // core reset, entered and left at an edge as the synchronizer of the top does
    if (in_reset && running) begin
      if (core_spike_ready !== 4'h0 || core_event_valid !== 4'h0 || core_tick !== 4'h0 || quad_ready !== 1'b0 || up_valid !== 1'b0 || down_credit !== 1'b0)
        fail("outputs not low during the core reset");
      if (reset_hold > 0) begin
        reset_hold--;
      end else begin
        rst_n <= 1'b1;
        in_reset = 1'b0;
        reset_end_edge = cycle;
        begin_tick();
        marker_sent = 1'b1;
        entries_left = entries_planned;
        // every core pulses core_done in the first cycle after the reset ends
        if (reset_prompt) begin
          done_next = 4'hF;
          done_pulsed = 4'hF;
        end
      end
    end else if (reset_request) begin
      reset_request = 1'b0;
      rst_n <= 1'b0;
      in_reset = 1'b1;
      resets++;
      reset_hold = 2 + int'(draw(3));
      clear_state();
      tick_advance <= 1'b0;
      core_event_ready <= '0;
      up_credit <= 1'b0;
      spike_valid_next = '0;
      down_valid_next = 1'b0;
      done_next = '0;
    end

    core_done <= done_next;
    core_spike_valid <= spike_valid_next;
    core_spike_data <= spike_data_next;
    down_valid <= down_valid_next;
    down_data <= down_data_next;
  end

  task automatic reset_quadrant(input bit prompt);
    reset_prompt = prompt;
    reset_request = 1'b1;
    wait (!reset_request);
    wait (!in_reset);
  endtask

  task automatic run_ticks(input int ticks);
    int stop = advances + ticks;
    longint limit = cycle + 4000 * longint'(ticks);
    while (advances < stop && cycle < limit) @(posedge clk);
    if (advances < stop) fail($sformatf("tick %0d never advanced", tick_now));
  endtask

  // the walk of a slot is under way when the reset comes
  task automatic reset_mid_walk();
    longint limit = cycle + 4000;
    while (!(events_in_tick && pending[tick_now] > 0) && cycle < limit) @(posedge clk);
    repeat (draw(3)) @(posedge clk);
    reset_quadrant(1'b1);
  endtask

  initial begin
    longint limit_ns = 3_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
    finish_run();
  end

  task automatic finish_run();
    for (int n = 0; n < 4; n++) begin
      if (spikes_seen[n] == 0) fail($sformatf("no spike of core %0d reached the uplink", n));
    end
    if (exact_checks < 10) fail($sformatf("only %0d ticks were timed exactly", exact_checks));
    if (delivered < 100) fail($sformatf("only %0d events were delivered", delivered));
    $display("summary: seed %0d, %0d cycles, %0d entries, %0d events, %0d advances, %0d markers up, %0d down",
      seed, cycle, entries_sent, delivered, advances, up_markers, down_markers);
    $display("summary: quad_ready timed exactly in %0d ticks and bounded in %0d", exact_checks, bound_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    stream = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    for (int n = 0; n < 4; n++) begin
      spikes_sent[n] = 0;
      spikes_seen[n] = 0;
    end
    clear_state();
    // The reset falls after the start, because a flop behind a closed clock
    // gate is reset only by the edge of its asynchronous reset.
    #(1.0);
    rst_n = 1'b0;
    #(19.0);
    running = 1'b1;
    reset_prompt = 1'b0;
    reset_hold = 2;
    wait (!in_reset);
    run_ticks(12);
    for (int round = 0; round < 6; round++) begin
      reset_mid_walk();
      run_ticks(10 + int'(draw(6)));
    end
    reset_quadrant(1'b1);
    run_ticks(6);
    finish_run();
  end

endmodule

module quadrant_barrier_tb;
  import router_pkg::*;

  localparam int RANDOM_TICKS = 2000;
  localparam int LATENCY_LIMIT = 6;

  // directed ticks, then random ones
  typedef enum int {
    LAST_DONE_AFTER_SPIKE,
    DONE_HELD_THROUGH_TICK,
    SINGLE_DONE,
    SPIKE_IN_ADVANCE_CYCLE,
    DONE_WITH_SPIKE,
    LAST_EVENT,
    RANDOM
  } scenario_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // cores
  logic [15:0]  core_spike_valid;
  logic [255:0] core_spike_data;
  logic [15:0]  core_spike_ready;
  logic [15:0]  core_event_valid;
  logic [255:0] core_event_data;
  logic [15:0]  core_event_ready;
  logic [15:0]  core_done;
  logic [15:0]  core_tick;

  // barrier
  logic [3:0]  quad_ready;
  logic [3:0]  quad_phase;
  logic [3:0]  tick_advance;
  logic [31:0] tick_count;

  // per quadrant
  logic [3:0]                 up_valid;
  logic [UP_WIDTH-1:0]        up_data [4];
  logic [3:0]                 up_credit;
  logic [SLOT_BITS-1:0]       slot_index [4];
  logic [3:0]                 tick_parity;
  logic [3:0]                 tick_advance_now;
  logic [3:0]                 walk_valid;
  logic [1:0]                 walk_core [4];
  logic [15:0]                walk_event [4];
  logic [3:0]                 core_room [4];
  logic [3:0]                 slot_drained;
  logic [3:0]                 egress_empty;

  tick_barrier u_tick_barrier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .quad_ready(quad_ready),
    .quad_phase(quad_phase),
    .tick_advance(tick_advance),
    .tick_count(tick_count)
  );

  for (genvar q = 0; q < 4; q++) begin : g_quad
    quadrant_barrier u_quadrant_barrier (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .core_done(core_done[4*q +: 4]),
      .core_tick(core_tick[4*q +: 4]),
      .tick_advance(tick_advance[q]),
      .quad_ready(quad_ready[q]),
      .quad_phase(quad_phase[q]),
      .slot_drained(slot_drained[q]),
      .egress_empty(egress_empty[q]),
      .slot_index(slot_index[q]),
      .tick_parity(tick_parity[q]),
      .tick_advance_now(tick_advance_now[q])
    );

    spike_ingress u_spike_ingress (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .core_spike_valid(core_spike_valid[4*q +: 4]),
      .core_spike_data(core_spike_data[64*q +: 64]),
      .core_spike_ready(core_spike_ready[4*q +: 4]),
      .tick_parity(tick_parity[q]),
      .tick_advance_now(tick_advance_now[q]),
      .up_valid(up_valid[q]),
      .up_data(up_data[q]),
      .up_credit(up_credit[q])
    );

    event_egress u_event_egress (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .walk_valid(walk_valid[q]),
      .walk_core(walk_core[q]),
      .walk_event(walk_event[q]),
      .core_room(core_room[q]),
      .core_event_valid(core_event_valid[4*q +: 4]),
      .core_event_data(core_event_data[64*q +: 64]),
      .core_event_ready(core_event_ready[4*q +: 4]),
      .egress_empty(egress_empty[q])
    );
  end

  // bench state
  int        cycle;
  int        ticks;
  int        errors;
  scenario_t scenario;
  int        latency_max;
  int        latency_count [LATENCY_LIMIT+2];
  int        last_condition;
  bit        done_counted [16];
  int        hit [7];
  bit        stop;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d tick %0d: %s", cycle, ticks, message);
  endtask

  // core model
  typedef enum int {SENDING, WAITING, DONE} core_state_t;

  core_state_t state [16];
  int          spikes_left [16];
  int          gap [16];
  int          done_delay [16];
  int          done_length [16];
  int          done_style [16];
  int          post_spike [16];
  bit          valid_q [16];
  logic [15:0] data_q [16];
  bit          done_q [16];
  bit          done_with_spike [16];

  // done_style: 0 pulse after the last acceptance, 1 with it, 2 held through core_tick
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      core_spike_valid[n] = valid_q[n];
      core_spike_data[16*n +: 16] = data_q[n];
      core_done[n] = done_q[n] | (done_with_spike[n] & valid_q[n] & core_spike_ready[n]);
    end
  end

  function automatic logic [15:0] random_spike();
    logic [15:0] spike;
    spike = 16'($urandom);
    if ($urandom_range(3) != 0)
      spike[15:6] = '0;
    return spike;
  endfunction

  task automatic plan_tick(int n);
    state[n] = SENDING;
    gap[n] = $urandom_range(6);
    done_delay[n] = $urandom_range(4);
    done_length[n] = $urandom_range(1, 3);
    post_spike[n] = $urandom_range(5) == 0 ? $urandom_range(1, 12) : 0;
    spikes_left[n] = $urandom_range(3);
    done_style[n] = $urandom_range(2);
    case (scenario)
      LAST_DONE_AFTER_SPIKE: begin
        spikes_left[n] = n == 15 ? 1 : 0;
        gap[n] = n == 15 ? 12 : 0;
        done_delay[n] = 0;
        done_length[n] = 1;
        done_style[n] = 0;
        post_spike[n] = 0;
      end
      SINGLE_DONE: begin
        spikes_left[n] = 0;
        done_delay[n] = 30;
        done_length[n] = 1;
        done_style[n] = 0;
        post_spike[n] = 0;
      end
      DONE_HELD_THROUGH_TICK: begin
        spikes_left[n] = 0;
        done_delay[n] = 30;
        done_style[n] = 2;
        post_spike[n] = 0;
      end
      SPIKE_IN_ADVANCE_CYCLE: begin
        spikes_left[n] = 0;
        done_style[n] = 0;
        post_spike[n] = 0;
      end
      DONE_WITH_SPIKE: begin
        spikes_left[n] = 1;
        done_style[n] = 1;
        post_spike[n] = 0;
      end
      LAST_EVENT: begin
        spikes_left[n] = 0;
        done_style[n] = 0;
        post_spike[n] = 0;
      end
      default: ;
    endcase
    if (spikes_left[n] == 0 && done_style[n] == 1)
      done_style[n] = 0;
    if (stop) begin
      spikes_left[n] = 0;
      post_spike[n] = 0;
    end
  endtask

  // slot store stand-in
  typedef struct packed {
    logic [1:0]  core;
    logic [15:0] event_data;
  } walk_item_t;

  walk_item_t slot_list [4][$];
  int         walk_start [4];
  bit         walking [4];
  bit         walk_pending [4];
  walk_item_t walk_item [4];
  bit         drained_q [4];
  walk_item_t expected [16][$];

  // like the store, the walk waits while the target fifo has no room
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      walk_valid[q] = walk_pending[q] && core_room[q][walk_item[q].core];
      walk_core[q] = walk_item[q].core;
      walk_event[q] = walk_item[q].event_data;
      slot_drained[q] = drained_q[q];
    end
  end

  task automatic plan_slot(int q);
    int events;
    walk_item_t item;
    slot_list[q].delete();
    events = $urandom_range(5);
    walk_start[q] = $urandom_range(20);
    case (scenario)
      LAST_DONE_AFTER_SPIKE, SINGLE_DONE, DONE_HELD_THROUGH_TICK, SPIKE_IN_ADVANCE_CYCLE, DONE_WITH_SPIKE: begin
        events = 0;
        walk_start[q] = 0;
      end
      LAST_EVENT: begin
        events = 3;
        walk_start[q] = 2;
      end
      default: ;
    endcase
    for (int i = 0; i < events; i++) begin
      item.core = 2'($urandom);
      item.event_data = 16'($urandom);
      slot_list[q].push_back(item);
    end
    walking[q] = 1'b0;
  endtask

  // event ready
  int stall [16];

  always @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      if (scenario == LAST_EVENT)
        core_event_ready[n] <= stall[n] == 0;
      else
        core_event_ready[n] <= $urandom_range(3) != 0;
      if (stall[n] != 0)
        stall[n]--;
    end
  end

  // uplink sink
  typedef struct {
    logic [15:0] spike;
    int          tick;
    int          accepted;
  } accepted_t;

  accepted_t accepted_spikes [16][$];
  int        markers [4];
  int        credits_owed [4];
  int        in_flight [4];
  int        advance_transfers [4];

  // every cycle, sampled at the rising edge
  always @(posedge clk) begin
    if (rst_n) begin

      // core_tick
      for (int n = 1; n < 16; n++)
        if (core_tick[n] !== core_tick[0])
          fail("core_tick differs between cores");
      if (core_tick[0]) begin
        int latency;
        ticks++;
        latency = cycle - last_condition;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("core_tick %0d cycles after the last condition", latency));
        if (latency > latency_max)
          latency_max = latency;
        latency_count[latency > LATENCY_LIMIT ? LATENCY_LIMIT + 1 : latency]++;
        if (scenario == SINGLE_DONE)
          hit[int'(scenario)]++;
        if ((scenario == LAST_DONE_AFTER_SPIKE || scenario == LAST_EVENT) && latency == LATENCY_LIMIT)
          hit[int'(scenario)]++;
        for (int n = 0; n < 16; n++) begin
          if (!done_counted[n])
            fail($sformatf("tick advanced before core %0d was done", n));
          if (expected[n].size() != 0)
            fail($sformatf("tick advanced with %0d events of core %0d not taken", expected[n].size(), n));
          done_counted[n] = 1'b0;
        end
        if (tick_count != 32'(ticks))
          fail($sformatf("TICK_COUNT %0d after %0d core_tick pulses", tick_count, ticks));
        for (int q = 0; q < 4; q++) begin
          if (tick_parity[q] !== 1'(ticks))
            fail("tick parity does not follow the tick");
          if (slot_index[q] !== SLOT_BITS'(ticks % SLOT_COUNT))
            fail("slot index does not follow the tick");
        end
        if (scenario == DONE_HELD_THROUGH_TICK)
          hit[int'(scenario)] += core_done == 16'hffff ? 1 : 0;
        if (ticks == 1)
          scenario = DONE_HELD_THROUGH_TICK;
        else if (ticks == 2)
          scenario = SINGLE_DONE;
        else if (ticks == 3)
          scenario = SPIKE_IN_ADVANCE_CYCLE;
        else if (ticks == 4)
          scenario = DONE_WITH_SPIKE;
        else if (ticks == 5)
          scenario = LAST_EVENT;
        else
          scenario = RANDOM;
        last_condition = cycle;
      end else begin
        for (int n = 0; n < 16; n++) begin
          if (core_done[n] && !done_counted[n]) begin
            done_counted[n] = 1'b1;
            last_condition = cycle;
          end
        end
      end

      // spikes accepted
      for (int n = 0; n < 16; n++) begin
        if (core_spike_valid[n] && core_spike_ready[n]) begin
          accepted_t spike;
          spike.spike = core_spike_data[16*n +: 16];
          spike.tick = ticks;
          spike.accepted = cycle;
          accepted_spikes[n].push_back(spike);
          if (tick_advance_now[n/4]) begin
            advance_transfers[n/4]++;
            if (scenario == SPIKE_IN_ADVANCE_CYCLE)
              hit[int'(SPIKE_IN_ADVANCE_CYCLE)]++;
          end
          if (done_with_spike[n] && core_done[n] && scenario == DONE_WITH_SPIKE)
            hit[int'(DONE_WITH_SPIKE)]++;
        end
      end

      // uplink items
      for (int q = 0; q < 4; q++) begin
        if (up_valid[q]) begin
          logic [UP_WIDTH-1:0] item;
          int core;
          item = up_data[q];
          in_flight[q]++;
          credits_owed[q]++;
          if (in_flight[q] > UP_CREDITS)
            fail("uplink sent without a credit");
          if (item[20]) begin
            markers[q]++;
            if (markers[q] > ticks)
              fail("marker before its tick advanced");
            if (item[18] !== 1'(markers[q]))
              fail("marker with the wrong parity");
            for (int c = 0; c < 4; c++)
              for (int i = 0; i < accepted_spikes[4*q+c].size(); i++)
                if (accepted_spikes[4*q+c][i].tick < markers[q])
                  fail("marker overtook a spike of the old tick");
            if (!item[19]) begin
              for (int c = 0; c < 4; c++)
                for (int i = 0; i < accepted_spikes[4*q+c].size(); i++)
                  if (accepted_spikes[4*q+c][i].accepted <= cycle - 3)
                    fail("marker went alone while a spike was waiting");
            end
          end
          if (item[19]) begin
            core = 4*q + int'(item[17:16]);
            if (accepted_spikes[core].size() == 0) begin
              fail("uplink spike that was never accepted");
            end else begin
              accepted_t spike;
              spike = accepted_spikes[core].pop_front();
              if (item[15:0] !== spike.spike)
                fail("uplink spike data differs");
              if (item[18] !== 1'(spike.tick))
                fail("uplink spike with the wrong parity");
              if (spike.tick != markers[q])
                fail("spike on the wrong side of its marker");
            end
          end
        end
      end

      // events taken
      for (int n = 0; n < 16; n++) begin
        if (core_event_valid[n] && core_event_ready[n]) begin
          walk_item_t item;
          last_condition = cycle;
          if (expected[n].size() == 0) begin
            fail("event offered that was never walked");
          end else begin
            item = expected[n].pop_front();
            if (core_event_data[16*n +: 16] !== item.event_data)
              fail("event data differs");
          end
        end
      end

      // slot walk
      for (int q = 0; q < 4; q++) begin
        bit idle;
        if (walk_valid[q])
          expected[4*q + int'(walk_item[q].core)].push_back(walk_item[q]);
        idle = !walk_pending[q] || walk_valid[q];
        if (tick_advance_now[q]) begin
          plan_slot(q);
          drained_q[q] <= 1'b0;
          walk_pending[q] <= 1'b0;
        end else if (!walking[q]) begin
          if (walk_start[q] == 0)
            walking[q] = 1'b1;
          else
            walk_start[q]--;
        end else if (idle && slot_list[q].size() != 0) begin
          walk_item[q] <= slot_list[q].pop_front();
          walk_pending[q] <= 1'b1;
        end else if (idle) begin
          walk_pending[q] <= 1'b0;
          if (!drained_q[q]) begin
            drained_q[q] <= 1'b1;
            last_condition = cycle;
          end
        end
      end

      // credits back to the quadrants
      for (int q = 0; q < 4; q++) begin
        up_credit[q] <= 1'b0;
        if (credits_owed[q] != 0 && $urandom_range(2) != 0) begin
          up_credit[q] <= 1'b1;
          credits_owed[q]--;
          in_flight[q]--;
        end
      end

      // cores
      for (int n = 0; n < 16; n++) begin
        bit accepted;
        bit pending;
        accepted = valid_q[n] && core_spike_ready[n];
        pending = valid_q[n] && !core_spike_ready[n];
        if (accepted) begin
          valid_q[n] <= 1'b0;
          done_with_spike[n] <= 1'b0;
        end
        if (core_tick[n]) begin
          done_q[n] <= 1'b0;
          done_with_spike[n] <= 1'b0;
          plan_tick(n);
        end else if (!stop) begin
          case (state[n])
            SENDING: begin
              if (pending) begin
              end else if (spikes_left[n] != 0) begin
                if (gap[n] != 0) begin
                  gap[n]--;
                end else begin
                  valid_q[n] <= 1'b1;
                  data_q[n] <= random_spike();
                  spikes_left[n]--;
                  gap[n] = $urandom_range(3);
                  if (spikes_left[n] == 0 && done_style[n] == 1)
                    done_with_spike[n] <= 1'b1;
                end
              end else if (accepted && done_with_spike[n]) begin
                state[n] = DONE;
              end else if (done_delay[n] == 0) begin
                done_q[n] <= 1'b1;
                state[n] = DONE;
              end else begin
                done_delay[n]--;
                state[n] = WAITING;
              end
            end
            WAITING: begin
              if (done_delay[n] > 1) begin
                done_delay[n]--;
              end else begin
                done_q[n] <= 1'b1;
                state[n] = DONE;
              end
            end
            DONE: begin
              if (done_style[n] != 2) begin
                if (done_length[n] > 1)
                  done_length[n]--;
                else
                  done_q[n] <= 1'b0;
              end
              if (post_spike[n] == 1 && !valid_q[n]) begin
                valid_q[n] <= 1'b1;
                data_q[n] <= random_spike();
              end
              if (post_spike[n] != 0)
                post_spike[n]--;
            end
          endcase
        end
      end

      // a spike from a core that is done, timed into the cycle of tick_advance_now
      if (scenario == SPIKE_IN_ADVANCE_CYCLE && tick_advance[1] && !valid_q[5]) begin
        valid_q[5] <= 1'b1;
        data_q[5] <= random_spike();
      end
    end
    cycle++;
  end

  initial begin
    errors = 0;
    ticks = 0;
    cycle = 0;
    latency_max = 0;
    last_condition = 0;
    scenario = LAST_DONE_AFTER_SPIKE;
    up_credit = '0;
    core_event_ready = '0;
    for (int n = 0; n < 16; n++) begin
      valid_q[n] = 1'b0;
      data_q[n] = '0;
      done_q[n] = 1'b0;
      done_with_spike[n] = 1'b0;
      done_counted[n] = 1'b0;
      stall[n] = 0;
      plan_tick(n);
    end
    for (int q = 0; q < 4; q++) begin
      markers[q] = 0;
      credits_owed[q] = 0;
      in_flight[q] = 0;
      advance_transfers[q] = 0;
      walk_pending[q] = 1'b0;
      walk_item[q] = '0;
      drained_q[q] = 1'b0;
      plan_slot(q);
    end
    stop = 1'b0;
    for (int s = 0; s < 7; s++)
      hit[s] = 0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // the last event of a tick is taken 40 cycles late
    wait (ticks == 5);
    for (int n = 0; n < 16; n++)
      stall[n] = 40;

    // stop the cores, then let the last marker and spikes leave
    wait (ticks == 6 + RANDOM_TICKS);
    stop = 1'b1;
    repeat (200) @(posedge clk);

    // results
    for (int q = 0; q < 4; q++) begin
      if (markers[q] != ticks)
        fail($sformatf("quadrant %0d sent %0d markers for %0d ticks", q, markers[q], ticks));
    end
    for (int n = 0; n < 16; n++) begin
      if (accepted_spikes[n].size() != 0)
        fail($sformatf("core %0d has %0d spikes that never left", n, accepted_spikes[n].size()));
    end
    for (int s = 0; s < int'(RANDOM); s++) begin
      scenario_t directed;
      directed = scenario_t'(s);
      $display("%s: %0d", directed.name(), hit[s]);
      if (hit[s] == 0)
        fail($sformatf("scenario %s never happened", directed.name()));
    end
    $display("ticks %0d, spikes in the advance cycle %0d %0d %0d %0d", ticks,
             advance_transfers[0], advance_transfers[1], advance_transfers[2], advance_transfers[3]);
    for (int latency = 0; latency <= LATENCY_LIMIT; latency++)
      $display("core_tick %0d cycles after the last condition: %0d ticks", latency, latency_count[latency]);
    $display("FIGURE barrier_latency_max %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

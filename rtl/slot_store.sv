module slot_store
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  down_valid,
  input  logic [DOWN_WIDTH-1:0] down_data,
  output logic                  down_credit,

  input  logic [SLOT_BITS-1:0]  slot_index,
  input  logic                  tick_parity,
  input  logic                  tick_advance_now,

  output logic                  walk_valid,
  output logic [1:0]            walk_core,
  output logic [15:0]           walk_event,
  input  logic [3:0]            core_room,

  output logic                  slot_drained,
  output logic                  pool_overflow
);

  localparam int FIFO_BITS = $clog2(DOWN_CREDITS);
  localparam int SUM_BITS = DELAY_BITS + 1;
  localparam int ITEM_BITS = SLOT_BITS + 20;

  logic                  down_valid_q;
  logic [25:0]           down_data_q;

  logic [SLOT_BITS-1:0]  slot_before;
  logic [SLOT_BITS-1:0]  slot_base;
  logic [SUM_BITS-1:0]   slot_sum;
  logic [SLOT_BITS-1:0]  slot_target;
  logic [ITEM_BITS-1:0]  fifo_write_item;
  logic [ITEM_BITS-1:0]  fifo_read_item;

  logic [ITEM_BITS-1:0]  fifo_item [DOWN_CREDITS];
  logic [DOWN_CREDITS-1:0] fifo_gated_clk;
  logic [FIFO_BITS-1:0]  fifo_read_pointer;
  logic [FIFO_BITS-1:0]  fifo_write_pointer;
  logic [FIFO_BITS:0]    fifo_count;
  logic                  fifo_push;
  logic                  fifo_pop;

  logic                  entry_valid;
  logic [SLOT_COUNT-1:0] entry_slot;
  logic [1:0]            entry_core;
  logic [15:0]           entry_event;
  logic                  entry_bank;
  logic                  entry_target;
  logic                  entry_drop;
  logic                  entry_retire;

  logic [8:0]            head [2][SLOT_COUNT];
  logic [8:0]            tail [2][SLOT_COUNT];
  logic [SLOT_COUNT-1:0] empty [2];
  logic [SLOT_COUNT-1:0] toggle;
  logic [SLOT_COUNT-1:0] current_slot;

  logic                  walk_open;
  logic                  walk_started;
  logic                  walk_begin;
  logic                  walk_finished;
  logic                  push_valid;
  logic [1:0]            push_core;
  logic                  prefer_b;

  logic [1:0]            start_pending;
  logic [1:0]            walk_busy;
  logic [1:0]            walk_done;
  logic [1:0]            hold_valid;
  logic [1:0]            hold_core [2];
  logic [15:0]           hold_event [2];
  logic [1:0]            hold_ok;
  logic [1:0]            hold_release;
  logic [1:0]            word_ready;
  logic [1:0]            word_exists;
  logic [1:0]            write_enable;
  logic [8:0]            write_next [2];
  logic [8:0]            write_word [2];
  logic [8:0]            head_current [2];
  logic [8:0]            tail_current [2];
  logic [1:0]            bank_idle;

  logic                  store_busy;
  logic                  store_active;
  logic                  store_clk;

  // store branch
  // The store sleeps from the second cycle in which it is quiet: no downlink
  // item and no walk or bank work left, and no advance or item coming in. The
  // extra cycle lets the registers that follow others every cycle (down_credit,
  // pool_overflow, slot_drained, the read capture) take their last value.
  assign store_active = down_valid || tick_advance_now || store_busy;

  clock_gate u_store_gate (
    .clk(clk),
    .enable(store_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_busy <= 1'b1;
    end else begin
      store_busy <= down_valid || tick_advance_now || down_valid_q || fifo_count != '0
                    || entry_valid || walk_begin || push_valid || !(&bank_idle);
    end
  end

  // pin registers
  logic down_data_load;
  logic down_data_clk;

  assign down_data_load = down_valid;

  clock_gate u_down_data_gate (
    .clk(store_clk),
    .enable(down_data_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(down_data_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      down_valid_q <= 1'b0;
    end else begin
      down_valid_q <= down_valid;
    end
  end

  always_ff @(posedge down_data_clk) begin
    down_data_q <= down_data[25:0];
  end

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      down_credit <= 1'b0;
      pool_overflow <= 1'b0;
    end else begin
      down_credit <= fifo_pop;
      pool_overflow <= entry_drop;
    end
  end

  // slot of an entry
  // The top drops delays of SLOT_COUNT and more, which lets one subtraction
  // wrap the sum for any slot count.
  assign slot_before = slot_index == '0 ? SLOT_BITS'(SLOT_COUNT - 1) : slot_index - 1'b1;
  assign slot_base = down_data_q[23] == tick_parity ? slot_index : slot_before;
  assign slot_sum = SUM_BITS'(slot_base) + SUM_BITS'(down_data_q[22:18]);
  assign slot_target = slot_sum >= SUM_BITS'(SLOT_COUNT) ? SLOT_BITS'(slot_sum - SUM_BITS'(SLOT_COUNT)) : SLOT_BITS'(slot_sum);

  // downlink FIFO
  assign fifo_write_item = {down_data_q[25], down_data_q[24], slot_target, down_data_q[17:0]};
  assign fifo_push = down_valid_q;
  assign fifo_pop = fifo_count != '0 && (!entry_valid || entry_retire);
  assign fifo_read_item = fifo_item[fifo_read_pointer];

  for (genvar i = 0; i < DOWN_CREDITS; i++) begin : g_fifo
    logic [ITEM_BITS-1:0] item_q;

    clock_gate u_gate (
      .clk(store_clk),
      .enable(fifo_push && fifo_write_pointer == i),
      .scan_en(scan_en),
      .gated_clk(fifo_gated_clk[i])
    );

    always_ff @(posedge fifo_gated_clk[i]) begin
      item_q <= fifo_write_item;
    end

    assign fifo_item[i] = item_q;
  end

  logic fifo_pointer_load;
  logic fifo_pointer_clk;

  assign fifo_pointer_load = fifo_push || fifo_pop;

  clock_gate u_fifo_pointer_gate (
    .clk(store_clk),
    .enable(fifo_pointer_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(fifo_pointer_clk)
  );

  always_ff @(posedge fifo_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read_pointer <= '0;
      fifo_write_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + {{FIFO_BITS{1'b0}}, fifo_push} - {{FIFO_BITS{1'b0}}, fifo_pop};
    end
  end

  // entry register with a one-hot slot
  logic entry_load;
  logic entry_clk;

  assign entry_load = fifo_pop;

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (entry_load) begin
      entry_valid <= fifo_read_item[ITEM_BITS-2];
    end else if (entry_retire) begin
      entry_valid <= 1'b0;
    end
  end

  clock_gate u_entry_gate (
    .clk(store_clk),
    .enable(entry_load),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_slot <= SLOT_COUNT'(1) << fifo_read_item[SLOT_BITS+17:18];
    entry_core <= fifo_read_item[17:16];
    entry_event <= fifo_read_item[15:0];
  end

  // Bank choice. The entry waits one cycle for its own bank rather than take
  // the other, because following the walk's phase can put every entry of a
  // slot into one bank. It takes the other bank only when its own has no
  // free word at all.
  assign entry_bank = |(toggle & entry_slot);
  assign entry_target = word_exists[entry_bank] ? entry_bank : !entry_bank;
  assign entry_drop = entry_valid && !word_exists[0] && !word_exists[1];

  for (genvar b = 0; b < 2; b++) begin : g_write
    assign write_enable[b] = entry_valid && !entry_drop && entry_target == b
                             && word_ready[b] && !walk_busy[b];

    always_comb begin
      write_next[b] = '0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        write_next[b] = write_next[b] | (head[b][s] & {9{entry_slot[s]}});
      end
    end
  end

  assign entry_retire = write_enable[0] || write_enable[1] || entry_drop;

  // slot tables
  assign current_slot = SLOT_COUNT'(1) << slot_index;
  assign walk_begin = walk_open && !walk_started;

  logic [1:0] empty_load;
  logic [1:0] empty_clk;

  for (genvar b = 0; b < 2; b++) begin : g_bank_table
    assign empty_load[b] = write_enable[b] || walk_begin;

    clock_gate u_empty_gate (
      .clk(store_clk),
      .enable(empty_load[b] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(empty_clk[b])
    );

    for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
      logic       head_clk;
      logic       tail_clk;
      logic [8:0] head_q;
      logic [8:0] tail_q;

      clock_gate u_head_gate (
        .clk(store_clk),
        .enable(write_enable[b] && entry_slot[s]),
        .scan_en(scan_en),
        .gated_clk(head_clk)
      );

      clock_gate u_tail_gate (
        .clk(store_clk),
        .enable(write_enable[b] && entry_slot[s] && empty[b][s]),
        .scan_en(scan_en),
        .gated_clk(tail_clk)
      );

      always_ff @(posedge head_clk) begin
        head_q <= write_word[b];
      end

      always_ff @(posedge tail_clk) begin
        tail_q <= write_word[b];
      end

      assign head[b][s] = head_q;
      assign tail[b][s] = tail_q;

      always_ff @(posedge empty_clk[b] or negedge rst_n) begin
        if (!rst_n) begin
          empty[b][s] <= 1'b1;
        end else if (write_enable[b] && entry_slot[s]) begin
          empty[b][s] <= 1'b0;
        end else if (walk_begin && current_slot[s]) begin
          empty[b][s] <= 1'b1;
        end
      end
    end

    assign head_current[b] = head[b][slot_index];
    assign tail_current[b] = tail[b][slot_index];
  end

  logic toggle_load;
  logic toggle_clk;

  assign toggle_load = write_enable[0] || write_enable[1];

  clock_gate u_toggle_gate (
    .clk(store_clk),
    .enable(toggle_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(toggle_clk)
  );

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_toggle
    always_ff @(posedge toggle_clk or negedge rst_n) begin
      if (!rst_n) begin
        toggle[s] <= 1'b0;
      end else if (entry_slot[s] && write_enable[0]) begin
        toggle[s] <= 1'b1;
      end else if (entry_slot[s] && write_enable[1]) begin
        toggle[s] <= 1'b0;
      end
    end
  end

  // A marker opens the walk as it leaves the FIFO. It wins over a tick advance
  // in the same cycle, because any marker from that cycle on is the new tick's.
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_open <= 1'b1;
      walk_started <= 1'b0;
    end else begin
      if (fifo_pop && fifo_read_item[ITEM_BITS-1]) begin
        walk_open <= 1'b1;
      end else if (tick_advance_now) begin
        walk_open <= 1'b0;
      end
      if (tick_advance_now) begin
        walk_started <= 1'b0;
      end else if (walk_begin) begin
        walk_started <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    pool_bank u_bank (
      .clk(store_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .walk_begin(walk_begin),
      .list_filled(!empty[b][slot_index]),
      .start_allowed(b == 0 || !start_pending[0]),
      .head_current(head_current[b]),
      .tail_current(tail_current[b]),
      .start_pending(start_pending[b]),
      .walk_busy(walk_busy[b]),
      .walk_done(walk_done[b]),
      .hold_valid(hold_valid[b]),
      .hold_core(hold_core[b]),
      .hold_event(hold_event[b]),
      .hold_release(hold_release[b]),
      .word_ready(word_ready[b]),
      .word_exists(word_exists[b]),
      .write_enable(write_enable[b]),
      .write_next(write_next[b]),
      .write_core(entry_core),
      .write_event(entry_event),
      .write_word(write_word[b]),
      .idle(bank_idle[b])
    );
  end

  // events to the egress
  // The room flag of a core does not yet count an event pushed in the cycle
  // before, so a core never gets events in two successive cycles.
  for (genvar b = 0; b < 2; b++) begin : g_hold
    assign hold_ok[b] = hold_valid[b] && core_room[hold_core[b]]
                        && !(push_valid && push_core == hold_core[b]);
  end

  assign hold_release[0] = hold_ok[0] && (!hold_ok[1] || !prefer_b);
  assign hold_release[1] = hold_ok[1] && (!hold_ok[0] || prefer_b);
  assign walk_valid = hold_ok[0] || hold_ok[1];
  assign walk_core = hold_release[1] ? hold_core[1] : hold_core[0];
  assign walk_event = hold_release[1] ? hold_event[1] : hold_event[0];

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_core <= '0;
      prefer_b <= 1'b0;
    end else begin
      push_valid <= walk_valid;
      push_core <= walk_core;
      if (walk_valid) begin
        prefer_b <= hold_release[0];
      end
    end
  end

  // slot drained
  assign walk_finished = walk_started && walk_done[0] && walk_done[1];

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_drained <= 1'b0;
    end else begin
      slot_drained <= walk_finished && !tick_advance_now;
    end
  end

  // checks, from the first reset on, because the state before it is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fifo_push && !fifo_pop |-> fifo_count != (FIFO_BITS + 1)'(DOWN_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) walk_open && entry_valid |-> !(|(entry_slot & current_slot)));

endmodule

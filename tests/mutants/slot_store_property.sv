// The slot store with its two banks and free inputs, from a core reset on,
// with both clock edges and the kit cell's latch at every gate. The macros
// return any word, and the registers without a reset (list heads and tails,
// downlink FIFO items, recycle words) start free. Each sby file proves one
// rule, chosen by a define.
module slot_store_property
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  down_valid,
  input  logic [DOWN_WIDTH-1:0] down_data,
  input  logic [SLOT_BITS-1:0]  slot_index,
  input  logic                  tick_parity,
  input  logic                  tick_advance_now,
  input  logic [3:0]            core_room
);

  logic        down_credit;
  logic        walk_valid;
  logic [1:0]  walk_core;
  logic [15:0] walk_event;
  logic        slot_drained;
  logic        pool_overflow;

  slot_store u_store (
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

  // the proof starts in the core reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

`ifdef BANK_TOGGLE
  // bank of each slot's next entry
  logic [SLOT_COUNT-1:0] next_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= '0;
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (u_store.entry_slot[s] && |u_store.write_enable) begin
          next_bank[s] <= !u_store.write_enable[1];
        end
      end
    end
  end

  // toggle and bank of each entry
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
    always_comb begin
      if (rst_n) begin
        toggle_points_next: assert (u_store.toggle[s] == next_bank[s]);
        other_bank_when_full: assert (!(u_store.entry_slot[s] && u_store.write_enable[!next_bank[s]])
                                      || !u_store.word_exists[next_bank[s]]);
      end
    end
  end
`endif

`ifdef BANK_TURNS
  // bank that released last, B after reset so that A goes first
  logic last_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bank <= 1'b1;
    end else if (|u_store.hold_release) begin
      last_bank <= u_store.hold_release[1];
    end
  end

  // turns of the banks at the egress
  always_comb begin
    if (rst_n && &u_store.hold_ok) begin
      turns_taken: assert (u_store.hold_release[!last_bank] && !u_store.hold_release[last_bank]);
    end
  end
`endif

`ifdef WALK_READS
  // The quadrant advances the tick only after a cycle in which both banks are
  // idle and no walk begins, as mutant-proof-contract proves, so a walk never
  // begins while the last one still reads.
  logic banks_idle;

  assign banks_idle = &u_store.walk_done && !u_store.walk_begin
                      && !u_store.g_bank[0].u_bank.walk_read_1 && !u_store.g_bank[0].u_bank.walk_read_2
                      && !u_store.g_bank[1].u_bank.walk_read_1 && !u_store.g_bank[1].u_bank.walk_read_2;

  always_comb begin
    if (rst_n && tick_advance_now) assume (banks_idle);
  end

  // bank A's list has words and bank A has not yet been read
  logic bank_a_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_first <= 1'b0;
    end else if (u_store.walk_begin) begin
      bank_a_first <= !u_store.empty[0][slot_index];
    end else if (u_store.walk_busy[0]) begin
      bank_a_first <= 1'b0;
    end
  end

  // walk reads of the two banks
  always_comb begin
    if (rst_n) begin
      one_read_per_cycle: assert (!(u_store.walk_busy[0] && u_store.walk_busy[1]));
      walk_starts_a: assert (!(bank_a_first && u_store.walk_busy[1]));
    end
  end
`endif

`ifdef PUSH_GAP
  // core given an event in the cycle before
  logic       last_valid;
  logic [1:0] last_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_core <= '0;
    end else begin
      last_valid <= walk_valid;
      last_core <= walk_core;
    end
  end

  // no core given events in successive cycles
  always_comb begin
    if (rst_n && last_valid && walk_valid) begin
      core_skips_cycle: assert (walk_core != last_core);
    end
  end
`endif

endmodule

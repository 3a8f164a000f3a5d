// The slot store and the event egress of one quadrant, wired as in the
// quadrant, from a core reset on. Every input is free, including the cores'
// ready, and the macros and the registers behind clock gates are cut as in
// the slot store's own proofs.
module store_egress_property
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  down_valid,
  input  logic [DOWN_WIDTH-1:0] down_data,
  input  logic [SLOT_BITS-1:0]  slot_index,
  input  logic                  tick_parity,
  input  logic                  tick_advance_now,
  input  logic [3:0]            core_event_ready
);

  logic        down_credit;
  logic        walk_valid;
  logic [1:0]  walk_core;
  logic [15:0] walk_event;
  logic [3:0]  core_room;
  logic        slot_drained;
  logic        pool_overflow;
  logic [3:0]  core_event_valid;
  logic [63:0] core_event_data;
  logic        egress_empty;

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

  event_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .walk_valid(walk_valid),
    .walk_core(walk_core),
    .walk_event(walk_event),
    .core_room(core_room),
    .core_event_valid(core_event_valid),
    .core_event_data(core_event_data),
    .core_event_ready(core_event_ready),
    .egress_empty(egress_empty)
  );

  // the proof starts in the core reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

  // no push into a full egress fifo
  for (genvar c = 0; c < 4; c++) begin : g_core
    always_comb begin
      if (rst_n && u_egress.push[c]) begin
        push_finds_room: assert (u_egress.g_core[c].count < 3'd4);
      end
    end
  end

endmodule

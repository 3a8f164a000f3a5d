// The quadrant's tick state against a count of the advances since reset: the
// tick parity is the count modulo 2 and the slot index the count modulo
// SLOT_COUNT, both zero in reset. The advance is counted from the tick_advance
// pin, a cycle ahead of the edge that steps the state.
module quadrant_barrier_property
  import router_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] core_done,
  input  logic       tick_advance,
  input  logic       slot_drained,
  input  logic       egress_empty
);

  logic [3:0]           core_tick;
  logic                 quad_ready;
  logic                 quad_phase;
  logic [SLOT_BITS-1:0] slot_index;
  logic                 tick_parity;
  logic                 tick_advance_now;

  quadrant_barrier u_quadrant_barrier (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .core_done(core_done),
    .core_tick(core_tick),
    .tick_advance(tick_advance),
    .quad_ready(quad_ready),
    .quad_phase(quad_phase),
    .slot_drained(slot_drained),
    .egress_empty(egress_empty),
    .slot_index(slot_index),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now)
  );

  // advances since reset
  logic                 advance_seen;
  logic                 count_parity;
  logic [SLOT_BITS-1:0] count_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_seen <= 1'b0;
      count_parity <= 1'b0;
      count_slot <= '0;
    end else begin
      advance_seen <= tick_advance;
      if (advance_seen) begin
        count_parity <= ~count_parity;
        count_slot <= 32'(count_slot) == SLOT_COUNT - 1 ? '0 : count_slot + 1'b1;
      end
    end
  end

  // from a reset on; every register starts free
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

  always_comb begin
    if (!first) begin
      if (!rst_n) begin
        parity_reset: assert (tick_parity == 1'b0);
        slot_reset: assert (slot_index == '0);
      end
      parity_count: assert (tick_parity == count_parity);
      slot_count: assert (slot_index == count_slot);
      advance_pin: assert (tick_advance_now == advance_seen);
    end
  end


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule

module quadrant_barrier
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           core_done,
  output logic [3:0]           core_tick,

  input  logic                 tick_advance,
  output logic                 quad_ready,
  output logic                 quad_phase,

  input  logic                 slot_drained,
  input  logic                 egress_empty,

  output logic [SLOT_BITS-1:0] slot_index,
  output logic                 tick_parity,
  output logic                 tick_advance_now
);

  logic [3:0]           done_seen;
  logic                 advance_pin;
  logic [SLOT_BITS-1:0] next_slot;

  // done flags
  // A done in the cycle of core_tick is ignored, because a core that holds
  // done until it sees core_tick would otherwise count it for the new tick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done_seen <= '0;
    else if (advance_pin)
      done_seen <= '0;
    else
      done_seen <= done_seen | (core_done & ~core_tick);
  end

  // ready and phase leave together; ready is forced low as the tick advances
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      quad_phase <= 1'b0;
    end else begin
      quad_ready <= (&done_seen) & slot_drained & egress_empty & ~advance_pin;
      quad_phase <= tick_parity;
    end
  end

  // tick advance
  assign next_slot = (slot_index == SLOT_BITS'(SLOT_COUNT - 1)) ? '0 : slot_index + 1'b1;
  assign tick_advance_now = advance_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_pin <= 1'b0;
      core_tick <= '0;
      tick_parity <= 1'b0;
      slot_index <= '0;
    end else begin
      advance_pin <= tick_advance;
      core_tick <= {4{advance_pin}};
      if (advance_pin) begin
        tick_parity <= ~tick_parity;
        slot_index <= next_slot;
      end
    end
  end

endmodule

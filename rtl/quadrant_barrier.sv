module quadrant_barrier
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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
  logic                 barrier_busy;
  logic                 barrier_active;
  logic                 barrier_clk;
  logic                 done_load;
  logic                 done_clk;
  logic                 tick_load;
  logic                 tick_clk;

  // barrier branch
  // The barrier sleeps from the second cycle without an advance or a done,
  // which lets core_tick and quad_phase follow the advance.
  assign barrier_active = tick_advance || |core_done || barrier_busy;

  clock_gate u_barrier_gate (
    .clk(clk),
    .enable(barrier_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(barrier_clk)
  );

  always_ff @(posedge barrier_clk or negedge rst_n) begin
    if (!rst_n)
      barrier_busy <= 1'b1;
    else
      barrier_busy <= tick_advance || |core_done || advance_pin;
  end

  // done flags
  // A done in the cycle of core_tick is ignored, because a core that holds
  // done until it sees core_tick would otherwise count it for the new tick.
  assign done_load = advance_pin || |(core_done & ~core_tick);

  clock_gate u_done_gate (
    .clk(barrier_clk),
    .enable(done_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n)
      done_seen <= '0;
    else if (advance_pin)
      done_seen <= '0;
    else
      done_seen <= done_seen | (core_done & ~core_tick);
  end

  // ready and phase leave together; ready is forced low as the tick advances
  // quad_ready stays on the free clock, because it follows slot_drained and
  // egress_empty of the store and the egress in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quad_ready <= 1'b0;
    else
      quad_ready <= (&done_seen) & slot_drained & egress_empty & ~advance_pin;
  end

  always_ff @(posedge barrier_clk or negedge rst_n) begin
    if (!rst_n)
      quad_phase <= 1'b0;
    else
      quad_phase <= tick_parity;
  end

  // tick advance
  assign next_slot = (slot_index == SLOT_BITS'(SLOT_COUNT - 1)) ? '0 : slot_index + 1'b1;
  assign tick_advance_now = advance_pin;

  always_ff @(posedge barrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_pin <= 1'b0;
      core_tick <= '0;
    end else begin
      advance_pin <= tick_advance;
      core_tick <= {4{advance_pin}};
    end
  end

  assign tick_load = advance_pin;

  clock_gate u_tick_gate (
    .clk(barrier_clk),
    .enable(tick_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_parity <= 1'b0;
      slot_index <= '0;
    end else begin
      tick_parity <= ~tick_parity;
      slot_index <= next_slot;
    end
  end

endmodule

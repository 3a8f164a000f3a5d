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

endmodule

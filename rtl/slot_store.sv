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

endmodule

module ingress_arbiter
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            up_valid,
  input  logic [4*UP_WIDTH-1:0] up_data,
  output logic [3:0]            up_credit,

  output logic                  item_valid,
  input  logic                  item_ready,
  output logic                  item_marker,
  output logic                  item_spike_valid,
  output logic                  item_parity,
  output logic [1:0]            item_quadrant,
  output logic [1:0]            item_core,
  output logic [15:0]           item_spike
);

endmodule

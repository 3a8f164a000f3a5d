module spike_ingress
  import router_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          core_spike_valid,
  input  logic [63:0]         core_spike_data,
  output logic [3:0]          core_spike_ready,

  input  logic                tick_parity,
  input  logic                tick_advance_now,

  output logic                up_valid,
  output logic [UP_WIDTH-1:0] up_data,
  input  logic                up_credit
);

endmodule

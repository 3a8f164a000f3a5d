module quadrant
  import router_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [QUAD_SCAN_CHAINS-1:0] scan_in,
  output logic [QUAD_SCAN_CHAINS-1:0] scan_out,

  input  logic [3:0]                  core_spike_valid,
  input  logic [63:0]                 core_spike_data,
  output logic [3:0]                  core_spike_ready,

  output logic [3:0]                  core_event_valid,
  output logic [63:0]                 core_event_data,
  input  logic [3:0]                  core_event_ready,

  input  logic [3:0]                  core_done,
  output logic [3:0]                  core_tick,

  output logic                        up_valid,
  output logic [UP_WIDTH-1:0]         up_data,
  input  logic                        up_credit,

  input  logic                        down_valid,
  input  logic [DOWN_WIDTH-1:0]       down_data,
  output logic                        down_credit,

  input  logic                        tick_advance,
  output logic                        quad_ready,
  output logic                        quad_phase,
  output logic                        pool_overflow
);

endmodule

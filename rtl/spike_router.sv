module spike_router
  import router_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         dma_clk,
  input  logic                                         dma_rst_n,
  input  logic                                         reg_clk,
  input  logic                                         reg_rst_n,
  input  logic                                         scan_en,
  input  logic                                         test_mode,
  input  logic [TOP_SCAN_CHAINS+4*QUAD_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS+4*QUAD_SCAN_CHAINS-1:0] scan_out,

  input  logic [15:0]                                  core_spike_valid,
  input  logic [255:0]                                 core_spike_data,
  output logic [15:0]                                  core_spike_ready,

  output logic [15:0]                                  core_event_valid,
  output logic [255:0]                                 core_event_data,
  input  logic [15:0]                                  core_event_ready,

  input  logic [15:0]                                  core_done,
  output logic [15:0]                                  core_tick,

  input  logic                                         reg_req,
  input  logic                                         reg_write,
  input  logic [15:0]                                  reg_addr,
  input  logic [31:0]                                  reg_wdata,
  output logic                                         reg_ack,
  output logic [31:0]                                  reg_rdata,

  input  logic [135:0]                                 dma_eastbound_in,
  output logic [135:0]                                 dma_eastbound_out,
  input  logic [39:0]                                  dma_westbound_in,
  output logic [39:0]                                  dma_westbound_out
);

endmodule

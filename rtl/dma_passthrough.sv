module dma_passthrough (
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  input  logic [135:0] eastbound_in,
  output logic [135:0] eastbound_out,
  input  logic [39:0]  westbound_in,
  output logic [39:0]  westbound_out
);

endmodule

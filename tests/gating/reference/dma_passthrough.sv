module dma_passthrough (
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  input  logic [135:0] eastbound_in,
  output logic [135:0] eastbound_out,
  input  logic [39:0]  westbound_in,
  output logic [39:0]  westbound_out
);

  // entry stages sit at the input edge, exit stages at the output edge
  logic [135:0] eastbound_entry_stage;
  logic [135:0] eastbound_exit_stage;
  logic [39:0]  westbound_entry_stage;
  logic [39:0]  westbound_exit_stage;

  always_ff @(posedge dma_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) begin
      eastbound_entry_stage <= '0;
      eastbound_exit_stage <= '0;
    end else begin
      eastbound_entry_stage <= eastbound_in;
      eastbound_exit_stage <= eastbound_entry_stage;
    end
  end

  always_ff @(posedge dma_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) begin
      westbound_entry_stage <= '0;
      westbound_exit_stage <= '0;
    end else begin
      westbound_entry_stage <= westbound_in;
      westbound_exit_stage <= westbound_entry_stage;
    end
  end

  assign eastbound_out = eastbound_exit_stage;
  assign westbound_out = westbound_exit_stage;

endmodule

module dma_passthrough (
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  input  logic         scan_en,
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

  // quiet bus
  // An entry stage loads only when its input differs from what it holds. The
  // compare sees the input late in the cycle (5.0 ns budget), so it is kept to
  // one XOR and an OR tree, and the entry stage sits next to the input pins.
  // An exit stage loads in the cycle after its entry stage took a new word,
  // from a flag registered at that edge.
  logic eastbound_entry_load;
  logic eastbound_exit_load;
  logic westbound_entry_load;
  logic westbound_exit_load;

  assign eastbound_entry_load = eastbound_in != eastbound_entry_stage;
  assign westbound_entry_load = westbound_in != westbound_entry_stage;

  always_ff @(posedge dma_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) begin
      eastbound_exit_load <= 1'b0;
      westbound_exit_load <= 1'b0;
    end else begin
      eastbound_exit_load <= eastbound_entry_load;
      westbound_exit_load <= westbound_entry_load;
    end
  end

  // gates
  logic eastbound_entry_clk;
  logic eastbound_exit_clk;
  logic westbound_entry_clk;
  logic westbound_exit_clk;

  clock_gate u_eastbound_entry_gate (
    .clk(dma_clk),
    .enable(eastbound_entry_load || !dma_rst_n),
    .scan_en(scan_en),
    .gated_clk(eastbound_entry_clk)
  );

  clock_gate u_eastbound_exit_gate (
    .clk(dma_clk),
    .enable(eastbound_exit_load || !dma_rst_n),
    .scan_en(scan_en),
    .gated_clk(eastbound_exit_clk)
  );

  clock_gate u_westbound_entry_gate (
    .clk(dma_clk),
    .enable(westbound_entry_load || !dma_rst_n),
    .scan_en(scan_en),
    .gated_clk(westbound_entry_clk)
  );

  clock_gate u_westbound_exit_gate (
    .clk(dma_clk),
    .enable(westbound_exit_load || !dma_rst_n),
    .scan_en(scan_en),
    .gated_clk(westbound_exit_clk)
  );

  // eastbound stages
  always_ff @(posedge eastbound_entry_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) eastbound_entry_stage <= '0;
    else eastbound_entry_stage <= eastbound_in;
  end

  always_ff @(posedge eastbound_exit_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) eastbound_exit_stage <= '0;
    else eastbound_exit_stage <= eastbound_entry_stage;
  end

  // westbound stages
  always_ff @(posedge westbound_entry_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) westbound_entry_stage <= '0;
    else westbound_entry_stage <= westbound_in;
  end

  always_ff @(posedge westbound_exit_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) westbound_exit_stage <= '0;
    else westbound_exit_stage <= westbound_entry_stage;
  end

  assign eastbound_out = eastbound_exit_stage;
  assign westbound_out = westbound_exit_stage;

endmodule

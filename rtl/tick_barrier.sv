module tick_barrier (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  quad_ready,
  input  logic [3:0]  quad_phase,
  output logic [3:0]  tick_advance,

  output logic [31:0] tick_count
);

endmodule

module row_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       source_valid,
  output logic       source_ready,
  input  logic       source_marker,
  input  logic       source_rows_valid,
  input  logic       source_parity,
  input  logic [9:0] source_pointer,
  input  logic [9:0] source_count,

  output logic       row_valid,
  input  logic       row_ready,
  output logic       row_read,
  output logic [9:0] row_index,
  output logic       row_parity,
  output logic [2:0] row_markers
);

endmodule

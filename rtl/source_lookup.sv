module source_lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_marker,
  input  logic        item_spike_valid,
  input  logic        item_parity,
  input  logic [1:0]  item_quadrant,
  input  logic [1:0]  item_core,
  input  logic [15:0] item_spike,

  output logic        source_valid,
  input  logic        source_ready,
  output logic        source_marker,
  output logic        source_rows_valid,
  output logic        source_parity,
  output logic [9:0]  source_pointer,
  output logic [9:0]  source_count,

  input  logic        table_req,
  input  logic        table_write,
  input  logic [9:0]  table_index,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  output logic        spike_drop,
  output logic        corrected,
  output logic        uncorrectable,
  output logic        range_drop
);

endmodule

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,

  output logic        source_req,
  output logic        source_write,
  output logic [9:0]  source_index,
  output logic [31:0] source_wdata,
  input  logic        source_done,
  input  logic [31:0] source_rdata,

  output logic        fanout_req,
  output logic        fanout_write,
  output logic [9:0]  fanout_index,
  output logic [63:0] fanout_wdata,
  input  logic        fanout_done,
  input  logic [63:0] fanout_rdata,

  input  logic [31:0] tick_count,
  input  logic [31:0] entry_count,
  input  logic        spike_drop,
  input  logic        source_corrected,
  input  logic        source_uncorrectable,
  input  logic        range_drop,
  input  logic        fanout_corrected,
  input  logic        fanout_uncorrectable,
  input  logic [1:0]  delay_drops,
  input  logic [3:0]  pool_overflow
);

endmodule

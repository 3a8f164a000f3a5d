module fanout_lookup
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic                  row_read,
  input  logic [9:0]            row_index,
  input  logic                  row_parity,
  input  logic [2:0]            row_markers,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_entry0_valid,
  output logic [19:0]           out_entry0,
  output logic                  out_entry1_valid,
  output logic [19:0]           out_entry1,
  output logic [DELAY_BITS-1:0] out_delay,
  output logic                  out_parity,
  output logic [2:0]            out_markers,

  input  logic                  table_req,
  input  logic                  table_write,
  input  logic [9:0]            table_index,
  input  logic [63:0]           table_wdata,
  output logic                  table_done,
  output logic [63:0]           table_rdata,

  output logic                  corrected,
  output logic                  uncorrectable,
  output logic [1:0]            delay_drops
);

endmodule

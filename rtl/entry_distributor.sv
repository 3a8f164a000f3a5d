module entry_distributor
  import router_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    row_valid,
  output logic                    row_ready,
  input  logic                    entry0_valid,
  input  logic [19:0]             entry0,
  input  logic                    entry1_valid,
  input  logic [19:0]             entry1,
  input  logic [DELAY_BITS-1:0]   delay,
  input  logic                    parity,
  input  logic [2:0]              markers,

  output logic [3:0]              down_valid,
  output logic [4*DOWN_WIDTH-1:0] down_data,
  input  logic [3:0]              down_credit,

  output logic [31:0]             entry_count
);

endmodule

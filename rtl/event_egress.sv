module event_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        walk_valid,
  input  logic [1:0]  walk_core,
  input  logic [15:0] walk_event,
  output logic [3:0]  core_room,

  output logic [3:0]  core_event_valid,
  output logic [63:0] core_event_data,
  input  logic [3:0]  core_event_ready,

  output logic        egress_empty
);

endmodule

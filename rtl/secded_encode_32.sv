module secded_encode_32 (
  input  logic [25:0] data,
  output logic [31:0] codeword
);

endmodule

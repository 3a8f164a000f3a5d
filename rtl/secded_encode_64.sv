module secded_encode_64 (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

endmodule

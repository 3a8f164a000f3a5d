module secded_decode_64 (
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

endmodule

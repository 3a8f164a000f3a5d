module secded_decode_32 (
  input  logic [31:0] codeword,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

endmodule

module secded_decode_64 (
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // data bit k sits at the k-th position that is not a power of two
  function automatic int data_position(int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  function automatic logic [56:0] check_mask(int check);
    for (int k = 0; k < 57; k++) begin
      check_mask[k] = ((data_position(k) >> check) & 1) != 0;
    end
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  for (genvar i = 0; i < 6; i++) begin : g_syndrome
    assign syndrome[i] = codeword[57 + i] ^ (^(codeword[56:0] & check_mask(i)));
  end

  assign parity_error = ^codeword;

  // a syndrome that names no data position is a check or parity bit error
  for (genvar k = 0; k < 57; k++) begin : g_correct
    assign data[k] = codeword[k] ^ (parity_error && syndrome == 6'(data_position(k)));
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != '0;

endmodule

module secded_decode_32 (
  input  logic [31:0] codeword,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // data bit k sits at the k-th position that is not a power of two
  function automatic int data_position(int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 3; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = position;
        end
        count++;
      end
    end
  endfunction

  function automatic logic [25:0] check_mask(int check);
    for (int k = 0; k < 26; k++) begin
      check_mask[k] = ((data_position(k) >> check) & 1) != 0;
    end
  endfunction

  logic [4:0] syndrome;
  logic       parity_error;

  for (genvar i = 0; i < 5; i++) begin : g_syndrome
    assign syndrome[i] = codeword[26 + i] ^ (^(codeword[25:0] & check_mask(i)));
  end

  assign parity_error = ^codeword;

  // a syndrome that names no data position is a check or parity bit error
  for (genvar k = 0; k < 26; k++) begin : g_correct
    assign data[k] = codeword[k] ^ (parity_error && syndrome == 5'(data_position(k)));
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != '0;

endmodule

module secded_encode_32 (
  input  logic [25:0] data,
  output logic [31:0] codeword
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

  logic [4:0] check_bits;

  for (genvar i = 0; i < 5; i++) begin : g_check
    assign check_bits[i] = ^(data & check_mask(i));
  end

  assign codeword[25:0] = data;
  assign codeword[30:26] = check_bits;
  assign codeword[31] = ^{check_bits, data};

endmodule

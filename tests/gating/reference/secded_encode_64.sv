module secded_encode_64 (
  input  logic [56:0] data,
  output logic [63:0] codeword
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

  logic [5:0] check_bits;

  for (genvar i = 0; i < 6; i++) begin : g_check
    assign check_bits[i] = ^(data & check_mask(i));
  end

  assign codeword[56:0] = data;
  assign codeword[62:57] = check_bits;
  assign codeword[63] = ^{check_bits, data};

endmodule

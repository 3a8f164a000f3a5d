module secded_tb;

  logic [25:0] data_32;
  logic [31:0] codeword_32;
  logic [31:0] received_32;
  logic [25:0] decoded_32;
  logic        corrected_32;
  logic        uncorrectable_32;

  logic [56:0] data_64;
  logic [63:0] codeword_64;
  logic [63:0] received_64;
  logic [56:0] decoded_64;
  logic        corrected_64;
  logic        uncorrectable_64;

  int errors;
  bit passed;
  int clean_checks;
  int single_checks;
  int double_checks;
  logic [31:0] random_state;

  secded_encode_32 u_encode_32 (
    .data(data_32),
    .codeword(codeword_32)
  );

  secded_decode_32 u_decode_32 (
    .codeword(received_32),
    .data(decoded_32),
    .corrected(corrected_32),
    .uncorrectable(uncorrectable_32)
  );

  secded_encode_64 u_encode_64 (
    .data(data_64),
    .codeword(codeword_64)
  );

  secded_decode_64 u_decode_64 (
    .codeword(received_64),
    .data(decoded_64),
    .corrected(corrected_64),
    .uncorrectable(uncorrectable_64)
  );

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // reference code, built position by position from the Interface chapter
  function automatic logic [63:0] reference_codeword(logic [56:0] data, int data_bits, int check_bits);
    logic [63:0] codeword;
    logic [5:0]  check;
    int          index;
    codeword = '0;
    check = '0;
    index = 0;
    for (int position = 1; position < (1 << check_bits); position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index]) begin
          check ^= 6'(position);
        end
        index++;
      end
    end
    for (int k = 0; k < data_bits; k++) begin
      codeword[k] = data[k];
    end
    for (int i = 0; i < check_bits; i++) begin
      codeword[data_bits + i] = check[i];
    end
    codeword[data_bits + check_bits] = ^codeword;
    return codeword;
  endfunction

  task automatic check_32(input logic [25:0] data, input int pairs);
    logic [31:0] expected;
    int          first;
    int          second;
    data_32 = data;
    #1;
    expected = reference_codeword({31'b0, data}, 26, 5)[31:0];
    if (codeword_32 !== expected) begin
      $display("ERROR encode_32 data %h gives %h, expected %h", data, codeword_32, expected);
      errors++;
    end

    received_32 = expected;
    #1;
    if (decoded_32 !== data || corrected_32 !== 1'b0 || uncorrectable_32 !== 1'b0) begin
      $display("ERROR decode_32 clean word %h: data %h flags %b%b", expected, decoded_32, corrected_32, uncorrectable_32);
      errors++;
    end
    clean_checks++;

    for (int b = 0; b < 32; b++) begin
      received_32 = expected ^ (32'd1 << b);
      #1;
      if (decoded_32 !== data || corrected_32 !== 1'b1 || uncorrectable_32 !== 1'b0) begin
        $display("ERROR decode_32 bit %0d of %h: data %h flags %b%b", b, expected, decoded_32, corrected_32, uncorrectable_32);
        errors++;
      end
      single_checks++;
    end

    // every pair when pairs is negative, else that many random pairs
    for (int a = 0; a < 32; a++) begin
      for (int b = a + 1; b < 32; b++) begin
        if (pairs < 0) begin
          check_double_32(expected, a, b);
        end
      end
    end
    for (int n = 0; n < pairs; n++) begin
      first = int'(next_random() % 32);
      second = int'((first + 1 + next_random() % 31) % 32);
      check_double_32(expected, first, second);
    end
  endtask

  task automatic check_double_32(input logic [31:0] expected, input int a, input int b);
    received_32 = expected ^ (32'd1 << a) ^ (32'd1 << b);
    #1;
    if (corrected_32 !== 1'b0 || uncorrectable_32 !== 1'b1) begin
      $display("ERROR decode_32 bits %0d and %0d of %h: flags %b%b", a, b, expected, corrected_32, uncorrectable_32);
      errors++;
    end
    double_checks++;
  endtask

  task automatic check_64(input logic [56:0] data, input int pairs);
    logic [63:0] expected;
    int          first;
    int          second;
    data_64 = data;
    #1;
    expected = reference_codeword(data, 57, 6);
    if (codeword_64 !== expected) begin
      $display("ERROR encode_64 data %h gives %h, expected %h", data, codeword_64, expected);
      errors++;
    end

    received_64 = expected;
    #1;
    if (decoded_64 !== data || corrected_64 !== 1'b0 || uncorrectable_64 !== 1'b0) begin
      $display("ERROR decode_64 clean word %h: data %h flags %b%b", expected, decoded_64, corrected_64, uncorrectable_64);
      errors++;
    end
    clean_checks++;

    for (int b = 0; b < 64; b++) begin
      received_64 = expected ^ (64'd1 << b);
      #1;
      if (decoded_64 !== data || corrected_64 !== 1'b1 || uncorrectable_64 !== 1'b0) begin
        $display("ERROR decode_64 bit %0d of %h: data %h flags %b%b", b, expected, decoded_64, corrected_64, uncorrectable_64);
        errors++;
      end
      single_checks++;
    end

    for (int a = 0; a < 64; a++) begin
      for (int b = a + 1; b < 64; b++) begin
        if (pairs < 0) begin
          check_double_64(expected, a, b);
        end
      end
    end
    for (int n = 0; n < pairs; n++) begin
      first = int'(next_random() % 64);
      second = int'((first + 1 + next_random() % 63) % 64);
      check_double_64(expected, first, second);
    end
  endtask

  task automatic check_double_64(input logic [63:0] expected, input int a, input int b);
    received_64 = expected ^ (64'd1 << a) ^ (64'd1 << b);
    #1;
    if (corrected_64 !== 1'b0 || uncorrectable_64 !== 1'b1) begin
      $display("ERROR decode_64 bits %0d and %0d of %h: flags %b%b", a, b, expected, corrected_64, uncorrectable_64);
      errors++;
    end
    double_checks++;
  endtask

  initial begin
    errors = 0;
    clean_checks = 0;
    single_checks = 0;
    double_checks = 0;
    random_state = 32'h2545_f491;

    // corner words with every double-bit error
    check_32('0, -1);
    check_32('1, -1);
    check_64('0, -1);
    check_64('1, -1);

    // walking ones
    for (int k = 0; k < 26; k++) begin
      check_32(26'd1 << k, 8);
    end
    for (int k = 0; k < 57; k++) begin
      check_64(57'd1 << k, 8);
    end

    // random words with sampled double-bit errors
    for (int n = 0; n < 200; n++) begin
      check_32(26'(next_random()), 16);
      check_64({25'(next_random()), next_random()}, 16);
    end

    $display("secded: %0d clean, %0d single-bit and %0d double-bit checks, %0d errors", clean_checks, single_checks, double_checks, errors);
    if (errors != 0 || single_checks == 0 || double_checks == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "secded bench failed");
    end
    passed = 1'b1;
    $finish;
  end

  // the verdict goes last, after the simulator's own finish message
  final begin
    if (passed) begin
      $display("BENCH PASS");
    end
  end

endmodule

module reset_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_out_n;

  initial begin
    forever begin
      #5.0 clk = ~clk;
    end
  end

  reset_sync dut (
    .clk(clk),
    .test_mode(test_mode),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n)
  );

  int errors = 0;

  task automatic expect_out(input logic value, input string what);
    if (rst_out_n !== value) begin
      errors++;
      $display("ERROR at %0d ns: rst_out_n %b, expected %b (%s)", $time, rst_out_n, value, what);
    end
  endtask

  // the port changes between edges: no change at the first edge, change at the second
  task automatic step(input logic value);
    @(negedge clk);
    #($urandom_range(100, 4900) * 1ps);
    rst_in_n = value;
    @(posedge clk);
    #0.1;
    expect_out(~value, "first edge");
    @(posedge clk);
    #0.1;
    expect_out(value, "second edge");
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    expect_out(1'b0, "power-up reset");
    for (int n = 0; n < 20; n++) begin
      step(1'b1);
      repeat ($urandom_range(4)) @(posedge clk);
      step(1'b0);
      repeat ($urandom_range(4)) @(posedge clk);
    end
    step(1'b1);

    // a pulse between two edges is never sampled
    @(posedge clk);
    #1;
    rst_in_n = 1'b0;
    #3;
    rst_in_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      expect_out(1'b1, "pulse between edges");
    end

    // test mode passes the port straight through
    test_mode = 1'b1;
    for (int n = 0; n < 10; n++) begin
      #($urandom_range(100, 20000) * 1ps);
      rst_in_n = ~rst_in_n;
      #0.01;
      expect_out(rst_in_n, "test mode");
    end
    rst_in_n = 1'b1;
    repeat (3) @(posedge clk);
    test_mode = 1'b0;
    #0.01;
    expect_out(1'b1, "leaving test mode");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

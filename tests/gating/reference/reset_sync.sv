module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // no reset on these flops, so that assertion is timed by the clock as well
  logic capture;
  logic hold;

  always_ff @(posedge clk) begin
    capture <= rst_in_n;
    hold <= capture;
  end

  assign rst_out_n = test_mode ? rst_in_n : hold;

endmodule

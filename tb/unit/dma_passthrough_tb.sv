module dma_passthrough_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic dma_clk = 1'b0;
  logic dma_rst_pin_n = 1'b0;
  logic dma_sync_rst_n;

  initial begin
    forever begin
      #5.0 dma_clk = ~dma_clk;
    end
  end

  reset_sync u_dma_reset_sync (
    .clk(dma_clk),
    .test_mode(1'b0),
    .rst_in_n(dma_rst_pin_n),
    .rst_out_n(dma_sync_rst_n)
  );

  logic [135:0] eastbound_in = '0;
  logic [135:0] eastbound_out;
  logic [39:0]  westbound_in = '0;
  logic [39:0]  westbound_out;

  dma_passthrough dut (
    .dma_clk(dma_clk),
    .dma_rst_n(dma_sync_rst_n),
    .scan_en(1'b0),
    .eastbound_in(eastbound_in),
    .eastbound_out(eastbound_out),
    .westbound_in(westbound_in),
    .westbound_out(westbound_out)
  );

  int errors = 0;
  int compared = 0;
  int zero_cycles = 0;

  // reference: reset at the second edge after the port changes, then two stages
  logic         reset_first = 1'b0;
  logic         reset_second = 1'b0;
  logic [135:0] east_expected [2];
  logic [39:0]  west_expected [2];

  always @(posedge dma_clk) begin
    if (reset_second && reset_first) begin
      east_expected[1] = east_expected[0];
      east_expected[0] = eastbound_in;
      west_expected[1] = west_expected[0];
      west_expected[0] = westbound_in;
    end else begin
      east_expected[1] = '0;
      east_expected[0] = '0;
      west_expected[1] = '0;
      west_expected[0] = '0;
    end
    reset_second = reset_first;
    reset_first = dma_rst_pin_n;
  end

  // nothing is judged before the first reset has reached both stages
  logic judged = 1'b0;
  initial begin
    repeat (4) @(posedge dma_clk);
    judged = 1'b1;
  end

  // drive and compare away from the edge
  always @(negedge dma_clk) begin
    if (judged && (eastbound_out !== east_expected[1] || westbound_out !== west_expected[1])) begin
      errors++;
      $display("ERROR at %0t ns: out %h %h, expected %h %h", $time, eastbound_out, westbound_out, east_expected[1], west_expected[1]);
    end
    compared++;
    if (east_expected[1] == '0 && !reset_second) begin
      zero_cycles++;
    end
    eastbound_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
    westbound_in = {$urandom, $urandom};
  end

  // resets at random phases, one with a pulse shorter than a cycle
  initial begin
    repeat (4) @(posedge dma_clk);
    #3;
    dma_rst_pin_n = 1'b1;
    repeat (50) @(posedge dma_clk);
    for (int n = 0; n < 30; n++) begin
      #($urandom_range(9999) * 1ps);
      dma_rst_pin_n = 1'b0;
      #($urandom_range(1000, 40000) * 1ps);
      dma_rst_pin_n = 1'b1;
      repeat ($urandom_range(3, 20)) @(posedge dma_clk);
    end
    repeat (10) @(posedge dma_clk);
    $display("%0d cycles compared, %0d of them in reset", compared, zero_cycles);
    if (errors == 0 && zero_cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

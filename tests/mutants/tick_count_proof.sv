// The tick barrier with free inputs, from any state: TICK_COUNT holds, or
// steps by exactly one in the cycle that tick_advance rises, and wraps.
module tick_count_proof (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] quad_ready,
  input  logic [3:0] quad_phase
);

  logic [3:0]  tick_advance;
  logic [31:0] tick_count;

  tick_barrier u_tick_barrier (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .quad_ready(quad_ready),
    .quad_phase(quad_phase),
    .tick_advance(tick_advance),
    .tick_count(tick_count)
  );

  // the count of the cycle before; every other register starts free
  logic        started = 1'b0;
  logic [31:0] last_count;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_count <= tick_count;
  end

  // the advance register is behind a gate that may stay closed, so a start
  // with unequal bits would be kept; every reset leaves it equal, and the
  // proof starts from any such state
  always_comb begin
    if (!started) begin
      assume (tick_advance == 4'b0000 || tick_advance == 4'b1111);
    end
  end

  always_comb begin
    if (!rst_n) begin
      assert (tick_count == 32'd0);
      assert (tick_advance == 4'b0000);
    end else if (started) begin
      assert (tick_advance == 4'b0000 || tick_advance == 4'b1111);
      assert (tick_count == last_count + {31'd0, tick_advance[0]});
    end
  end


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule

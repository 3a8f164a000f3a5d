module tick_barrier (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  quad_ready,
  input  logic [3:0]  quad_phase,
  output logic [3:0]  tick_advance,

  output logic [31:0] tick_count
);

  logic [3:0] ready_in;
  logic [3:0] phase_in;
  logic       phase;
  logic       advance;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in <= '0;
      phase_in <= '0;
    end else begin
      ready_in <= quad_ready;
      phase_in <= quad_phase;
    end
  end

  // a ready flag counts only with the phase of the tick being closed
  assign advance = &(ready_in & ~(phase_in ^ {4{phase}}));

  // advance, phase and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_advance <= '0;
      phase <= 1'b0;
      tick_count <= '0;
    end else begin
      tick_advance <= {4{advance}};
      phase <= phase ^ advance;
      if (advance)
        tick_count <= tick_count + 32'd1;
    end
  end

endmodule

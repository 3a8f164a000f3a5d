module initial_step (output first);
  assign first = $initstate;
endmodule

module free_word #(parameter WIDTH = 1) (output [WIDTH-1:0] value);
  assign value = $anyseq;
endmodule

// Every step is an edge of at least one clock: one clock toggles in every
// step, several toggle in any combination but never all hold.
module formal_clocks #(parameter COUNT = 1) (output reg [COUNT-1:0] clocks);
  wire [COUNT-1:0] step = $anyseq;

  always @($global_clock) begin
    clocks <= clocks ^ (COUNT == 1 ? {COUNT{1'b1}} : step);
  end

  always @* begin
    if (COUNT > 1) assume (step != 0);
  end
endmodule

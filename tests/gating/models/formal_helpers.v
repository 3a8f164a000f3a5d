module initial_step (output first);
  assign first = $initstate;
endmodule

module free_word #(parameter WIDTH = 1) (output [WIDTH-1:0] value);
  assign value = $anyseq;
endmodule

// replaced after elaboration by formal_helpers.v, which the formal front end reads
(* blackbox *)
module initial_step (
  output logic first
);
endmodule

(* blackbox *)
module free_word #(
  parameter int WIDTH = 1
) (
  output logic [WIDTH-1:0] value
);
endmodule

(* blackbox *)
module formal_clocks #(
  parameter int COUNT = 1
) (
  output logic [COUNT-1:0] clocks
);
endmodule

module tick_barrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  quad_ready,
  input  logic [3:0]  quad_phase,
  output logic [3:0]  tick_advance,

  output logic [31:0] tick_count
);

  logic [3:0] ready_in;
  logic [3:0] phase_in;
  logic       phase;
  logic       advance;

  // gates
  logic input_load;
  logic pulse_load;
  logic count_load;
  logic input_clk;
  logic pulse_clk;
  logic count_clk;

  assign input_load = quad_ready != ready_in || quad_phase != phase_in;
  assign pulse_load = advance || tick_advance[0];
  assign count_load = advance;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(input_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  clock_gate u_pulse_gate (
    .clk(clk),
    .enable(pulse_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(pulse_clk)
  );

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  // input registers
  always_ff @(posedge input_clk or negedge rst_n) begin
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
  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_advance <= '0;
    end else begin
      tick_advance <= {4{advance}};
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      tick_count <= '0;
    end else begin
      phase <= !phase;
      tick_count <= tick_count + 32'd1;
    end
  end

endmodule

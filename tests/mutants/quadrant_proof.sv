// A quadrant as the top drives it: tick_advance comes from the top's own tick
// barrier, for which the other three quadrants' ready and phase are free.
module quadrant_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  core_spike_valid,
  input  logic [63:0] core_spike_data,
  input  logic [3:0]  core_event_ready,
  input  logic [3:0]  core_done,
  input  logic        up_credit,
  input  logic        down_valid,
  input  logic [31:0] down_data,
  input  logic [2:0]  other_ready,
  input  logic [2:0]  other_phase
);

  logic [11:0] scan_out;
  logic [3:0]  core_spike_ready;
  logic [3:0]  core_event_valid;
  logic [63:0] core_event_data;
  logic [3:0]  core_tick;
  logic        up_valid;
  logic [20:0] up_data;
  logic        down_credit;
  logic [3:0]  tick_advance;
  logic        quad_ready;
  logic        quad_phase;
  logic        pool_overflow;
  logic [31:0] tick_count;

  quadrant u_quadrant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out),
    .core_spike_valid(core_spike_valid),
    .core_spike_data(core_spike_data),
    .core_spike_ready(core_spike_ready),
    .core_event_valid(core_event_valid),
    .core_event_data(core_event_data),
    .core_event_ready(core_event_ready),
    .core_done(core_done),
    .core_tick(core_tick),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .tick_advance(tick_advance[0]),
    .quad_ready(quad_ready),
    .quad_phase(quad_phase),
    .pool_overflow(pool_overflow)
  );

  tick_barrier u_tick_barrier (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .quad_ready({other_ready, quad_ready}),
    .quad_phase({other_phase, quad_phase}),
    .tick_advance(tick_advance),
    .tick_count(tick_count)
  );

  // the proof starts in the core reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

  // the slot index moves only after a cycle in which both banks are idle and
  // no walk begins, which the clock-gate proofs take as given
  logic       idle;
  logic       last_idle;
  logic [4:0] last_slot;

  assign idle = &u_quadrant.u_slot_store.walk_done && !u_quadrant.u_slot_store.walk_begin
                && !u_quadrant.u_slot_store.g_bank[0].u_bank.u_design.walk_read_1
                && !u_quadrant.u_slot_store.g_bank[0].u_bank.u_design.walk_read_2
                && !u_quadrant.u_slot_store.g_bank[1].u_bank.u_design.walk_read_1
                && !u_quadrant.u_slot_store.g_bank[1].u_bank.u_design.walk_read_2;

  always_ff @(posedge clk) begin
    last_idle <= idle;
    last_slot <= u_quadrant.slot_index;
  end

  always_comb begin
    if (!first && rst_n) begin
      assert (u_quadrant.slot_index == last_slot || last_idle);
    end
  end


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule

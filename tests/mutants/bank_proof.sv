// A pool bank alone, with every input free except walk_begin, which the slot
// store raises only when the bank is idle (proved in the quadrant by
// bank_contract.sv).
module bank_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        walk_begin,
  input  logic        list_filled,
  input  logic        start_allowed,
  input  logic [8:0]  head_current,
  input  logic [8:0]  tail_current,
  input  logic        hold_release,
  input  logic        write_enable,
  input  logic [8:0]  write_next,
  input  logic [1:0]  write_core,
  input  logic [15:0] write_event
);

  logic        start_pending;
  logic        walk_busy;
  logic        walk_done;
  logic        hold_valid;
  logic [1:0]  hold_core;
  logic [15:0] hold_event;
  logic        word_ready;
  logic        word_exists;
  logic [8:0]  write_word;

  pool_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .walk_begin(walk_begin),
    .list_filled(list_filled),
    .start_allowed(start_allowed),
    .head_current(head_current),
    .tail_current(tail_current),
    .start_pending(start_pending),
    .walk_busy(walk_busy),
    .walk_done(walk_done),
    .hold_valid(hold_valid),
    .hold_core(hold_core),
    .hold_event(hold_event),
    .hold_release(hold_release),
    .word_ready(word_ready),
    .word_exists(word_exists),
    .write_enable(write_enable),
    .write_next(write_next),
    .write_core(write_core),
    .write_event(write_event),
    .write_word(write_word)
  );

  // the proof starts in reset; busy_1 and busy_2 are as in bank_contract.sv
  logic first = 1'b1;
  logic busy_1;
  logic busy_2;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_1 <= 1'b0;
      busy_2 <= 1'b0;
    end else begin
      busy_1 <= walk_busy;
      busy_2 <= busy_1;
    end
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (rst_n && walk_begin) assume (walk_done && !walk_busy && !busy_1 && !busy_2);
`ifdef WRITE_LOCKED
    // the slot store's write_enable is low while the bank walks
    assume (!(write_enable && walk_busy));
`endif
    if (!first) assert ({busy_1, busy_2} == u_bank.design_control[4:3]);
  end


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule

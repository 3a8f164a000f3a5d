// Stands in for pool_bank in the proof: the design's bank drives the quadrant,
// the mutant's bank sees the same inputs and the same read data, and every
// output and every SRAM access of the two must agree.
module pool_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        walk_begin,
  input  logic        list_filled,
  input  logic        start_allowed,
  input  logic [8:0]  head_current,
  input  logic [8:0]  tail_current,
  output logic        start_pending,
  output logic        walk_busy,
  output logic        walk_done,

  output logic        hold_valid,
  output logic [1:0]  hold_core,
  output logic [15:0] hold_event,
  input  logic        hold_release,

  output logic        word_ready,
  output logic        word_exists,
  input  logic        write_enable,
  input  logic [8:0]  write_next,
  input  logic [1:0]  write_core,
  input  logic [15:0] write_event,
  output logic [8:0]  write_word
);

  localparam int STATE_BITS = 183;
  localparam int PARK_BITS = 28;

  // A register behind a clock gate is cut by the proof, so read_data takes any
  // value in every cycle, the same for both copies. A plain undriven net would
  // give each reader a value of its own.
  logic [31:0] read_data;
  logic        free_clk;

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(1'b1),
    .scan_en(1'b0),
    .gated_clk(free_clk)
  );

  always_ff @(posedge free_clk) begin
    read_data <= ~read_data;
  end

  logic [STATE_BITS-1:0] design_state;
  logic [STATE_BITS-1:0] mutant_state;
  logic [4:0]  design_control;
  logic [4:0]  mutant_control;
  logic        design_enable;
  logic        design_write;
  logic [8:0]  design_address;
  logic [31:0] design_write_data;
  logic        mutant_enable;
  logic        mutant_write;
  logic [8:0]  mutant_address;
  logic [31:0] mutant_write_data;

  logic        mutant_start_pending;
  logic        mutant_walk_busy;
  logic        mutant_walk_done;
  logic        mutant_hold_valid;
  logic [1:0]  mutant_hold_core;
  logic [15:0] mutant_hold_event;
  logic        mutant_word_ready;
  logic        mutant_word_exists;
  logic [8:0]  mutant_write_word;

  pool_bank_design u_design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .write_word(write_word),
    .proof_read_data(read_data),
    .proof_enable(design_enable),
    .proof_write(design_write),
    .proof_address(design_address),
    .proof_write_data(design_write_data),
    .proof_state(design_state),
    .proof_control(design_control)
  );

  pool_bank_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .walk_begin(walk_begin),
    .list_filled(list_filled),
    .start_allowed(start_allowed),
    .head_current(head_current),
    .tail_current(tail_current),
    .start_pending(mutant_start_pending),
    .walk_busy(mutant_walk_busy),
    .walk_done(mutant_walk_done),
    .hold_valid(mutant_hold_valid),
    .hold_core(mutant_hold_core),
    .hold_event(mutant_hold_event),
    .hold_release(hold_release),
    .word_ready(mutant_word_ready),
    .word_exists(mutant_word_exists),
    .write_enable(write_enable),
    .write_next(write_next),
    .write_core(write_core),
    .write_event(write_event),
    .write_word(mutant_write_word),
    .proof_read_data(read_data),
    .proof_enable(mutant_enable),
    .proof_write(mutant_write),
    .proof_address(mutant_address),
    .proof_write_data(mutant_write_data),
    .proof_state(mutant_state),
    .proof_control(mutant_control)
  );

  // both copies power up alike; registers without a reset may hold anything
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (design_state == mutant_state);
  end

  // outputs, and the SRAM as far as it acts on them; a run that looks for a
  // trace at the bank's ports alone leaves out the SRAM and the lemmas
  always_comb begin
    if (!first) begin
      assert (mutant_start_pending == start_pending);
      assert (mutant_walk_busy == walk_busy);
      assert (mutant_walk_done == walk_done);
      assert (mutant_hold_valid == hold_valid);
      assert (mutant_hold_core == hold_core);
      assert (mutant_hold_event == hold_event);
      assert (mutant_word_ready == word_ready);
      assert (mutant_word_exists == word_exists);
      assert (mutant_write_word == write_word);
`ifndef PORTS_ONLY
      assert (mutant_enable == design_enable);
      assert (!design_enable || mutant_write == design_write);
      assert (!design_enable || mutant_address == design_address);
      assert (!design_enable || !design_write || mutant_write_data == design_write_data);
`endif
    end
  end

  // Lemmas for the induction: the copies differ at most in the park words
  // while no word is parked, and a walk has one read in flight at a time,
  // none while a word is parked or a start is pending. A prefetch is made
  // only once the fresh words are used up, and a word waits for the free list
  // only while the recycle FIFO is full.
  logic walk_read_1;
  logic walk_read_2;
  logic park_valid;
  logic start_pending_q;

  assign {walk_read_1, walk_read_2, park_valid, start_pending_q} = {design_control[4:2], design_control[0]};

  // walk_last is read only two cycles after a walk read loads it, and
  // return_word only while return_valid is set
  localparam int WALK_LAST = STATE_BITS - 113;
  localparam int RETURN_WORD = STATE_BITS - 63;
  localparam int POP_READ = STATE_BITS - 103;

  logic [STATE_BITS-1:0] may_differ;

  always_comb begin
    may_differ = '0;
    if (!park_valid) may_differ[PARK_BITS-1:0] = '1;
    if (!walk_read_1 && !walk_read_2) may_differ[WALK_LAST] = 1'b1;
    if (!u_design.return_valid) may_differ[RETURN_WORD +: 9] = '1;
`ifdef WRITE_THROUGH
    if (!walk_read_2 && !u_design.pop_read_2) may_differ[STATE_BITS-1 -: 27] = '1;
`endif
`ifdef ASYNC_RESET
    may_differ[POP_READ +: 2] = '1;
`endif
  end

`ifndef PORTS_ONLY
  always_comb begin
    if (!first) begin
      assert (((design_state ^ mutant_state) & ~may_differ) == '0);
      assert (design_state[WALK_LAST] == u_design.walk_last);
      assert (design_state[RETURN_WORD +: 9] == u_design.return_word);
      assert (!(walk_read_1 && walk_read_2));
      assert (!(park_valid && (walk_read_1 || walk_read_2)));
      assert (!(start_pending_q && (walk_read_1 || walk_read_2 || park_valid || hold_valid)));
      assert (!u_design.prefetch_valid || u_design.fresh_count[9]);
      assert (!u_design.return_valid || u_design.recycle_full);
`ifdef ASYNC_RESET
      // A reset pulse between two clock edges leaves the mutant's pop_read_1
      // as it was, and pop_read_2 follows it for one cycle. Both are then
      // read only where the free list is empty and no pop can be made.
      assert (u_mutant.pop_read_1 == u_design.pop_read_1
              || (u_design.free_empty && !u_design.return_valid && !u_design.fresh_count[9] && u_design.recycle_count == '0));
      assert (u_mutant.pop_read_2 == u_design.pop_read_2
              || (u_design.free_empty && !u_design.return_valid && !u_design.fresh_count[9] && u_design.recycle_count <= 3'd1));
      assert (design_state[POP_READ +: 2] == {u_design.pop_read_1, u_design.pop_read_2});
`endif
`ifdef WRITE_THROUGH
      // the mutant's macro output differs only after a write, and a read
      // kind needs a read in the cycle before
      assert (!(walk_read_1 || u_design.pop_read_1) || !u_mutant.through_valid);
`endif
    end
  end
`endif

endmodule

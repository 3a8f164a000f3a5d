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
  output logic [8:0]  write_word,

  output logic        idle
);

  localparam int STATE_BITS = 183;
  localparam int PARK_BITS = 28;

  // A register behind a clock gate is cut by the proof, so read_data takes any
  // value in every cycle, the same for both copies. A plain undriven net would
  // give each reader a value of its own.
  logic [31:0] read_data;
  logic [8:0]  read_spare;
  logic        free_clk;

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(1'b1),
    .scan_en(1'b0),
    .gated_clk(free_clk)
  );

  always_ff @(posedge free_clk) begin
    read_data <= ~read_data;
    read_spare <= ~read_spare;
  end

  logic [31:0] design_read_data;
  logic [31:0] mutant_read_data;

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
  logic        mutant_idle;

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
    .idle(idle),
    .proof_read_data(design_read_data),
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
    .idle(mutant_idle),
    .proof_read_data(mutant_read_data),
    .proof_enable(mutant_enable),
    .proof_write(mutant_write),
    .proof_address(mutant_address),
    .proof_write_data(mutant_write_data),
    .proof_state(mutant_state),
    .proof_control(mutant_control)
  );

`ifdef WATCHED_WORD
  // One word of the SRAM, at an address chosen at the start, is kept for each
  // copy, and a read of it returns that copy's word. Every other read returns
  // any word, the same for both, but for the next pointer of the free list's
  // tail as a pop reads it, which may differ. The window is open from a push
  // of the word onto an empty free list to its next write; every word has
  // one, so a pop of another tail stands for that word in its window.
  logic [8:0]  watched;
  logic [31:0] design_word;
  logic [31:0] mutant_word;
  logic [31:0] design_out;
  logic [31:0] mutant_out;
  logic        out_watched;
  logic        out_tail;
  logic        window;
  logic        watched_write;

  assign watched_write = design_enable && design_write && design_address == watched;

  always_ff @(posedge clk) begin
    watched <= watched;
    if (watched_write) begin
      design_word <= design_write_data;
      window <= u_design.push && u_design.free_empty;
    end
    if (mutant_enable && mutant_write && mutant_address == watched) begin
      mutant_word <= mutant_write_data;
    end
    if (design_enable && !design_write) begin
      out_watched <= design_address == watched;
      out_tail <= u_design.pop && u_design.pop_address == u_design.free_tail;
      design_out <= design_word;
      mutant_out <= mutant_word;
    end
  end

  assign design_read_data = out_watched ? design_out : read_data;
  assign mutant_read_data = out_watched ? mutant_out : out_tail ? {read_data[31:9], read_spare} : read_data;
`else
  assign design_read_data = read_data;
  assign mutant_read_data = read_data;
`endif

  // both copies power up alike; registers without a reset may hold anything
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (design_state == mutant_state);
`ifdef WATCHED_WORD
    if (first) assume (design_word == mutant_word && design_out == mutant_out && !window);
    // a walk reads only words of a list, never one in the window
    if (u_design.walk_read && u_design.walk_address == watched) assume (!window);
`endif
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
      assert (mutant_idle == idle);
`ifndef PORTS_ONLY
      assert (mutant_enable == design_enable);
      assert (!design_enable || mutant_write == design_write);
      address: assert (!design_enable || mutant_address == design_address);
`ifdef WATCHED_WORD
      // a push onto an empty free list may write another next pointer
      write_data: assert (!design_enable || !design_write || mutant_write_data == design_write_data
              || (u_design.push && u_design.free_empty && ((mutant_write_data ^ design_write_data) & ~32'h1ff) == '0));
`else
      write_data: assert (!design_enable || !design_write || mutant_write_data == design_write_data);
`endif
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
  localparam int CAPTURE_NEXT = STATE_BITS - 27;
  localparam int FREE_HEAD = STATE_BITS - 36;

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
`ifdef WATCHED_WORD
    if (u_design.free_empty) may_differ[FREE_HEAD +: 9] = '1;
    if (!walk_read_2 && (!u_design.pop_read_2 || u_design.free_empty)) may_differ[CAPTURE_NEXT +: 9] = '1;
`endif
  end

`ifndef PORTS_ONLY
`ifndef SRAM_ONLY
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
`ifdef WATCHED_WORD
      // The two copies' words differ only in the next pointer, and only in
      // the window, in which the word is the free list's tail, the prefetched
      // word or, after a reset, a fresh word. A walk read returns the same word to both, and a
      // pop read a different one only from the tail, which empties the list.
      assert (((design_word ^ mutant_word) & ~(window ? 32'h1ff : 32'h0)) == '0);
      assert (((design_out ^ mutant_out) & ~32'h1ff) == '0);
      assert (!window || (!u_design.free_empty && u_design.free_tail == watched)
              || (u_design.prefetch_valid && u_design.prefetch_word == watched)
              || (!u_design.fresh_count[9] && u_design.fresh_count[8:0] <= watched));
      assert (!walk_read_1 || !out_watched || design_out == mutant_out);
      assert (!u_design.pop_read_1 || !out_watched || design_out == mutant_out || u_design.free_empty);
      assert (!u_design.pop_read_1 || !out_tail || u_design.free_empty);
      assert (!walk_read_1 || !out_tail);
      assert (!u_design.push || !u_design.pop_read_1 && !u_design.pop_read_2);
      assert (design_state[FREE_HEAD +: 9] == u_design.free_head);
      assert (design_state[CAPTURE_NEXT +: 9] == u_design.capture[8:0]);
`endif
`ifdef WRITE_THROUGH
      // the mutant's macro output differs only after a write, and a read
      // kind needs a read in the cycle before
      assert (!(walk_read_1 || u_design.pop_read_1) || !u_mutant.through_valid);
`endif
    end
  end
`endif
`endif

endmodule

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

  localparam int RECYCLE_DEPTH = 4;
  localparam int RECYCLE_BITS = 2;

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  logic [26:0] capture;
  logic [8:0]  capture_next;
  logic        walk_read_1;
  logic        walk_read_2;
  logic        pop_read_1;
  logic        pop_read_2;

  logic [8:0]  walk_word;
  logic        walk_last;
  logic        active;
  logic        park_valid;
  logic [1:0]  park_core;
  logic [15:0] park_event;
  logic [8:0]  park_next;
  logic        park_last;

  logic        resume;
  logic        resume_read;
  logic        head_read;
  logic        chain_read;
  logic        walk_read;
  logic [8:0]  walk_address;

  logic [RECYCLE_DEPTH-1:0][8:0] recycle;
  logic [RECYCLE_BITS-1:0] recycle_read_pointer;
  logic [RECYCLE_BITS-1:0] recycle_write_pointer;
  logic [RECYCLE_BITS:0]   recycle_count;
  logic        recycle_filled;
  logic        recycle_full;
  logic        recycle_put;
  logic [8:0]  recycle_put_word;
  logic [RECYCLE_DEPTH-1:0] recycle_gated_clk;

  logic [9:0]  fresh_count;
  logic        fresh_left;
  logic        prefetch_valid;
  logic [8:0]  prefetch_word;
  logic        return_valid;
  logic [8:0]  return_word;
  logic [8:0]  free_head;
  logic [8:0]  free_tail;
  logic        free_empty;

  logic        take_recycle;
  logic        take_fresh;
  logic        take_prefetch;
  logic        return_move;
  logic        freed_to_recycle;
  logic        freed_to_return;
  logic        push;
  logic        pop;
  logic        pop_chain;
  logic [8:0]  pop_address;
  logic        use_capture;
  logic [8:0]  other_address;

  // macro and read capture
  // The macro's clock runs only in the cycles of an access.
  logic sram_load;
  logic sram_clk;

  assign sram_load = sram_enable;

  clock_gate u_sram_gate (
    .clk(clk),
    .enable(sram_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(sram_clk)
  );

  sram_512x32 u_sram (
    .clk(sram_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // The macro holds its output until the next read, so the capture register
  // loads in the cycle after each read, and is used only in the cycle after
  // that, when walk_read_2 or pop_read_2 is set.
  logic capture_load;
  logic capture_clk;

  assign capture_load = walk_read_1 || pop_read_1;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_read_data[26:0];
  end

  assign capture_next = capture[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_read_1 <= 1'b0;
      walk_read_2 <= 1'b0;
      pop_read_1 <= 1'b0;
      pop_read_2 <= 1'b0;
    end else begin
      walk_read_1 <= walk_read;
      walk_read_2 <= walk_read_1;
      pop_read_1 <= pop;
      pop_read_2 <= pop_read_1;
    end
  end

  // walk reads, decided from registers only
  assign resume = !walk_read_2 && park_valid && !hold_valid;
  assign resume_read = resume && !park_last;
  assign head_read = !walk_read_2 && !resume && start_pending && start_allowed;
  assign chain_read = walk_read_2 && !hold_valid && !walk_last;
  assign walk_read = chain_read || resume_read || head_read;
  assign walk_busy = walk_read;

  always_comb begin
    if (chain_read) begin
      walk_address = capture_next;
    end else if (resume_read) begin
      walk_address = park_next;
    end else begin
      walk_address = head_current;
    end
  end

  logic walk_load;
  logic walk_clk;

  assign walk_load = walk_read;

  clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_word <= '0;
      walk_last <= 1'b0;
    end else begin
      walk_word <= walk_address;
      walk_last <= walk_address == tail_current;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      active <= 1'b0;
    end else if (walk_begin) begin
      start_pending <= list_filled;
      active <= list_filled;
    end else begin
      if (head_read) begin
        start_pending <= 1'b0;
      end
      if (walk_read_2 && walk_last) begin
        active <= 1'b0;
      end
    end
  end

  // hold and park registers
  logic hold_load;
  logic hold_clk;

  assign hold_load = (walk_read_2 && !hold_valid) || resume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_release) begin
      hold_valid <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_core <= '0;
      hold_event <= '0;
    end else if (walk_read_2) begin
      hold_core <= capture[10:9];
      hold_event <= capture[26:11];
    end else begin
      hold_core <= park_core;
      hold_event <= park_event;
    end
  end

  // A read word that finds the hold register full waits here, so that the
  // capture register is free again at once and a stalled core never blocks
  // the prefetch of this bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (walk_read_2 && hold_valid) begin
      park_valid <= 1'b1;
    end else if (resume) begin
      park_valid <= 1'b0;
    end
  end

  logic park_load;
  logic park_clk;

  assign park_load = walk_read_2 && hold_valid;

  clock_gate u_park_gate (
    .clk(clk),
    .enable(park_load),
    .scan_en(scan_en),
    .gated_clk(park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_core <= capture[10:9];
    park_event <= capture[26:11];
    park_next <= capture_next;
    park_last <= walk_last;
  end

  assign walk_done = !start_pending && !active && !hold_valid && !park_valid;

  // word sources for an entry write
  assign recycle_filled = recycle_count != '0;
  assign recycle_full = recycle_count == (RECYCLE_BITS + 1)'(RECYCLE_DEPTH);
  assign fresh_left = !fresh_count[9];
  assign word_ready = recycle_filled || fresh_left || prefetch_valid;
  assign word_exists = word_ready || !free_empty;

  always_comb begin
    if (recycle_filled) begin
      write_word = recycle[recycle_read_pointer];
    end else if (fresh_left) begin
      write_word = fresh_count[8:0];
    end else begin
      write_word = prefetch_word;
    end
  end

  assign take_recycle = write_enable && recycle_filled;
  assign take_fresh = write_enable && !recycle_filled && fresh_left;
  assign take_prefetch = write_enable && !recycle_filled && !fresh_left;

  logic fresh_load;
  logic fresh_clk;

  assign fresh_load = take_fresh;

  clock_gate u_fresh_gate (
    .clk(clk),
    .enable(fresh_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(fresh_clk)
  );

  always_ff @(posedge fresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_count <= '0;
    end else begin
      fresh_count <= fresh_count + 10'd1;
    end
  end

  // free list
  // Walked words that overflow the recycle FIFO return one by one, and the
  // prefetch reads the head, both in cycles that the walk and the entries
  // leave free. A pop whose read data arrives reads the next head at once.
  assign push = return_valid && !walk_read && !write_enable;
  assign pop = !walk_read && !write_enable && !push && !prefetch_valid && !fresh_left
               && !recycle_full && !pop_read_1 && !free_empty;
  assign pop_chain = pop && pop_read_2;
  assign pop_address = pop_read_2 ? capture_next : free_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_empty <= 1'b1;
    end else if (push) begin
      free_empty <= 1'b0;
    end else if (pop && pop_address == free_tail) begin
      free_empty <= 1'b1;
    end
  end

  logic free_head_load;
  logic free_head_clk;
  logic free_tail_load;
  logic free_tail_clk;

  assign free_head_load = push || (pop_read_2 && !free_empty);
  assign free_tail_load = push && free_empty;

  clock_gate u_free_head_gate (
    .clk(clk),
    .enable(free_head_load),
    .scan_en(scan_en),
    .gated_clk(free_head_clk)
  );

  clock_gate u_free_tail_gate (
    .clk(clk),
    .enable(free_tail_load),
    .scan_en(scan_en),
    .gated_clk(free_tail_clk)
  );

  always_ff @(posedge free_head_clk) begin
    free_head <= push ? return_word : capture_next;
  end

  always_ff @(posedge free_tail_clk) begin
    free_tail <= return_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else if (pop) begin
      prefetch_valid <= 1'b1;
    end else if (take_prefetch) begin
      prefetch_valid <= 1'b0;
    end
  end

  logic prefetch_load;
  logic prefetch_clk;

  assign prefetch_load = pop;

  clock_gate u_prefetch_gate (
    .clk(clk),
    .enable(prefetch_load),
    .scan_en(scan_en),
    .gated_clk(prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_word <= pop_address;
  end

  // recycle FIFO and return register
  assign return_move = return_valid && take_recycle;
  assign freed_to_recycle = walk_read_2 && !return_move && (!recycle_full || take_recycle);
  assign freed_to_return = walk_read_2 && !freed_to_recycle;
  assign recycle_put = return_move || freed_to_recycle;
  assign recycle_put_word = return_move ? return_word : walk_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else if (freed_to_return) begin
      return_valid <= 1'b1;
    end else if (push || return_move) begin
      return_valid <= 1'b0;
    end
  end

  logic return_load;
  logic return_clk;

  assign return_load = freed_to_return;

  clock_gate u_return_gate (
    .clk(clk),
    .enable(return_load),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_word <= walk_word;
  end

  logic recycle_pointer_load;
  logic recycle_pointer_clk;

  assign recycle_pointer_load = take_recycle || recycle_put;

  clock_gate u_recycle_pointer_gate (
    .clk(clk),
    .enable(recycle_pointer_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(recycle_pointer_clk)
  );

  always_ff @(posedge recycle_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      recycle_read_pointer <= '0;
      recycle_write_pointer <= '0;
      recycle_count <= '0;
    end else begin
      if (take_recycle) begin
        recycle_read_pointer <= recycle_read_pointer + 1'b1;
      end
      if (recycle_put) begin
        recycle_write_pointer <= recycle_write_pointer + 1'b1;
      end
      recycle_count <= recycle_count + {2'b00, recycle_put} - {2'b00, take_recycle};
    end
  end

  for (genvar i = 0; i < RECYCLE_DEPTH; i++) begin : g_recycle
    logic [8:0] word_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(recycle_put && recycle_write_pointer == i),
      .scan_en(scan_en),
      .gated_clk(recycle_gated_clk[i])
    );

    always_ff @(posedge recycle_gated_clk[i]) begin
      word_q <= recycle_put_word;
    end

    assign recycle[i] = word_q;
  end

  // bank port
  // The captured next pointer passes only the last mux, to keep the read
  // loop within one cycle.
  assign sram_enable = walk_read || write_enable || push || pop;
  assign sram_write = write_enable || push;
  assign use_capture = chain_read || pop_chain;

  always_comb begin
    if (resume_read) begin
      other_address = park_next;
    end else if (head_read) begin
      other_address = head_current;
    end else if (write_enable) begin
      other_address = write_word;
    end else if (push) begin
      other_address = return_word;
    end else begin
      other_address = free_head;
    end
  end

  assign sram_address = use_capture ? capture_next : other_address;
  assign sram_write_data = {5'b00000, write_event, write_core, write_enable ? write_next : free_head};

  // No read, walk step or free-list move can start from this state, so no
  // register here loads until the store starts a walk or writes an entry.
  assign idle = !walk_read_1 && !walk_read_2 && !pop_read_1 && !pop_read_2
                && !start_pending && !hold_valid && !park_valid && !return_valid
                && (prefetch_valid || fresh_left || recycle_full || free_empty);

  // checks, from the first reset on, because the state before it is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) walk_read_2 && hold_valid |-> !park_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) freed_to_return |-> !return_valid || push || return_move);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) return_valid |-> recycle_full);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> !pop_read_1 && !pop_read_2);

endmodule

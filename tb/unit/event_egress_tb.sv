module event_egress_tb;

  localparam int CYCLES = 60000;
  localparam int DEPTH = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        walk_valid;
  logic [1:0]  walk_core;
  logic [15:0] walk_event;
  logic [3:0]  core_room;
  logic [3:0]  core_event_valid;
  logic [63:0] core_event_data;
  logic [3:0]  core_event_ready;
  logic        egress_empty;

  event_egress u_event_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .walk_valid(walk_valid),
    .walk_core(walk_core),
    .walk_event(walk_event),
    .core_room(core_room),
    .core_event_valid(core_event_valid),
    .core_event_data(core_event_data),
    .core_event_ready(core_event_ready),
    .egress_empty(egress_empty)
  );

  int          cycle;
  int          errors;
  int          pushed;
  int          delivered;
  int          offered_while_full;
  int          window_start;
  int          window_delivered;
  bit          full_rate;
  int          ready_rate [4];
  int          push_rate;
  int          fifo_count [4];
  bit          room_expected [4];
  bit          want;
  logic [1:0]  want_core;
  logic [15:0] want_event;
  logic [15:0] next_event;
  bit          last_valid [4];
  logic [15:0] last_data [4];
  logic [15:0] expected [4][$];

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // like the store, the walk waits for room at its target core
  assign walk_valid = want && core_room[want_core];
  assign walk_core = want_core;
  assign walk_event = want_event;

  always @(posedge clk) begin
    if (rst_n) begin

      // core_room counts every earlier push and sees a pop one cycle late
      for (int c = 0; c < 4; c++) begin
        if (core_room[c] !== room_expected[c])
          fail($sformatf("core_room[%0d] is %0d, expected %0d", c, core_room[c], room_expected[c]));
        room_expected[c] = fifo_count[c] + ((walk_valid && walk_core == 2'(c)) ? 1 : 0) < DEPTH;
      end

      // egress_empty
      begin
        bit empty;
        empty = 1'b1;
        for (int c = 0; c < 4; c++)
          if (expected[c].size() != 0)
            empty = 1'b0;
        if (egress_empty !== empty)
          fail($sformatf("egress_empty is %0d with %0d events held", egress_empty, pushed - delivered));
      end

      // offered events stay until taken, and each is taken once
      for (int c = 0; c < 4; c++) begin
        if (last_valid[c] && !core_event_valid[c])
          fail($sformatf("core %0d event withdrawn", c));
        if (last_valid[c] && core_event_data[16*c +: 16] !== last_data[c])
          fail($sformatf("core %0d event changed before it was taken", c));
        if (core_event_valid[c] && core_event_ready[c]) begin
          delivered++;
          if (expected[c].size() == 0)
            fail($sformatf("core %0d got an event that was never pushed", c));
          else if (expected[c].pop_front() !== core_event_data[16*c +: 16])
            fail($sformatf("core %0d event lost, repeated or out of order", c));
        end
        last_valid[c] = core_event_valid[c] && !core_event_ready[c];
        last_data[c] = core_event_data[16*c +: 16];
      end

      // fifo occupancy as the design must keep it
      for (int c = 0; c < 4; c++) begin
        bit push;
        bit pop;
        push = walk_valid && walk_core == 2'(c);
        pop = fifo_count[c] != 0 && (!core_event_valid[c] || core_event_ready[c]);
        fifo_count[c] = fifo_count[c] + (push ? 1 : 0) - (pop ? 1 : 0);
        if (fifo_count[c] > DEPTH)
          fail($sformatf("core %0d fifo overflow", c));
      end

      // walk
      if (walk_valid) begin
        pushed++;
        expected[walk_core].push_back(walk_event);
      end else if (want) begin
        offered_while_full++;
      end
      if (!want || walk_valid) begin
        if ($urandom_range(99) < push_rate) begin
          want <= 1'b1;
          want_core <= $urandom_range(4) == 0 ? 2'd0 : 2'($urandom);
          want_event <= next_event;
          next_event = next_event + 16'd1;
        end else begin
          want <= 1'b0;
        end
      end

      // cores take events at their own rates
      for (int c = 0; c < 4; c++)
        core_event_ready[c] <= $urandom_range(99) < ready_rate[c];
      if (!full_rate && $urandom_range(300) == 0) begin
        push_rate = $urandom_range(100);
        for (int c = 0; c < 4; c++)
          ready_rate[c] = $urandom_range(7) == 0 ? 0 : $urandom_range(100);
      end
    end
    cycle++;
  end

  initial begin
    cycle = 0;
    errors = 0;
    pushed = 0;
    delivered = 0;
    offered_while_full = 0;
    push_rate = 80;
    full_rate = 1'b0;
    next_event = 16'h1000;
    want = 1'b0;
    want_core = '0;
    want_event = '0;
    core_event_ready = '0;
    for (int c = 0; c < 4; c++) begin
      ready_rate[c] = 50;
      fifo_count[c] = 0;
      room_expected[c] = 1'b0;
      last_valid[c] = 1'b0;
      last_data[c] = '0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge clk);

    // one event per cycle when every core takes each one at once
    full_rate = 1'b1;
    push_rate = 100;
    for (int c = 0; c < 4; c++)
      ready_rate[c] = 100;
    repeat (20) @(posedge clk);
    window_start = cycle;
    window_delivered = delivered;
    repeat (2000) @(posedge clk);
    $display("FIGURE egress_events_per_cycle %.3f", real'(delivered - window_delivered) / real'(cycle - window_start));
    if (delivered - window_delivered < 1900)
      fail("egress below one event per cycle");

    // drain
    push_rate = 0;
    for (int c = 0; c < 4; c++)
      ready_rate[c] = 100;
    repeat (50) @(posedge clk);
    for (int c = 0; c < 4; c++)
      if (expected[c].size() != 0)
        fail($sformatf("core %0d kept %0d events", c, expected[c].size()));
    if (!egress_empty)
      fail("egress_empty low after the drain");

    $display("events %0d pushed, %0d delivered, walk held for room %0d cycles", pushed, delivered, offered_while_full);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

// The row sequencer with free inputs, from a reset on. Every item issued
// carries a row or at least one marker, markers that find no row waiting
// leave in the next item free to go, and every marker taken in leaves exactly
// once, counted with the rows or alone.
module row_sequencer_property (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       source_valid,
  input  logic       source_marker,
  input  logic       source_rows_valid,
  input  logic       source_parity,
  input  logic [9:0] source_pointer,
  input  logic [9:0] source_count,
  input  logic       row_ready
);

  logic       source_ready;
  logic       row_valid;
  logic       row_read;
  logic [9:0] row_index;
  logic       row_parity;
  logic [2:0] row_markers;

  row_sequencer u_row_sequencer (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_marker(source_marker),
    .source_rows_valid(source_rows_valid),
    .source_parity(source_parity),
    .source_pointer(source_pointer),
    .source_count(source_count),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_read(row_read),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_markers(row_markers)
  );

  // markers and rows taken in and not yet passed on
  logic        take;
  logic        item_out;
  logic [3:0]  markers_held;
  logic [12:0] rows_held;

  assign take = source_valid && source_ready;
  assign item_out = row_valid && row_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      markers_held <= '0;
      rows_held <= '0;
    end else begin
      markers_held <= markers_held + 4'(take && source_marker) - (item_out ? 4'(row_markers) : 4'd0);
      rows_held <= rows_held + (take && source_rows_valid ? 13'(source_count) : 13'd0)
                   - 13'(item_out && row_read);
    end
  end

  // markers with no row to go with, when the output register can load
  logic       output_free;
  logic [3:0] markers_inside;
  logic       flush_due;
  logic [3:0] flush_markers;

  assign output_free = !row_valid || row_ready;
  assign markers_inside = markers_held - (row_valid ? 4'(row_markers) : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_due <= 1'b0;
      flush_markers <= '0;
    end else begin
      flush_due <= output_free && rows_held == 13'(row_valid && row_read) && markers_inside != '0;
      flush_markers <= markers_inside;
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The four quadrants send one marker each per tick, and the next tick
  // waits for them at the stores, so no more than four are ever in flight.
  // The source lookup gives rows only with a count of one or more.
  always_comb begin
    if (first) assume (!rst_n);
    if (source_valid && source_marker) assume (markers_held < 4'd4);
    if (source_valid && source_rows_valid) assume (source_count != '0);
  end

  always_comb begin
    if (!first && rst_n) begin
      item_not_empty: assert (!row_valid || row_read || row_markers != '0);
      markers_flushed: assert (!flush_due || (row_valid && !row_read && 4'(row_markers) == flush_markers));
      markers_kept: assert (32'(markers_held) == markers_stored());
    end
  end

  // lemmas for the induction
  always_comb begin
    if (!first && rst_n) begin
      assert (u_row_sequencer.fill <= 3'd4);
      assert (u_row_sequencer.write_pointer == 2'(u_row_sequencer.read_pointer + 2'(u_row_sequencer.fill)));
      assert (32'(rows_held) == rows_stored());
      assert (!u_row_sequencer.current_valid || u_row_sequencer.current_left != '0);
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < u_row_sequencer.fill)
          assert (u_row_sequencer.storage[2'(u_row_sequencer.read_pointer + 2'(i))][9:0] != '0);
      end
    end
  end

  // markers in the fifo, the carry and the output register
  function automatic int markers_stored();
    int total;
    total = 32'(u_row_sequencer.carry);
    if (row_valid) total += 32'(row_markers);
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < u_row_sequencer.fill)
        total += 32'(u_row_sequencer.storage[2'(u_row_sequencer.read_pointer + 2'(i))][23:21]);
    end
    return total;
  endfunction

  // rows in the fifo, the current range and the output register
  function automatic int rows_stored();
    int total;
    total = u_row_sequencer.current_valid ? 32'(u_row_sequencer.current_left) : 0;
    if (row_valid && row_read) total += 1;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < u_row_sequencer.fill)
        total += 32'(u_row_sequencer.storage[2'(u_row_sequencer.read_pointer + 2'(i))][9:0]);
    end
    return total;
  endfunction


  // One step is one cycle. clk stays low, so that the latch of each clock
  // gate passes the enable of the cycle to the register behind it.
  always_comb begin
    assume (!clk);
  end

endmodule

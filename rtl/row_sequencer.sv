module row_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       source_valid,
  output logic       source_ready,
  input  logic       source_marker,
  input  logic       source_rows_valid,
  input  logic       source_parity,
  input  logic [9:0] source_pointer,
  input  logic [9:0] source_count,

  output logic       row_valid,
  input  logic       row_ready,
  output logic       row_read,
  output logic [9:0] row_index,
  output logic       row_parity,
  output logic [2:0] row_markers
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][23:0] storage;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic [2:0]  carry;
  logic [2:0]  carry_kept;

  logic        take;
  logic        take_rows;
  logic        take_marker;
  logic        push;
  logic        pop;

  logic [2:0]  head_markers;
  logic        head_parity;
  logic [9:0]  head_pointer;
  logic [9:0]  head_count;

  logic        current_valid;
  logic [9:0]  current_row;
  logic [9:0]  current_left;
  logic        current_parity;

  logic        advance;
  logic        from_head;
  logic        flush;
  logic        issue_row;
  logic [9:0]  base_row;
  logic [9:0]  base_left;
  logic        base_parity;

  // input side
  // an item without rows is not stored, and its markers are carried to the
  // next stored item rather than taking a row cycle of their own
  assign source_ready = fill != 3'(DEPTH);
  assign take = source_valid && source_ready;
  assign take_rows = take && source_rows_valid;
  assign take_marker = take && !source_rows_valid && source_marker;
  assign push = take_rows;
  assign carry_kept = flush && advance ? '0 : carry;

  // unit branch
  // The branch opens on registered state alone: an item offered, a row or
  // markers held, or a row on the output.
  logic unit_active;
  logic unit_clk;

  assign unit_active = source_valid | (fill != '0) | current_valid | (carry != '0) | row_valid;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && write_pointer == 2'(i);

    clock_gate u_entry_gate (
      .clk(unit_clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[i] <= {carry_kept + 3'(source_marker), source_parity, source_pointer, source_count};
    end
  end

  assign head_markers = storage[read_pointer][23:21];
  assign head_parity = storage[read_pointer][20];
  assign head_pointer = storage[read_pointer][19:10];
  assign head_count = storage[read_pointer][9:0];

  // row issue
  assign advance = !row_valid || row_ready;
  assign from_head = !current_valid && fill != '0;
  assign flush = !current_valid && fill == '0 && carry != '0;
  assign issue_row = advance && (current_valid || from_head);
  assign pop = advance && from_head;

  assign base_row = current_valid ? current_row : head_pointer;
  assign base_left = current_valid ? current_left : head_count;
  assign base_parity = current_valid ? current_parity : head_parity;

  logic queue_load;
  logic queue_clk;

  assign queue_load = source_valid | pop | (carry != '0);

  clock_gate u_queue_gate (
    .clk(unit_clk),
    .enable(queue_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      carry <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + 3'(push) - 3'(pop);
      if (take_rows) begin
        carry <= '0;
      end else begin
        carry <= carry_kept + 3'(take_marker);
      end
    end
  end

  logic current_load;
  logic current_clk;

  assign current_load = issue_row;

  clock_gate u_current_gate (
    .clk(unit_clk),
    .enable(current_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_row <= '0;
      current_left <= '0;
      current_parity <= 1'b0;
    end else begin
      current_valid <= base_left != 10'd1;
      current_row <= base_row + 1'b1;
      current_left <= base_left - 1'b1;
      current_parity <= base_parity;
    end
  end

  // output register
  logic output_load;
  logic output_clk;

  assign output_load = advance;

  clock_gate u_output_gate (
    .clk(unit_clk),
    .enable(output_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_read <= 1'b0;
      row_index <= '0;
      row_parity <= 1'b0;
      row_markers <= '0;
    end else begin
      row_valid <= issue_row || flush;
      row_read <= issue_row;
      row_index <= base_row;
      row_parity <= base_parity;
      if (from_head) begin
        row_markers <= head_markers;
      end else if (flush) begin
        row_markers <= carry;
      end else begin
        row_markers <= '0;
      end
    end
  end

endmodule

module source_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_marker,
  input  logic        item_spike_valid,
  input  logic        item_parity,
  input  logic [1:0]  item_quadrant,
  input  logic [1:0]  item_core,
  input  logic [15:0] item_spike,

  output logic        source_valid,
  input  logic        source_ready,
  output logic        source_marker,
  output logic        source_rows_valid,
  output logic        source_parity,
  output logic [9:0]  source_pointer,
  output logic [9:0]  source_count,

  input  logic        table_req,
  input  logic        table_write,
  input  logic [9:0]  table_index,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,

  output logic        spike_drop,
  output logic        corrected,
  output logic        uncorrectable,
  output logic        range_drop
);

  // five places keep one item per cycle: one item is read, one decoded and
  // one range checked while a fourth waits in the fifo
  localparam int DEPTH = 5;

  logic        table_active;
  logic        table_capture;
  logic        table_return;

  logic [9:0]  lookup_index;
  logic        spike_in_range;
  logic        accept;
  logic        lookup_read;
  logic [2:0]  credits;

  logic [8:0]  sram_address;
  logic        sram_write;
  logic        sram_enable_0;
  logic        sram_enable_1;
  logic [31:0] read_data_0;
  logic [31:0] read_data_1;
  logic [31:0] capture_0;
  logic [31:0] capture_1;

  logic        read_valid;
  logic        read_issued;
  logic        read_marker;
  logic        read_parity;
  logic        read_bank;

  logic        decode_valid;
  logic        decode_issued;
  logic        decode_marker;
  logic        decode_parity;
  logic        decode_bank;
  logic [25:0] word;
  logic        word_corrected;
  logic        word_uncorrectable;

  logic        range_valid;
  logic        range_rows;
  logic        range_marker;
  logic        range_parity;
  logic [9:0]  range_pointer;
  logic [9:0]  range_count;
  logic [10:0] range_end;
  logic        out_of_range;
  logic        rows_valid;
  logic        push;
  logic        release_credit;
  logic        credit_back;

  logic [DEPTH-1:0][22:0] storage;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]  fill;
  logic        pop;
  logic [22:0] head;

  logic        capture_0_load;
  logic        capture_1_load;

  // unit branch
  // The branch opens on registered state alone: an item or a table request
  // offered, or anything of the pipeline in flight.
  logic unit_active;
  logic unit_clk;

  assign unit_active = item_valid | table_req | table_active | table_capture | table_return | table_done |
                       capture_0_load | capture_1_load | read_valid | decode_valid | range_valid | range_drop |
                       credit_back | (fill != '0);

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // table port
  logic table_load;
  logic rdata_load;
  logic table_clk;
  logic rdata_clk;

  assign table_load = table_req | table_active | table_capture | table_return | table_done;
  assign rdata_load = table_return;

  clock_gate u_table_gate (
    .clk(unit_clk),
    .enable(table_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  clock_gate u_rdata_gate (
    .clk(unit_clk),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_active <= 1'b0;
      table_capture <= 1'b0;
      table_return <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_active <= table_req;
      table_capture <= table_active && !table_write;
      table_return <= table_capture;
      table_done <= (table_active && table_write) || table_return;
    end
  end

  always_ff @(posedge rdata_clk) begin
    table_rdata <= table_index[9] ? capture_1 : capture_0;
  end

  // lookup issue
  assign lookup_index = {item_quadrant, item_core, item_spike[5:0]};
  assign spike_in_range = item_spike[15:6] == '0;
  assign item_ready = credits != '0 && !table_active;
  assign accept = item_valid && item_ready;
  assign lookup_read = accept && item_spike_valid && spike_in_range;

  assign sram_address = table_active ? table_index[8:0] : lookup_index[8:0];
  assign sram_write = table_active && table_write;
  assign sram_enable_0 = table_active ? !table_index[9] : lookup_read && !lookup_index[9];
  assign sram_enable_1 = table_active ? table_index[9] : lookup_read && lookup_index[9];

  // table clocks
  // Each macro is clocked only when it is enabled. Its output holds between
  // accesses, so the capture registers load only in the cycle after a read.
  logic table_0_load;
  logic table_1_load;
  logic table_0_clk;
  logic table_1_clk;

  assign table_0_load = sram_enable_0;
  assign table_1_load = sram_enable_1;

  clock_gate u_table_0_gate (
    .clk(unit_clk),
    .enable(table_0_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(table_0_clk)
  );

  clock_gate u_table_1_gate (
    .clk(unit_clk),
    .enable(table_1_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(table_1_clk)
  );

  sram_512x32 u_table_0 (
    .clk(table_0_clk),
    .enable(sram_enable_0),
    .write(sram_write),
    .address(sram_address),
    .write_data(table_wdata),
    .read_data(read_data_0)
  );

  sram_512x32 u_table_1 (
    .clk(table_1_clk),
    .enable(sram_enable_1),
    .write(sram_write),
    .address(sram_address),
    .write_data(table_wdata),
    .read_data(read_data_1)
  );

  // read data enters flops at the macro pins with nothing in front
  // The read flags have no reset, so that a read in the cycle before a core
  // reset is still captured at the next edge, as without the gate.
  logic capture_0_clk;
  logic capture_1_clk;

  always_ff @(posedge unit_clk) begin
    capture_0_load <= sram_enable_0 && !sram_write;
    capture_1_load <= sram_enable_1 && !sram_write;
  end

  clock_gate u_capture_0_gate (
    .clk(unit_clk),
    .enable(capture_0_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(capture_0_clk)
  );

  clock_gate u_capture_1_gate (
    .clk(unit_clk),
    .enable(capture_1_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(capture_1_clk)
  );

  always_ff @(posedge capture_0_clk) begin
    capture_0 <= read_data_0;
  end

  always_ff @(posedge capture_1_clk) begin
    capture_1 <= read_data_1;
  end

  // read stage
  logic read_load;
  logic read_clk;

  assign read_load = accept | read_valid;

  clock_gate u_read_gate (
    .clk(unit_clk),
    .enable(read_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_issued <= 1'b0;
      read_marker <= 1'b0;
      read_parity <= 1'b0;
      read_bank <= 1'b0;
      spike_drop <= 1'b0;
    end else begin
      read_valid <= accept;
      read_issued <= lookup_read;
      read_marker <= item_marker;
      read_parity <= item_parity;
      read_bank <= lookup_index[9];
      spike_drop <= accept && item_spike_valid && !spike_in_range;
    end
  end

  // decode stage
  logic decode_load;
  logic decode_clk;

  assign decode_load = read_valid | decode_valid;

  clock_gate u_decode_gate (
    .clk(unit_clk),
    .enable(decode_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_issued <= 1'b0;
      decode_marker <= 1'b0;
      decode_parity <= 1'b0;
      decode_bank <= 1'b0;
    end else begin
      decode_valid <= read_valid;
      decode_issued <= read_issued;
      decode_marker <= read_marker;
      decode_parity <= read_parity;
      decode_bank <= read_bank;
    end
  end

  secded_decode_32 u_decode (
    .codeword(decode_bank ? capture_1 : capture_0),
    .data(word),
    .corrected(word_corrected),
    .uncorrectable(word_uncorrectable)
  );

  logic range_load;
  logic range_clk;

  assign range_load = decode_valid | range_valid | range_drop;

  clock_gate u_range_gate (
    .clk(unit_clk),
    .enable(range_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_rows <= 1'b0;
      range_marker <= 1'b0;
      range_parity <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      range_valid <= decode_valid;
      range_rows <= decode_issued && !word_uncorrectable;
      range_marker <= decode_marker;
      range_parity <= decode_parity;
      corrected <= decode_issued && word_corrected;
      uncorrectable <= decode_issued && word_uncorrectable;
    end
  end

  always_ff @(posedge range_clk) begin
    range_pointer <= word[9:0];
    range_count <= word[19:10];
  end

  // range stage
  assign range_end = {1'b0, range_pointer} + {1'b0, range_count};
  assign out_of_range = range_end > 11'd1024;
  assign rows_valid = range_rows && !out_of_range && range_count != '0;
  assign push = range_valid && (range_marker || rows_valid);
  assign release_credit = range_valid && !push;

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_drop <= 1'b0;
    end else begin
      range_drop <= range_rows && out_of_range;
    end
  end

  // output fifo, credited from the issue side so the pipeline never stalls
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && write_select[i];

    clock_gate u_entry_gate (
      .clk(unit_clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[i] <= {range_marker, rows_valid, range_parity, range_pointer, range_count};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head = head | storage[i];
      end
    end
  end

  assign source_valid = fill != '0;
  assign pop = source_valid && source_ready;
  assign source_marker = head[22];
  assign source_rows_valid = head[21];
  assign source_parity = head[20];
  assign source_pointer = head[19:10];
  assign source_count = head[9:0];

  logic fifo_load;
  logic fifo_clk;

  assign fifo_load = range_valid | pop | credit_back | accept;

  clock_gate u_fifo_gate (
    .clk(unit_clk),
    .enable(fifo_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fill <= '0;
      credit_back <= 1'b0;
      credits <= 3'(DEPTH);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill + 3'(push) - 3'(pop);
      credit_back <= release_credit;
      credits <= credits + 3'(pop) + 3'(credit_back) - 3'(accept);
    end
  end

endmodule

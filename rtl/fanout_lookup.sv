module fanout_lookup
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic                  row_read,
  input  logic [9:0]            row_index,
  input  logic                  row_parity,
  input  logic [2:0]            row_markers,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_entry0_valid,
  output logic [19:0]           out_entry0,
  output logic                  out_entry1_valid,
  output logic [19:0]           out_entry1,
  output logic [DELAY_BITS-1:0] out_delay,
  output logic                  out_parity,
  output logic [2:0]            out_markers,

  input  logic                  table_req,
  input  logic                  table_write,
  input  logic [9:0]            table_index,
  input  logic [63:0]           table_wdata,
  output logic                  table_done,
  output logic [63:0]           table_rdata,

  output logic                  corrected,
  output logic                  uncorrectable,
  output logic [1:0]            delay_drops
);

  // five places keep one row per cycle: one row is read, one decoded and
  // one checked while a fourth waits in the fifo
  localparam int DEPTH = 5;
  localparam int ENTRY_BITS = 3 + 1 + DELAY_BITS + 2 * 21;

  logic        table_active;
  logic        table_capture;
  logic        table_return;

  logic        accept;
  logic        lookup_read;
  logic [2:0]  credits;

  logic [8:0]  sram_address;
  logic        sram_write;
  logic        sram_enable_0;
  logic        sram_enable_1;
  logic [63:0] read_data_0;
  logic [63:0] read_data_1;
  logic [63:0] capture_0;
  logic [63:0] capture_1;

  logic        read_valid;
  logic        read_issued;
  logic        read_parity;
  logic        read_bank;
  logic [2:0]  read_markers;

  logic        decode_valid;
  logic        decode_issued;
  logic        decode_parity;
  logic        decode_bank;
  logic [2:0]  decode_markers;
  logic [56:0] word;
  logic        word_corrected;
  logic        word_uncorrectable;

  logic        check_valid;
  logic        check_good;
  logic        check_parity;
  logic [2:0]  check_markers;
  logic [46:0] check_word;
  logic [DELAY_BITS-1:0] delay;
  logic        delay_zero;
  logic        delay_in_range;
  logic [DELAY_BITS-1:0] stored_delay;
  logic        keep_0;
  logic        keep_1;
  logic        push;
  logic        release_credit;
  logic        credit_back;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] storage;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]  fill;
  logic        pop;
  logic [ENTRY_BITS-1:0] head;

  logic        capture_0_load;
  logic        capture_1_load;

  // unit branch
  // The branch opens on registered state alone: a row or a table request
  // offered, or anything of the pipeline in flight.
  logic unit_active;
  logic unit_clk;

  assign unit_active = row_valid | table_req | table_active | table_capture | table_return | table_done |
                       capture_0_load | capture_1_load | read_valid | decode_valid | check_valid |
                       (delay_drops != '0) | credit_back | (fill != '0);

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
  assign row_ready = credits != '0 && !table_active;
  assign accept = row_valid && row_ready;
  assign lookup_read = accept && row_read;

  assign sram_address = table_active ? table_index[8:0] : row_index[8:0];
  assign sram_write = table_active && table_write;
  assign sram_enable_0 = table_active ? !table_index[9] : lookup_read && !row_index[9];
  assign sram_enable_1 = table_active ? table_index[9] : lookup_read && row_index[9];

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

  sram_512x64 u_table_0 (
    .clk(table_0_clk),
    .enable(sram_enable_0),
    .write(sram_write),
    .address(sram_address),
    .write_data(table_wdata),
    .read_data(read_data_0)
  );

  sram_512x64 u_table_1 (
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
      read_parity <= 1'b0;
      read_bank <= 1'b0;
      read_markers <= '0;
    end else begin
      read_valid <= accept;
      read_issued <= lookup_read;
      read_parity <= row_parity;
      read_bank <= row_index[9];
      read_markers <= row_markers;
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
      decode_parity <= 1'b0;
      decode_bank <= 1'b0;
      decode_markers <= '0;
    end else begin
      decode_valid <= read_valid;
      decode_issued <= read_issued;
      decode_parity <= read_parity;
      decode_bank <= read_bank;
      decode_markers <= read_markers;
    end
  end

  secded_decode_64 u_decode (
    .codeword(decode_bank ? capture_1 : capture_0),
    .data(word),
    .corrected(word_corrected),
    .uncorrectable(word_uncorrectable)
  );

  logic check_load;
  logic check_clk;

  assign check_load = decode_valid | check_valid | (delay_drops != '0);

  clock_gate u_check_gate (
    .clk(unit_clk),
    .enable(check_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_good <= 1'b0;
      check_parity <= 1'b0;
      check_markers <= '0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      check_valid <= decode_valid;
      check_good <= decode_issued && !word_uncorrectable;
      check_parity <= decode_parity;
      check_markers <= decode_markers;
      corrected <= decode_issued && word_corrected;
      uncorrectable <= decode_issued && word_uncorrectable;
    end
  end

  always_ff @(posedge check_clk) begin
    check_word <= word[46:0];
  end

  // delay check
  assign delay = check_word[46:42];
  assign delay_zero = delay == '0;
  assign delay_in_range = 32'(delay) < 32'(SLOT_COUNT);
  assign stored_delay = delay_zero ? DELAY_BITS'(1) : delay;
  assign keep_0 = check_good && check_word[20] && delay_in_range;
  assign keep_1 = check_good && check_word[41] && delay_in_range;
  assign push = check_valid && (keep_0 || keep_1 || check_markers != '0);
  assign release_credit = check_valid && !push;

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_drops <= '0;
    end else if (check_good && (delay_zero || !delay_in_range)) begin
      delay_drops <= 2'(check_word[20]) + 2'(check_word[41]);
    end else begin
      delay_drops <= '0;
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
      storage[i] <= {check_markers, check_parity, stored_delay, keep_1, check_word[40:21], keep_0, check_word[19:0]};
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

  assign out_valid = fill != '0;
  assign pop = out_valid && out_ready;
  assign out_markers = head[ENTRY_BITS-1 -: 3];
  assign out_parity = head[ENTRY_BITS-4];
  assign out_delay = head[42 +: DELAY_BITS];
  assign out_entry1_valid = head[41];
  assign out_entry1 = head[40:21];
  assign out_entry0_valid = head[20];
  assign out_entry0 = head[19:0];

  logic fifo_load;
  logic fifo_clk;

  assign fifo_load = check_valid | pop | credit_back | accept;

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

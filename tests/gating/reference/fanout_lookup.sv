module fanout_lookup
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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

  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]  fill;
  logic        pop;
  logic [ENTRY_BITS-1:0] head;

  // table port
  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    if (table_return) begin
      table_rdata <= table_index[9] ? capture_1 : capture_0;
    end
  end

  // lookup issue
  assign row_ready = credits != '0 && !table_active;
  assign accept = row_valid && row_ready;
  assign lookup_read = accept && row_read;

  assign sram_address = table_active ? table_index[8:0] : row_index[8:0];
  assign sram_write = table_active && table_write;
  assign sram_enable_0 = table_active ? !table_index[9] : lookup_read && !row_index[9];
  assign sram_enable_1 = table_active ? table_index[9] : lookup_read && row_index[9];

  sram_512x64 u_table_0 (
    .clk(clk),
    .enable(sram_enable_0),
    .write(sram_write),
    .address(sram_address),
    .write_data(table_wdata),
    .read_data(read_data_0)
  );

  sram_512x64 u_table_1 (
    .clk(clk),
    .enable(sram_enable_1),
    .write(sram_write),
    .address(sram_address),
    .write_data(table_wdata),
    .read_data(read_data_1)
  );

  // read data enters flops at the macro pins with nothing in front
  always_ff @(posedge clk) begin
    capture_0 <= read_data_0;
    capture_1 <= read_data_1;
  end

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_drops <= '0;
    end else if (check_good && (delay_zero || !delay_in_range)) begin
      delay_drops <= 2'(check_word[20]) + 2'(check_word[41]);
    end else begin
      delay_drops <= '0;
    end
  end

  // output fifo, credited from the issue side so the pipeline never stalls
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_select[i]) begin
        storage[i] <= {check_markers, check_parity, stored_delay, keep_1, check_word[40:21], keep_0, check_word[19:0]};
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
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

// Stands in for pool_bank in the quadrant: the design's bank, with the check
// that a walk begins only when the bank is idle, with no walk read issued in
// this cycle or the two before.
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

  // see pool_bank_miter.sv
  logic [31:0]  read_data;
  logic         free_clk;
  logic         sram_enable;
  logic         sram_write;
  logic [8:0]   sram_address;
  logic [31:0]  sram_write_data;
  logic [182:0] state;
  logic [4:0]   control;

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(1'b1),
    .scan_en(1'b0),
    .gated_clk(free_clk)
  );

  always_ff @(posedge free_clk) begin
    read_data <= ~read_data;
  end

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
    .proof_read_data(read_data),
    .proof_enable(sram_enable),
    .proof_write(sram_write),
    .proof_address(sram_address),
    .proof_write_data(sram_write_data),
    .proof_state(state),
    .proof_control(control)
  );

  logic busy_1;
  logic busy_2;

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
    if (rst_n && walk_begin) assert (walk_done && !walk_busy && !busy_1 && !busy_2);
  end

endmodule

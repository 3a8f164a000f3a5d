// A slot store with both clock edges: clk is a free input, so that the proof
// sees rising and falling edges and any time between them. The inputs come
// from registers on the rising edge, as in the quadrant; the reset may fall
// and rise at any time. The slot index moves only after a cycle in which both
// banks are idle and no walk begins (proved in the quadrant by
// quadrant_proof.sv), and
// the downlink sends only against a credit.
module gate_proof
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  down_valid_in,
  input  logic [DOWN_WIDTH-1:0] down_data_in,
  input  logic [SLOT_BITS-1:0]  slot_index_in,
  input  logic                  tick_parity_in,
  input  logic                  tick_advance_in,
  input  logic [3:0]            core_room_in
);

  localparam int CREDIT_BITS = $clog2(DOWN_CREDITS) + 1;

  logic                  down_valid;
  logic [DOWN_WIDTH-1:0] down_data;
  logic                  down_credit;
  logic [SLOT_BITS-1:0]  slot_index;
  logic                  tick_parity;
  logic                  tick_advance_now;
  logic [3:0]            core_room;
  logic                  walk_valid;
  logic [1:0]            walk_core;
  logic [15:0]           walk_event;
  logic                  slot_drained;
  logic                  pool_overflow;
  logic [CREDIT_BITS-1:0] credits;
  logic                  banks_idle;

  slot_store u_slot_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(down_credit),
    .slot_index(slot_index),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .walk_valid(walk_valid),
    .walk_core(walk_core),
    .walk_event(walk_event),
    .core_room(core_room),
    .slot_drained(slot_drained),
    .pool_overflow(pool_overflow)
  );

  assign banks_idle = &u_slot_store.walk_done && !u_slot_store.walk_begin
                      && !u_slot_store.g_bank[0].u_bank.walk_read_1 && !u_slot_store.g_bank[0].u_bank.walk_read_2
                      && !u_slot_store.g_bank[1].u_bank.walk_read_1 && !u_slot_store.g_bank[1].u_bank.walk_read_2;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      slot_index <= '0;
      tick_parity <= 1'b0;
      tick_advance_now <= 1'b0;
      credits <= CREDIT_BITS'(DOWN_CREDITS);
    end else begin
      down_valid <= down_valid_in;
      if (banks_idle) begin
        slot_index <= slot_index_in;
      end
      tick_parity <= tick_parity_in;
      tick_advance_now <= tick_advance_in;
      credits <= credits - CREDIT_BITS'(down_valid_in) + CREDIT_BITS'(down_credit);
    end
  end

  always_ff @(posedge clk) begin
    down_data <= down_data_in;
    core_room <= core_room_in;
  end

  // The entry distributor counts its credits down as it sends, which is no
  // later than the entry reaches down_valid, and up a cycle after
  // down_credit, so it never holds more credits than this count.
  always_comb begin
    assume (!down_valid_in || credits != '0);
  end

  // every credit is held here, in flight or in the FIFO
  always_comb begin
    if (u_slot_store.proof_reset_seen) begin
      assert (32'(credits) + 32'(down_valid) + 32'(u_slot_store.down_valid_q) + 32'(u_slot_store.fifo_count)
              + 32'(down_credit) == DOWN_CREDITS);
    end
  end

  // Lemmas: the store branch closes only on an empty store with both banks
  // idle, and stays closed over a high clock, so that every leaf gate that
  // opens finds its branch open.
  logic store_quiet;

  assign store_quiet = !u_slot_store.down_valid_q && !u_slot_store.down_credit
                       && u_slot_store.fifo_count == '0 && !u_slot_store.entry_valid
                       && !u_slot_store.push_valid && &u_slot_store.bank_idle;

  always_comb begin
    if (u_slot_store.proof_reset_seen) begin
      assert (u_slot_store.store_busy || store_quiet);
      assert (!clk || u_slot_store.store_clk || store_quiet);
    end
  end

endmodule

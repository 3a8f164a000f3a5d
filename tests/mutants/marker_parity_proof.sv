// Two slot stores with both clock edges, as in gate_proof.sv, on the same
// inputs but for the parity bit of a downlink word without an entry (bit 23
// where bit 24 is low), which each takes from an input of its own. Every
// output must agree in every step. The slot index moves only after a cycle in
// which both banks are idle, and the downlink sends only against a credit.
module marker_parity_proof
  import router_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  down_valid_in,
  input  logic [DOWN_WIDTH-1:0] down_data_in,
  input  logic                  other_parity_in,
  input  logic [SLOT_BITS-1:0]  slot_index_in,
  input  logic                  tick_parity_in,
  input  logic                  tick_advance_in,
  input  logic [3:0]            core_room_in
);

  localparam int CREDIT_BITS = $clog2(DOWN_CREDITS) + 1;

  logic                   down_valid;
  logic [DOWN_WIDTH-1:0]  down_data;
  logic [DOWN_WIDTH-1:0]  other_data;
  logic [SLOT_BITS-1:0]   slot_index;
  logic                   tick_parity;
  logic                   tick_advance_now;
  logic [3:0]             core_room;
  logic [CREDIT_BITS-1:0] credits;
  logic                   banks_idle;

  logic                   design_down_credit;
  logic                   design_walk_valid;
  logic [1:0]             design_walk_core;
  logic [15:0]            design_walk_event;
  logic                   design_slot_drained;
  logic                   design_pool_overflow;
  logic                   mutant_down_credit;
  logic                   mutant_walk_valid;
  logic [1:0]             mutant_walk_core;
  logic [15:0]            mutant_walk_event;
  logic                   mutant_slot_drained;
  logic                   mutant_pool_overflow;

  slot_store u_design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .down_valid(down_valid),
    .down_data(down_data),
    .down_credit(design_down_credit),
    .slot_index(slot_index),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .walk_valid(design_walk_valid),
    .walk_core(design_walk_core),
    .walk_event(design_walk_event),
    .core_room(core_room),
    .slot_drained(design_slot_drained),
    .pool_overflow(design_pool_overflow)
  );

  slot_store u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .down_valid(down_valid),
    .down_data(other_data),
    .down_credit(mutant_down_credit),
    .slot_index(slot_index),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .walk_valid(mutant_walk_valid),
    .walk_core(mutant_walk_core),
    .walk_event(mutant_walk_event),
    .core_room(core_room),
    .slot_drained(mutant_slot_drained),
    .pool_overflow(mutant_pool_overflow)
  );

  assign banks_idle = &u_design.walk_done && !u_design.walk_begin
                      && !u_design.g_bank[0].u_bank.walk_read_1 && !u_design.g_bank[0].u_bank.walk_read_2
                      && !u_design.g_bank[1].u_bank.walk_read_1 && !u_design.g_bank[1].u_bank.walk_read_2;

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
      credits <= credits - CREDIT_BITS'(down_valid_in) + CREDIT_BITS'(design_down_credit);
    end
  end

  // the bad case frees the bit in every word
  always_ff @(posedge clk) begin
    down_data <= down_data_in;
`ifdef EVERY_WORD
    other_data <= {down_data_in[31:24], other_parity_in, down_data_in[22:0]};
`else
    other_data <= {down_data_in[31:24], down_data_in[24] ? down_data_in[23] : other_parity_in, down_data_in[22:0]};
`endif
    core_room <= core_room_in;
  end

  always_comb begin
    assume (!down_valid_in || credits != '0);
  end

  // both copies power up alike, and their macros return the same words
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      assume (u_design.g_bank[b].u_bank.u_sram.u_macro.stored == u_mutant.g_bank[b].u_bank.u_sram.u_macro.stored);
      if (first) begin
        assume (u_design.g_bank[b].u_bank.u_sram.u_macro.A_DOUT == u_mutant.g_bank[b].u_bank.u_sram.u_macro.A_DOUT);
        assume (u_design.g_bank[b].u_bank.capture == u_mutant.g_bank[b].u_bank.capture);
        assume ({u_design.g_bank[b].u_bank.free_head, u_design.g_bank[b].u_bank.free_tail,
                 u_design.g_bank[b].u_bank.prefetch_word, u_design.g_bank[b].u_bank.return_word}
                == {u_mutant.g_bank[b].u_bank.free_head, u_mutant.g_bank[b].u_bank.free_tail,
                    u_mutant.g_bank[b].u_bank.prefetch_word, u_mutant.g_bank[b].u_bank.return_word});
        assume (u_design.g_bank[b].u_bank.recycle == u_mutant.g_bank[b].u_bank.recycle);
        assume ({u_design.g_bank[b].u_bank.park_core, u_design.g_bank[b].u_bank.park_event,
                 u_design.g_bank[b].u_bank.park_next, u_design.g_bank[b].u_bank.park_last}
                == {u_mutant.g_bank[b].u_bank.park_core, u_mutant.g_bank[b].u_bank.park_event,
                    u_mutant.g_bank[b].u_bank.park_next, u_mutant.g_bank[b].u_bank.park_last});
      end
    end

    for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
      always_comb begin
        if (first) begin
          assume (u_design.g_bank_table[b].g_slot[s].head_q == u_mutant.g_bank_table[b].g_slot[s].head_q);
          assume (u_design.g_bank_table[b].g_slot[s].tail_q == u_mutant.g_bank_table[b].g_slot[s].tail_q);
        end
      end
    end
  end

  for (genvar i = 0; i < DOWN_CREDITS; i++) begin : g_fifo
    always_comb begin
      if (first) begin
        assume (u_design.g_fifo[i].item_q == u_mutant.g_fifo[i].item_q);
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_design.down_data_q == u_mutant.down_data_q);
      assume ({other_data[31:24], other_data[22:0]} == {down_data[31:24], down_data[22:0]});
      assume (other_data[23] == down_data[23] || !down_data[24]);
      assume ({u_design.entry_slot, u_design.entry_core, u_design.entry_event}
              == {u_mutant.entry_slot, u_mutant.entry_core, u_mutant.entry_event});
    end
  end

  // every output
  always_comb begin
    if (!first) begin
      assert (mutant_down_credit == design_down_credit);
      assert (mutant_walk_valid == design_walk_valid);
      assert (mutant_walk_core == design_walk_core);
      assert (mutant_walk_event == design_walk_event);
      assert (mutant_slot_drained == design_slot_drained);
      assert (mutant_pool_overflow == design_pool_overflow);
    end
  end

  // Lemmas for the induction: the copies differ at most in the slot of a FIFO
  // item or an entry without an entry valid, and in the parity bit of the
  // word behind it; every other register and latch agrees.
`ifndef PORTS_ONLY
  // The formal flow turns each gate's latch and AND into a flop that samples
  // the enable at the rising edge, apart from the latch that open_q names, so
  // the gated clocks themselves are compared.
  `define SAME_GATE(GATE) assert (u_design.GATE.gated_clk == u_mutant.GATE.gated_clk);

  for (genvar b = 0; b < 2; b++) begin : g_bank_lemma
    always_comb begin
      if (!first) begin
        assert (u_design.g_bank[b].u_bank.u_sram.u_macro.A_DOUT == u_mutant.g_bank[b].u_bank.u_sram.u_macro.A_DOUT);
        assert (u_design.g_bank[b].u_bank.capture == u_mutant.g_bank[b].u_bank.capture);
        assert ({u_design.g_bank[b].u_bank.free_head, u_design.g_bank[b].u_bank.free_tail,
                 u_design.g_bank[b].u_bank.prefetch_word, u_design.g_bank[b].u_bank.return_word}
                == {u_mutant.g_bank[b].u_bank.free_head, u_mutant.g_bank[b].u_bank.free_tail,
                    u_mutant.g_bank[b].u_bank.prefetch_word, u_mutant.g_bank[b].u_bank.return_word});
        assert (u_design.g_bank[b].u_bank.recycle == u_mutant.g_bank[b].u_bank.recycle);
        assert ({u_design.g_bank[b].u_bank.park_core, u_design.g_bank[b].u_bank.park_event,
                 u_design.g_bank[b].u_bank.park_next, u_design.g_bank[b].u_bank.park_last}
                == {u_mutant.g_bank[b].u_bank.park_core, u_mutant.g_bank[b].u_bank.park_event,
                    u_mutant.g_bank[b].u_bank.park_next, u_mutant.g_bank[b].u_bank.park_last});
        assert ({u_design.g_bank[b].u_bank.walk_read_1, u_design.g_bank[b].u_bank.walk_read_2,
                 u_design.g_bank[b].u_bank.pop_read_1, u_design.g_bank[b].u_bank.pop_read_2,
                 u_design.g_bank[b].u_bank.walk_word, u_design.g_bank[b].u_bank.walk_last,
                 u_design.g_bank[b].u_bank.start_pending, u_design.g_bank[b].u_bank.active,
                 u_design.g_bank[b].u_bank.hold_valid, u_design.g_bank[b].u_bank.hold_core,
                 u_design.g_bank[b].u_bank.hold_event, u_design.g_bank[b].u_bank.park_valid,
                 u_design.g_bank[b].u_bank.fresh_count, u_design.g_bank[b].u_bank.prefetch_valid,
                 u_design.g_bank[b].u_bank.free_empty, u_design.g_bank[b].u_bank.return_valid,
                 u_design.g_bank[b].u_bank.recycle_read_pointer, u_design.g_bank[b].u_bank.recycle_write_pointer,
                 u_design.g_bank[b].u_bank.recycle_count}
                == {u_mutant.g_bank[b].u_bank.walk_read_1, u_mutant.g_bank[b].u_bank.walk_read_2,
                    u_mutant.g_bank[b].u_bank.pop_read_1, u_mutant.g_bank[b].u_bank.pop_read_2,
                    u_mutant.g_bank[b].u_bank.walk_word, u_mutant.g_bank[b].u_bank.walk_last,
                    u_mutant.g_bank[b].u_bank.start_pending, u_mutant.g_bank[b].u_bank.active,
                    u_mutant.g_bank[b].u_bank.hold_valid, u_mutant.g_bank[b].u_bank.hold_core,
                    u_mutant.g_bank[b].u_bank.hold_event, u_mutant.g_bank[b].u_bank.park_valid,
                    u_mutant.g_bank[b].u_bank.fresh_count, u_mutant.g_bank[b].u_bank.prefetch_valid,
                    u_mutant.g_bank[b].u_bank.free_empty, u_mutant.g_bank[b].u_bank.return_valid,
                    u_mutant.g_bank[b].u_bank.recycle_read_pointer, u_mutant.g_bank[b].u_bank.recycle_write_pointer,
                    u_mutant.g_bank[b].u_bank.recycle_count});
      end
    end

    always_comb begin
      if (!first) begin
        `SAME_GATE(g_bank[b].u_bank.u_sram_gate)
        `SAME_GATE(g_bank[b].u_bank.u_capture_gate)
        `SAME_GATE(g_bank[b].u_bank.u_walk_gate)
        `SAME_GATE(g_bank[b].u_bank.u_hold_gate)
        `SAME_GATE(g_bank[b].u_bank.u_park_gate)
        `SAME_GATE(g_bank[b].u_bank.u_fresh_gate)
        `SAME_GATE(g_bank[b].u_bank.u_free_head_gate)
        `SAME_GATE(g_bank[b].u_bank.u_free_tail_gate)
        `SAME_GATE(g_bank[b].u_bank.u_prefetch_gate)
        `SAME_GATE(g_bank[b].u_bank.u_return_gate)
        `SAME_GATE(g_bank[b].u_bank.u_recycle_pointer_gate)
        `SAME_GATE(g_bank_table[b].u_empty_gate)
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_recycle
      always_comb begin
        if (!first) begin
          `SAME_GATE(g_bank[b].u_bank.g_recycle[i].u_gate)
        end
      end
    end

    for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
      always_comb begin
        if (!first) begin
          assert (u_design.g_bank_table[b].g_slot[s].head_q == u_mutant.g_bank_table[b].g_slot[s].head_q);
          assert (u_design.g_bank_table[b].g_slot[s].tail_q == u_mutant.g_bank_table[b].g_slot[s].tail_q);
          `SAME_GATE(g_bank_table[b].g_slot[s].u_head_gate)
          `SAME_GATE(g_bank_table[b].g_slot[s].u_tail_gate)
        end
      end
    end
  end

  localparam int ITEM_BITS = SLOT_BITS + 20;

  for (genvar i = 0; i < DOWN_CREDITS; i++) begin : g_fifo_lemma
    always_comb begin
      if (!first) begin
        assert (u_design.g_fifo[i].item_q[ITEM_BITS-1 -: 2] == u_mutant.g_fifo[i].item_q[ITEM_BITS-1 -: 2]);
        assert (u_design.g_fifo[i].item_q[17:0] == u_mutant.g_fifo[i].item_q[17:0]);
        assert (!u_design.g_fifo[i].item_q[ITEM_BITS-2]
                || u_design.g_fifo[i].item_q[18 +: SLOT_BITS] == u_mutant.g_fifo[i].item_q[18 +: SLOT_BITS]);
        `SAME_GATE(g_fifo[i].u_gate)
      end
    end
  end

  always_comb begin
    if (!first) begin
      assert (u_design.store_busy == u_mutant.store_busy);
      `SAME_GATE(u_store_gate)
      `SAME_GATE(u_down_data_gate)
      `SAME_GATE(u_fifo_pointer_gate)
      `SAME_GATE(u_entry_gate)
      `SAME_GATE(u_toggle_gate)
      assert (u_design.down_valid_q == u_mutant.down_valid_q);
      assert ({u_design.down_data_q[25:24], u_design.down_data_q[22:0]}
              == {u_mutant.down_data_q[25:24], u_mutant.down_data_q[22:0]});
      assert (!u_design.down_data_q[24] || u_design.down_data_q[23] == u_mutant.down_data_q[23]);
      assert ({other_data[31:24], other_data[22:0]} == {down_data[31:24], down_data[22:0]});
      assert (other_data[23] == down_data[23] || !down_data[24]);
      assert ({u_design.down_credit, u_design.pool_overflow, u_design.fifo_read_pointer,
               u_design.fifo_write_pointer, u_design.fifo_count, u_design.entry_valid}
              == {u_mutant.down_credit, u_mutant.pool_overflow, u_mutant.fifo_read_pointer,
                  u_mutant.fifo_write_pointer, u_mutant.fifo_count, u_mutant.entry_valid});
      assert (!u_design.entry_valid || u_design.entry_slot == u_mutant.entry_slot);
      assert ({u_design.entry_core, u_design.entry_event} == {u_mutant.entry_core, u_mutant.entry_event});
      assert (u_design.empty == u_mutant.empty);
      assert (u_design.toggle == u_mutant.toggle);
      assert ({u_design.walk_open, u_design.walk_started, u_design.push_valid, u_design.push_core,
               u_design.prefer_b, u_design.slot_drained}
              == {u_mutant.walk_open, u_mutant.walk_started, u_mutant.push_valid, u_mutant.push_core,
                  u_mutant.prefer_b, u_mutant.slot_drained});
      assert ($countones(u_design.entry_slot) == 1 || !u_design.entry_valid);
      assert (u_design.fifo_write_pointer == u_design.fifo_read_pointer + 3'(u_design.fifo_count));
    end
  end
`endif

endmodule

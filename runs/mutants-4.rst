mutants-4: further mutant draws of the fixed top
================================================

The sign-off's mutant item of ``spike_router_fix`` with seeds 9 to 16
(``signoff run signoff/spike_router_fix.toml --only mutants --seed N``, three
jobs each), on the changed RTL and testbench of commit ``7836e6f``, in the
working copy beside run ``signoff-3``; the testbench's later change of its
reset start (commit ``5f6b9fe``) was not in them. The aim was a draw with a mutant on the changed lines
(``fanout_lookup.sv`` lines 215 to 219, 226 and 237 and ``register_port.sv``
lines 40 and 390 of the changed RTL). None of the eight draws put one there,
nor did the default draw or seeds 2 to 8 before; the changed lines stay
covered by ``make fix-bench-parts-bad`` instead.

.. list-table::
   :header-rows: 1

   * - Seed
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - 9
     - 86.7% (26 of 30)
     - 100.0% (20 of 20)
     - pass
   * - 10
     - 86.7% (26 of 30)
     - 95.0% (19 of 20)
     - pass
   * - 11
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - 12
     - 83.3% (25 of 30)
     - 85.0% (17 of 20)
     - fail
   * - 13
     - 86.7% (26 of 30)
     - 95.0% (19 of 20)
     - pass
   * - 14
     - 90.0% (27 of 30)
     - 90.0% (18 of 20)
     - pass
   * - 15
     - 96.7% (29 of 30)
     - 85.0% (17 of 20)
     - pass
   * - 16
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass

Seed 12 misses the bar of all mutants: 25 of 30 caught. Its survivors, and
those of the other seeds, have no test or proof yet; they are listed here as
found and are open. Many lie in the quadrant's slot store and pool bank,
which the top's bench reaches only through the quadrants, and others are a
register that is never reset or a table SRAM's write enable stuck.

- seed 9, all: ``row_sequencer.sv:131: u_row_sequencer.flush stuck at 1 in 'issue_row || flush', in the logic of u_row_sequencer.row_valid``
- seed 9, all: ``tick_barrier.sv:41: u_tick_barrier.tick_count[24] stuck at 0 in 'tick_count + 32'd1', in the logic of u_tick_barrier.tick_count (Yosys's $add, pin A, bit 24 of 32)``
- seed 9, all: ``sram_512x64.sv:14: u_fanout_lookup.u_table_0.write stuck at 0 in '~write', in the logic of u_fanout_lookup.u_table_0.read_data``
- seed 9, all: ``source_lookup.sv:151: u_source_lookup.read_issued is never reset``
- seed 10, all: ``register_port.sv:183: u_register_port.access_addr[14] stuck at 0 in 'access_addr[15:10] == 6'b000000', in the logic of u_register_port.source_hit (Yosys's $logic_not, pin A, bit 4 of 6)``
- seed 10, all: ``slot_store.sv:99: u_quadrant_sw.u_slot_store.pool_overflow is never reset``
- seed 10, all: ``secded_decode_32.sv:40: u_source_lookup.u_decode.parity_error stuck at 1 in 'parity_error && syndrome == 5'(data_position(k))', in the logic of u_source_lookup.u_decode.data``
- seed 10, all: ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_0.read_data``
- seed 10, control: ``pool_bank.sv:234: u_quadrant_se.u_slot_store.g_bank[0].u_bank.fresh_count[9] stuck at 1 in 'write_enable && !recycle_filled && !fresh_left', in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.take_prefetch``
- seed 11, all: ``slot_store.sv:249: u_quadrant_se.u_slot_store.toggle is never reset``
- seed 11, all: ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_1.read_data``
- seed 11, control: ``slot_store.sv:181: u_quadrant_sw.u_slot_store.g_bank[0].u_bank.word_exists stuck at 0 in '!word_exists[0]', in the logic of u_quadrant_sw.u_slot_store.entry_drop``
- seed 12, all: ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_ne.u_slot_store.g_bank_table[1].g_slot[31].u_tail_gate.u_cell``
- seed 12, all: ``register_port.sv:93: u_register_port.reg_ack stuck at 0 in 'reg_ack <= 1'b0;', in the logic of u_register_port.reg_ack``
- seed 12, all: ``sram_512x64.sv:10: '~write' stuck at 1 at pin A_REN of u_fanout_lookup.u_table_1.u_macro``
- seed 12, all: ``slot_store.sv:181: '!word_exists[0]' stuck at 0, in the logic of u_quadrant_ne.u_slot_store.entry_drop``
- seed 12, all: ``slot_store.sv:181: 'entry_valid && !word_exists[0]' stuck at 1 in 'entry_valid && !word_exists[0] && !word_exists[1]', in the logic of u_quadrant_ne.u_slot_store.entry_drop``
- seed 12, control: ``pool_bank.sv:205: 'walk_read_2 && hold_valid' stuck at 1 as the condition of 'if (walk_read_2 && hold_valid) begin', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.park_next``
- seed 12, control: ``pool_bank.sv:250: u_quadrant_se.u_slot_store.g_bank[1].u_bank.free_empty stuck at 0 in '!free_empty', in the logic of u_quadrant_se.u_slot_store.g_bank[1].u_bank.pop``
- seed 12, control: ``pool_bank.sv:249: '!pop_read_1' stuck at 1 in 'assign pop = !walk_read && !write_enable && !push && !prefetch_valid && !fresh_left', in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.pop``
- seed 13, all: ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_nw.u_slot_store.g_bank_table[0].g_slot[8].u_tail_gate.u_cell``
- seed 13, all: ``quadrant_barrier.sv:53: u_quadrant_sw.u_quadrant_barrier.advance_pin is never reset``
- seed 13, all: ``reset_sync.sv:17: u_core_reset_sync.test_mode stuck at 0 as the condition of 'test_mode ? rst_in_n : hold', in the logic of u_reg_reset_sync.rst_out_n``
- seed 13, all: ``slot_store.sv:181: 'entry_valid && !word_exists[0]' stuck at 1 in 'entry_valid && !word_exists[0] && !word_exists[1]', in the logic of u_quadrant_nw.u_slot_store.entry_drop``
- seed 13, control: ``slot_store.sv:180: '!entry_bank' stuck at 1, in the logic of u_quadrant_se.u_slot_store.entry_target``
- seed 14, all: ``register_port.sv:348: u_register_port.counter[125] stuck at 0 (Yosys's $aldff, pin Q, bit 13 of 16)``
- seed 14, all: ``register_port.sv:351: u_register_port.register_index[3] stuck at 1 in 'register_index == ADDRESS', in the logic of u_register_port.counter (Yosys's $eq, pin A, bit 3 of 5)``
- seed 14, all: ``register_port.sv:280: u_register_port.fanout_req is never reset``
- seed 14, control: ``slot_store.sv:87: u_quadrant_ne.u_slot_store.down_valid_q is never reset``
- seed 14, control: ``pool_bank.sv:249: u_quadrant_sw.u_slot_store.g_bank[0].u_bank.push stuck at 0 in '!push', in the logic of u_quadrant_sw.u_slot_store.g_bank[0].u_bank.pop``
- seed 15, all: ``fanout_lookup.sv:191: u_fanout_lookup.corrected is never reset``
- seed 15, control: ``slot_store.sv:181: u_quadrant_ne.u_slot_store.entry_valid stuck at 0 in 'entry_valid && !word_exists[0]', in the logic of u_quadrant_ne.u_slot_store.entry_drop``
- seed 15, control: ``slot_store.sv:321: u_quadrant_ne.u_slot_store.push_valid stuck at 0``
- seed 15, control: ``register_port.sv:92: '!request && idle' stuck at 1, in the logic of u_register_port.reg_ack``
- seed 16, all: ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_0.read_data``
- seed 16, control: ``slot_store.sv:180: u_quadrant_nw.u_slot_store.entry_bank inverted as the condition of 'word_exists[entry_bank]', in the logic of u_quadrant_nw.u_slot_store.entry_target``
- seed 16, control: ``slot_store.sv:181: u_quadrant_ne.u_slot_store.entry_drop stuck at 0``

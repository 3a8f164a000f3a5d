mutants-5: answers to the survivors of seeds 9 to 24
=====================================================

The sign-off's mutant item of ``quadrant`` and ``spike_router_fix`` with seeds
9 to 16 (``signoff run signoff/CONFIG.toml --only mutants --seed N -j 3``, each
in a folder of its own) ran first with the testbench of release 1.1 (commit
``e6b7250``), in a clone of that commit, and left 28 survivors at the quadrant
and 37 at the fixed top; seed 12 of the fixed top caught 25 of 30, under the
bar of 85%. The tests of this release were written from those survivors
alone, in two rounds: the first round's checks (commit ``a207966``) and the
second's (commit ``d6872ce``). Seeds 9 to 16 were then drawn again with the
first round's testbench; seeds 17 to 24 were drawn once with it (record
``mutants-6``), and their survivors were answered in the second round. The
rates are those of the design's own testbench, which binds at a release.

.. list-table:: Seeds 9 to 16, with release 1.1's testbench and with the first round's
   :header-rows: 1

   * - Configuration
     - Seed
     - All, before
     - Control, before
     - Verdict
     - All, after
     - Control, after
     - Verdict
   * - ``quadrant``
     - 9
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 10
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 11
     - 93.3% (28 of 30)
     - 90.0% (18 of 20)
     - pass
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 12
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 13
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 15
     - 93.3% (28 of 30)
     - 85.0% (17 of 20)
     - pass
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 16
     - 96.7% (29 of 30)
     - 70.0% (14 of 20)
     - pass
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 9
     - 86.7% (26 of 30)
     - 100.0% (20 of 20)
     - pass
     - 90.0% (27 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 10
     - 86.7% (26 of 30)
     - 95.0% (19 of 20)
     - pass
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 11
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 12
     - 83.3% (25 of 30)
     - 85.0% (17 of 20)
     - fail
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 13
     - 86.7% (26 of 30)
     - 95.0% (19 of 20)
     - pass
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 14
     - 90.0% (27 of 30)
     - 90.0% (18 of 20)
     - pass
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 15
     - 96.7% (29 of 30)
     - 85.0% (17 of 20)
     - pass
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 16
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass

Pooled over seeds 9 to 16, the quadrant went from 231 to 235 of 240 (96.2% to
97.9%) and from 141 to 152 of 160 in control logic (88.1% to 95.0%); the fixed
top from 216 to 228 of 240 (90.0% to 95.0%) and from 147 to 156 of 160 (91.9%
to 97.5%).

Survivors and their answers
---------------------------

Of the 97 survivors of seeds 9 to 24 (65 and 32), 38 are caught by the
testbench, 14 are proved to change no output with a bad target that must
fail, and one is proved as a property of its unit. 44 are open: 19 change only
behaviour that the Interface chapter leaves free, 11 are believed to change no
output but have no proof, and 14 were not answered in this release. No
mutant is counted as caught by a unit testbench or by the quadrant's extra
bench. Each line gives the configuration, the seed, the mutant's number in
that draw's ``mutants.csv`` and its change as the sign-off printed it.

Caught by the testbench, in the re-drawn seeds 9 to 16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws of seeds 9 to 16 were run again with the testbench of commit
``a207966`` (the first round's checks in). These survivors of the first draw
were caught there; the run that caught each is in that draw's
``mutants.csv``. The checks that catch them:

- ``drain``, pool part: back-to-back entries of delay 1 in every slot of both
  banks, walked in the next tick; ten heavy ticks that pass every pool word
  through the free lists; a fill in which ``POOL_OVERFLOW`` must count exactly
  the entries beyond the 1,024 words and the delivered events must be those of
  the first entries in row order; short test-mode resets while the free lists
  hold words and in mid-flood, after which the count must read 0 (the pool
  bank's free list and prefetch, the slot store's entry drop and target, the
  overflow counter's reset).
- ``barrier``: 40 short test-mode restarts on every step of the tick advance,
  after which the core outputs must be low and the traffic as after a first
  reset (the quadrant barrier's and the ingress's registers without reset,
  the downlink's valid, the walk start).
- ``basics``: every unmapped register range at each address bit reads 0 and a
  write there changes nothing (the register decode).
- ``reset_core``: short test-mode pulses that cut lookups of rows and source
  words with single-bit errors, which must then be counted nowhere (the
  lookups' corrected flags and read state).
- ``reset_reg`` and ``reset_dma``: the register and DMA resets in
  ``test_mode`` (the reset synchronizers' bypass); ``reset_dma`` also drives
  ``RANGE_DROPS`` past bit 13.
- ``overflow``: a counter write clears its own counter alone.
- every run: ``reg_ack`` falls no earlier than the fourth ``reg_clk`` edge
  after the edge that samples ``reg_req`` low.

- ``quadrant`` seed 9, 97: ``rtl/pool_bank.sv:220: u_slot_store.g_bank[1].u_bank.free_empty stuck at 1 in '!free_empty', in the logic of u_slot_store.g_bank[1].u_bank.word_exists``
- ``quadrant`` seed 10, 96: ``rtl/pool_bank.sv:155: u_slot_store.g_bank[1].u_bank.start_pending is never reset``
- ``quadrant`` seed 10, 101: ``rtl/pool_bank.sv:281: u_slot_store.g_bank[1].u_bank.take_prefetch stuck at 1 as the condition of 'prefetch_valid <= 1'b0;', in the logic of u_slot_store.g_bank[1].u_bank.prefetch_valid``
- ``quadrant`` seed 10, 20: ``rtl/quadrant_barrier.sv:53: u_quadrant_barrier.core_tick is never reset``
- ``quadrant`` seed 11, 96: ``rtl/pool_bank.sv:205: 'walk_read_2 && hold_valid' stuck at 1 as the condition of 'if (walk_read_2 && hold_valid) begin', in the logic of u_slot_store.g_bank[1].u_bank.park_core``
- ``quadrant`` seed 11, 25: ``rtl/slot_store.sv:99: u_slot_store.pool_overflow is never reset``
- ``quadrant`` seed 12, 5: ``rtl/quadrant_barrier.sv:53: u_quadrant_barrier.advance_pin is never reset``
- ``quadrant`` seed 12, 109: ``rtl/slot_store.sv:99: u_slot_store.pool_overflow is never reset``
- ``quadrant`` seed 12, 93: ``rtl/spike_ingress.sv:168: u_spike_ingress.last_core[1] inverted in 'last_core <= pick;', in the logic of u_spike_ingress.last_core (Yosys's $mux, pin A, bit 1 of 2)``
- ``quadrant`` seed 15, 93: ``rtl/slot_store.sv:180: '!entry_bank' stuck at 1, in the logic of u_slot_store.entry_target``
- ``quadrant`` seed 15, 13: ``rtl/slot_store.sv:99: u_slot_store.pool_overflow is never reset``
- ``quadrant`` seed 16, 96: ``rtl/pool_bank.sv:155: u_slot_store.g_bank[1].u_bank.start_pending is never reset``
- ``quadrant`` seed 16, 90: ``rtl/pool_bank.sv:234: u_slot_store.g_bank[0].u_bank.recycle_filled stuck at 0 in '!recycle_filled', in the logic of u_slot_store.g_bank[0].u_bank.take_prefetch``
- ``quadrant`` seed 16, 98: ``rtl/pool_bank.sv:254: u_slot_store.g_bank[1].u_bank.free_empty is never reset``
- ``quadrant`` seed 16, 95: ``rtl/spike_ingress.sv:168: u_spike_ingress.last_core[0] stuck at 1 in 'last_core <= pick;', in the logic of u_spike_ingress.last_core (Yosys's $mux, pin A, bit 0 of 2)``
- ``spike_router_fix`` seed 9, 26: ``source_lookup.sv:151: u_source_lookup.read_issued is never reset``
- ``spike_router_fix`` seed 10, 1: ``register_port.sv:183: u_register_port.access_addr[14] stuck at 0 in 'access_addr[15:10] == 6'b000000', in the logic of u_register_port.source_hit (Yosys's $logic_not, pin A, bit 4 of 6)``
- ``spike_router_fix`` seed 10, 2: ``slot_store.sv:99: u_quadrant_sw.u_slot_store.pool_overflow is never reset``
- ``spike_router_fix`` seed 11, 103: ``slot_store.sv:181: u_quadrant_sw.u_slot_store.g_bank[0].u_bank.word_exists stuck at 0 in '!word_exists[0]', in the logic of u_quadrant_sw.u_slot_store.entry_drop``
- ``spike_router_fix`` seed 12, 90: ``pool_bank.sv:205: 'walk_read_2 && hold_valid' stuck at 1 as the condition of 'if (walk_read_2 && hold_valid) begin', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.park_next``
- ``spike_router_fix`` seed 12, 95: ``pool_bank.sv:250: u_quadrant_se.u_slot_store.g_bank[1].u_bank.free_empty stuck at 0 in '!free_empty', in the logic of u_quadrant_se.u_slot_store.g_bank[1].u_bank.pop``
- ``spike_router_fix`` seed 12, 18: ``register_port.sv:93: u_register_port.reg_ack stuck at 0 in 'reg_ack <= 1'b0;', in the logic of u_register_port.reg_ack``
- ``spike_router_fix`` seed 12, 25: ``slot_store.sv:181: '!word_exists[0]' stuck at 0, in the logic of u_quadrant_ne.u_slot_store.entry_drop``
- ``spike_router_fix`` seed 12, 30: ``slot_store.sv:181: 'entry_valid && !word_exists[0]' stuck at 1 in 'entry_valid && !word_exists[0] && !word_exists[1]', in the logic of u_quadrant_ne.u_slot_store.entry_drop``
- ``spike_router_fix`` seed 13, 13: ``quadrant_barrier.sv:53: u_quadrant_sw.u_quadrant_barrier.advance_pin is never reset``
- ``spike_router_fix`` seed 13, 14: ``reset_sync.sv:17: u_core_reset_sync.test_mode stuck at 0 as the condition of 'test_mode ? rst_in_n : hold', in the logic of u_reg_reset_sync.rst_out_n``
- ``spike_router_fix`` seed 13, 106: ``slot_store.sv:180: '!entry_bank' stuck at 1, in the logic of u_quadrant_se.u_slot_store.entry_target``
- ``spike_router_fix`` seed 13, 26: ``slot_store.sv:181: 'entry_valid && !word_exists[0]' stuck at 1 in 'entry_valid && !word_exists[0] && !word_exists[1]', in the logic of u_quadrant_nw.u_slot_store.entry_drop``
- ``spike_router_fix`` seed 14, 4: ``register_port.sv:348: u_register_port.counter[125] stuck at 0 (Yosys's $aldff, pin Q, bit 13 of 16)``
- ``spike_router_fix`` seed 14, 28: ``register_port.sv:351: u_register_port.register_index[3] stuck at 1 in 'register_index == ADDRESS', in the logic of u_register_port.counter (Yosys's $eq, pin A, bit 3 of 5)``
- ``spike_router_fix`` seed 14, 92: ``slot_store.sv:87: u_quadrant_ne.u_slot_store.down_valid_q is never reset``
- ``spike_router_fix`` seed 15, 10: ``fanout_lookup.sv:191: u_fanout_lookup.corrected is never reset``
- ``spike_router_fix`` seed 15, 98: ``register_port.sv:92: '!request && idle' stuck at 1, in the logic of u_register_port.reg_ack``
- ``spike_router_fix`` seed 15, 94: ``slot_store.sv:181: u_quadrant_ne.u_slot_store.entry_valid stuck at 0 in 'entry_valid && !word_exists[0]', in the logic of u_quadrant_ne.u_slot_store.entry_drop``
- ``spike_router_fix`` seed 16, 93: ``slot_store.sv:180: u_quadrant_nw.u_slot_store.entry_bank inverted as the condition of 'word_exists[entry_bank]', in the logic of u_quadrant_nw.u_slot_store.entry_target``
- ``spike_router_fix`` seed 16, 95: ``slot_store.sv:181: u_quadrant_ne.u_slot_store.entry_drop stuck at 0``

Caught by the testbench's second round, on the rebuilt mutant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Caught by the checks of commit ``d6872ce`` on a rebuild of the draw's
mutated design with that testbench; the draws were not run again with it.
``barrier`` ends with 36 ticks of egress holds in which every core's FIFO holds
every depth from 1 to 6 (q9 109, ``core 3 took event 31d0 in
tick 17, not expected at all``), and every run checks the turn rule that the
Interface chapter now states for the ingress (q11 2, ``reset_dma``: ``core 0
had 13 spikes accepted while a spike of core 1 waited``).

- ``quadrant`` seed 9, 109: ``rtl/event_egress.sv:50: u_event_egress.push[3] stuck at 1 in 'push[c] && write_pointer == 2'(e)', in the logic of u_event_egress.g_core[3].g_entry[2].u_entry_gate.enable``
- ``quadrant`` seed 11, 2: ``rtl/spike_ingress.sv:168: bit 0 of the value after 'last_core <= pick;' inverted, in the logic of u_spike_ingress.last_core (Yosys's $mux, pin Y, bit 0 of 2)``

Proved to change no output, with a bad target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each has a target in ``make mutant-proofs`` and a bad target in ``make
mutant-proofs-bad`` that edits the same gate or register so that an output
changes, which fails (Project checks chapter, Proofs of mutant survivors).
The table read enables (``mutant-proof-table_0_read``, ``table_1_read``) rest on
the register port's table timing, which is argued from the RTL and not proved;
the downlink FIFO gate's proof rests on the distributor's credits, also
argued.

- ``spike_router_fix`` seed 9, 19: ``sram_512x64.sv:14: u_fanout_lookup.u_table_0.write stuck at 0 in '~write', in the logic of u_fanout_lookup.u_table_0.read_data``
- ``spike_router_fix`` seed 10, 21: ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_0.read_data``
- ``spike_router_fix`` seed 16, 19: ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_0.read_data``
- ``spike_router_fix`` seed 11, 18: ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_1.read_data``
- ``spike_router_fix`` seed 12, 21: ``sram_512x64.sv:10: '~write' stuck at 1 at pin A_REN of u_fanout_lookup.u_table_1.u_macro``
- ``spike_router_fix`` seed 10, 101: ``pool_bank.sv:234: u_quadrant_se.u_slot_store.g_bank[0].u_bank.fresh_count[9] stuck at 1 in 'write_enable && !recycle_filled && !fresh_left', in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.take_prefetch``
- ``spike_router_fix`` seed 12, 101: ``pool_bank.sv:249: '!pop_read_1' stuck at 1 in 'assign pop = !walk_read && !write_enable && !push && !prefetch_valid && !fresh_left', in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.pop``
- ``spike_router_fix`` seed 14, 108: ``pool_bank.sv:249: u_quadrant_sw.u_slot_store.g_bank[0].u_bank.push stuck at 0 in '!push', in the logic of u_quadrant_sw.u_slot_store.g_bank[0].u_bank.pop``
- ``quadrant`` seed 16, 107: ``rtl/pool_bank.sv:145: u_slot_store.g_bank[0].u_bank.walk_last is never reset``
- ``quadrant`` seed 11, 90: ``rtl/pool_bank.sv:130: '!walk_read_2' stuck at 1, in the logic of u_slot_store.g_bank[1].u_bank.head_read``
- ``quadrant`` seed 15, 107: ``rtl/pool_bank.sv:130: '!walk_read_2' stuck at 1 in '!walk_read_2 && !resume', in the logic of u_slot_store.g_bank[1].u_bank.head_read``
- ``spike_router_fix`` seed 12, 11: ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_ne.u_slot_store.g_bank_table[1].g_slot[31].u_tail_gate.u_cell``
- ``spike_router_fix`` seed 13, 11: ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_nw.u_slot_store.g_bank_table[0].g_slot[8].u_tail_gate.u_cell``
- ``quadrant`` seed 14, 5: ``rtl/clock_gate.sv:8: u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_slot_store.g_fifo[6].u_gate.u_cell``

Proved as a property of the unit, not caught
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mutant-proof-tick_count``: ``TICK_COUNT`` holds or steps by exactly one with
``tick_advance`` from any state, through every carry; copies that cut the carry
into bit 24 and stick the bit fail. The record calls it proved, not caught:
the bench cannot reach 2^24 ticks.

- ``spike_router_fix`` seed 9, 16: ``tick_barrier.sv:41: u_tick_barrier.tick_count[24] stuck at 0 in 'tick_count + 32'd1', in the logic of u_tick_barrier.tick_count (Yosys's $add, pin A, bit 24 of 32)``

Open: changes only what the Interface chapter leaves free (no check written)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These change which pool bank an entry takes, the order of a tick's events
at a core or between cores, a marker or spike a cycle later, a FIFO's room
(latency only), ``reg_rdata`` while ``reg_ack`` is low, or the latency of a
register access after a short test-mode reset. The Interface chapter leaves
each of these free, and no check was written. They are survivors, listed here
as open; none has a proof.

- ``quadrant`` seed 9, 32: ``rtl/slot_store.sv:249: u_slot_store.toggle is never reset``
- ``spike_router_fix`` seed 11, 3: ``slot_store.sv:249: u_quadrant_se.u_slot_store.toggle is never reset``
- ``quadrant`` seed 16, 17: ``rtl/slot_store.sv:321: u_slot_store.prefer_b stuck at 0``
- ``quadrant`` seed 16, 99: ``rtl/pool_bank.sv:130: u_slot_store.g_bank[1].u_bank.start_allowed stuck at 1 in '!walk_read_2 && !resume && start_pending && start_allowed', in the logic of u_slot_store.g_bank[1].u_bank.head_read``
- ``spike_router_fix`` seed 15, 96: ``slot_store.sv:321: u_quadrant_ne.u_slot_store.push_valid stuck at 0``
- ``quadrant`` seed 15, 25: ``rtl/spike_ingress.sv:144: u_spike_ingress.old_left inverted in 'marker_owed & old_left', in the logic of u_spike_ingress.eligible``
- ``spike_router_fix`` seed 9, 10: ``row_sequencer.sv:131: u_row_sequencer.flush stuck at 1 in 'issue_row || flush', in the logic of u_row_sequencer.row_valid``
- ``spike_router_fix`` seed 14, 29: ``register_port.sv:280: u_register_port.fanout_req is never reset``
- ``quadrant`` seed 24, 101: ``rtl/slot_store.sv:330: u_slot_store.prefer_b inverted in 'prefer_b <= hold_release[0];', in the logic of u_slot_store.prefer_b``
- ``spike_router_fix`` seed 18, 2: ``slot_store.sv:321: u_quadrant_nw.u_slot_store.prefer_b stuck at 0``
- ``spike_router_fix`` seed 17, 26: ``slot_store.sv:321: u_quadrant_se.u_slot_store.push_valid stuck at 0``
- ``spike_router_fix`` seed 24, 97: ``slot_store.sv:312: 'push_core == hold_core[b]' stuck at 0, in the logic of u_quadrant_nw.u_slot_store.hold_ok``
- ``quadrant`` seed 18, 10: ``rtl/spike_ingress.sv:132: 'pin_parity != tick_parity' stuck at 1 in 'pin_valid & (pin_parity != tick_parity)', in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 19, 14: ``rtl/spike_ingress.sv:132: 'pin_parity != tick_parity' stuck at 1, in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 23, 27: ``rtl/spike_ingress.sv:144: 'marker_owed & old_left' stuck at 0 as the condition of '(marker_owed & old_left) ? head_old[c] : head_valid[c]', in the logic of u_spike_ingress.eligible``
- ``quadrant`` seed 20, 28: ``rtl/event_egress.sv:91: u_event_egress.push[0] inverted in 'count + 3'(push[c])', in the logic of u_event_egress.g_core[0].room``
- ``quadrant`` seed 24, 9: ``rtl/spike_ingress.sv:128: u_spike_ingress.g_core[2].pin_valid stuck at 1 in 'count + 3'(pin_valid)', in the logic of u_spike_ingress.g_core[2].ready``
- ``spike_router_fix`` seed 19, 7: ``register_port.sv:107: 'request && done_sync' stuck at 1, in the logic of u_register_port.reg_rdata``
- ``spike_router_fix`` seed 23, 93: ``register_port.sv:108: 'request && done_sync && !reg_ack' stuck at 1 as the condition of 'reg_rdata <= read_data;', in the logic of u_register_port.reg_rdata``

Open: believed to change no output, no proof yet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reasoning says that each changes no output (a word already uncorrectable,
a free-list head read only when the list is non-empty, a return word that is
consumed before the walk word moves, a read during a write that nothing uses,
a register reloaded before use), but no proof was made in this release.

- ``quadrant`` seed 13, 92: ``rtl/pool_bank.sv:267: u_slot_store.g_bank[1].u_bank.free_empty stuck at 0 in '!free_empty', in the logic of u_slot_store.g_bank[1].u_bank.free_head``
- ``spike_router_fix`` seed 10, 13: ``secded_decode_32.sv:40: u_source_lookup.u_decode.parity_error stuck at 1 in 'parity_error && syndrome == 5'(data_position(k))', in the logic of u_source_lookup.u_decode.data``
- ``quadrant`` seed 14, 96: ``rtl/pool_bank.sv:310: u_slot_store.g_bank[1].u_bank.freed_to_return stuck at 1 as the condition of 'return_word <= walk_word;', in the logic of u_slot_store.g_bank[1].u_bank.return_word``
- ``quadrant`` seed 15, 96: ``rtl/pool_bank.sv:310: u_slot_store.g_bank[1].u_bank.freed_to_return stuck at 1 as the condition of 'return_word <= walk_word;', in the logic of u_slot_store.g_bank[1].u_bank.return_word``
- ``quadrant`` seed 21, 100: ``rtl/pool_bank.sv:113: u_slot_store.g_bank[0].u_bank.pop_read_1 is never reset``
- ``spike_router_fix`` seed 23, 28: ``pool_bank.sv:113: u_quadrant_se.u_slot_store.g_bank[1].u_bank.pop_read_1 is never reset``
- ``spike_router_fix`` seed 19, 93: ``pool_bank.sv:250: u_quadrant_nw.u_slot_store.g_bank[0].u_bank.pop_read_1 stuck at 0 in '!pop_read_1', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.pop``
- ``spike_router_fix`` seed 17, 108: ``pool_bank.sv:267: u_quadrant_sw.u_slot_store.g_bank[1].u_bank.free_empty stuck at 0 in '!free_empty', in the logic of u_quadrant_sw.u_slot_store.g_bank[1].u_bank.free_head``
- ``spike_router_fix`` seed 19, 15: ``sram_512x32.sv:14: '~write' stuck at 1, in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.u_sram.read_data``
- ``spike_router_fix`` seed 22, 5: ``quadrant_barrier.sv:53: u_quadrant_nw.u_quadrant_barrier.slot_index is never reset``
- ``spike_router_fix`` seed 17, 8: ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_ingress_arbiter.g_link[1].g_entry[0].u_gate.u_cell``

Open: not answered
~~~~~~~~~~~~~~~~~~

Not answered in this release. Two (``spike_router_fix`` seed 19, 10 and seed
20, 104) are the same faults as q9 109 and q11 2 in another quadrant and are
expected to be caught by the same checks, but were not rebuilt.

- ``spike_router_fix`` seed 19, 10: ``event_egress.sv:50: u_quadrant_se.u_event_egress.push[1] stuck at 1 in 'push[c] && write_pointer == 2'(e)', in the logic of u_quadrant_se.u_event_egress.g_core[1].g_entry[2].u_entry_gate.enable``
- ``spike_router_fix`` seed 20, 104: ``spike_ingress.sv:168: bit 1 of the value after 'last_core <= pick;' stuck at 0, in the logic of u_quadrant_se.u_spike_ingress.last_core (Yosys's $mux, pin Y, bit 1 of 2)``
- ``quadrant`` seed 17, 97: ``rtl/spike_ingress.sv:168: u_spike_ingress.spike_send stuck at 1 as the condition of 'last_core <= pick;', in the logic of u_spike_ingress.last_core``
- ``spike_router_fix`` seed 22, 92: ``pool_bank.sv:205: 'walk_read_2 && hold_valid' stuck at 1 as the condition of 'if (walk_read_2 && hold_valid) begin', in the logic of u_quadrant_se.u_slot_store.g_bank[1].u_bank.park_core``
- ``spike_router_fix`` seed 17, 11: ``fanout_lookup.sv:191: u_fanout_lookup.check_good is never reset``
- ``spike_router_fix`` seed 19, 97: ``entry_distributor.sv:113: u_entry_distributor.marker_hit stuck at 1 as the condition of 'tick_parity <= !tick_parity;', in the logic of u_entry_distributor.tick_parity``
- ``spike_router_fix`` seed 19, 98: ``register_port.sv:351: u_register_port.register_write inverted in 'register_write && register_index == ADDRESS', in the logic of u_register_port.counter``
- ``spike_router_fix`` seed 20, 7: ``register_port.sv:348: u_register_port.counter[127] stuck at 0 (Yosys's $aldff, pin Q, bit 15 of 16)``
- ``spike_router_fix`` seed 21, 30: ``entry_distributor.sv:73: u_entry_distributor.entry0_valid stuck at 1 in 'entry0_valid && entry1_valid', in the logic of u_entry_distributor.pair``
- ``spike_router_fix`` seed 22, 10: ``register_port.sv:68: u_register_port.release_request stuck at 0 as the condition of 'settle <= 2'b11;', in the logic of u_register_port.settle``
- ``spike_router_fix`` seed 23, 8: ``register_port.sv:302: u_register_port.fanout_write inverted``
- ``spike_router_fix`` seed 23, 17: ``secded_decode_64.sv:40: u_fanout_lookup.u_decode.parity_error stuck at 1 in 'parity_error && syndrome == 6'(data_position(k))', in the logic of u_fanout_lookup.u_decode.data``
- ``spike_router_fix`` seed 23, 101: ``register_port.sv:378: 'register_index == 5'h10' stuck at 1, in the logic of u_register_port.perf_cycles``
- ``spike_router_fix`` seed 24, 8: ``entry_distributor.sv:113: '!tick_parity' inverted in 'tick_parity <= !tick_parity;', in the logic of u_entry_distributor.tick_parity``

What was not run
----------------

The draws of seeds 9 to 24 were not run again with the second round's
testbench, so its two catches rest on rebuilt mutants alone. The survivors
left open here were not answered by a check, a proof or a property, so the
release falls short of an answer for every survivor of seeds 9 to 24.

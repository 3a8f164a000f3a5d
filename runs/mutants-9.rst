mutants-9: seeds 9 to 24 drawn again, and the open survivors answered
=====================================================================

The sign-off's mutant item of ``quadrant`` and ``spike_router_fix`` with seeds
9 to 24 (``signoff run signoff/CONFIG.toml --only mutants --seed N -j 3``, each
in a folder of its own, sign-off version 1.6d) ran once each at commit
``8f74faa``, whose RTL and testbench are release 1.2.1's (``008e5e3``). The
records ``mutants-5`` and ``mutants-8`` rest their later catches on mutants
rebuilt from earlier draws; these draws replace that evidence with the
verdicts as drawn. The table gives each draw as it came and is not rewritten.
The rates are those of the design's own testbench, which binds at a release.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - ``quadrant``
     - 9
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 10
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 11
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 12
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 13
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 15
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 16
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 17
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 19
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 21
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 22
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 23
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 24
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 9
     - 86.7% (26 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 10
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 11
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 12
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 13
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 15
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 16
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 17
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 19
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 21
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 22
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 23
     - 90.0% (27 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 24
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass

Every draw passed both bars. Pooled over the sixteen seeds, the quadrant
caught 473 of 480 (98.5%) and 311 of 320 in control logic (97.2%), the fixed
top 457 of 480 (95.2%) and 312 of 320 (97.5%). The draws drew the same
mutants as before: every survivor below is one of the 97 survivors of
``mutants-5``, and the 14 that ``mutants-8`` caught on rebuilt mutants were
caught as drawn.

Survivors and their answers
---------------------------

The draws left 47 survivors. 16 are proved as properties of their units, 29
are proved to change no output with a bad target that must fail, and 2 are
survivors whose earlier catch did not repeat. No survivor is counted as caught
by a unit testbench or the quadrant's extra bench.

Proved as a property of the unit, not caught
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each changes only an order or a choice inside its unit, or a state that every
slot treats alike, which the block's ports show later or not at all. The
Microarchitecture chapter now states each rule that these mutants break, and
``make unit-properties-tick`` and ``make unit-properties-store`` prove the
rules, with copies that carry each survivor's edit and fail at the rule's own
assertion (Project checks chapter, Unit properties). The tick counter's bit 24
is ``mutant-proof-tick_count``, as in ``mutants-5``.

- ``quadrant`` seed 9, 32 (all): ``slot_store.sv:249: u_slot_store.toggle is never reset``
- ``quadrant`` seed 15, 25 (all): ``spike_ingress.sv:144: u_spike_ingress.old_left inverted in 'marker_owed & old_left', in the logic of u_spike_ingress.eligible``
- ``quadrant`` seed 16, 17 (all): ``slot_store.sv:321: u_slot_store.prefer_b stuck at 0``
- ``quadrant`` seed 16, 99 (control): ``pool_bank.sv:130: u_slot_store.g_bank[1].u_bank.start_allowed stuck at 1 in '!walk_read_2 && !resume && start_pending && start_allowed', in the logic of u_slot_store.g_bank[1].u_bank.head_read``
- ``quadrant`` seed 18, 10 (all): ``spike_ingress.sv:132: 'pin_parity != tick_parity' stuck at 1 in 'pin_valid & (pin_parity != tick_parity)', in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 19, 14 (all): ``spike_ingress.sv:132: 'pin_parity != tick_parity' stuck at 1, in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 23, 27 (all): ``spike_ingress.sv:144: 'marker_owed & old_left' stuck at 0 as the condition of '(marker_owed & old_left) ? head_old[c] : head_valid[c]', in the logic of u_spike_ingress.eligible``
- ``quadrant`` seed 24, 101 (control): ``slot_store.sv:330: u_slot_store.prefer_b inverted in 'prefer_b <= hold_release[0];', in the logic of u_slot_store.prefer_b``
- ``spike_router_fix`` seed 9, 10 (all): ``row_sequencer.sv:131: u_row_sequencer.flush stuck at 1 in 'issue_row || flush', in the logic of u_row_sequencer.row_valid``
- ``spike_router_fix`` seed 9, 16 (all): ``tick_barrier.sv:41: u_tick_barrier.tick_count[24] stuck at 0 in 'tick_count + 32'd1', in the logic of u_tick_barrier.tick_count (Yosys's $add, pin A, bit 24 of 32)``
- ``spike_router_fix`` seed 11, 3 (all): ``slot_store.sv:249: u_quadrant_se.u_slot_store.toggle is never reset``
- ``spike_router_fix`` seed 15, 96 (control): ``slot_store.sv:321: u_quadrant_ne.u_slot_store.push_valid stuck at 0``
- ``spike_router_fix`` seed 17, 26 (all): ``slot_store.sv:321: u_quadrant_se.u_slot_store.push_valid stuck at 0``
- ``spike_router_fix`` seed 18, 2 (all): ``slot_store.sv:321: u_quadrant_nw.u_slot_store.prefer_b stuck at 0``
- ``spike_router_fix`` seed 22, 5 (all): ``quadrant_barrier.sv:53: u_quadrant_nw.u_quadrant_barrier.slot_index is never reset``
- ``spike_router_fix`` seed 24, 97 (control): ``slot_store.sv:312: 'push_core == hold_core[b]' stuck at 0, in the logic of u_quadrant_nw.u_slot_store.hold_ok``

The ``push_valid`` and core-match survivors leave the egress safe: the slot
store with the event egress is proved to push no event into a full FIFO on the
design and on both copies (``unit-property-store_egress_room``, ``make
unit-properties-store-free``). The gap between two events for one core that
they remove is not needed by the egress (design review R122-2).

Proved to change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each has its target in ``make mutant-proofs`` and a bad target in ``make
mutant-proofs-bad`` (``mutants-5``, ``mutants-8``). The free list head's proof
(``quadrant`` 92 of seed 13, ``spike_router_fix`` 108 of seed 17) now has a
bad case that fails, at the second pop 22 cycles after reset, and is in
``make mutant-proofs``.

- ``quadrant`` seed 11, 90 (control): ``pool_bank.sv:130: '!walk_read_2' stuck at 1, in the logic of u_slot_store.g_bank[1].u_bank.head_read``
- ``quadrant`` seed 13, 92 (control): ``pool_bank.sv:267: u_slot_store.g_bank[1].u_bank.free_empty stuck at 0 in '!free_empty', in the logic of u_slot_store.g_bank[1].u_bank.free_head``
- ``quadrant`` seed 14, 5 (all): ``clock_gate.sv:8: u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_slot_store.g_fifo[6].u_gate.u_cell``
- ``quadrant`` seed 14, 96 (control): ``pool_bank.sv:310: u_slot_store.g_bank[1].u_bank.freed_to_return stuck at 1 as the condition of 'return_word <= walk_word;', in the logic of u_slot_store.g_bank[1].u_bank.return_word``
- ``quadrant`` seed 15, 96 (control): ``pool_bank.sv:310: u_slot_store.g_bank[1].u_bank.freed_to_return stuck at 1 as the condition of 'return_word <= walk_word;', in the logic of u_slot_store.g_bank[1].u_bank.return_word``
- ``quadrant`` seed 15, 107 (control): ``pool_bank.sv:130: '!walk_read_2' stuck at 1 in '!walk_read_2 && !resume', in the logic of u_slot_store.g_bank[1].u_bank.head_read``
- ``quadrant`` seed 16, 107 (control): ``pool_bank.sv:145: u_slot_store.g_bank[0].u_bank.walk_last is never reset``
- ``quadrant`` seed 21, 100 (control): ``pool_bank.sv:113: u_slot_store.g_bank[0].u_bank.pop_read_1 is never reset``
- ``spike_router_fix`` seed 9, 19 (all): ``sram_512x64.sv:14: u_fanout_lookup.u_table_0.write stuck at 0 in '~write', in the logic of u_fanout_lookup.u_table_0.read_data``
- ``spike_router_fix`` seed 10, 13 (all): ``secded_decode_32.sv:40: u_source_lookup.u_decode.parity_error stuck at 1 in 'parity_error && syndrome == 5'(data_position(k))', in the logic of u_source_lookup.u_decode.data``
- ``spike_router_fix`` seed 10, 21 (all): ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_0.read_data``
- ``spike_router_fix`` seed 10, 101 (control): ``pool_bank.sv:234: u_quadrant_se.u_slot_store.g_bank[0].u_bank.fresh_count[9] stuck at 1 in 'write_enable && !recycle_filled && !fresh_left', in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.take_prefetch``
- ``spike_router_fix`` seed 11, 18 (all): ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_1.read_data``
- ``spike_router_fix`` seed 12, 11 (all): ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_ne.u_slot_store.g_bank_table[1].g_slot[31].u_tail_gate.u_cell``
- ``spike_router_fix`` seed 12, 21 (all): ``sram_512x64.sv:10: '~write' stuck at 1 at pin A_REN of u_fanout_lookup.u_table_1.u_macro``
- ``spike_router_fix`` seed 12, 101 (control): ``pool_bank.sv:249: '!pop_read_1' stuck at 1 in 'assign pop = !walk_read && !write_enable && !push && !prefetch_valid && !fresh_left', in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.pop``
- ``spike_router_fix`` seed 13, 11 (all): ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_nw.u_slot_store.g_bank_table[0].g_slot[8].u_tail_gate.u_cell``
- ``spike_router_fix`` seed 14, 29 (all): ``register_port.sv:280: u_register_port.fanout_req is never reset``
- ``spike_router_fix`` seed 14, 108 (control): ``pool_bank.sv:249: u_quadrant_sw.u_slot_store.g_bank[0].u_bank.push stuck at 0 in '!push', in the logic of u_quadrant_sw.u_slot_store.g_bank[0].u_bank.pop``
- ``spike_router_fix`` seed 16, 19 (all): ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_0.read_data``
- ``spike_router_fix`` seed 17, 8 (all): ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_ingress_arbiter.g_link[1].g_entry[0].u_gate.u_cell``
- ``spike_router_fix`` seed 17, 108 (control): ``pool_bank.sv:267: u_quadrant_sw.u_slot_store.g_bank[1].u_bank.free_empty stuck at 0 in '!free_empty', in the logic of u_quadrant_sw.u_slot_store.g_bank[1].u_bank.free_head``
- ``spike_router_fix`` seed 19, 15 (all): ``sram_512x32.sv:14: '~write' stuck at 1, in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.u_sram.read_data``
- ``spike_router_fix`` seed 19, 93 (control): ``pool_bank.sv:250: u_quadrant_nw.u_slot_store.g_bank[0].u_bank.pop_read_1 stuck at 0 in '!pop_read_1', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.pop``
- ``spike_router_fix`` seed 19, 97 (control): ``entry_distributor.sv:113: u_entry_distributor.marker_hit stuck at 1 as the condition of 'tick_parity <= !tick_parity;', in the logic of u_entry_distributor.tick_parity``
- ``spike_router_fix`` seed 23, 8 (all): ``register_port.sv:302: u_register_port.fanout_write inverted``
- ``spike_router_fix`` seed 23, 17 (all): ``secded_decode_64.sv:40: u_fanout_lookup.u_decode.parity_error stuck at 1 in 'parity_error && syndrome == 6'(data_position(k))', in the logic of u_fanout_lookup.u_decode.data``
- ``spike_router_fix`` seed 23, 28 (all): ``pool_bank.sv:113: u_quadrant_se.u_slot_store.g_bank[1].u_bank.pop_read_1 is never reset``
- ``spike_router_fix`` seed 24, 8 (all): ``entry_distributor.sv:113: '!tick_parity' inverted in 'tick_parity <= !tick_parity;', in the logic of u_entry_distributor.tick_parity``

Earlier catches that did not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``spike_router_fix`` seed 9, 26 (all): ``source_lookup.sv:151: u_source_lookup.read_issued is never reset``
- ``spike_router_fix`` seed 15, 10 (all): ``fanout_lookup.sv:191: u_fanout_lookup.corrected is never reset``

Both are registers of the lookups without their reset. Release 1.2's
``reset_core`` caught them with a short core reset placed 15 cycles after
every core had a spike accepted, a time read from the lookups' internal
timing; the later phases of the testbench moved its traffic, and the pulse
no longer met a lookup whose register was set. The testbench of release 1.2.2
replaces that pulse with a sweep written from the Interface chapter's rule
that a lookup cut by a core reset is counted nowhere: one tick of spikes whose
source words and rows all carry a single-bit error is cut by a short pulse one
cycle later each time, from the first accepted spike until every quadrant has
delivered an event of the next tick (91 pulses), and both correction counters
must read 0 after each. Each survivor was rebuilt from its draw's mutated
design with the new testbench and fails ``reset_core``, as drawn and with
random reset:

- ``spike_router_fix`` 26 of seed 9: ``SOURCE_CORRECTED after a pulse 6
  cycles into the lookups (1005) reads 1, expected 0``
- ``spike_router_fix`` 10 of seed 15: ``FANOUT_CORRECTED after a pulse 14
  cycles into the lookups (1008) reads 1, expected 0``

With no mutant, both rebuilt designs pass. Seeds 9 to 24 drawn again with the
new testbench are below, and both are caught there as drawn.

Seeds 9 to 24 with release 1.2.2's testbench
--------------------------------------------

The same draws ran once more at commit ``b76669a``, release 1.2.2, whose
testbench has the lookup sweep, in folders of their own. The table gives each
draw as it came.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - ``quadrant``
     - 9
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 10
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 11
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 12
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 13
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 15
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 16
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 17
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 19
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 21
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 22
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 23
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 24
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 9
     - 90.0% (27 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 10
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 11
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 12
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 13
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 15
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 16
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 17
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 19
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 21
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 22
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 23
     - 90.0% (27 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 24
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass

Every draw passed both bars. Pooled, the quadrant caught 473 of 480 (98.5%)
and 311 of 320 in control logic (97.2%), the fixed top 459 of 480 (95.6%) and
312 of 320 (97.5%). The quadrant's draws came out as with release 1.2.1's
testbench. At the fixed top, seed 9 caught ``read_issued`` and seed 15
``corrected`` as drawn, and no other verdict changed. The 45 survivors are
those listed above less these two: 16 proved as properties of their units and
29 proved to change no output, so every survivor of seeds 9 to 24 has an
answer.

What was not run
----------------

The judged draw of seeds 25 to 32 (``mutants-7``) was not drawn again, and its
37 survivors stay open with no test written for them.

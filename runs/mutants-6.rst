mutants-6: seeds 17 to 24, drawn once
=====================================

The sign-off's mutant item of ``quadrant`` and ``spike_router_fix`` with
seeds 17 to 24 (``signoff run signoff/CONFIG.toml --only mutants --seed N -j
3``, each in a folder of its own), drawn once, in a clone of commit
``a207966``, after every test written against seeds 9 to 16 (record
``mutants-5``) was in and before any test was written against these seeds.
The table gives each draw's verdict as it came; it is not rewritten. The rates
are those of the design's own testbench, which is what binds at a release.
Answers to the survivors are in ``mutants-5``, with those of seeds 9 to 16.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - ``quadrant``
     - 17
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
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
     - 96.7% (29 of 30)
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
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 17
     - 90.0% (27 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 19
     - 90.0% (27 of 30)
     - 85.0% (17 of 20)
     - pass
   * - ``spike_router_fix``
     - 20
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 21
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 22
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 23
     - 90.0% (27 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 24
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass

Pooled over the eight draws, the quadrant caught 235 of 240 (97.9%) and 157 of
160 in control logic (98.1%), and the fixed top 225 of 240 (93.8%) and 151 of
160 (94.4%). Every draw passed both bars.

Survivors as drawn
------------------

- ``quadrant`` seed 17, 97 (control): ``spike_ingress.sv:168: u_spike_ingress.spike_send stuck at 1 as the condition of 'last_core <= pick;', in the logic of u_spike_ingress.last_core``
- ``quadrant`` seed 18, 10 (all): ``spike_ingress.sv:132: 'pin_parity != tick_parity' stuck at 1 in 'pin_valid & (pin_parity != tick_parity)', in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 19, 14 (all): ``spike_ingress.sv:132: 'pin_parity != tick_parity' stuck at 1, in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 20, 28 (all): ``event_egress.sv:91: u_event_egress.push[0] inverted in 'count + 3'(push[c])', in the logic of u_event_egress.g_core[0].room``
- ``quadrant`` seed 21, 100 (control): ``pool_bank.sv:113: u_slot_store.g_bank[0].u_bank.pop_read_1 is never reset``
- ``quadrant`` seed 23, 27 (all): ``spike_ingress.sv:144: 'marker_owed & old_left' stuck at 0 as the condition of '(marker_owed & old_left) ? head_old[c] : head_valid[c]', in the logic of u_spike_ingress.eligible``
- ``quadrant`` seed 24, 9 (all): ``spike_ingress.sv:128: u_spike_ingress.g_core[2].pin_valid stuck at 1 in 'count + 3'(pin_valid)', in the logic of u_spike_ingress.g_core[2].ready``
- ``quadrant`` seed 24, 101 (control): ``slot_store.sv:330: u_slot_store.prefer_b inverted in 'prefer_b <= hold_release[0];', in the logic of u_slot_store.prefer_b``
- ``spike_router_fix`` seed 17, 8 (all): ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_ingress_arbiter.g_link[1].g_entry[0].u_gate.u_cell``
- ``spike_router_fix`` seed 17, 11 (all): ``fanout_lookup.sv:191: u_fanout_lookup.check_good is never reset``
- ``spike_router_fix`` seed 17, 26 (all): ``slot_store.sv:321: u_quadrant_se.u_slot_store.push_valid stuck at 0``
- ``spike_router_fix`` seed 17, 108 (control): ``pool_bank.sv:267: u_quadrant_sw.u_slot_store.g_bank[1].u_bank.free_empty stuck at 0 in '!free_empty', in the logic of u_quadrant_sw.u_slot_store.g_bank[1].u_bank.free_head``
- ``spike_router_fix`` seed 18, 2 (all): ``slot_store.sv:321: u_quadrant_nw.u_slot_store.prefer_b stuck at 0``
- ``spike_router_fix`` seed 19, 7 (all): ``register_port.sv:107: 'request && done_sync' stuck at 1, in the logic of u_register_port.reg_rdata``
- ``spike_router_fix`` seed 19, 10 (all): ``event_egress.sv:50: u_quadrant_se.u_event_egress.push[1] stuck at 1 in 'push[c] && write_pointer == 2'(e)', in the logic of u_quadrant_se.u_event_egress.g_core[1].g_entry[2].u_entry_gate.enable``
- ``spike_router_fix`` seed 19, 15 (all): ``sram_512x32.sv:14: '~write' stuck at 1, in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.u_sram.read_data``
- ``spike_router_fix`` seed 19, 93 (control): ``pool_bank.sv:250: u_quadrant_nw.u_slot_store.g_bank[0].u_bank.pop_read_1 stuck at 0 in '!pop_read_1', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.pop``
- ``spike_router_fix`` seed 19, 97 (control): ``entry_distributor.sv:113: u_entry_distributor.marker_hit stuck at 1 as the condition of 'tick_parity <= !tick_parity;', in the logic of u_entry_distributor.tick_parity``
- ``spike_router_fix`` seed 19, 98 (control): ``register_port.sv:351: u_register_port.register_write inverted in 'register_write && register_index == ADDRESS', in the logic of u_register_port.counter``
- ``spike_router_fix`` seed 20, 7 (all): ``register_port.sv:348: u_register_port.counter[127] stuck at 0 (Yosys's $aldff, pin Q, bit 15 of 16)``
- ``spike_router_fix`` seed 20, 104 (control): ``spike_ingress.sv:168: bit 1 of the value after 'last_core <= pick;' stuck at 0, in the logic of u_quadrant_se.u_spike_ingress.last_core (Yosys's $mux, pin Y, bit 1 of 2)``
- ``spike_router_fix`` seed 21, 30 (all): ``entry_distributor.sv:73: u_entry_distributor.entry0_valid stuck at 1 in 'entry0_valid && entry1_valid', in the logic of u_entry_distributor.pair``
- ``spike_router_fix`` seed 22, 5 (all): ``quadrant_barrier.sv:53: u_quadrant_nw.u_quadrant_barrier.slot_index is never reset``
- ``spike_router_fix`` seed 22, 10 (all): ``register_port.sv:68: u_register_port.release_request stuck at 0 as the condition of 'settle <= 2'b11;', in the logic of u_register_port.settle``
- ``spike_router_fix`` seed 22, 92 (control): ``pool_bank.sv:205: 'walk_read_2 && hold_valid' stuck at 1 as the condition of 'if (walk_read_2 && hold_valid) begin', in the logic of u_quadrant_se.u_slot_store.g_bank[1].u_bank.park_core``
- ``spike_router_fix`` seed 23, 8 (all): ``register_port.sv:302: u_register_port.fanout_write inverted``
- ``spike_router_fix`` seed 23, 17 (all): ``secded_decode_64.sv:40: u_fanout_lookup.u_decode.parity_error stuck at 1 in 'parity_error && syndrome == 6'(data_position(k))', in the logic of u_fanout_lookup.u_decode.data``
- ``spike_router_fix`` seed 23, 28 (all): ``pool_bank.sv:113: u_quadrant_se.u_slot_store.g_bank[1].u_bank.pop_read_1 is never reset``
- ``spike_router_fix`` seed 23, 93 (control): ``register_port.sv:108: 'request && done_sync && !reg_ack' stuck at 1 as the condition of 'reg_rdata <= read_data;', in the logic of u_register_port.reg_rdata``
- ``spike_router_fix`` seed 23, 101 (control): ``register_port.sv:378: 'register_index == 5'h10' stuck at 1, in the logic of u_register_port.perf_cycles``
- ``spike_router_fix`` seed 24, 8 (all): ``entry_distributor.sv:113: '!tick_parity' inverted in 'tick_parity <= !tick_parity;', in the logic of u_entry_distributor.tick_parity``
- ``spike_router_fix`` seed 24, 97 (control): ``slot_store.sv:312: 'push_core == hold_core[b]' stuck at 0, in the logic of u_quadrant_nw.u_slot_store.hold_ok``

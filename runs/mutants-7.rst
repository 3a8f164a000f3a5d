mutants-7: the judged draw, seeds 25 to 32
=========================================

The sign-off's mutant item of ``quadrant`` and ``spike_router_fix`` with seeds
25 to 32 (``signoff run signoff/CONFIG.toml --only mutants --seed N -j 3``,
each in a folder of its own), drawn once, in a clone of commit ``d341222``,
whose testbench and RTL are those of release 1.2 (commit ``01f0e74``). Every
test of this release was in and the testbench frozen before the draw; no test
was written against these seeds, and the draw is not repeated. The rates are
those of the design's own testbench, which binds at a release; the bars are
the sign-off's, 85% of all mutants and 70% of those in control logic.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - ``quadrant``
     - 25
     - 100.0% (30 of 30)
     - 85.0% (17 of 20)
     - pass
   * - ``quadrant``
     - 26
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 27
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 28
     - 90.0% (27 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 29
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 30
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 31
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 32
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 25
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 26
     - 100.0% (30 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 27
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 28
     - 86.7% (26 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 29
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 30
     - 90.0% (27 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 31
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 32
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass

Every draw passed both bars. Pooled over the eight draws, the quadrant caught
230 of 240 (95.8%) and 155 of 160 in control logic (96.9%), and the fixed top
227 of 240 (94.6%) and 151 of 160 (94.4%).

Survivors, open
---------------

The 37 survivors are open work for the next release; no test or proof was
written for them in this one.

- ``quadrant`` seed 25, 98 (control): ``pool_bank.sv:130: '!resume' stuck at 1 in '!walk_read_2 && !resume', in the logic of u_slot_store.g_bank[0].u_bank.head_read``
- ``quadrant`` seed 25, 105 (control): ``quadrant_barrier.sv:39: u_quadrant_barrier.quad_phase is never reset``
- ``quadrant`` seed 25, 106 (control): ``pool_bank.sv:298: u_slot_store.g_bank[1].u_bank.return_valid is never reset``
- ``quadrant`` seed 27, 27 (all): ``pool_bank.sv:259: u_slot_store.g_bank[0].u_bank.free_tail[5] stuck at 0 in 'pop_address == free_tail', in the logic of u_slot_store.g_bank[0].u_bank.free_empty (Yosys's $eq, pin B, bit 5 of 9)``
- ``quadrant`` seed 27, 29 (all): ``slot_store.sv:312: '!(push_valid && push_core == hold_core[b])' stuck at 1, in the logic of u_slot_store.hold_ok``
- ``quadrant`` seed 28, 10 (all): ``spike_ingress.sv:132: u_quadrant_barrier.tick_parity inverted in 'pin_parity != tick_parity', in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 28, 20 (all): ``pool_bank.sv:293: u_slot_store.g_bank[1].u_bank.take_recycle stuck at 0 in '!recycle_full || take_recycle', in the logic of u_slot_store.g_bank[1].u_bank.freed_to_recycle``
- ``quadrant`` seed 28, 26 (all): ``spike_ingress.sv:131: 'head[c][16] != tick_parity' stuck at 1, in the logic of u_spike_ingress.head_old``
- ``quadrant`` seed 28, 104 (control): ``slot_store.sv:312: 'push_core == hold_core[b]' stuck at 0 in 'push_valid && push_core == hold_core[b]', in the logic of u_slot_store.hold_ok``
- ``quadrant`` seed 29, 21 (all): ``pool_bank.sv:145: u_slot_store.g_bank[0].u_bank.walk_last inverted``
- ``quadrant`` seed 29, 29 (all): ``spike_ingress.sv:132: u_quadrant_barrier.tick_parity stuck at 0 in 'pin_parity != tick_parity', in the logic of u_spike_ingress.pin_old``
- ``quadrant`` seed 30, 3 (all): ``spike_ingress.sv:201: u_spike_ingress.up_data is never reset``
- ``quadrant`` seed 30, 10 (all): ``spike_ingress.sv:128: u_spike_ingress.g_core[2].count[0] stuck at 1 in 'count + 3'(pin_valid)', in the logic of u_spike_ingress.g_core[2].ready (Yosys's $add, pin A, bit 0 of 3)``
- ``quadrant`` seed 30, 90 (control): ``slot_store.sv:321: u_slot_store.prefer_b stuck at 1``
- ``quadrant`` seed 31, 0 (all): ``spike_ingress.sv:155: u_spike_ingress.credits[0] inverted in 'credits != '0', in the logic of u_spike_ingress.send (Yosys's $reduce_bool, pin A, bit 0 of 4)``
- ``spike_router_fix`` seed 25, 2 (all): ``sram_512x64.sv:14: '~write' stuck at 1, in the logic of u_fanout_lookup.u_table_1.read_data``
- ``spike_router_fix`` seed 25, 26 (all): ``spike_ingress.sv:132: u_quadrant_sw.u_spike_ingress.g_core[3].pin_parity stuck at 1 in 'pin_parity != tick_parity', in the logic of u_quadrant_sw.u_spike_ingress.pin_old``
- ``spike_router_fix`` seed 26, 92 (control): ``register_port.sv:295: u_register_port.source_access inverted as the condition of 'end else if (source_access) begin', in the logic of u_register_port.source_index``
- ``spike_router_fix`` seed 26, 96 (control): ``pool_bank.sv:166: u_quadrant_nw.u_slot_store.g_bank[0].u_bank.walk_read_2 stuck at 1 in 'walk_read_2 && walk_last', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.active``
- ``spike_router_fix`` seed 27, 97 (control): ``fanout_lookup.sv:220: 'check_markers != '0' stuck at 1, in the logic of u_fanout_lookup.push``
- ``spike_router_fix`` seed 28, 6 (all): ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_ne.u_slot_store.g_bank_table[0].g_slot[14].u_tail_gate.u_cell``
- ``spike_router_fix`` seed 28, 9 (all): ``register_port.sv:280: u_register_port.source_req is never reset``
- ``spike_router_fix`` seed 28, 23 (all): ``pool_bank.sv:173: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.hold_event is never reset``
- ``spike_router_fix`` seed 28, 29 (all): ``fanout_lookup.sv:220: 'check_markers != '0' stuck at 1, in the logic of u_fanout_lookup.push``
- ``spike_router_fix`` seed 28, 94 (control): ``quadrant_barrier.sv:53: u_quadrant_sw.u_quadrant_barrier.slot_index is never reset``
- ``spike_router_fix`` seed 28, 101 (control): ``pool_bank.sv:166: u_quadrant_sw.u_slot_store.g_bank[1].u_bank.walk_read_2 stuck at 1 in 'walk_read_2 && walk_last', in the logic of u_quadrant_sw.u_slot_store.g_bank[1].u_bank.active``
- ``spike_router_fix`` seed 29, 21 (all): ``sram_512x32.sv:14: u_quadrant_se.u_slot_store.g_bank[0].u_bank.u_sram.write stuck at 0 in '~write', in the logic of u_quadrant_se.u_slot_store.g_bank[0].u_bank.u_sram.read_data``
- ``spike_router_fix`` seed 30, 6 (all): ``clock_gate.sv:8: u_quadrant_ne.u_slot_store.g_bank[0].u_bank.g_recycle[0].u_gate.clk inverted at pin CLK of u_quadrant_se.u_spike_ingress.g_core[0].g_entry[3].u_entry_gate.u_cell``
- ``spike_router_fix`` seed 30, 12 (all): ``entry_distributor.sv:84: u_entry_distributor.alone_parity stuck at 1``
- ``spike_router_fix`` seed 30, 21 (all): ``sram_512x32.sv:14: u_quadrant_nw.u_slot_store.g_bank[0].u_bank.u_sram.write stuck at 0 in '~write', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.u_sram.read_data``
- ``spike_router_fix`` seed 30, 95 (control): ``quadrant_barrier.sv:53: u_quadrant_se.u_quadrant_barrier.slot_index is never reset``
- ``spike_router_fix`` seed 30, 100 (control): ``entry_distributor.sv:66: u_entry_distributor.has_credit[2] stuck at 1``
- ``spike_router_fix`` seed 31, 11 (all): ``secded_decode_32.sv:40: u_source_lookup.u_decode.parity_error stuck at 1 in 'parity_error && syndrome == 5'(data_position(k))', in the logic of u_source_lookup.u_decode.data``
- ``spike_router_fix`` seed 31, 109 (control): ``register_port.sv:204: 'table_wait & ~source_done' inverted, in the logic of u_register_port.table_wait``
- ``spike_router_fix`` seed 32, 17 (all): ``tick_barrier.sv:41: bit 17 of the value after 'tick_count <= tick_count + 32'd1;' stuck at 0, in the logic of u_tick_barrier.tick_count (Yosys's $mux, pin Y, bit 17 of 32)``
- ``spike_router_fix`` seed 32, 24 (all): ``pool_bank.sv:249: u_quadrant_nw.u_slot_store.g_bank[0].u_bank.push stuck at 0 in '!push', in the logic of u_quadrant_nw.u_slot_store.g_bank[0].u_bank.pop``
- ``spike_router_fix`` seed 32, 97 (control): ``source_lookup.sv:123: 'lookup_read && !lookup_index[9]' stuck at 1 in 'table_active ? !table_index[9] : lookup_read && !lookup_index[9]', in the logic of u_source_lookup.sram_enable_0``

signoff-4: release 1.1, from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``07b850a``, with the locked limits beside it and an empty build folder
(05:54 to 07:55, 121 minutes on the machine's 15 cores). It synthesized both
levels and the changed RTL, laid out the quadrant with its spares and decap and
wrote its views, laid out the top, applied the kit update, ran the ECO of both
levels, made the top's metal-only fix, built the hand-off views, and ran the
whole sign-off of the five configurations in both modes, then the project's own
checks and every bad case. The tops' DRC took 22 to 23 minutes each. The run
recorded its figures in ``runs/signoff.csv``, which is committed from it, and
``make spike_router-routed-picture`` in it drew
``runs/spike_router_release_1_1.png``.

Every DEF of the run, before and after the ECO and after the fix, is the same
as in the working copy that ``layout-3``, ``eco-2`` and ``fix-1`` describe.

::

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS quadrant_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router_eco (not signed off): 30 passed; open: placement; not applicable: rebuilt, faults, record
   PASS  frozen       10 of 10 items passed, 107 s
   PASS  rtl          7 of 7 items passed, 551 s
           note: not a full proof: 75 of 10835 compare points rest on 20000 random cycles
   SIGNOFF OPEN spike_router_fix (not signed off): 30 passed; open: placement; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Quadrant, base
     - Top, base
     - Quadrant after ECO
     - Top after ECO
     - Fixed top
     - Run
   * - ``clk`` setup, slow corner, func (ns)
     - met
     - +1.479
     - +1.297
     - +1.324
     - +0.541
     - +0.541
     - sign-off ``slack``
   * - Hold, fast corner, func (ns)
     - met
     - +0.110
     - +0.103
     - +0.093
     - +0.080
     - +0.080
     - sign-off ``slack``
   * - Setup, slow corner, shift (ns)
     - met
     - +41.54
     - +29.82
     - +41.39
     - +29.59
     - +29.59
     - sign-off ``slack``
   * - Hold, fast corner, shift (ns)
     - met
     - +0.110
     - +0.103
     - +0.093
     - +0.080
     - +0.080
     - sign-off ``slack``
   * - Sustained rate, ``bench_events_per_cycle``
     - at least 2.0
     - 2.0000
     - 2.0000
     - 2.0000
     - 2.0000
     - 2.0000
     - sign-off ``bench``
   * - Static IR drop
     - 1.5% each
     - 0.0128%
     - 0.1465%
     - 0.0161%
     - 0.1577%
     - 0.1577%
     - sign-off ``ir``
   * - Power on the workload
     - recorded
     - 9.13 mW
     - 61.81 mW
     - 9.38 mW
     - 64.04 mW
     - 64.04 mW
     - sign-off ``power``
   * - Cell area (um2, fill and decap left out)
     - recorded
     - 252,857
     - 324,177
     - 268,983
     - 343,221
     - 343,221
     - sign-off
   * - Placed cells (fill and decap left out)
     - about 58,000 in all
     - 11,119
     - 18,492
     - 12,666
     - 20,354
     - 20,354
     - sign-off
   * - Utilization at the floorplan
     - 53% quadrant, 52% top
     - 53.07%
     - 52.05%
     - 53.07%
     - 52.05%
     - 52.05%
     - ``make measure``
   * - Placed cells in all levels (four quadrants and the top)
     - about 58,000
     - 
     - 62,968
     - 
     - 71,018
     - 71,018
     - sign-off
   * - Bench coverage, lines / branches
     - 90%
     - 100.0% / 100.0%
     - 99.8% / 99.8%
     - 100.0% / 100.0%
     - 99.8% / 99.8%
     - 99.8% / 99.8%
     - sign-off ``coverage``
   * - Mutants caught, all / control
     - 85% / 70%
     - 96.7% / 95.0%
     - 100.0% / 100.0%
     - 96.7% / 95.0%
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - sign-off ``mutants``
   * - DRC violations
     - none
     - 0
     - 0
     - 0
     - 0
     - 0
     - sign-off ``drc``
   * - Frozen: cells added / removed / resized / moved, nets rerouted
     - fix: no cell changed
     - -
     - -
     - 1,547 / 0 / 4,214 / 2,662 / 9,292
     - 1,857 / 0 / 4,719 / 3,032 / 12,039
     - 0 / 0 / 0 / 0 / 14
     - sign-off ``frozen``
   * - Verdict
     - SIGNOFF PASS
     - PASS
     - OPEN
     - PASS
     - OPEN
     - OPEN
     - sign-off

The top's power includes the four quadrants. The lock item passed in all five
configurations. The placement items stay open on the sign-off reader's fault
(``placement-reader-1``), which this version of the command (1.6d) still
shows.

Own checks of the run, every one passing: placement legality of the top before
and after the ECO and after the fix (60,885, 62,682 and 62,682 instances), the
router check of the placement row case, scan shift by flop order (25 of 25 and
131 of 131 items, before and after the ECO), layout measurements (18 and 28
items at each stage), flat timing (79 of 79 before and after the ECO; ``clk``
setup +1.264 and +0.421 ns at the slow corner, hold +0.089 and +0.098 ns at the
fast corner), the stricter antenna run (no violation at either level, before
and after the ECO), the kit check (166 items), the ECO check of both levels,
the hand-off manifest (57 of 57 views), the quadrant testbench, the mutant
proofs, the spare check of all five layouts, the register names of the changed
netlist (3,018 equal), both equivalence proofs of the changed top (exit 0,
equivalent), the changed unit and top benches, and the fix's report.

``make checks-bad`` passed: each of its 22 bad cases failed its check as expected,
and ``make signoff`` ended with exit 0.

signoff-2: both levels before and after the kit-update ECO, from a clean checkout
=================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``cde4951``,
with an empty build folder. It synthesized both levels, laid out the quadrant
and wrote its views, laid out the top, applied the kit update and ran the ECO of
both levels, built the hand-off views, ran the whole sign-off of the four
configurations in both modes (quadrant, top, quadrant after the ECO, top after
the ECO), then the project's own checks on the layouts before and after the ECO,
and every check's bad case. It took 86 minutes on the machine's 15 cores, most
of them in the two tops' DRC (23 and 21 minutes). The run recorded its figures
in ``runs/signoff.csv``, which is committed from it.

Every DEF came out identical to those of the working copy that ``rc-corners-1``
and ``eco-1`` describe, before and after the ECO. The GDS files differ only in
their time stamps.

::

   SIGNOFF PASS quadrant: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 28 passed; open: placement; not applicable: lock, frozen, rebuilt, faults, record
   PASS  frozen       4 of 4 items passed, 52 s
   PASS  drc          3 of 3 items passed, 472 s
   SIGNOFF PASS quadrant_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 103 s
   PASS  drc          3 of 3 items passed, 1267 s
   SIGNOFF OPEN spike_router_eco (not signed off): 29 passed; open: placement; not applicable: lock, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
     - Quadrant after ECO
     - Top after ECO
   * - Setup slack, sign-off
     - +1.460 ns
     - +1.266 ns
     - +1.347 ns
     - +0.880 ns
   * - Hold slack, sign-off
     - +0.054 ns
     - +0.058 ns
     - +0.054 ns
     - +0.026 ns
   * - IR drop
     - 0.015%
     - 0.142%
     - 0.0135%
     - 0.150%
   * - Power on the workload
     - 8.42 mW
     - 58.62 mW
     - 8.66 mW
     - 60.49 mW
   * - Cell area
     - 243,930 um2
     - 312,645 um2
     - 262,152 um2
     - 336,985 um2
   * - Signal wire length
     - 638,193 um
     - 2,073,356 um
     - 666,491 um
     - 2,123,665 um
   * - Hold buffers (own measurement)
     - 0.76%
     - 3.63%
     - 1.61%
     - 5.02%

The top's power includes the four quadrants. Own checks of the run, every one
passing: placement legality of the top (59,851 instances), the router check of
the placement row case, scan shift by flop order (25 of 25 and 131 of 131
items, before and after the ECO), layout measurements, flat timing (79 of 79,
before and after the ECO, clk setup +1.254 and +0.877 ns at the slow corner,
hold +0.029 and +0.136 ns at the fast corner), the stricter antenna run (no
violation at either level, before and after the ECO), the kit check, the ECO
check (no banned cell, every macro in place), the quadrant testbench, the
mutant proofs and the hand-off manifest (38 of 38 views).

Every bad case failed its check as expected but one, ``floorplan-check-bad``,
which could not run: it reads each level's placed DEF, which ``make layouts``
did not write. ``make quadrant-place spike_router-place`` and then ``make
floorplan-check-bad`` in the same clone passed (6 of 11 items pass, the failing
ones exactly those expected), and ``make layouts`` now writes the placed DEFs
(commit ``0662765``).

The top's placement item stays open before and after the ECO on the sign-off
reader's fault (``placement-reader-1``). The lock item reported itself not
applicable in the clone, which has no locked limits beside it; ``signoff
lock`` passes in the working copy.

After this run the ``reset_reg`` run of the testbench gained a phase with
``clk`` at 200 ns (commit ``ff74002``, record ``mutants-3``). The sign-off's
bench, coverage and netlist-simulation items were run again with it on the
layouts of this run, for all four configurations, and passed; the top's mutant
items of both draws passed too. The quadrant's mutant items were not run again.

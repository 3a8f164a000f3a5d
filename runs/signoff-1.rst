signoff-1: both levels from a clean checkout to a whole sign-off
================================================================

``make signoff`` in a fresh clone of commit ``8b6aec6``, with an empty build
folder. It synthesized both levels, laid out the quadrant and wrote its views,
laid out the top, ran the whole sign-off of each level in both modes, quadrant
first, and then the project's own layout checks. The run took 31 minutes on
the machine's 15 cores, 22 of them in the top's sign-off, most of that in DRC.

Both layouts came out identical to those of ``route-1``, and every recorded
figure lies within the record item's 2% of ``runs/signoff.csv``.

::

   SIGNOFF PASS quadrant: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 1300 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - Setup slack, sign-off
     - +1.460 ns
     - +1.117 ns
   * - Hold slack, sign-off
     - +0.054 ns
     - +0.085 ns
   * - Power on the workload
     - 8.42 mW
     - 59.29 mW, the four quadrants included
   * - Cell area
     - 243,930 um2
     - 317,710 um2
   * - Signal wire length
     - 638,193 um
     - 2,086,900 um
   * - Own checks
     - scan shift 12 of 12, measurements 16 of 16
     - legality 59,774 instances, scan shift 65 of 65, measurements 26 of 26,
       flat timing 79 of 79

The top's placement item stays open on the sign-off command's legality reader,
which stops on rows that the quadrants interrupt. The lock item reported itself
not applicable in this clone; it passes in the working copy.

The testbench changed after this run (commit ``585d048``). The function items
that read it were run again on that commit by CI.

signoff-9: release 1.4, from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``a1614e8``, with the locked limits beside it and an empty build folder
(06:04 to 08:23, 139 minutes on the machine's 15 cores). It applied the kit
update, synthesized both levels, laid them out to GDS with the quadrant's
views and the hand-off views, ran the whole sign-off of both configurations
in both modes, then the project's own checks and every bad case, and ended
with exit status 0.

::

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record

The placement item of the top stopped as in every release since 1.0, with
sign-off version 1.6d, on the reader's range error; the router's legality
check stood in (``make legal-spike_router``, ``LEGAL PASS 59290
instances``)::

   RESULT 1 vector::_M_range_check: __n (which is 208) >= this->size() (which is 137)

Figures
-------

``runs/signoff.csv`` as the run wrote it. The quadrant's rows equal release
1.3's, and its RTL did not change. The top's main figures against release
1.3 (``signoff-8``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quadrant``
     - ``spike_router``, release 1.3
     - ``spike_router``, release 1.4
   * - Setup slack, slow corner (ns)
     - +0.733
     - +0.830
     - +0.724
   * - Hold slack, fast corner (ns)
     - +0.089
     - +0.051
     - +0.059
   * - ``power_mw`` on the workload (top with its quadrants)
     - 3.10
     - 26.85
     - 27.06
   * - Cell area, fill and decap left out (um2)
     - 263,886
     - 329,624
     - 335,450
   * - Cells after synthesis
     - 7,013
     - 7,884
     - 7,876
   * - Wire length (um)
     - 736,302
     - 2,157,230
     - 2,150,840

The workload run gave 2.0 events per cycle at both levels. The default
mutant draw passed both bars at both configurations. The ``crossings`` item
of the top passed with the new ``reg_ack`` synchronizer listed. The ``rtl``
item of the top rested 77 of 10,868 compare points on random cycles, in the
fan-out lookup's check stage, which ``make layout-equivalence`` proves
(2,258 compare points, equal).

``make measure`` on the same layouts: top floorplan utilization 51.62%,
hold buffers 3,060 cells (7.22% of the cell area), spares 2.92%; the
quadrant's figures are release 1.3's (1.58% and 2.46%). The flow's routed
report of the top, beside that of release 1.3's commit ``b039962`` built
again on this machine:

::

   figure                  release 1.3   release 1.4
   slow setup (ns)         +0.694        +0.491
   fast hold (ns)          +0.052        +0.052
   clock buffers           225           300
   clock inverters         785           842
   timing repair buffers   5,443         5,850
   hold buffers            2,782         3,060

Own checks
----------

Every own check passed. ``make mutant-proof-misses`` printed its five listed
misses (the pool bank's ``pop_read_1_reset``, the ingress entry gate, the
register port's ``fanout_write`` and ``fanout_req``, the row sequencer's
unit property), each still failing or undecided as listed. ``make
gating-proofs`` proved all 13 units, the register port against its reference
with the same repair. The hand-off views matched their manifest with the
outline and all 1,181 top and 243 quadrant pins equal to release 1.2's table.
Every bad case failed as expected, among them ``unit-port-bad``, the antenna
bad case (166 violations on the top without its edge diodes, ``LOCATE PASS``)
and the slot store's ``prefer_b_low`` copy, which bounded model checking
failed at its assertion.

``make power`` met every target (29 of 30 items, the model's check at the
low sparse point a listed miss at 27%)::

   PASS coverage/top: 2979 of 3040 register clock pins behind a gate (98.0%), at least 95%
   PASS coverage/quadrant: 2727 of 2729 register clock pins behind a gate (99.9%), at least 95%
   PASS target/idle: 2.430 mW, at most 12 mW
   PASS target/sparse_low: 2.456 mW, at most 12 mW
   PASS target/sparse_high: 2.746 mW, at most 12 mW
   PASS target/dma: 10.635 mW, at most 21 mW
   PASS target/full_rate: 58.408 mW, at most 85.87 mW

The idle power is 0.31 mW above release 1.3's 2.12 mW (``power-3``), and
0.29 mW of that is the top's clock tree (1.23 to 1.53 mW at idle). The new
layout run's tree has 75 more clock buffers and 57 more clock inverters than
release 1.3's for three more registers; the tree builder's choices were not
analysed further. The register port draws 0.56 mW at idle (0.47), the
distributor 0.43 (0.30), the DMA pass-through 0.38 (0.30) and the ingress
arbiter 0.24 (0.18), each with the clock-tree cells that drive it.

CI (``make ci``, 35 steps) passed at ``a7cec75`` in a clean clone with an
empty HOME. The release commit adds to it only ``eco/`` (read by neither the
build nor CI), documents and a run record.

route-1: both levels routed to GDS, and the first whole sign-off
================================================================

``make quadrant-final quadrant-views spike_router-final`` and the routed reports,
then ``signoff run`` on each level in both modes, quadrant first. The scripts
are those of commit ``c44bc6b``; the layouts that the tables describe were
written by the flow at that commit and are repeated exactly by a later run at
the same thread counts (8 for the quadrant, 4 for the top).

Floorplan change at the top
---------------------------

The top was placed again with its SRAM row moved from mid-height to the north
edge of the spine, as the record of ``top-floorplan-1`` proposed, and without
the 60 um end columns, which the DMA registers no longer need. The die then
follows from the utilizations alone and shrinks from 2,693.76 x 1,685.88 um to
2,669.76 x 1,670.76 um. The trial global route after placement went from 6,548
overflowing tracks to 198 gcell edges that are at most 2 tracks short, with the
busiest spot at 104% (2,232, 878 um, in the central gap). Setup stayed met on
every clock; the worst path at placement is now a quadrant's scan output
crossing the die to the west edge (+0.421 ns), which is +1.557 ns after routing.

.. list-table::
   :header-rows: 1

   * - Trial global route after placement
     - Row at mid-height (``place-3``)
     - Row at the north edge
   * - Overflow, Metal2 / Metal3 / Metal4 / Metal5
     - 1,671 / 1,191 / 2,133 / 1,553
     - 81 / 16 / 85 / 16 gcell edges, each 1 or 2 tracks short
   * - Busiest spot
     - 143% in the central gap
     - 104% in the central gap
   * - ``clk`` WNS at the slow corner
     - +1.121 ns
     - +0.421 ns

Results
-------

Both levels route with no violation left by the router, and both stream GDS.
Figures are from the flow's own report on extracted wires, except the last two
rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - Instances, fill left out
     - 10,495 (120 input diodes, 2 SRAMs)
     - 17,870 (969 diodes at the quadrants' edges, 4 SRAMs, 4 quadrants)
   * - Standard-cell area, fill left out
     - 243,277 um2
     - 311,962 um2
   * - Setup WNS, slow / fast corner
     - +1.459 / +3.047 ns
     - +1.139 / +3.386 ns
   * - Hold WNS, slow / fast corner
     - +0.210 / +0.072 ns
     - +0.230 / +0.088 ns
   * - Hold buffers
     - 249 cells, 0.76% of the cell area
     - 1,817 cells, 4.45%
   * - Router violations after the last pass
     - 0
     - 0
   * - Sign-off, whole, both modes
     - SIGNOFF PASS (28 items)
     - see below

With four quadrant copies the design holds 59,834 placed cells besides fill, of
which 1,449 are antenna diodes.

What the first sign-off runs found
----------------------------------

The quadrant passed every item on its first run. The only failures were its
pending rows, which said that nothing was routed yet, and they were removed.

The top's first run failed on four items besides its stale pending rows:

``rtl``
   The RTL reader found a memory with sixteen write clocks in the ingress
   arbiter (``storage``, written under one gated clock per entry) and could not
   map it. Each entry became a register of its own under its gate. The
   netlist kept its 10,053 cells.

``gatesim``
   The netlist simulations that start from random or all-ones states stopped at
   1 ns on assertions in the pool bank and the ingress. Since the core reset's
   assertion is synchronized (second review, case 3), the quadrants run two
   cycles from their power-up state before reset reaches them. The assertions
   now start at the first reset. One seed in four had passed.

``electrical``
   One downlink word register drove 323.7 fF against 300 fF at the slow corner
   (``u_entry_distributor.link_word[2][14]``). The top now repairs with a 20%
   margin on capacitance and slew.

``placement``
   The legality check stopped with a vector range error (index 169 of 137). The
   check's reader builds its row grid as if rows were contiguous, and at the top
   the quadrants interrupt them. With rows added across the channel in a
   scratch copy of the same database, it passed. This item stays open as a tool
   issue, and the router's own ``check_placement`` on the signed-off DEF stands
   in (``make legal-spike_router``: 59,774 instances legal, and a cell moved
   half a row fails).

The second run of the top passed every item that it finished except ``lvs``,
which found no sign-off of the quadrant matching its GDS, because the quadrant
had been streamed again in between. The quadrant was signed off again, with the
same figures, and the top's third run passed every item but the placement item,
which stays open as a tool issue:

::

   PASS  drc          3 of 3 items passed, 1306 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL spike_router (not signed off): 29 passed; failed: record; open: placement

The record item failed only on its own stale pending row, since that run
wrote the top's first figures into ``runs/signoff.csv``; the row was removed.
Its main figures are 59.3 mW (four quadrants at 8.42 mW each included),
setup slack +1.117 ns and hold slack +0.085 ns. The whole run took 22 minutes,
nearly all of it in DRC. A later run of the
power and IR items alone took the drop from the ends of the TopMetal2 straps,
where the chip feeds them, rather than from the whole straps: 0.146% against
1.5%, where the whole straps gave 0.074%.

Not checked
-----------

The extraction has one RC model, so the flow's report and the flat timing read
nominal wires at both corners; the sign-off command scales them to its max and
min RC.

The sign-off antenna item reads the router's view, in which the quadrants'
abstracts carry no antenna figures. The kit's antenna deck, made stricter so
that a diode is no longer assumed on every net with a driver, was run once by
hand on the top's merged GDS (KLayout, 8 minutes on one core): it reported no
violation in any of its rules. That run is not part of CI or of ``make
signoff``.

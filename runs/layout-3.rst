layout-3: the base of release 1.1, with spare groups and decap
==============================================================

Both levels laid out again from the RTL of release 1.0 with the flow of
commit ``4799d28``: the same outline, pins, macro places and floorplan, now
with spare-cell groups placed after the first global placement, decap placed
before detailed routing, the kit's Liberty revision 0.1.4 throughout, hold
repaired on the extracted route for missed endpoints only, and no edge diode
on a tie net. ``make quadrant-final spike_router-final`` and the routed
reports, in a build folder emptied first; the whole layout of both levels
took under two minutes at eight threads for the quadrant and four for the
top. The same DEFs came out of the clean checkout of run ``signoff-4``.

Flow timing on the extracted route (``routed.rpt`` of each level):

.. list-table::
   :header-rows: 1

   * - Check
     - Quadrant
     - Top
   * - setup, slow corner, maximum RC
     - +1.444 ns
     - +1.207 ns
   * - hold, slow corner
     - +0.313 ns
     - +0.208 ns
   * - setup, fast corner, minimum RC
     - +3.023 ns
     - +3.407 ns
   * - hold, fast corner
     - +0.100 ns
     - +0.099 ns

Spares and decap, as ``make measure`` and ``make spare-check`` read the DEFs
and netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - spare groups and cells
     - 34 groups, 510 cells
     - 64 groups (20 in the port strips), 840 cells
   * - spare area share (spare check; measurement check)
     - 2.51%; 2.52%
     - 2.94%; 2.99%
   * - farthest logic cell to a spare of each kind
     - 137.3 um
     - 138.1 um (port-strip cells: the strip's nine kinds)
   * - decap target (ten times the clock network's 23.88 pF and 28.30 pF)
     - 238.8 pF
     - 283.0 pF
   * - decap placed
     - 6,416 ``decap_8``, 614 ``decap_4``; 85,944 um2; 5.32 uW
     - 7,544 ``decap_8``, 846 ``decap_4``; 101,955 um2; 6.30 uW
   * - hold buffers over the design's cells
     - 1.53% (499 cells)
     - 3.84% (1,568 cells)
   * - scan flops on chains
     - 2,724 of 2,724, longest chain 227, spare flops included
     - 3,030 of 3,030 of the top's own, longest chain 216

The two measures of spare area differ in their denominators: the spare check
divides by every cell but fill and decap, the measurement check by the
design's cells with spares, fill, decap and diodes left out.

At the top, the port strips' 1,257 logic cells, the buffers of the core ports
along the north and south edges, have the strip groups' nine kinds within
138.1 um, and the other six kinds (the second inverter, AND2, OR2, MUX2, XOR2
and the flop) up to 943.3 um away in the grid's groups. A full group in every
strip slot would have taken the top's spares over 3% of its cell area. This
is a known weakness of the base: a patch of those six kinds at a port buffer
must reach into the logic band.

The first layout of the top with spares on the grid alone (44 groups, 2.70%)
left the port strips' cells up to about 940 um from every spare; the strip
groups were added for that.

top-floorplan-1: congestion of the top at placement
====================================================

The top from ``place-3`` was placed again with ``make spike_router-place
spike_router-report spike_router-picture`` to find what overflows its trial
global route. The congestion report of that route was read net by net: for
each overflowing gcell the nets through it, traced through buffers to the cells
and ports they join. No change of the floorplan is kept. The scripts are as in
``place-3``, and the last run in the build folder is that floorplan.

What crosses the row
--------------------

The SRAM row is a wall for vertical wires, because the SRAMs block Metal1 to
Metal4. Vertical wires can pass only through the 60 um column at each end, the
two 20 um slits between a source and a fan-out table, and the central gap. At
the 0.3 reserve these openings hold about 650 tracks. In ``place-3``, 419 nets
(clock aside) join cells north and south of the row:

.. list-table::
   :header-rows: 1

   * - Nets across the row
     - Count
   * - within the ingress arbiter (FIFOs of the north uplinks split between bands)
     - 81
   * - within the register port (ports north, 78% of its cells south)
     - 70
   * - scan ports to the north quadrants' chains
     - 48
   * - entry distributor, fan-out and source lookup, tick barrier
     - about 220

The central gap held 532 cells, 490 of them from the fan-out lookup. Its word
select between ``capture_0`` and ``capture_1`` lies midway between the two fan-out
tables, so the placer put it and the decoder in the gap. Of the 907 nets routed
through the gap, 522 were inside the fan-out lookup. The rails in the gap also
join the channel's TopMetal1 straps by via stacks, which leave 8 of 21
vertical tracks in the gcells under the central strap pair:

::

          1332.0  1339.2  1346.4  1353.6   (x of the gcell, um)
   756.0  21/31    8/13    8/12   21/31    (capacity / demand)

Each DMA bus wire is 2,500 um long and was given two repeaters, because its
estimated 0.43 pF exceeds the flops' 0.3 pF limit. No cell can stand over the
row, so the repeaters went into the bands, and each wire climbed through the
end columns, the slits and the gap to reach them. The west end column carried
408 nets, 284 of them on the DMA bus. The south band under fan-out 0 was packed
to the 0.60 placement density, with about 1,900 tracks of horizontal overflow.

Trials
------

Trial A kept the gap free of rows (the inner halos of the fan-out tables span
it), put soft blockages 40 um deep at both mouths, moved the register port's
ports and the chains of the south flops to the south band of the west edge and
the north chains to the north band, spread the DMA ports and end regions 60 um
past the row, lowered the placement density to 0.45 and took four capture rows.
Trial B added an inclusive region for the register port's flops over the south
band and one buffer for each DMA wire in a fenced 20 um strip of rows in the
gap. Trial C dropped that region again. Trial D was trial A again after the
quadrant's views had been rewritten from the routed quadrant. The last row is
``place-3``'s floorplan on the same new views.

.. list-table::
   :header-rows: 1

   * - Run
     - Quadrant views
     - Overflow
     - Metal2 / Metal3 / Metal4 / Metal5
     - ``clk`` WNS (ns)
     - ``dma_clk``, ``reg_clk`` WNS (ns)
   * - ``place-3``
     - placed quadrant
     - 6,548
     - 1,671 / 1,191 / 2,133 / 1,553
     - +1.121
     - +2.293, +5.263
   * - trial A
     - placed quadrant
     - 4,484
     - 1,543 / 520 / 1,980 / 441
     - +0.905
     - +2.734, +7.092
   * - trial B
     - placed quadrant
     - 124,093
     - 53,282 / 7,428 / 53,703 / 9,680
     - -11.006
     - +3.531, +0.026
   * - trial C
     - placed quadrant
     - 7,282
     - 2,953 / 276 / 3,760 / 293
     - +1.093
     - +2.689, +6.214
   * - trial D
     - routed quadrant
     - 11,076
     - 2,866 / 2,439 / 3,579 / 2,192
     - +0.875
     - +3.507, +6.034
   * - ``place-3`` floorplan
     - routed quadrant
     - 3,481
     - 514 / 920 / 790 / 1,257
     - +1.157
     - +2.204, +6.689

Trial A emptied the gap and removed the horizontal overflow in the south band,
but the vertical overflow stayed in the gap and the end columns (worst
162% at the west end column, 72.0, 907.2 um). The placer still split the
register port, the ingress arbiter and the fan-out lookup between the bands, and
the DMA flops above and below the row still reached their wires through the end
columns. In trial B the global placer kept the whole south band for the register
port's region, so the rest of the spine went north (top-level utilization
from 32% to 45%). In trial C the repeater strip took the DMA wires off the
bands, but the end columns kept nearly all of their DMA load (25,060 against
27,642 um of vertical guides), and the strip's rows took capacity from the gap.

The quadrant views from the routed quadrant changed the result more than any
of these trials. On them the ``place-3`` floorplan overflows by 3,481, mostly
horizontally in the south band south-west of the gap (about 1,900), with 260 in
the gap and 200 in the west slit. Trial A on the same views overflows by 11,076,
so none of its changes was kept. Setup is met on every clock in every run but
trial B.

Open
----

The trial global route still overflows. About 420 nets cross the row through
openings of about 650 tracks, and any placement setting moves that load rather
than removing it. The next trial should move the cause. With the row at the
north edge of the spine the whole spine's logic would share one band, and only
the north quadrants' links and chains would cross the row. That changes the
Floorplan section of the specification, which puts the row at mid-height. The
gap without rows and the soft blockages at its mouths, alone, have not been
tried on the new views. Hold, the fast corner and detailed routing were not
looked at.

Outcome
-------

Run ``route-1`` took the row to the north edge of the spine. Its trial global
route is short by at most 2 tracks on 198 gcell edges, and the top routes with
no violation.

placement-reader-1: the sign-off's legality reader on a small case
==================================================================

The top's placement item is open because the sign-off command's legality
reader stops on the routed top. It was run again with
``signoff run signoff/spike_router.toml --only placement -j 1`` on
``build/spike_router/final.def`` as it stands (134 rows), and stopped with the
same error as before, at another index::

   RESULT 1 vector::_M_range_check: __n (which is 225) >= this->size() (which is 137)

Of six runs of that command on the same DEF, the first gave index 226 and the
other five 225. The router's
``check_placement`` (``flow/common/legal.tcl`` at one thread) found all 59,851
instances of that DEF legal.

Cause
-----

The rows alone do not stop the reader. A copy of the top without its regions
and groups passes, with every row gap left in place. The top has six inclusive
regions (the four capture regions under the SRAM row, 848.06 to 859.4 um, and
the two DMA end regions, 589.68 to 859.4 um), and they lie above the band of row
numbers 3 to 155 that the south quadrants and the channel between them leave
without rows. Rows added over that band make the copy pass. Rows added over
the north band alone (row numbers 284 to 436) take the range error away but
leave a region failure on 876 cells that the router finds legal.

The reader takes a row number as the distance from the lowest row divided by
the row height, which holds only if the rows form one unbroken stack, and its
region check looks that number up in a table of only the row edges that exist
(one per row and one more per unbroken run of rows), so a band of k missing
rows below a region shifts the lookup by k - 1 entries. The evidence is in the
table below. The table's size is the count of rows plus the count of unbroken
runs in every variant (4 rows in 2 runs give 6, 8 in 2 give 10, the top's 134
in 3 give 137). It does not change with the band's width, while the index
does (7, 11 and 33 for bands of 3, 8 and 30 rows over the same 4 rows). One
missing row shifts nothing and passes, two shift the region by one row and
give a false region failure, and three or more run past the table's end. Cells
without a region, and a region below the band, pass. A band whose rows are cut
over part of the width still has rows at every height, and passes.

Case
----

The case is in ``tests/cases/placement_rows/``: 36 cells of IHP SG13G2 (twelve
stages of ``sg13g2_dfrbpq_1``, ``sg13g2_buf_1`` and ``sg13g2_inv_1``) on a core
143.52 um wide, built by the router from ``placement_rows.v`` and
``make_case.tcl``. Variant ``gap`` has 2 rows, a band of 3 row heights without
rows, and 2 rows above it, and an inclusive region over the upper rows that
holds the 18 cells placed there. Variant ``rows`` keeps the band's 3 rows,
empty, and its DEF differs from that of ``gap`` only in the ROW lines. The
router's ``check_placement`` finds all 36 instances of each variant legal
(``make placement-reader-case``), and finds ``gap`` with one cell moved half a
row up illegal (``make placement-reader-case-bad``).

``make placement-reader-signoff`` at commit ``cb2a6bf`` printed::

   variant gap: removed 2 3 2 above
   ERROR placement    2 of 3 items passed, 0 s
           error legal: check_placement gave no verdict; see .../signoff/gap/placement/legal.log
   SIGNOFF FAIL placement_rows-gap (not signed off): 0 passed; failed: placement
     reader: RESULT 1 vector::_M_range_check: __n (which is 7) >= this->size() (which is 6)
   variant rows: full 2 3 2 above
   PASS  placement    3 of 3 items passed, 0 s
   SIGNOFF PARTIAL placement_rows-rows (not signed off): 1 passed
     reader: RESULT 0

Variants
--------

Every variant of the case was built and run by ``make placement-reader-sweep``
at commit ``cb2a6bf``, and the copies of the top by
``make placement-reader-top-copies``. The router found every variant of the
case legal. Rows are counted as the DEF has them, and "cut" rows are split
around a placement blockage as the flow splits them beside a macro.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 38

   * - Variant
     - Rows below, in the band, above; region
     - Rows
     - Reader
   * - ``gap``
     - 2, 3 taken out, 2; above
     - 4
     - range error, 7 of 6
   * - ``rows``
     - 2, 3 kept, 2; above
     - 7
     - pass
   * - ``no_region``
     - 2, 3 taken out, 2; none
     - 4
     - pass
   * - ``region_below``
     - 2, 3 taken out, 2; below
     - 4
     - pass
   * - ``band_1``
     - 2, 1 taken out, 2; above
     - 4
     - pass
   * - ``band_2``
     - 2, 2 taken out, 2; above
     - 4
     - region placement check failed (9 cells)
   * - ``band_8``
     - 2, 8 taken out, 2; above
     - 4
     - range error, 11 of 6
   * - ``band_30``
     - 2, 30 taken out, 2; above
     - 4
     - range error, 33 of 6
   * - ``one_row_each``
     - 1, 3 taken out, 1; above
     - 2
     - range error, 5 of 4
   * - ``six_below``
     - 6, 3 taken out, 2; above
     - 8
     - range error, 11 of 10
   * - ``six_above``
     - 2, 3 taken out, 6; above
     - 8
     - range error, 11 of 10
   * - ``blocked``
     - 2, 3 cut across the width, 2; above
     - 4
     - range error, 7 of 6
   * - ``blocked_west``
     - 2, 3 cut over the west half, 2; above
     - 7
     - pass
   * - ``blocked_middle``
     - 2, 3 cut over the middle third, 2; above
     - 10
     - pass
   * - top, as routed
     - 3, 153 without rows, 128 (58 of them in the middle only), 153
       without rows, 3; six regions
     - 134
     - range error, 225 of 137
   * - top, no regions
     - as routed, regions and groups taken out
     - 134
     - pass
   * - top, south rows
     - row numbers 3 to 155 added across the width
     - 287
     - pass
   * - top, north rows
     - row numbers 284 to 436 added across the width
     - 287
     - region placement check failed (876 cells)
   * - top, all rows
     - every row number 0 to 439 across the width
     - 440
     - pass

Not tried
---------

The reader's own source was not read, so the sentence above is taken from its
error and the variants alone. The index that it reports is the row number of a
row or edge inside the region, but which lookup reaches it first was not
worked out, nor why the top gave 226 once. Regions of other kinds (fence,
exclusive), rows of other heights, several bands in the small case and cells
that span two rows were not tried. The router's check was not run on the
copies of the top, only on the DEF as routed. No layout was changed to work
around the reader.

Rows in the channel and under the quadrants
-------------------------------------------

Rows across the channel between the west and east quadrants, or across the
band that the south quadrants cover, would let the reader pass, but they are
added only where the design needs cells there, and it needs none. No net runs
along the channel: the core ports of each quadrant lie on its outer edge at the
die edge, and its links to the spine leave its inner edge into the band, which
has rows. Timing needs no repeater beside a quadrant pin, with setup slack of
+0.88 ns at the top after the kit-update ECO (``eco-1``) and no slew or
capacitance limit broken at sign-off. The density rules pass at sign-off with
the channel empty, so no fill is needed there. Decoupling is not needed either,
since the top's IR drop is about 0.15% against its share of 1.5%, and the kit's
decap cells break rule M1.b in this flow. The channel therefore stays without
rows, and the placement item stays open as a fault of the reader, with the
router's legality check standing in.

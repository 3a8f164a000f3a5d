eco-2: the kit-update ECO on the base of release 1.1
====================================================

``make eco`` on the layouts of ``layout-3``, with the scripts of commit
``4799d28``: two rounds of ``eco/round.tcl`` on each level, quadrant first,
then the stock flow's final report and GDS merge in the variant ``eco``.
Both levels took about a minute together. The same DEFs came out of the
clean checkout of run ``signoff-4``.

Each round removed only the plain fill cells and kept decap and spares in
place (quadrant 7,030 and top 8,390 decap cells at the start and end of each
round, none moved; every spare unchanged). Hold repair padded only endpoints
missing the 0.1 ns margin: 20 and 4 hold buffers in the quadrant's rounds, 93
and 3 in the top's.

Flow timing after the second round, with the updated Liberty and extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Quadrant
     - Top
   * - setup, slow corner
     - +1.304 ns
     - +0.551 ns
   * - hold, slow corner
     - +0.319 ns
     - +0.234 ns
   * - setup, fast corner
     - +2.984 ns
     - +3.190 ns
   * - hold, fast corner
     - +0.100 ns
     - +0.101 ns

After the ECO the hold buffers take 1.50% of the quadrant's design cells
(523 cells) and 3.83% of the top's (1,664 cells), and the spares 2.36% and
2.78% of all cells (spare check). Every spare passes the spare check after the
ECO, tied and open, the flops in their chains.

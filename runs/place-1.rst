place-1: first placement of both levels
=======================================

The first run of the layout flow placed the top from its complete RTL at 16
slots, with quadrant blocks whose store was an interim version written only to
exercise the scripts. Its quadrant figures are therefore not the design's and
are not carried forward. It decided three things for the floorplan.

The flops that capture the SRAM read data drifted away from the macro pins, and
a repair buffer with a long wire made the fan-out read miss. The capture flops
are now kept in rows at each SRAM's pin edge with nothing in front of them.

A trial power grid reported every top-level supply part cut off until a pair of
TopMetal1 straps was added in the channel between the quadrants, and the
quadrant halos now keep one row clear at the outer and inner edges. Both levels
then passed ``check_power_grid``.

The top's utilization came out at 35.6% against 52%. The die's width is set by
the row of table SRAMs (four macros, the 100 um central gap and a 60 um column at
each end for the DMA registers), and the 1.6:1 outline then fixes its height.
The outline script records which constraint binds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant (interim store)
     - Top
   * - Die
     - 1332.00 x 468.72 um
     - 2693.76 x 1685.88 um
   * - Utilization at the floorplan
     - 53.0%
     - 35.6%
   * - ``clk`` WNS, slow corner
     - +1.188 ns
     - +1.166 ns
   * - Trial global route overflow
     - 0
     - 2,687

place-2 and place-3: both levels at 32 slots
============================================

``make quadrant-place quadrant-views spike_router-place`` at commit ``e7a2b3d``,
after the slot count was set to 32. Both levels reach detailed placement with
setup met at the slow corner on every clock, and the quadrant's trial global
route has no overflow. The top's does not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - Die
     - 1332.00 x 548.10 um
     - 2693.76 x 1685.88 um (1.598:1)
   * - Utilization at the floorplan (own cells and SRAMs)
     - 52.8%
     - 45.2%
   * - Instances after detailed placement
     - 9,123 (2 SRAMs)
     - 14,573 (4 SRAMs, 4 quadrants)
   * - Standard-cell area
     - 231,871 um2
     - 288,537 um2
   * - ``clk`` WNS / TNS
     - +1.296 / 0 ns
     - +1.129 / 0 ns
   * - ``dma_clk``, ``reg_clk`` WNS
     -
     - +3.238, +6.638 ns
   * - Trial global route overflow
     - 0 (busiest spot 72%)
     - 5,301 (149% in the central gap)

In both levels the worst paths are the SRAM reads into their capture flops, with
no logic between:

::

   1.296  u_slot_store.g_bank[0].u_bank.u_sram.u_macro/A_DOUT[4] -> u_slot_store.g_bank[0].u_bank.capture[4]
   1.129  u_fanout_lookup.u_table_1.u_macro/A_DOUT[40] -> u_fanout_lookup.capture_1[40]

The top's congestion sits in the 100 um central gap, where the north
quadrants' links cross to the lookup on Metal2 and Metal4:

::

   Metal2   178702   35423   19.82%   0 /  5 / 1868
   Metal3   240909  118784   49.31%   6 /  0 /  573
   Metal4   203653   50154   24.63%   0 /  6 / 2345
   Metal5   305461  133950   43.85%   6 /  0 /  515
   [INFO GRT-9011] Tightest area (1310.4, 734.4) (1339.2, 763.2) um: 149% of what detailed routing can fill

That is the next layout fix, before any detailed routing: a wider central
gap, or the north links brought through on the spine's free height, which the
1.6:1 outline leaves taller than the plan's 430 um (549.7 um here).

The placed quadrant passes the own placement checks (no unmatched constraint,
no unconstrained endpoint, macros legal, every supply pin on its net, grid in
one piece, legal placement), the floorplan and scan targets check (53% within
tolerance, halos, pin sides and order, macro orientation, twelve chains of at
most 256 flops), the equivalence check of its placed netlist against the RTL,
and ``signoff run --early``. Hold, the fast corner and IR drop were not looked
at.

In ``place-2`` the floorplan check found the quadrant at 54.8% against 53%
within one point. The floorplan gives every constant pin a tie cell of its own,
where synthesis shares one: 1,748 ``sg13g2_tiehi`` cells (12,679 um2), mostly on
the reset pins of the flops that have no reset. The outline script now counts
them, and ``place-3`` (commit of this record) rebuilt both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-2``
     - ``place-3``
   * - Quadrant die
     - 1332.00 x 548.10 um
     - 1332.00 x 567.00 um
   * - Quadrant utilization (own check)
     - 54.8%
     - 52.9%
   * - Top utilization (own check)
     - 46.3%
     - 49.5%
   * - Quadrant ``clk`` WNS
     - +1.296 ns
     - +1.082 ns
   * - Top ``clk``, ``dma_clk``, ``reg_clk`` WNS
     - +1.129, +3.238, +6.638 ns
     - +1.121, +2.293, +5.263 ns
   * - Top trial global route overflow
     - 5,301
     - 6,548 (143% in the central gap)

The top's spine is now 511.9 um tall, against the plan's 430 um, and the
overflow is still in the central gap.

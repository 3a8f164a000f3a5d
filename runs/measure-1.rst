measure-1: layout measurements of both routed levels
====================================================

``make measure`` on the routed databases of run ``route-1``. Every item passes
at both levels: 16 in the quadrant and 26 at the top.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Quadrant
     - Top
   * - Utilization at the floorplan (target)
     - 53.07% (53%)
     - 52.05% (52%), outside the quadrants
   * - Utilization after routing, fill and tap cells left out
     - 54.65%
     - 55.11%
   * - Hold buffers (limit 8%)
     - 249 cells, 1,860 um2, 0.76%
     - 1,817 cells, 13,884 um2, 4.45%
   * - Longest chain (limit 256)
     - 225 flops, 12 chains
     - 212 flops, 16 chains
   * - Chains that end on a first stage
     - none (no synchronizer)
     - none (6 first stages in 5 modules)
   * - ``clk`` port registers, slow: mean, skew
     - 1.321 ns, 0.114 ns (242)
     - 2.547 ns, 0.219 ns (25)
   * - ``clk`` all registers, slow: mean, skew
     - 1.324 ns, 0.124 ns (2,690)
     - 2.526 ns, 0.223 ns (2,541)
   * - ``clk`` port registers, fast: mean, skew
     - 0.567 ns, 0.053 ns
     - 1.082 ns, 0.079 ns
   * - ``clk`` all registers, fast: mean, skew
     - 0.569 ns, 0.057 ns
     - 1.075 ns, 0.081 ns
   * - ``dma_clk`` port / all, slow
     -
     - 1.483 ns, 0.045 ns (353 of 354)
   * - ``reg_clk`` port / all, slow
     -
     - 0.455 ns, 0.007 ns (86 of 91)

The arrivals are late arrivals of the rising edge with the constraints' 5%
derates, from ``6_final.spef`` at both corners. At the fast corner ``dma_clk``
reads 0.654 ns with 0.022 ns of skew and ``reg_clk`` 0.201 ns with 0.003 ns.

::

   PASS     utilization_floorplan     52.05% (274613 um2 cells and 459645 um2 macros over 1410660 um2 of core outside the partitions)
   PASS     hold_share                4.45% (1817 cells, 13884 of 311962 um2)
   PASS     clock_slow_clk_partition  1.143 to 1.223 ns at 4 pins, mean 1.191, skew 0.080

The quadrants' ``clk`` pins are reached at 1.191 ns on average at the slow
corner, and a quadrant's own registers at 1.324 ns after its pin, so they are
clocked at about 2.515 ns against 2.526 ns for the top's registers. At the fast
corner the sum is 1.106 ns against 1.075 ns. That matches the specification's
rule that the top's tree brings the quadrants' registers to the top's mean
arrival, within 11 ps and 31 ps.

At the top, the core ports run straight to the quadrant pins, so the 25 ``clk``
port registers are the first and last flops of the twelve ``clk`` chains and the
first stage of the core reset synchronizer. The quadrant's 242 include the
first and last flops of its twelve chains.

The repair's own count agrees with the names. The router's logs report 250 hold
buffers inserted in the quadrant and 1,817 at the top, and the databases hold
249 and 1,817 cells named ``hold*``, all of them ``sg13g2_buf_1``, ``_2`` or
``_4``. No delay cell is used at either level.

``make measure-bad`` failed as expected: on ``report``,
``utilization_floorplan``, ``hold_share`` and ``chain_length`` for the broken
quadrant report, and on ``chain_database``, ``chain_ends`` and ``scan_flops``
for the top's database with chain 6 ending on
``u_register_port.u_request_sync.capture``.

Not checked here: port-register skew against a limit and IR drop, which the
sign-off command judges, the early arrivals, and the two corners with
parasitics of their own, since the flow extracts one SPEF.

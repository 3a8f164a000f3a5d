scan-shift-1: every chain of both routed levels shifts
======================================================

``make scan-shift-quadrant scan-shift-spike_router scan-shift-bad`` at commit
``6e20622``, on the routed databases that the flow wrote into
``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/`` before that commit
(``6_final.v`` and ``scan_chains.txt`` of both levels). The simulator ran the
netlists in four states with the kit's cell and SRAM models and no timing
blocks, 723 shift cycles per clock domain at 50 ns, with ``scan_en`` and
``test_mode`` high and every reset deasserted.

Every chain returned the toggling and the random pattern whole and known, at a
lag equal to its length in the chain list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - Chains
     - 12 (``clk``)
     - 64: 12 ``clk``, 2 ``dma_clk``, 2 ``reg_clk``, 4 x 12 quadrant (``clk``)
   * - Lengths measured, own chains
     - 224 (chains 0 to 4, 6 to 10), 225 (chains 5 and 11)
     - 211 (chains 0, 4, 8), 212 (other ``clk`` chains), 177 (12, 13), 45 (14),
       46 (15)
   * - Lengths measured, quadrant chains
     -
     - as in the quadrant, in each of the four instances (chains 16 to 63)
   * - Flops on all chains
     - 2,690
     - 13,746 (2,986 own and 4 x 2,690)
   * - Items passed
     - 12 of 12
     - 65 of 65
   * - Wall time of the make target
     - 0.8 s
     - 1.7 s

From the top's report:

::

   PASS  chain 12: dma_clk, 177 flops, 177 listed
   PASS  chain 15: reg_clk, 46 flops, 46 listed
   PASS  chain 21: u_quadrant_sw chain 5, clk, 225 flops, 225 listed
   PASS  chain 63: u_quadrant_ne chain 11, clk, 225 flops, 225 listed
   PASS  total: 13746 flops measured on 64 of 64 chains, 13746 listed
   65 of 65 items pass

The bad input swaps the scan inputs of two flops ten places apart in quadrant
chain 7. The check failed on that chain alone, which lost the ten flops between
them to a closed loop, and the target passed in 1.0 s:

::

   FAIL  chain 7: clk, 214 flops, 224 listed
   11 of 12 items pass

Two further breaks were tried by hand and not kept as targets. A quadrant flop
with its scan input cut left chain 3 with ``scan_out`` never known. A flop of
top chain 13 moved from ``dma_clk`` to ``clk`` did the same to chain 13, and
the top's total then failed at 13,569 flops on 63 measured chains.

The run has no delays, so shift timing and hold on the chains were not checked
here. The order of the flops inside each chain against the list, and capture,
were not checked.

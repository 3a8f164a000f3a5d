scan-shift-2: every flop of both routed levels sits at its listed place
=======================================================================

``make scan-shift`` and ``make scan-shift-bad`` at commit ``c655802``, with the
simulator on two threads. The inputs were the routed netlists and chain lists
in ``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/``, unchanged through the
runs:

.. list-table::
   :header-rows: 1

   * - File
     - Written by the flow (UTC)
     - SHA-256, first 12 digits
   * - quadrant ``6_final.v``
     - 2026-12-22 15:30
     - ``1c675090af41``
   * - quadrant ``scan_chains.txt``
     - 2026-12-22 15:29
     - ``2c0f67b55198``
   * - top ``6_final.v``
     - 2026-12-22 18:12
     - ``eea0b14a9970``
   * - top ``scan_chains.txt``
     - 2026-12-22 18:11
     - ``321288f9ec59``

The quadrant's files are those of ``scan-shift-1``. The top was routed again
after that run, so its netlist is a newer one with the same chain lengths.

Cause and change
----------------

``scan-shift-1`` compared only the length of each chain, measured at
``scan_out``. Two flops that trade places inside a chain keep its length, so
that check passed on a chain whose order differs from the list that the
test patterns are built from.

The check now adds a second phase after the length streams. Every listed flop
gets a code, its number among all listed flops plus one, and each of 12 loads
(quadrant) or 14 (top) shifts one bit of every code into place with
``scan_en`` high and nothing captured. After each load the bench reads every
flop's ``Q`` by its instance name from the chain list, and each flop must show
its own code over all loads. Each chain has a length item and an order item.
The scan flop cells are taken from the kit's models (inputs ``SCD`` and
``SCE``, output ``Q``), and one item per netlist module requires every scan
flop instance in it to be listed. The netlists, chain lists and output folder
are make variables, so that the same targets can run on an ECO's databases.

The old bad case, a loop of ten flops, stays as ``scan-shift-bad-loop``,
because it is a different fault from a reordered chain and costs a second. The
new ``scan-shift-bad-order`` moves two flops of quadrant chain 7 without
changing its length.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - Chains
     - 12 (``clk``)
     - 64: 12 ``clk``, 2 ``dma_clk``, 2 ``reg_clk``, 4 x 12 quadrant (``clk``)
   * - Scan flops in the netlist
     - 2,690 (2,689 ``sg13g2_sdfrbpq_1``, 1 ``sg13g2_sdfrbpq_2``), all listed
     - own 2,986 (2,948 ``sg13g2_sdfrbpq_1``, 38 ``sg13g2_sdfrbpq_2``), all
       listed, and the quadrant's as at the left
   * - Flops checked at their place
     - 2,690 of 2,690
     - 13,746 of 13,746
   * - Longest chain
     - 225 (chains 5 and 11)
     - 225 (quadrant chains 5 and 11 in each instance, top chains 21, 27, 33,
       39, 45, 51, 57 and 63)
   * - Code bits, loads
     - 12
     - 14
   * - Cycles simulated
     - 3,423 (723 + 12 x 225)
     - 8,441 (3 x 723 + 14 x (225 + 177 + 46))
   * - Items passed
     - 25 of 25
     - 131 of 131
   * - Wall time of the make target
     - 1.0 s
     - 2.4 s

Before and after:

.. list-table::
   :header-rows: 1

   * - Check
     - ``scan-shift-1``
     - ``scan-shift-2``
   * - Compared per chain
     - length at ``scan_out``
     - length at ``scan_out`` and the code held by every flop
   * - Items, quadrant and top
     - 12 and 65
     - 25 and 131
   * - Wall time, quadrant and top
     - 0.8 s and 1.7 s
     - 1.0 s and 2.4 s
   * - Bad cases
     - loop in chain 7
     - loop in chain 7, two flops of chain 7 trading places

``make scan-shift`` took 3.5 s for both levels. From the top's report:

::

   PASS  flops spike_router: 2986 scan flops in the netlist (2948 sg13g2_sdfrbpq_1, 38 sg13g2_sdfrbpq_2), 2986 listed
   PASS  flops quadrant: 2690 scan flops in the netlist (2689 sg13g2_sdfrbpq_1, 1 sg13g2_sdfrbpq_2), 2690 listed
   PASS  chain 12 order: 177 of 177 flops hold their own code
   PASS  chain 63 length: u_quadrant_ne chain 11, clk, 225 flops, 225 listed
   PASS  chain 63 order: u_quadrant_ne chain 11, 225 of 225 flops hold their own code
   PASS  total: 13746 flops measured on 64 of 64 chains, 13746 listed
   64 chains, 13746 of 13746 listed flops in place, longest chain 225 (chain 21)
   131 of 131 items pass

Bad cases
---------

``make scan-shift-bad`` passed in 2.2 s (order 1.3 s, loop 1.0 s). In the
reordered quadrant the length of chain 7 still passed at 224, and only its order
failed:

::

   FAIL  chain 7 order: 222 of 224 flops hold their own code, wrong at position 40 u_slot_store.g_bank_table[1].g_slot[22].tail_q[4]$_DFF_P_ holds the code of position 50; 50 u_slot_store.g_bank_table[1].g_slot[13].tail_q[4]$_DFF_P_ holds the code of position 40
   24 of 25 items pass

The loop case failed on both items of chain 7, with the ten flops of the loop
unknown and the flops after it shifted by ten places:

::

   FAIL  chain 7 length: clk, 214 flops, 224 listed
   FAIL  chain 7 order: 40 of 224 flops hold their own code, wrong at position 40 u_slot_store.g_bank_table[1].g_slot[22].tail_q[4]$_DFF_P_ unknown in 12 loads; ...
   23 of 25 items pass

Two trials were run by hand and not kept as targets. Copies of both netlists
with every ``sg13g2_sdfrbpq_1`` replaced by a drive-2 cell (``sg13g2_sdfrbp_2``
in the quadrant, ``sg13g2_sdfrbpq_2`` at the top), given through the make
variables with the same chain lists, passed 25 of 25 and 131 of 131 items in
3.0 s. A quadrant copy with one listed flop renamed to a cell that the kit
does not have stopped the bench with that flop named as no scan flop.

Not checked
-----------

The run has no delays, so shift timing and hold on the chains were not
checked. Capture was not exercised. No ECO netlist exists yet, so the make
variables were used only on the hand-made copies above.

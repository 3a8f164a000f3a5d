eco-1: the kit-update ECO on both levels
========================================

The ECO was run on the layouts of ``rc-corners-1`` with the updated kit of
``make kit-update`` (``make eco``, scripts of ``eco/``). Each level takes two
rounds of ``eco/round.tcl`` on its signed-off routed database. The first
swaps every banned instance and repairs, the second repairs again on the
extraction of the first round's route. The stock flow's final report and GDS
merge then run in the flow variant ``eco``. The quadrant goes first, and its
views are written again from its ECO database before the top's rounds. Both
levels take about a minute together, the quadrant at eight threads and the top
at four.

Trials
------

The first trial stopped at the top's legalization (DPL-0036). Nine capture
flops of ``u_source_lookup`` could not be placed: the capture rows beside the
SRAM pins are full, and the drive-2 flops are 0.48 um wider. With the unchanged
cells locked there was no room. The round now legalizes once with them locked
and, if that fails, once with every cell free. The quadrant legalizes with the
lock, the top with every cell free.

The second trial's netlists were refused by the sign-off's Verilog reader,
since the inner net of each split AND-OR-invert had the name of its AND cell
(``eco_and_0``). The net is now named ``eco_split_N``.

The third trial was signed off with the ECO's hold repaired to 0.05 ns. The
quadrant passed every item but the record, at +0.018 ns of fast-corner hold.
The top missed hold by 0.6 ps at one endpoint in both modes::

   fail hold/func/fast_1p32V_m40C: -0.000622 ns (at least 0), dma_westbound_in[17] to u_dma_passthrough.westbound_entry_stage[17]$_DFF_PP0_/D; 1 of 6710 endpoints miss, by 0.000622 ns in all

The flow times the cells with the platform's Liberty (revision 0.1.3) and the
sign-off with the kit's (0.1.4), and the flow's extraction of the round differs
from the sign-off's. Together these read input paths up to 0.08 ns tighter at
sign-off. The hold margin of the ECO is now 0.1 ns, as in the flow before it.

Result
------

.. list-table:: Rounds of the final settings
   :header-rows: 1

   * - Level, round
     - Swapped
     - Resized
     - Buffers (repair)
     - Hold buffers
     - Nets rerouted
   * - quadrant, 1
     - 2,689 ``sdfrbpq_1``, 1,511 ``a22oi_1``
     - 4
     - 1
     - 303
     - 9,392
   * - quadrant, 2
     - none
     - 0
     - 0
     - 21
     - 42
   * - top, 1
     - 2,948 ``sdfrbpq_1``, 1,715 ``a22oi_1``
     - 172
     - 44
     - 623
     - 12,551
   * - top, 2
     - none
     - 9
     - 27
     - 120
     - 294

At the top the first round found 248 nets within the capacitance margin of 20%
under the new wire capacitance and two slew limits, and the second round 139,
which sizing and buffering cleared. No setup path failed in either round at
either level. The sign-off's items of both ECO layouts pass in this trial run,
the top's placement item aside (the tool row), with the figures below; the
drc, mutants and coverage items of the top were left to the release run.

.. list-table:: Sign-off figures of the trial (``build/signoff_try``)
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - setup, slow, func
     - +1.347 ns
     - +0.880 ns
   * - hold, fast, func
     - +0.054 ns
     - +0.026 ns
   * - cells added, resized, moved
     - 1,836, 4,204, 2,256
     - 2,529, 4,840, 2,444
   * - nets rerouted
     - 9,506
     - 12,439
   * - IR drop
     - 0.0135%
     - 0.150%

The layout measurements of the ECO databases give hold buffers of 1.61% of the
cell area at the quadrant and 5.02% at the top, against 8%, with no delay cell.
The flat timing passes 79 of 79 items, the scan-shift check finds all 2,690 and
13,746 flops at their listed places, and no banned cell is left in either
netlist or database.

Not done: the TopMetal factor of the update reaches the extraction rules but
not the router's estimates on the existing databases, since signals stop at
Metal5 and the rounds read the technology of the database; the 62 edge diodes
that ended on tie nets before the ECO (``antenna-1``) were left as they are.

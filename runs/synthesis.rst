First synthesis
===============

Both levels were synthesized from the complete RTL with ``make synth`` at the
slow corner (1.08 V, 125 C), with the technology LEF for the wire estimate and
the functional clocks of ``constraints/``. Registers are kept by name, so the
counts include every flop of the RTL. The top was built with the quadrant as a
black box, so its figures are those of its own logic. Cells and area below
leave out the SRAM macros, which add 159,440 um2 to each quadrant and 459,645
um2 to the top. Scan flops are not yet swapped in, so the area will grow when
they are. The tool's own lines are kept in ``tools/logs/synthesis.txt``.

Cells against the plan
----------------------

Run ``synth-1`` was made with ``SLOT_COUNT`` at 16.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Planned cells
     - Area (um2)
     - Planned area (um2)
     - Flops
     - Clock gates
     - Slack by the estimate (ns)
   * - ``quadrant``
     - 5,533
     - 12,000
     - 135,219
     - 240,000
     - 2,040
     - 121
     - 0.55
   * - ``spike_router``, own logic
     - 10,000
     - 10,000
     - 212,689
     - 200,000
     - 2,986
     - 32
     - 0.05

The top lands on its estimate. The quadrant is less than half of its estimate,
because the slot store holds only its heads, tails, empty flags and toggle bits
in flops, and its pool lives in the two banks. The top's latest path by the
estimate is the 32-bit cycle counter of the register port, and the quadrant's
runs from the pool walk into the word return of a bank. Neither crosses the
spine.

Slot count
----------

The slot count was swept on a copy of the package (``make synth-slots-N``).
Every slot adds a head, a tail and an empty flag for each bank and a toggle
bit, about 41 flops and 110 cells. The top changes only in the delay check and
the ``CONFIG`` value.

.. list-table::
   :header-rows: 1

   * - ``SLOT_COUNT``
     - Quadrant cells
     - Quadrant area (um2)
     - Quadrant flops
     - Quadrant slack (ns)
     - Top cells
     - Top slack (ns)
   * - 8
     - 4,565
     - 112,489
     - 1,710
     - 0.52
     - 9,998
     - 0.06
   * - 16
     - 5,533
     - 135,219
     - 2,040
     - 0.55
     - 10,000
     - 0.05
   * - 24
     - 6,419
     - 157,733
     - 2,370
     - 0.27
     - 9,972
     - 0.11
   * - 32
     - 7,262
     - 179,189
     - 2,690
     - 0.12
     - 10,045
     - 0.01

No accepted value reaches 12,000 cells. A count of 32 comes nearest, at 7,262
cells, and was adopted. It raises the longest delay to 31 ticks
and costs 44,000 um2 per quadrant. The slack figures are synthesis estimates
with estimated wires, and move by a few tenths of a nanosecond from one build
to the next.

Checks on the netlists
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``quadrant``
     - ``spike_router``
   * - Equivalence with the RTL (``make equivalence-LEVEL``)
     - equal
     - equal
   * - ``signoff run --early`` on ``synth.v``: sdc, constrained, exceptions
     - pass
     - pass

The equivalence job holds ``scan_en`` and ``test_mode`` at 0. Both references
hold unknown constants in the arms that no select reaches in the if-else chains
of some registers, and the netlist may take any value there. A netlist with one NAND gate turned into a NOR
gate was reported as different at both levels. The crossing, structure and
slack checks need the routed layout and were not run.

Second synthesis
----------------

Run ``synth-2`` is ``make synth`` with ``SLOT_COUNT`` at 32, at commit
``e7a2b3d``. The quadrant has 7,264 cells (338,629 um2 with its two banks,
179,189 um2 without) and 2,690 flops, with +0.62 ns by the estimate. The top's
own logic has 10,053 cells and 2,986 flops. Its estimate shows -0.65 ns on the
32-bit entry counter of the distributor (``entry_count[1]`` to
``entry_count[31]``), a ripple carry that placement's repair closes (+1.129 ns
in ``place-2``). The quadrant stays 40% under its estimate of 12,000 cells, and
is left so: no logic is added to reach a size.

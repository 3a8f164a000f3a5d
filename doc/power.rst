Power
=====

The block's power is measured at the operating points of the Plan chapter
(Operating points section) on the clock-gated layouts of release 1.3, the top
and four copies of the quadrant as laid out at commit ``dac6e30``, each with
its extracted parasitics, on the updated kit's Liberty. Dynamic power is given
at the typical corner (1.20 V, 25 C) and leakage also at the slow corner
(1.08 V, 125 C) and the fast corner (1.32 V, -40 C). ``make power`` makes every
figure of this chapter and fails on any check below. It takes about 30
minutes on four threads and runs in ``make signoff`` after the layouts, with
its bad cases.

The figures of release 1.3 are those of record power-3, ``make power`` on
those layouts. Release 1.4 lays the top out again with the register port's
repair, and its ``make power`` (run signoff-9) gives 2.43 mW at idle, 2.46 and
2.75 mW at the sparse points, 10.64 mW for the DMA bus alone and 58.41 mW at
full rate. The idle figure is 0.31 mW above release 1.3's, 0.29 mW of it in
the top's clock tree, which the new layout run built with 75 more clock
buffers and 57 more clock inverters. The tables below stay those of release
1.3. A table cell that holds three figures gives release 1.2
(record power-1, on release 1.1's layouts), the direct base (record power-2,
release 1.2's RTL laid out on the updated kit without the ECO) and release
1.3, in that order. The direct base separates what the kit and the flow
recovered from what the clock gating recovered.

Measurement
-----------

Netlist simulation
~~~~~~~~~~~~~~~~~~

The netlists of both levels are written from the routed databases with their
decap cells and antenna diodes, which the parasitics name, and without fill.
The simulation models of the cells are generated from the updated kit's
typical Liberty (``scripts/power_cells.py``). Each model holds the cell's
output function and its flop or latch, and the clock gate is a latch that is
open while the clock is low. The SRAMs use the kit's behavioural models. The simulation is two-state
from a random start, and the bench asserts every reset once, 120 ns after the
start, so that every flop with an asynchronous reset is reset even where its
clock gate stays closed.

The full-rate point is the testbench's ``workload`` run of the top,
compiled unchanged with a small module (``tb/power_window.sv``) bound into it
that starts the toggle counts at a given time. The other points run in the
power bench ``tb/power_tb.sv``, whose plusargs set the tick length, the warm-up
and window in ticks, the spikes per core and tick and the DMA bus. It loads
the tables through the register port, drives sixteen cores that take every
event, counts the events that each tick delivers against the entries that it
is due, checks that every tick lasts its length to the cycle and that each DMA
output equals its input two cycles before, and reads ``POOL_OVERFLOW``,
``TICK_COUNT`` and ``DELAY_DROPS`` after the window.

The simulator writes toggle counts (SAIF) from the moment counting starts to
the end of the run, so each window is counted in two runs of the same seed,
one counting from the window's start and one from its end, and the window is
their difference (``scripts/power_activity.py``). The result is an activity
file that states the point, the window in ns, cycles and ticks, the bench's
figures, and for each net its toggles and its time high in the window.

.. list-table:: Checks of the activity, each of which fails the analysis
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Fails when
   * - Runs
     - a run does not end on ``BENCH PASS``
   * - Window
     - the two runs print different windows, counting does not start exactly
       at the window's start and end, a point with ticks has a window that is
       not its number of whole ticks of its tick length, or its window starts
       before its warm-up has ended
   * - Overflow
     - ``POOL_OVERFLOW`` reads other than 0 after the window
   * - Counts
     - a count is negative, a net is high for longer than the window, the two
       runs name different nets, or a SAIF file stops before its end
   * - Activity file
     - the file stops before its last line, which gives its number of nets
   * - Coverage
     - a pin of a cell of the netlist has no count from the simulation
   * - Sessions
     - a point's session does not give the power of every instance of the
       netlists (115,170)

``make power-bad`` runs five bad cases. In the first the full-rate activity file
is cut in half inside a line, and the analysis must fail on the file's end and
on the pins without activity, and on nothing else. In the second the idle
point's counts are offered for a window of two ticks, and the activity script
must refuse them as another point's. The other three run the report with every
target out of reach and no coverage bound, and each must add exactly one
failure to it: the idle target tightened to 1 mW, the list of ungated
registers without its first entry, and at each level a copy of the netlist in
which one gated register takes its clock from above its highest gate. That
register is taken from the top's ingress arbiter and the quadrant's barrier,
whose other registers include ones that stay ungated with a reason, so the
list must name those registers and not their units.

Power sessions
~~~~~~~~~~~~~~

One session a point and corner reads the cell and SRAM Liberty of the corner,
both netlists with each quadrant copy as an instance of its own, the top's
parasitics and the quadrant's parasitics on each copy (the slow corner's with
maximum RC, the typical corner's nominal and the fast corner's with minimum
RC), and gives each cell pin its toggle rate and time high from the activity
file. No clock is defined in the session, because a defined clock gives every
pin of its network the full clock rate, gated or not. The inputs are driven by
``sg13g2_buf_4`` and the outputs loaded with 20 fF, as the Integration
chapter states. The session writes the internal, switching and leakage power
of every instance. At the typical corner it writes them once more with every
register clock pin held still, and the difference is the power of the
registers' clock pins.

The sessions run in OpenROAD, as the sign-off's power item does. The router's
power engine gives a flop's clock pin about a quarter less internal power for
the same inputs (53.1 mW for the whole workload run of release 1.2 against
OpenROAD's 63.6 mW, record power-1).

A flop's clock pin draws a different internal power for each value that the
flop holds (the kit's Liberty gives it for each state of ``D`` and ``Q``), so
the registers' clock-pin power moves between two windows of the same traffic
as the registers hold other values. In release 1.2, where most registers took
every edge, it moved by up to 0.8 mW (record power-1). With the gates closed
it is 0.29 mW in all at idle (record power-3), but its change between two
windows can still exceed the 21.5 uW that the low sparse traffic draws
(Energy per tick and per entry below).

Categories and units
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Category
     - Cells
   * - Clock tree
     - buffers and inverters between a clock port and the clock pins of the
       registers, gates, SRAMs and quadrants
   * - Clock gates
     - ``sg13g2_slgcp_1``
   * - Register clock pins
     - the part of each flop's power that stops when its clock pin is held
       still
   * - Other register power
     - the rest of each flop's dynamic power
   * - Logic
     - every other cell: logic, port and repair buffers, hold buffers, tie
       cells
   * - SRAM macros
     - the source and fan-out tables of the top, the pool banks of the
       quadrant
   * - Leakage
     - the leakage of every cell, by class: logic (with the registers and the
       clock network), spares, decap and SRAM macros

A cell belongs to the unit whose name it carries. A cell that the flow added
(a buffer, a repair or hold cell, or logic whose name synthesis dropped) takes
the unit of the cells that it drives, by majority, and a clock-tree buffer the
unit of the registers below it.

Power by operating point
------------------------

The windows are release 1.2's (record power-1): 3,073 cycles of the full-rate
run, one tick of 1 ms at the other points and 20 ticks of 10 us at the point
so named. ``POOL_OVERFLOW`` read 0 in every quadrant after every window.

.. list-table:: Targets, whole block, typical corner (mW; record power-3)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - Direct base
     - Release 1.3
     - Result
   * - Idle
     - at most 12 mW
     - 41.79
     - 38.84
     - 2.12
     - PASS
   * - Sparse, low
     - at most 12 mW
     - 41.47
     - 38.51
     - 2.14
     - PASS
   * - Sparse, high
     - at most 12 mW
     - 41.35
     - 38.40
     - 2.43
     - PASS
   * - DMA alone
     - at most 21 mW
     - 47.27
     - 44.41
     - 10.53
     - PASS
   * - Full rate
     - at most 85.87 mW
     - 85.87
     - 82.92
     - 58.10
     - PASS
   * - Clock-gating coverage, top
     - at least 95%
     - 22.2%
     - 23.6%
     - 98.1%
     - PASS
   * - Clock-gating coverage, quadrant
     - at least 95%
     - 77.3%
     - 78.5%
     - 99.9%
     - PASS

Every target of release 1.3 is met. Idle power falls from 41.79 mW to 2.12 mW
and full rate from 85.87 mW to 58.10 mW. The direct base alone recovered about
3 mW at every point, which the kit's cells and the flow gave without a change
of the design.

.. list-table:: Total power by level, typical corner (mW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Point
     - Whole block
     - Top's own cells
     - One quadrant (mean of the four)
   * - Full rate
     - 85.870 / 82.920 / 58.101
     - 32.802 / 32.489 / 24.616
     - 13.267 / 12.608 / 8.371
   * - Idle
     - 41.793 / 38.837 / 2.118
     - 16.707 / 16.353 / 1.559
     - 6.272 / 5.621 / 0.140
   * - Sparse, low
     - 41.468 / 38.511 / 2.144
     - 16.565 / 16.211 / 1.564
     - 6.226 / 5.575 / 0.145
   * - Sparse, high
     - 41.355 / 38.397 / 2.432
     - 16.402 / 16.047 / 1.623
     - 6.238 / 5.588 / 0.202
   * - DMA alone
     - 47.270 / 44.413 / 10.527
     - 22.183 / 21.929 / 9.968
     - 6.272 / 5.621 / 0.140
   * - Idle, ticks of 10 us
     - 41.560 / 38.604 / 2.201
     - 16.555 / 16.201 / 1.588
     - 6.251 / 5.601 / 0.153

The four quadrants of release 1.3 lie between 8.35 and 8.39 mW at full rate
and within 0.01 mW of each other at idle.

By category
~~~~~~~~~~~

.. list-table:: By category, whole block, typical corner (mW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Point
     - Clock tree
     - Clock gates
     - Register clock pins
     - Other register power
     - Logic
     - SRAM macros
     - Leakage
   * - Full rate
     - 17.48 / 15.36 / 9.46
     - 1.46 / 1.44 / 2.04
     - 21.88 / 21.01 / 7.28
     - 8.31 / 9.46 / 10.15
     - 8.89 / 7.75 / 8.14
     - 27.86 / 27.85 / 20.97
     - 0.0486 / 0.0561 / 0.0601
   * - Idle
     - 17.20 / 15.08 / 1.67
     - 1.34 / 1.34 / 0.07
     - 22.75 / 21.89 / 0.29
     - 0.02 / 0.02 / 0.03
     - 0.01 / 0.00 / 0.01
     - 0.44 / 0.45 / 0.00
     - 0.0482 / 0.0559 / 0.0599
   * - Sparse, low
     - 17.20 / 15.08 / 1.68
     - 1.34 / 1.34 / 0.07
     - 22.40 / 21.53 / 0.29
     - 0.02 / 0.02 / 0.03
     - 0.01 / 0.01 / 0.01
     - 0.48 / 0.47 / 0.00
     - 0.0486 / 0.0561 / 0.0601
   * - Sparse, high
     - 17.20 / 15.08 / 1.80
     - 1.34 / 1.34 / 0.11
     - 22.00 / 21.13 / 0.35
     - 0.07 / 0.06 / 0.08
     - 0.06 / 0.04 / 0.04
     - 0.69 / 0.69 / 0.01
     - 0.0486 / 0.0561 / 0.0601
   * - DMA alone
     - 17.20 / 15.08 / 2.32
     - 1.34 / 1.34 / 0.10
     - 22.52 / 21.66 / 1.56
     - 1.78 / 3.00 / 2.66
     - 3.94 / 2.82 / 3.82
     - 0.44 / 0.45 / 0.00
     - 0.0482 / 0.0559 / 0.0599
   * - Idle, ticks of 10 us
     - - / 15.08 / 1.71
     - - / 1.34 / 0.08
     - - / 21.64 / 0.31
     - - / 0.02 / 0.03
     - - / 0.01 / 0.01
     - - / 0.45 / 0.00
     - - / 0.0559 / 0.0599

.. list-table:: By category, top's own cells, typical corner (mW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Point
     - Clock tree
     - Clock gates
     - Register clock pins
     - Other register power
     - Logic
     - SRAM macros
     - Leakage
   * - Full rate
     - 5.68 / 5.52 / 3.54
     - 0.06 / 0.06 / 0.28
     - 10.20 / 9.99 / 3.47
     - 3.11 / 4.22 / 4.50
     - 5.45 / 4.39 / 4.88
     - 8.30 / 8.30 / 7.93
     - 0.0118 / 0.0120 / 0.0138
   * - Idle
     - 5.68 / 5.52 / 1.23
     - 0.06 / 0.06 / 0.03
     - 10.79 / 10.59 / 0.25
     - 0.02 / 0.02 / 0.03
     - 0.01 / 0.00 / 0.01
     - 0.16 / 0.16 / 0.00
     - 0.0118 / 0.0120 / 0.0139
   * - Sparse, low
     - 5.68 / 5.52 / 1.23
     - 0.06 / 0.06 / 0.03
     - 10.64 / 10.44 / 0.25
     - 0.02 / 0.02 / 0.03
     - 0.01 / 0.00 / 0.01
     - 0.16 / 0.16 / 0.00
     - 0.0118 / 0.0120 / 0.0138
   * - Sparse, high
     - 5.68 / 5.52 / 1.25
     - 0.06 / 0.06 / 0.04
     - 10.40 / 10.20 / 0.26
     - 0.03 / 0.03 / 0.04
     - 0.02 / 0.02 / 0.02
     - 0.21 / 0.21 / 0.00
     - 0.0118 / 0.0120 / 0.0138
   * - DMA alone
     - 5.68 / 5.52 / 1.88
     - 0.06 / 0.06 / 0.06
     - 10.56 / 10.36 / 1.52
     - 1.78 / 3.00 / 2.66
     - 3.94 / 2.82 / 3.82
     - 0.16 / 0.16 / 0.00
     - 0.0118 / 0.0121 / 0.0139
   * - Idle, ticks of 10 us
     - - / 5.52 / 1.24
     - - / 0.06 / 0.03
     - - / 10.43 / 0.26
     - - / 0.02 / 0.03
     - - / 0.01 / 0.01
     - - / 0.16 / 0.00
     - - / 0.0120 / 0.0138

.. list-table:: By category, one quadrant (mean of the four), typical corner (mW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Point
     - Clock tree
     - Clock gates
     - Register clock pins
     - Other register power
     - Logic
     - SRAM macros
     - Leakage
   * - Full rate
     - 2.95 / 2.46 / 1.48
     - 0.35 / 0.35 / 0.44
     - 2.92 / 2.75 / 0.95
     - 1.30 / 1.31 / 1.41
     - 0.86 / 0.84 / 0.82
     - 4.89 / 4.89 / 3.26
     - 0.0092 / 0.0110 / 0.0116
   * - Idle
     - 2.88 / 2.39 / 0.11
     - 0.32 / 0.32 / 0.01
     - 2.99 / 2.83 / 0.01
     - 0.00 / 0.00 / 0.00
     - 0.00 / 0.00 / 0.00
     - 0.07 / 0.07 / 0.00
     - 0.0091 / 0.0110 / 0.0115
   * - Sparse, low
     - 2.88 / 2.39 / 0.11
     - 0.32 / 0.32 / 0.01
     - 2.94 / 2.77 / 0.01
     - 0.00 / 0.00 / 0.00
     - 0.00 / 0.00 / 0.00
     - 0.08 / 0.08 / 0.00
     - 0.0092 / 0.0110 / 0.0116
   * - Sparse, high
     - 2.88 / 2.39 / 0.14
     - 0.32 / 0.32 / 0.02
     - 2.90 / 2.73 / 0.02
     - 0.01 / 0.01 / 0.01
     - 0.01 / 0.01 / 0.01
     - 0.12 / 0.12 / 0.00
     - 0.0092 / 0.0110 / 0.0116
   * - DMA alone
     - 2.88 / 2.39 / 0.11
     - 0.32 / 0.32 / 0.01
     - 2.99 / 2.83 / 0.01
     - 0.00 / 0.00 / 0.00
     - 0.00 / 0.00 / 0.00
     - 0.07 / 0.07 / 0.00
     - 0.0091 / 0.0110 / 0.0115
   * - Idle, ticks of 10 us
     - - / 2.39 / 0.12
     - - / 0.32 / 0.01
     - - / 2.80 / 0.01
     - - / 0.00 / 0.00
     - - / 0.00 / 0.00
     - - / 0.07 / 0.00
     - - / 0.0110 / 0.0115

At idle the clock tree above the gates draws 1.67 of the block's 2.12 mW.
The tree's buffers between the clock ports and the branch gates still take
every edge, while every register clock pin behind a closed gate stops. The
clock gates themselves draw more at full rate than in release 1.2 (2.04
against 1.46 mW), because there are 119 at the top and 228 in each quadrant,
against 32 and 185.

.. list-table:: Registers' clock pins behind a gate and clocked always, typical corner (mW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Level
     - Point
     - Behind a gate
     - Clocked always
   * - Whole block
     - Full rate
     - - / 0.62 / 6.99
     - - / 20.40 / 0.29
   * - Whole block
     - Idle
     - - / 0.00 / 0.00
     - - / 21.89 / 0.29
   * - Top's own cells
     - Full rate
     - 0.01 / 0.01 / 3.21
     - 10.19 / 9.99 / 0.25
   * - Top's own cells
     - Idle
     - 0.00 / 0.00 / 0.00
     - 10.79 / 10.59 / 0.25
   * - One quadrant (mean of the four)
     - Full rate
     - 0.15 / 0.15 / 0.94
     - 2.77 / 2.60 / 0.01
   * - One quadrant (mean of the four)
     - Idle
     - 0.00 / 0.00 / 0.00
     - 2.99 / 2.83 / 0.01

By unit
~~~~~~~

.. list-table:: By unit, top's own cells, typical corner (mW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Point
     - Lookups
     - Distributor
     - Register port
     - DMA pass-through
     - Ingress arbiter
     - Tick barrier
     - Spares
     - Rest
   * - Full rate
     - 16.16 / 16.25 / 12.15
     - 2.43 / 2.24 / 2.25
     - 3.95 / 3.88 / 0.51
     - 7.48 / 7.56 / 8.05
     - 1.39 / 1.48 / 0.79
     - 0.26 / 0.24 / 0.03
     - 0.24 / 0.01 / 0.01
     - 0.90 / 0.82 / 0.81
   * - Idle
     - 6.70 / 6.81 / 0.07
     - 1.45 / 1.33 / 0.30
     - 3.92 / 3.87 / 0.47
     - 2.44 / 2.42 / 0.30
     - 1.38 / 1.48 / 0.18
     - 0.27 / 0.25 / 0.03
     - 0.24 / 0.00 / 0.01
     - 0.31 / 0.19 / 0.19
   * - Sparse, low
     - 6.64 / 6.75 / 0.08
     - 1.40 / 1.28 / 0.30
     - 3.92 / 3.87 / 0.47
     - 2.44 / 2.42 / 0.30
     - 1.36 / 1.45 / 0.19
     - 0.27 / 0.25 / 0.03
     - 0.24 / 0.00 / 0.01
     - 0.31 / 0.19 / 0.19
   * - Sparse, high
     - 6.52 / 6.62 / 0.12
     - 1.36 / 1.24 / 0.31
     - 3.92 / 3.87 / 0.47
     - 2.44 / 2.42 / 0.30
     - 1.35 / 1.45 / 0.19
     - 0.27 / 0.25 / 0.03
     - 0.24 / 0.00 / 0.01
     - 0.31 / 0.20 / 0.19
   * - DMA alone
     - 6.70 / 6.81 / 0.07
     - 1.45 / 1.33 / 0.30
     - 3.92 / 3.87 / 0.47
     - 7.47 / 7.55 / 8.28
     - 1.38 / 1.48 / 0.18
     - 0.27 / 0.25 / 0.03
     - 0.24 / 0.00 / 0.01
     - 0.75 / 0.64 / 0.63
   * - Idle, ticks of 10 us
     - - / 6.70 / 0.09
     - - / 1.32 / 0.30
     - - / 3.87 / 0.48
     - - / 2.42 / 0.30
     - - / 1.44 / 0.19
     - - / 0.24 / 0.03
     - - / 0.00 / 0.01
     - - / 0.20 / 0.19

The lookups hold the source and fan-out lookups with their SRAMs and the row
sequencer. At idle the top's largest shares are the register port (0.47 mW,
its free-running cycle counter and synchronizers), the distributor and the DMA
pass-through (0.30 mW each). The DMA pass-through draws more at full rate
than in release 1.2 (8.05 against 7.48 mW), because its gates pass every
``dma_clk`` edge while the bus carries data.

.. list-table:: By unit, one quadrant (mean of the four), typical corner (mW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Point
     - Ingress
     - Slot store
     - Egress
     - Barrier
     - Spares
     - Rest
   * - Full rate
     - 0.74 / 0.63 / 0.09
     - 11.03 / 10.66 / 7.33
     - 1.21 / 1.22 / 0.82
     - 0.11 / 0.08 / 0.09
     - 0.17 / 0.00 / 0.01
     - 0.01 / 0.02 / 0.02
   * - Idle
     - 0.75 / 0.63 / 0.02
     - 4.65 / 4.31 / 0.00
     - 0.59 / 0.59 / 0.01
     - 0.11 / 0.08 / 0.09
     - 0.17 / 0.00 / 0.01
     - 0.00 / 0.01 / 0.01
   * - Sparse, low
     - 0.73 / 0.61 / 0.02
     - 4.62 / 4.28 / 0.01
     - 0.59 / 0.59 / 0.02
     - 0.11 / 0.08 / 0.09
     - 0.17 / 0.00 / 0.01
     - 0.01 / 0.01 / 0.01
   * - Sparse, high
     - 0.73 / 0.61 / 0.02
     - 4.63 / 4.29 / 0.06
     - 0.59 / 0.59 / 0.02
     - 0.11 / 0.08 / 0.09
     - 0.17 / 0.00 / 0.01
     - 0.01 / 0.01 / 0.01
   * - DMA alone
     - 0.75 / 0.63 / 0.02
     - 4.65 / 4.31 / 0.00
     - 0.59 / 0.59 / 0.01
     - 0.11 / 0.08 / 0.09
     - 0.17 / 0.00 / 0.01
     - 0.00 / 0.01 / 0.01
   * - Idle, ticks of 10 us
     - - / 0.63 / 0.02
     - - / 4.29 / 0.02
     - - / 0.59 / 0.01
     - - / 0.08 / 0.09
     - - / 0.00 / 0.01
     - - / 0.01 / 0.01

.. list-table:: The top's rest, typical corner (mW; power-3)
   :header-rows: 1

   * - Point
     - Decap and diodes
     - Links to the quadrants
     - Other
     - Ports
     - Reset synchronizers
   * - Full rate
     - 0.026
     - 0.151
     - 0.000
     - 0.602
     - 0.032
   * - Idle
     - 0.009
     - 0.149
     - 0.000
     - 0.002
     - 0.031
   * - Sparse, low
     - 0.009
     - 0.149
     - 0.000
     - 0.002
     - 0.031
   * - Sparse, high
     - 0.009
     - 0.149
     - 0.000
     - 0.002
     - 0.031
   * - DMA alone
     - 0.009
     - 0.149
     - 0.000
     - 0.436
     - 0.032
   * - Idle, ticks of 10 us
     - 0.009
     - 0.149
     - 0.000
     - 0.002
     - 0.031

Leakage
~~~~~~~

Leakage moves by less than 0.2 uW for the whole block from point to point.
The figures are those of the idle point.

.. list-table:: Leakage at idle, the top (uW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Corner
     - Logic
     - Spares
     - Decap
     - SRAM macros
     - Total
   * - typ
     - 4.2 / 4.1 / 4.1
     - 0.1 / 0.1 / 0.1
     - 6.3 / 6.7 / 8.4
     - 1.2 / 1.2 / 1.2
     - 11.8 / 12.0 / 13.9
   * - slow
     - 19.1 / 18.3 / 18.8
     - 0.4 / 0.4 / 0.4
     - 1.6 / 1.7 / 2.1
     - 7.8 / 7.8 / 7.8
     - 28.8 / 28.2 / 29.1
   * - fast
     - 9.2 / 8.9 / 8.8
     - 0.2 / 0.2 / 0.2
     - 23.4 / 24.7 / 31.4
     - 2.8 / 2.8 / 2.8
     - 35.6 / 36.7 / 43.2

.. list-table:: Leakage at idle, one quadrant (uW; power-1 / power-2 / power-3)
   :header-rows: 1

   * - Corner
     - Logic
     - Spares
     - Decap
     - SRAM macros
     - Total
   * - typ
     - 3.3 / 3.3 / 3.3
     - 0.1 / 0.1 / 0.1
     - 5.3 / 7.2 / 7.8
     - 0.4 / 0.4 / 0.4
     - 9.1 / 11.0 / 11.5
   * - slow
     - 15.0 / 14.8 / 14.9
     - 0.3 / 0.3 / 0.3
     - 1.3 / 1.8 / 1.9
     - 2.6 / 2.6 / 2.6
     - 19.2 / 19.4 / 19.7
   * - fast
     - 7.2 / 7.1 / 7.0
     - 0.2 / 0.2 / 0.2
     - 19.7 / 26.7 / 28.8
     - 0.9 / 0.9 / 0.9
     - 28.0 / 34.9 / 37.0

For the whole block, the top and four quadrants, release 1.3 leaks 59.9 uW at
the typical corner, 107.8 uW at the slow corner and 191.1 uW at the fast
corner, against 48.4, 105.9 and 147.7 uW in release 1.2. The growth is the
decap's, which the layouts of release 1.3 placed more of. The kit gives the
decap cells a leakage that grows with the supply and falls with temperature,
so the fast corner, not the hot one, leaks most, and there decap is 147 uW,
three quarters of the leakage. The kit's SRAM Liberty at the fast corner is
for -55 C, the coldest that it gives. Leakage is 2.8% of the typical corner's
idle power, and the fast corner's leakage 9% of it.

Energy per tick and per entry
-----------------------------

The power at a tick rate *f* and a rate *r* of entries delivered is modelled as
P = P_pins + P0 + E_tick f + E_entry r. P_pins is the registers' clock-pin
power, which depends on the values that the registers hold and is taken as it
is at idle. E_tick is taken from idle at ticks of 1 ms and of 10 us, and
E_entry from idle and the high sparse point, both on the power without the
registers' clock pins.

.. list-table:: Model, whole block, typical corner (power-1 / power-2 / power-3)
   :header-rows: 1

   * - Term
     - Unit
     - Release 1.2
     - Direct base
     - Release 1.3
   * - Registers' clock pins at idle
     - mW
     - 22.745
     - 21.888
     - 0.287
   * - P0
     - mW
     - 19.048
     - 16.949
     - 1.831
   * - Energy per tick
     - nJ
     - 0.142
     - 0.140
     - 0.613
   * - Energy per entry delivered
     - pJ
     - 252.100
     - 251.286
     - 199.745
   * - Low sparse point, increment over idle, model
     - uW
     - 34.300
     - 34.174
     - 27.164
   * - Low sparse point, increment over idle, simulated
     - uW
     - 27.300
     - 27.229
     - 21.506
   * - Low sparse point, whole block, model
     - mW
     - 41.828
     - 38.871
     - 2.145

At a 1 ms tick the ticks themselves cost 0.61 uW, and each 1,000 entries per
tick add 0.20 mW. A tick costs four times as much as in release 1.2, and an entry a
fifth less. The full-rate
point's 230 M entries per second would give 46 mW by this figure, against the
56 mW that it draws over idle with the DMA bus in it (8.4 mW over idle at the
DMA point).

.. list-table:: Check against the low sparse point's 1 ms window (power-3)
   :header-rows: 1

   * - Figure
     - Model
     - Simulated
     - Limit
     - Result
   * - Whole block
     - 2.145 mW
     - 2.144 mW
     - 1%
     - pass (0.05%)
   * - Increase over idle without the clock pins
     - 27.2 uW
     - 21.5 uW
     - 20%
     - listed miss (26%)

The model's total holds. Its increase over idle misses the simulated one by
26%, as in releases 1.2 (27% in power-1) and the direct base, so the check
stays a listed miss in ``make power``. The record gives its cause as the
registers' clock-pin power, which the model takes as constant and which moves
between windows by more than the low point's traffic draws.

Clock gating
------------

.. list-table:: Register clock pins with a gate between them and the clock port (power-1 / power-2 / power-3)
   :header-rows: 1

   * - Level
     - Release 1.2
     - Direct base
     - Release 1.3
   * - Top
     - 672 of 3,030 (22.2%)
     - 716 of 3,030 (23.6%)
     - 2,978 of 3,037 (98.1%)
   * - Quadrant
     - 2,105 of 2,724 (77.3%)
     - 2,139 of 2,724 (78.5%)
     - 2,727 of 2,729 (99.9%)

The coverage bound is 95% at each level. The registers that stay ungated, 59
at the top and 2 in the quadrant, are the reset and crossing synchronizers,
the register port's cycle counter and the samplers of the quadrants'
``pool_overflow`` and credits, the ingress arbiter's link valid flags, the DMA
exit stages' load flags, the quadrant barrier's ``quad_ready`` and each level's
``spare_clock_enable_reg``. Each has a listed reason (Plan chapter,
Clock-gating structure section), and the analysis fails on an ungated register
that no listed pattern matches or a pattern that matches none.

The tables below give each gate group's share of the clock port's edges that
its gates pass in each window, in percent, averaged over the group's gates and,
in the quadrant, over the four copies (record power-3). The share of the
window in which each gate's enable is high, and the share of the edges at each
gate's own input, are in the record. A gate is modelled as a latch that is
open while the clock is low.

.. list-table:: Open share of the top's gate groups, typical corner (% of the clock's edges; power-3)
   :header-rows: 1

   * - Group
     - Full rate
     - Idle
     - Sparse, low
     - Sparse, high
     - DMA alone
   * - ``spare_clock_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_dma_passthrough.u_eastbound_entry_gate``
     - 100
     - 0
     - 0
     - 0
     - 100
   * - ``u_dma_passthrough.u_eastbound_exit_gate``
     - 100
     - 0
     - 0
     - 0
     - 100
   * - ``u_dma_passthrough.u_westbound_entry_gate``
     - 100
     - 0
     - 0
     - 0
     - 100
   * - ``u_dma_passthrough.u_westbound_exit_gate``
     - 100
     - 0
     - 0
     - 0
     - 100
   * - ``u_entry_distributor.g_link[*].u_link_gate``
     - 50.1
     - 0.001
     - 0.03
     - 0.28
     - 0.001
   * - ``u_entry_distributor.u_count_gate``
     - 100
     - 0
     - 0.06
     - 0.56
     - 0
   * - ``u_entry_distributor.u_flow_gate``
     - 100
     - 0.004
     - 0.12
     - 1.1
     - 0.004
   * - ``u_entry_distributor.u_pulse_gate``
     - 100
     - 0.004
     - 0.09
     - 0.84
     - 0.004
   * - ``u_entry_distributor.u_unit_gate``
     - 100
     - 0.005
     - 0.14
     - 1.4
     - 0.005
   * - ``u_fanout_lookup.g_entry[*].u_entry_gate``
     - 20.0
     - 0.001
     - 0.01
     - 0.11
     - 0.001
   * - ``u_fanout_lookup.u_capture_0_gate``
     - 100
     - 0
     - 0.06
     - 0.56
     - 0
   * - ``u_fanout_lookup.u_capture_1_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_fanout_lookup.u_check_gate``
     - 100
     - 0.004
     - 0.09
     - 0.84
     - 0.004
   * - ``u_fanout_lookup.u_decode_gate``
     - 100
     - 0.004
     - 0.09
     - 0.84
     - 0.004
   * - ``u_fanout_lookup.u_fifo_gate``
     - 100
     - 0.007
     - 0.15
     - 1.4
     - 0.007
   * - ``u_fanout_lookup.u_rdata_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_fanout_lookup.u_read_gate``
     - 100
     - 0.004
     - 0.09
     - 0.84
     - 0.004
   * - ``u_fanout_lookup.u_table_0_gate``
     - 100
     - 0
     - 0.06
     - 0.56
     - 0
   * - ``u_fanout_lookup.u_table_1_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_fanout_lookup.u_table_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_fanout_lookup.u_unit_gate``
     - 100
     - 0.007
     - 0.17
     - 1.7
     - 0.007
   * - ``u_ingress_arbiter.g_link[*].g_entry[*].u_gate``
     - 0.22
     - below 0.001
     - 0.001
     - 0.009
     - below 0.001
   * - ``u_ingress_arbiter.g_pin[*].u_data_gate``
     - 1.8
     - 0.001
     - 0.008
     - 0.07
     - 0.001
   * - ``u_ingress_arbiter.u_item_gate``
     - 7.0
     - 0.003
     - 0.03
     - 0.28
     - 0.003
   * - ``u_ingress_arbiter.u_unit_gate``
     - 100
     - 0.005
     - 0.09
     - 0.84
     - 0.005
   * - ``u_register_port.g_counter[*].u_counter_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_access_gate``
     - 0.10
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_control_gate``
     - 4.0
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_fanout_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_held_gate``
     - 0.45
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_inject_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_perf_gate``
     - 0.03
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_port_gate``
     - 2.4
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_rdata_gate``
     - 0.45
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_read_gate``
     - 0.10
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_request_gate``
     - 0.10
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_restart_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_sequence_gate``
     - 2.4
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_source_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_stage_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_register_port.u_status_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_row_sequencer.g_entry[*].u_entry_gate``
     - 1.6
     - 0
     - 0.007
     - 0.07
     - 0
   * - ``u_row_sequencer.u_current_gate``
     - 100
     - 0
     - 0.06
     - 0.56
     - 0
   * - ``u_row_sequencer.u_output_gate``
     - 100
     - 0.005
     - 0.12
     - 1.1
     - 0.005
   * - ``u_row_sequencer.u_queue_gate``
     - 100
     - 0.004
     - 0.06
     - 0.56
     - 0.004
   * - ``u_row_sequencer.u_unit_gate``
     - 100
     - 0.005
     - 0.12
     - 1.1
     - 0.005
   * - ``u_source_lookup.g_entry[*].u_entry_gate``
     - 1.4
     - 0.001
     - 0.006
     - 0.06
     - 0.001
   * - ``u_source_lookup.u_capture_0_gate``
     - 3.1
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_source_lookup.u_capture_1_gate``
     - 3.1
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_source_lookup.u_decode_gate``
     - 13.3
     - 0.004
     - 0.06
     - 0.56
     - 0.004
   * - ``u_source_lookup.u_fifo_gate``
     - 19.9
     - 0.007
     - 0.09
     - 0.84
     - 0.007
   * - ``u_source_lookup.u_range_gate``
     - 13.3
     - 0.004
     - 0.06
     - 0.56
     - 0.004
   * - ``u_source_lookup.u_rdata_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_source_lookup.u_read_gate``
     - 13.3
     - 0.004
     - 0.06
     - 0.56
     - 0.004
   * - ``u_source_lookup.u_table_0_gate``
     - 3.1
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_source_lookup.u_table_1_gate``
     - 3.1
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_source_lookup.u_table_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_source_lookup.u_unit_gate``
     - 100
     - 0.007
     - 0.15
     - 1.4
     - 0.007
   * - ``u_tick_barrier.u_count_gate``
     - 0.20
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - ``u_tick_barrier.u_input_gate``
     - 0.59
     - 0.003
     - 0.003
     - 0.003
     - 0.003
   * - ``u_tick_barrier.u_pulse_gate``
     - 0.39
     - 0.002
     - 0.002
     - 0.002
     - 0.002

.. list-table:: Open share of the quadrant's gate groups, typical corner (% of the clock's edges; power-3)
   :header-rows: 1

   * - Group
     - Full rate
     - Idle
     - Sparse, low
     - Sparse, high
     - DMA alone
   * - ``spare_clock_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_event_egress.g_core[*].g_entry[*].u_entry_gate``
     - 3.1
     - 0
     - 0.002
     - 0.02
     - 0
   * - ``u_event_egress.g_core[*].u_control_gate``
     - 25.0
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_event_egress.g_core[*].u_data_gate``
     - 12.5
     - 0
     - 0.007
     - 0.07
     - 0
   * - ``u_event_egress.u_egress_gate``
     - 50.6
     - 0
     - 0.04
     - 0.36
     - 0
   * - ``u_quadrant_barrier.u_barrier_gate``
     - 1.3
     - 0.004
     - 0.004
     - 0.004
     - 0.004
   * - ``u_quadrant_barrier.u_done_gate``
     - 0.68
     - 0.002
     - 0.002
     - 0.002
     - 0.002
   * - ``u_quadrant_barrier.u_tick_gate``
     - 0.20
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - ``u_slot_store.g_bank[*].u_bank.g_recycle[*].u_gate``
     - 3.3
     - 0
     - 0.001
     - 0.002
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_capture_gate``
     - 28.9
     - 0
     - 0.01
     - 0.27
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_free_head_gate``
     - 15.6
     - 0
     - 0.01
     - 0.27
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_free_tail_gate``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_fresh_gate``
     - 7.8
     - 0
     - 0.01
     - 0
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_hold_gate``
     - 25.0
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_park_gate``
     - 0
     - 0
     - 0.005
     - 0.06
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_prefetch_gate``
     - 3.9
     - 0
     - 0
     - 0.13
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_recycle_pointer_gate``
     - 14.7
     - 0
     - 0.007
     - 0.010
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_return_gate``
     - 23.5
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_sram_gate``
     - 65.6
     - 0
     - 0.04
     - 0.54
     - 0
   * - ``u_slot_store.g_bank[*].u_bank.u_walk_gate``
     - 25.0
     - 0
     - 0.01
     - 0.14
     - 0
   * - ``u_slot_store.g_bank_table[*].g_slot[*].u_head_gate``
     - 0.78
     - 0
     - below 0.001
     - 0.004
     - 0
   * - ``u_slot_store.g_bank_table[*].g_slot[*].u_tail_gate``
     - 0.006
     - 0
     - below 0.001
     - below 0.001
     - 0
   * - ``u_slot_store.g_bank_table[*].u_empty_gate``
     - 25.1
     - 0.001
     - 0.01
     - 0.14
     - 0.001
   * - ``u_slot_store.g_fifo[*].u_gate``
     - 6.3
     - below 0.001
     - 0.004
     - 0.03
     - below 0.001
   * - ``u_slot_store.u_down_data_gate``
     - 50.1
     - 0.001
     - 0.03
     - 0.28
     - 0.001
   * - ``u_slot_store.u_entry_gate``
     - 50.1
     - 0.001
     - 0.03
     - 0.28
     - 0.001
   * - ``u_slot_store.u_fifo_pointer_gate``
     - 100
     - 0.002
     - 0.06
     - 0.56
     - 0.002
   * - ``u_slot_store.u_store_gate``
     - 100
     - 0.006
     - 0.19
     - 2.5
     - 0.006
   * - ``u_slot_store.u_toggle_gate``
     - 50.0
     - 0
     - 0.03
     - 0.28
     - 0
   * - ``u_spike_ingress.g_core[*].g_entry[*].u_entry_gate``
     - 0.10
     - 0
     - below 0.001
     - 0.004
     - 0
   * - ``u_spike_ingress.g_core[*].u_control_gate``
     - 0.73
     - 0
     - 0.003
     - 0.03
     - 0
   * - ``u_spike_ingress.g_core[*].u_pin_gate``
     - 0.39
     - 0
     - 0.002
     - 0.02
     - 0
   * - ``u_spike_ingress.u_credit_gate``
     - 3.5
     - 0.002
     - 0.02
     - 0.14
     - 0.002
   * - ``u_spike_ingress.u_ingress_gate``
     - 25.0
     - 0.005
     - 0.05
     - 0.49
     - 0.005
   * - ``u_spike_ingress.u_up_gate``
     - 1.8
     - 0.001
     - 0.008
     - 0.07
     - 0.001

The DMA entry gates pass every ``dma_clk`` edge at the DMA point with their
enable high for only half of the window, because the enable is made in the
same cycle from the bus's compare. The spare flops' gate stays closed at every
point, and ``u_fanout_lookup.u_capture_1_gate`` and the table and read-data
gates open only while the tables load, which no window holds.

Against the sign-off's power item
---------------------------------

The sign-off's power item counts the whole ``workload`` run, 146.8 us, of
which the full-rate window is 26.7 us. The rest loads the tables and starts
and ends the traffic. The sign-off figures are those of the working copy at
commit dac6e30, on the same layouts as record power-3.

.. list-table:: Against the sign-off's ``power_mw`` (mW; power-3 and the working copy at commit dac6e30)
   :header-rows: 1

   * - Figure
     - This analysis
     - Sign-off
     - Difference
   * - Whole workload run, quadrant
     - 3.06
     - 3.10
     - -1.0%
   * - Whole workload run, top with its quadrants
     - 26.55
     - 26.85
     - -1.1%
   * - Full-rate window, top with its quadrants
     - 58.10
     - 26.85 (whole run)
     -

The whole run agrees within the analysis's limit of 5%. The full-rate window
draws more than twice the whole run's power, because the pipeline is full in
all of it. The sign-off's top figure
counts each quadrant at the power of the quadrant's own run, as its levels
item reads it, and this analysis counts the four copies in the top's run.

Recovered power
---------------

Release 1.2 listed the savings below as the plan of the next release, each an
estimate for the whole block at the typical corner. The table gives what each
item still left in each design, so the drop from release 1.2 is what was
recovered. The direct base has no ECO, so the ECO's items are gone from it.

.. list-table:: Saving left by item, whole block, typical corner (uW; power-1 / power-2 / power-3)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Full rate
     - Idle
   * - Registers clocked in every cycle
     - 22,952 / 22,314 / 116
     - 27,875 / 27,156 / 183
   * - DMA pass-through's clock while the bus is quiet
     - 0 / 0 / 0
     - 2,434 / 2,421 / 304
   * - Spare flops on the clock tree
     - 982 / 8 / 48
     - 975 / 0 / 27
   * - The ECO's AOI22 splits
     - 448 / none / none
     - 1 / none / none
   * - The ECO's drive-2 flops
     - 284 / none / none
     - 11 / none / none
   * - SRAM clocks while not selected
     - 215 / 215 / 0
     - 453 / 453 / 0
   * - Hold buffers beyond the margin
     - 269 / 388 / 206
     - 0 / 0 / 0
   * - Cells sized above what timing needs
     - 96 / 152 / 119
     - 0 / 1 / 0
   * - Decap leakage
     - 28 / 35 / 40
     - 28 / 35 / 40

The clock gates recovered the first, second and SRAM items almost whole. The
registers still clocked in every cycle are the 61 listed above, and the DMA
pass-through still draws 0.30 mW on a quiet bus. The spare flops sit behind
their own gate, which stays closed. Building on the updated
kit directly removed the ECO's split AND-OR-invert cells and drive-2 flops.

Three items were not recovered. The top's layout of release 1.3 has 2,782 hold
buffers (21,103 um2, 6.71% of its cells outside the spares) and the quadrant
550 (``make measure`` on the layouts of commit ``dac6e30``). The hold repair
keeps its full margin on the routed wires, and ``make power`` finds about 1,022
of the top's 1,023 repaired endpoints above the flow's margin of 0.1 ns. Cells
sized above what timing needs draw about as much as before. Decap leakage
grew with the decap that the layouts placed, and any cut needs a noise
analysis that this release did not make.

What was not checked
--------------------

- Only seed 1 of each point was run, and the netlist simulation has zero
  delay, so glitches count only where the simulation makes them.
- The gate groups' shares come from the power bench's windows and the
  workload's full-rate window, with each gate cell modelled as a latch that is
  open while the clock is low.
- The savings left are estimates on the same activity. No changed layout was
  made, and the downsized cells' timing was not checked again.
- The figures of release 1.2 and the direct base are those of their records,
  on their own layouts.
- The low sparse point's model check of the increase over idle fails (26%
  against 20%), and stays in ``make power`` as a listed miss.

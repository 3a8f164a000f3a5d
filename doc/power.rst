Power
=====

The block's power is measured at the operating points of the Plan chapter
(Operating points section) on the layouts that ship, which are the fixed top
and four copies of the quadrant after the kit-update ECO, each with its
extracted parasitics, on the updated kit's Liberty. Dynamic power is given at the
typical corner (1.20 V, 25 C) and leakage also at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C). ``make power`` makes every figure
of this chapter and fails on any check below. It takes about 30 minutes on
four threads and runs in ``make signoff`` after the layouts, with its bad
cases. The figures below are those
of run ``power-1``, ``make power`` at release 1.2 on release 1.1's layouts.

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

The full-rate point is the testbench's ``workload`` run of the fixed top,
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
       netlists (107,540)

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
the same inputs, and 53.1 mW for the whole workload run against OpenROAD's
63.6 mW.

A flop's clock pin draws a different internal power for each value that the
flop holds (the kit's Liberty gives it for each state of ``D`` and ``Q``), so
the registers' clock-pin power moves by up to 0.8 mW between two windows of
the same traffic, as the registers hold other values. This is more than the
sparse traffic itself draws.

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

.. list-table:: Windows
   :header-rows: 1

   * - Point
     - Window (ns)
     - Cycles
     - Ticks
     - Entries delivered
   * - Full rate
     - 91,768 to 118,488
     - 3,073
     - 6 of 512 cycles (ticks 4 to 10)
     - 6,144 sent
   * - Idle
     - 1,079,840 to 2,079,880
     - 115,000
     - 1 (tick 2)
     - 0
   * - Sparse, low
     - 5,080,000 to 6,080,040
     - 115,000
     - 1 (tick 6)
     - 136
   * - Sparse, high
     - 5,080,000 to 6,080,040
     - 115,000
     - 1 (tick 6)
     - 1,280
   * - DMA alone
     - 1,079,840 to 2,079,880
     - 115,000
     - 1 (tick 2)
     - 0
   * - Idle, ticks of 10 us
     - 89,801 to 289,809
     - 23,000
     - 20 of 1,150 cycles
     - 0

``POOL_OVERFLOW`` read 0 in all four quadrants after every window.

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - Point
     - Block
     - Top's own cells
     - Each quadrant (mean)
     - Quadrants, lowest to highest
   * - Full rate
     - 85.87
     - 32.80
     - 13.27
     - 13.25 to 13.28
   * - Idle
     - 41.79
     - 16.71
     - 6.27
     - 6.26 to 6.28
   * - Sparse, low
     - 41.47
     - 16.57
     - 6.23
     - 6.21 to 6.24
   * - Sparse, high
     - 41.36
     - 16.40
     - 6.24
     - 6.24 to 6.24
   * - DMA alone
     - 47.27
     - 22.18
     - 6.27
     - 6.26 to 6.28
   * - Idle, ticks of 10 us
     - 41.56
     - 16.56
     - 6.25
     - 6.24 to 6.26

Idle power is half of the full-rate power. The sparse points come out below
idle, because their registers hold other values (Power sessions above). The
traffic of the high point draws about 0.3 mW, while the registers' clock pins
draw 0.8 mW less than at idle.

.. list-table:: By category, top's own cells, typical corner (mW)
   :header-rows: 1

   * - Point
     - Clock tree
     - Clock gates
     - Register clock pins
     - Other register
     - Logic
     - SRAM
     - Leakage (uW)
   * - Full rate
     - 5.68
     - 0.06
     - 10.20
     - 3.11
     - 5.45
     - 8.30
     - 11.8
   * - Idle
     - 5.68
     - 0.06
     - 10.79
     - 0.02
     - 0.01
     - 0.16
     - 11.8
   * - Sparse, low
     - 5.68
     - 0.06
     - 10.64
     - 0.02
     - 0.01
     - 0.16
     - 11.8
   * - Sparse, high
     - 5.68
     - 0.06
     - 10.40
     - 0.03
     - 0.02
     - 0.21
     - 11.8
   * - DMA alone
     - 5.68
     - 0.06
     - 10.56
     - 1.78
     - 3.94
     - 0.16
     - 11.8

.. list-table:: By category, one quadrant (mean of the four), typical corner (mW)
   :header-rows: 1

   * - Point
     - Clock tree
     - Clock gates
     - Register clock pins
     - Other register
     - Logic
     - SRAM
     - Leakage (uW)
   * - Full rate
     - 2.95
     - 0.35
     - 2.92
     - 1.30
     - 0.86
     - 4.89
     - 9.2
   * - Idle
     - 2.88
     - 0.32
     - 2.99
     - 0.00
     - 0.00
     - 0.07
     - 9.1
   * - Sparse, low
     - 2.88
     - 0.32
     - 2.94
     - 0.00
     - 0.00
     - 0.08
     - 9.2
   * - Sparse, high
     - 2.88
     - 0.32
     - 2.90
     - 0.01
     - 0.01
     - 0.12
     - 9.2
   * - DMA alone
     - 2.88
     - 0.32
     - 2.99
     - 0.00
     - 0.00
     - 0.07
     - 9.1

The clock network does not stop in idle. Its tree and gates run on, and the
registers that no gate serves take every edge. Only the clock pins of the
registers behind a gate stop, and these drew little at full rate too, because
their gates were rarely open.

.. list-table:: Clock network at full rate and idle (mW)
   :header-rows: 1

   * - Scope
     - Point
     - Tree
     - Gates
     - Clock pins behind a gate
     - Clock pins clocked always
     - Total
   * - Top
     - Full rate
     - 5.68
     - 0.06
     - 0.01
     - 10.19
     - 15.93
   * - Top
     - Idle
     - 5.68
     - 0.06
     - 0.00
     - 10.79
     - 16.52
   * - Quadrant
     - Full rate
     - 2.95
     - 0.35
     - 0.15
     - 2.77
     - 6.22
   * - Quadrant
     - Idle
     - 2.88
     - 0.32
     - 0.00
     - 2.99
     - 6.19

.. list-table:: By unit, top, typical corner (mW)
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
     - 16.16
     - 2.43
     - 3.95
     - 7.48
     - 1.39
     - 0.26
     - 0.24
     - 0.90
   * - Idle
     - 6.70
     - 1.45
     - 3.92
     - 2.44
     - 1.38
     - 0.27
     - 0.24
     - 0.31
   * - Sparse, low
     - 6.64
     - 1.40
     - 3.92
     - 2.44
     - 1.36
     - 0.27
     - 0.24
     - 0.31
   * - Sparse, high
     - 6.52
     - 1.36
     - 3.92
     - 2.44
     - 1.35
     - 0.27
     - 0.24
     - 0.31
   * - DMA alone
     - 6.70
     - 1.45
     - 3.92
     - 7.47
     - 1.38
     - 0.27
     - 0.24
     - 0.75

The lookups hold the source and fan-out lookups with their SRAMs and the row
sequencer. The rest is the links to the quadrants, the port buffers, the
reset synchronizers, decap and diodes.

.. list-table:: By unit, one quadrant (mean of the four), typical corner (mW)
   :header-rows: 1

   * - Point
     - Ingress
     - Slot store
     - Egress
     - Barrier
     - Spares
   * - Full rate
     - 0.74
     - 11.03
     - 1.21
     - 0.11
     - 0.17
   * - Idle
     - 0.75
     - 4.65
     - 0.59
     - 0.11
     - 0.17
   * - Sparse, low
     - 0.73
     - 4.62
     - 0.59
     - 0.11
     - 0.17
   * - Sparse, high
     - 0.73
     - 4.63
     - 0.59
     - 0.11
     - 0.17
   * - DMA alone
     - 0.75
     - 4.65
     - 0.59
     - 0.11
     - 0.17

The slot store holds the pool banks and three quarters of the quadrant's
registers.

Leakage
~~~~~~~

Leakage moves by less than 1.3 uW for the whole block from point to point, with
the values that the cells hold. The figures are those of the idle point.

.. list-table:: Leakage by cell class (uW)
   :header-rows: 1

   * - Corner
     - Scope
     - Logic
     - Spares
     - Decap
     - SRAM
     - Total
   * - Typical, 1.20 V, 25 C
     - top
     - 4.2
     - 0.1
     - 6.3
     - 1.2
     - 11.8
   * - Typical
     - quadrant
     - 3.3
     - 0.1
     - 5.3
     - 0.4
     - 9.1
   * - Typical
     - block
     - 17.6
     - 0.4
     - 27.6
     - 2.8
     - 48.4
   * - Slow, 1.08 V, 125 C
     - top
     - 19.1
     - 0.4
     - 1.6
     - 7.8
     - 28.8
   * - Slow
     - quadrant
     - 15.0
     - 0.3
     - 1.3
     - 2.6
     - 19.2
   * - Slow
     - block
     - 79.3
     - 1.4
     - 6.9
     - 18.3
     - 105.9
   * - Fast, 1.32 V, -40 C
     - top
     - 9.2
     - 0.2
     - 23.4
     - 2.8
     - 35.6
   * - Fast
     - quadrant
     - 7.2
     - 0.2
     - 19.7
     - 0.9
     - 28.0
   * - Fast
     - block
     - 37.9
     - 0.9
     - 102.4
     - 6.6
     - 147.7

The kit gives the decap cells a leakage that grows with the supply and falls
with temperature, so the fast corner, not the hot one, leaks most, and there
decap is two thirds of the leakage. The kit's SRAM Liberty at the fast corner
is for -55 C, the coldest that it gives. Leakage is about 0.1% of the typical
corner's idle power, and the fast corner's leakage 0.35% of it.

Energy per tick and per entry
-----------------------------

The power at a tick rate *f* and a rate *r* of entries delivered is modelled as
P = P_pins + P0 + E_tick f + E_entry r. P_pins is the registers' clock-pin
power, which depends on the values that the registers hold and is taken as it
is at idle. E_tick is taken from idle at ticks of 1 ms and of 10 us, and
E_entry from idle and the high sparse point, both on the power without the
registers' clock pins.

.. list-table:: Model, whole block, typical corner
   :header-rows: 1

   * - Term
     - Value
   * - P_pins, registers' clock pins at idle
     - 22.75 mW (21.98 to 22.75 mW over the four points)
   * - P0, the rest with the clocks running, no tick, no entry
     - 19.05 mW
   * - E_tick, energy per tick
     - 0.14 nJ
   * - E_entry, energy per entry delivered
     - 252 pJ

At a 1 ms tick the ticks themselves cost 0.14 uW, and each 1,000 entries per
tick add 0.25 mW. The full-rate point's 230 M entries per second would give
58 mW by this figure, against the 44 mW that it draws over idle with the DMA
bus's 5.5 mW in it, so the entries of a busy pipeline cost less each.

.. list-table:: Check against the low sparse point's 1 ms window
   :header-rows: 1

   * - Figure
     - Model
     - Simulated
     - Limit
     - Result
   * - Whole block
     - 41.83 mW
     - 41.47 mW
     - 1%
     - pass (0.9%)
   * - Increase over idle without the clock pins
     - 34.3 uW
     - 27.3 uW
     - 20%
     - fail (26%)

The model's total holds. Its increase over idle misses the simulated one by
26%, above the limit of 20%, so the check fails and stays a listed miss. The
entries of the low point cost less each than those of the high point, and
within one window of each the traffic's increase (27 and 322 uW) is small
against the change of the registers' clock-pin power with the values that
they hold (up to 0.8 mW).

Clock gating
------------

.. list-table:: Registers behind a clock gate
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - Behind a gate
     - Share
   * - Top
     - all (32 gates)
     - 3,030
     - 672
     - 22.2%
   * - Top
     - ingress arbiter
     - 830
     - 672
     - 81.0%
   * - Top
     - lookups
     - 953
     - 0
     - 0%
   * - Top
     - register port
     - 629
     - 0
     - 0%
   * - Top
     - DMA pass-through
     - 352
     - 0
     - 0%
   * - Top
     - distributor
     - 171
     - 0
     - 0%
   * - Top
     - tick barrier, reset synchronizers, spares
     - 95
     - 0
     - 0%
   * - Quadrant
     - all (185 gates)
     - 2,724
     - 2,105
     - 77.3%
   * - Quadrant
     - slot store
     - 1,911
     - 1,424
     - 74.5%
   * - Quadrant
     - ingress
     - 406
     - 361
     - 88.9%
   * - Quadrant
     - egress
     - 356
     - 320
     - 89.9%
   * - Quadrant
     - barrier, spares
     - 51
     - 0
     - 0%

.. list-table:: Share of cycles that a gate is open (mean over each group)
   :header-rows: 1

   * - Gates
     - Count
     - Registers
     - Full rate
     - Idle
     - Sparse, low
     - Sparse, high
   * - top, ingress arbiter entries
     - 32
     - 672
     - 0.22%
     - 0
     - 0.00%
     - 0.01%
   * - egress entries
     - 16
     - 256
     - 3.12%
     - 0
     - 0.00%
     - 0.02%
   * - egress data
     - 4
     - 64
     - 12.50%
     - 0
     - 0.01%
     - 0.07%
   * - slot store recycle FIFOs
     - 8
     - 72
     - 3.32%
     - 0
     - 0.00%
     - 0.00%
   * - slot store heads
     - 64
     - 576
     - 0.78%
     - 0
     - 0.00%
     - 0.00%
   * - slot store tails
     - 64
     - 576
     - 0.01%
     - 0
     - 0.00%
     - 0.00%
   * - slot store downlink FIFO
     - 8
     - 200
     - 6.25%
     - 0
     - 0.00%
     - 0.03%
   * - ingress entries
     - 16
     - 272
     - 0.10%
     - 0
     - 0.00%
     - 0.00%
   * - ingress pin registers
     - 4
     - 68
     - 0.39%
     - 0
     - 0.00%
     - 0.02%
   * - ingress uplink
     - 1
     - 21
     - 1.76%
     - 0
     - 0.01%
     - 0.07%

The quadrant's gates are those of ``u_quadrant_sw``. No gate opened in the
idle window.

The registers that no gate serves change in few cycles, so most of them could
be gated. The table gives the mean share of cycles in which one of them
changes, and how many change at all in the window.

.. list-table:: Registers clocked in every cycle: share of cycles with a change
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - Full rate
     - Idle
     - Sparse, high
   * - Top
     - lookups
     - 953
     - 8.3% (420 change)
     - 0 (91 hold a new value once)
     - 0.06% (440)
   * - Top
     - register port
     - 629
     - 0.33% (53)
     - 0.32% (17)
     - 0.32% (17)
   * - Top
     - DMA pass-through
     - 352
     - 43.5% (352)
     - 0
     - 0
   * - Top
     - distributor
     - 171
     - 22.0% (113)
     - 0
     - 0.16% (133)
   * - Top
     - ingress arbiter, not gated
     - 158
     - 0.76% (82)
     - 0
     - 0.03% (86)
   * - Top
     - tick barrier
     - 45
     - 0.10% (16)
     - 0
     - 0
   * - Quadrant
     - slot store, not gated
     - 487
     - 7.6% (292)
     - 0
     - 0.05% (324)
   * - Quadrant
     - ingress, not gated
     - 45
     - 0.50% (35)
     - 0
     - 0.03% (33)
   * - Quadrant
     - egress, not gated
     - 36
     - 9.7% (24)
     - 0
     - 0.05% (24)
   * - Quadrant
     - barrier
     - 17
     - 0.27% (15)
     - 0.00%
     - 0.00%

At idle the register port's 17 changing registers are its cycle counter,
which counts every cycle.

Against the sign-off
--------------------

The sign-off's power item counts the whole ``workload`` run, 146.8 us, of
which the full-rate window is 26.7 us; the rest loads the tables and starts
and ends the traffic. The same analysis over the whole run gives the
sign-off's figure.

.. list-table:: Whole workload run (mW)
   :header-rows: 1

   * - Figure
     - This analysis
     - Sign-off ``power``
     - Difference
   * - Fixed top with its quadrants
     - 63.65
     - 64.04
     - -0.6%
   * - Quadrant after the ECO
     - 9.37
     - 9.38
     - -0.1%

The full-rate window draws 85.87 mW, a third more than the whole run, because
the pipeline is full in all of it. The item passes within the analysis's
limit of 5%. The quadrant's sign-off figure comes from the quadrant's own run
of the same workload, and here from the four copies in the fixed top's run.

Recovery
--------

This list is the plan of the next release, which changes nothing of release
1.1. Each saving is an estimate for the whole block at the typical corner, from
the measurements above, and stands at each point.

.. list-table:: Estimated saving (uW)
   :header-rows: 1
   :widths: 30 10 10 10 10 10 20

   * - Item
     - Full rate
     - Idle
     - Sparse, low
     - Sparse, high
     - DMA alone
     - Evidence
   * - Registers clocked in every cycle
     - 22,950
     - 27,880
     - 27,530
     - 27,100
     - 27,880
     - clock-pin power and tree share of the registers that no gate serves
   * - DMA pass-through's clock while the bus is quiet
     - 0
     - 2,430
     - 2,430
     - 2,430
     - 0
     - the unit's power at the points with a quiet bus
   * - Spare flops on the clock tree
     - 980
     - 980
     - 980
     - 980
     - 980
     - the 180 spare flops' power and their clock pins' load
   * - The ECO's AOI22 splits
     - 450
     - 1
     - 2
     - 5
     - 1
     - the same netlists with each split joined again
   * - SRAM clocks while not selected
     - 210
     - 450
     - 450
     - 450
     - 450
     - each macro's idle cycle cost times its cycles without access
   * - The ECO's drive-2 flops
     - 280
     - 11
     - 11
     - 12
     - 93
     - the same netlists with every flop at drive 1
   * - Hold buffers beyond the margin
     - 270
     - 0
     - 0
     - 1
     - 160
     - hold report of release 1.1's layouts
   * - Cells sized above what timing needs
     - 96
     - 0
     - 0
     - 1
     - 45
     - the same netlists with the cells of 1 ns slack at drive 1
   * - Decap leakage
     - 28
     - 28
     - 28
     - 28
     - 28
     - decap leakage, typical corner; 6.9 uW slow, 102 uW fast

Registers clocked in every cycle
  Each register that no gate serves takes its clock-pin power and an equal
  share of each tree buffer above it. A gate on each register word of four
  bits or more that opens in the cycles in which the word's busiest bit
  changes would save that power in the other cycles, less one gate's power
  a word. The largest groups are the quadrant slot store's 487 ungated
  registers (12.9 mW at idle for the four quadrants), the top's lookups (6.0
  mW), the register port (3.6 mW), the distributor and the ingress
  arbiter's 158 ungated registers (1.2 and 1.1 mW) and each quadrant's
  ingress, egress and barrier (1.3, 1.1 and 0.4 mW for four). The tree
  share assumes that a gate stops the buffers below it in proportion to the
  registers that it serves, and the saving counts no enable logic.

DMA pass-through's clock
  The 352 registers of the pass-through take every ``dma_clk`` edge with a
  quiet bus, 2.4 mW with their tree. A gate that opens while the bus carries
  data would save it at every point but full rate and DMA alone.

Spare flops
  The 44 spare flops of the top and 34 of each quadrant sit on the ``clk``
  tree with their data tied, so that a fix needs no new clock wiring. They
  draw 980 uW at every point, 5.4 uW each. A gate on each spare group, or
  spare flops on a tree branch of their own, would stop them until a fix
  uses them.

The ECO's AOI22 splits and drive-2 flops
  The kit update replaced every ``sg13g2_a22oi_1`` by an AND2 and an AOI21
  (1,715 at the top, 1,520 of 1,523 in each quadrant joined back here) and
  every flop by ``sg13g2_sdfrbpq_2``. A layout made on the updated kit
  directly would have neither. The kit bans ``sg13g2_sdfrbpq_1`` and
  ``sg13g2_a22oi_1``, and such a layout would use other cells, so these
  figures are those of the cells that the ECO added or enlarged, costed with
  the kit's own Liberty of the banned cells. Both matter at full rate only.

SRAM clocks while not selected
  Each SRAM clock pin takes every edge, and a cycle without an access costs
  what a cycle of the idle point costs. Gating each macro's clock with its
  enable would save that in every cycle without an access.

Hold buffers beyond the margin
  The flow's hold report of the layouts that ship (the fixed top and the
  quadrant after the ECO, fast corner, minimum RC) gives the top 1,664 hold
  buffers serving 611 endpoints and the quadrant 523 serving 241. Where an
  endpoint's hold slack exceeds the flow's margin of 0.1 ns, its buffers'
  share of that excess could go, about 894 of the top's and 203 of each
  quadrant's. Release 1.1's repair pads only ends that miss the margin, so
  these are the pads of the global-route estimate that record hold-1 found
  on release 1.0, which the route then overtook. The saving is their share
  of the hold buffers' power.

Cells sized above what timing needs
  Of the 5,369 logic cells above drive 1 outside the clock network and the
  hold buffers, 5,208 have at least 1 ns of setup slack at the slow corner.
  The figure is the saving with these at drive 1, costed on the same
  activity, with their timing not checked again.

Decap leakage
  The decap's leakage is the whole saving if it went. The decap fills about
  ten times the capacitance that the clock network switches at an edge (the
  Integration chapter), so any cut needs a noise analysis that this release
  did not make.

What was not checked
--------------------

- The tree share and the gate-per-word saving of the first item, and the
  downsized cells' timing, are estimates; no changed layout was made.
- Glitches count where the simulation makes them: the cell models have no
  delay, so a net changes at most once a step, as in the sign-off's count.
- The sparse points' register contents differ from idle's, and the registers'
  clock-pin power with them (up to 0.8 mW), so the small traffic of a sparse
  point is not seen in its total.
- The low sparse point's model check of the increase over idle fails (26%
  against 20%), and stays in ``make power`` as a listed miss.
- Only seed 1 of each point was run.

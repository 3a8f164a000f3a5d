Integration notes
=================

The spike router is delivered as one hardened block, ``spike_router``, with the
four quadrant partitions inside it. The block is 2,669.76 x 1,670.76 um. The
chip sees only the top's ports and its supply pins, and every port lies on
Metal3, Metal4 or Metal5. This chapter gives what the chip team must provide,
what it can rely on and where the views are. The port and strap figures were
read from both stages' DEFs by ``make handoff`` at commit ``cb280ee``, the run
that wrote the manifest of the views. That run found the outline and every
pin the same before and after the kit-update ECO, at both levels. Release 1.1
keeps the outline, pins, macro places and supply grid of release 1.0; its run
``signoff-4`` found the outline and every pin the same before and after the
ECO and after the top's metal-only fix. Figures that name commit ``cb280ee``
are those of release 1.0; the last section gives those of release 1.1.

Ports
-----

The cores' ports lie on the south and north edges on Metal4, each core's ports
in one group, in core order from west to east. The south edge serves cores 0
to 7 (quadrants ``u_quadrant_sw`` and ``u_quadrant_se``) and the north edge
cores 8 to 15 (``u_quadrant_nw`` and ``u_quadrant_ne``), at the same x
positions. Positions are pin centres, x on the south and north edges and y on
the west and east edges.

.. list-table:: Core ports, south and north edges, Metal4
   :header-rows: 1

   * - Port
     - Direction
     - South (cores 0 to 7)
     - North (cores 8 to 15)
     - x (um)
   * - ``core_spike_valid``
     - in
     - [7:0]
     - [15:8]
     - 84.48 to 2,407.68
   * - ``core_spike_data``
     - in
     - [127:0]
     - [255:128]
     - 89.28 to 2,484.48
   * - ``core_spike_ready``
     - out
     - [7:0]
     - [15:8]
     - 166.08 to 2,489.28
   * - ``core_event_valid``
     - out
     - [7:0]
     - [15:8]
     - 170.88 to 2,494.08
   * - ``core_event_data``
     - out
     - [127:0]
     - [255:128]
     - 175.68 to 2,570.88
   * - ``core_event_ready``
     - in
     - [7:0]
     - [15:8]
     - 252.48 to 2,575.68
   * - ``core_done``
     - in
     - [7:0]
     - [15:8]
     - 257.28 to 2,580.48
   * - ``core_tick``
     - out
     - [7:0]
     - [15:8]
     - 262.08 to 2,585.28

The west and east edges carry the clocks, resets, test ports, the register
port and the DMA bus. Buses alternate between Metal3 and Metal5 pin by pin,
half of the pins on each.

.. list-table:: Ports on the west and east edges
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Layer
     - y (um)
   * - ``dma_clk``
     - in
     - west
     - Metal3
     - 621.18
   * - ``dma_rst_n``
     - in
     - west
     - Metal5
     - 621.60
   * - ``dma_eastbound_in[135:0]``
     - in
     - west
     - Metal3, Metal5
     - 622.02 to 678.72
   * - ``dma_westbound_out[39:0]``
     - out
     - west
     - Metal3, Metal5
     - 679.14 to 695.52
   * - ``scan_in[63:0]``
     - in
     - west
     - Metal3
     - 732.48 to 785.40
   * - ``scan_out[63:0]``
     - out
     - west
     - Metal5
     - 732.90 to 785.82
   * - ``clk``
     - in
     - west
     - Metal3
     - 786.24
   * - ``rst_n``
     - in
     - west
     - Metal5
     - 786.66
   * - ``scan_en``
     - in
     - west
     - Metal3
     - 787.08
   * - ``test_mode``
     - in
     - west
     - Metal5
     - 787.50
   * - ``reg_ack``
     - out
     - west
     - Metal3
     - 813.96
   * - ``reg_addr[15:0]``
     - in
     - west
     - Metal3, Metal5
     - 814.38 to 820.68
   * - ``reg_clk``
     - in
     - west
     - Metal5
     - 821.10
   * - ``reg_rdata[31:0]``
     - out
     - west
     - Metal3, Metal5
     - 821.52 to 834.54
   * - ``reg_req``
     - in
     - west
     - Metal3
     - 834.96
   * - ``reg_rst_n``
     - in
     - west
     - Metal5
     - 835.38
   * - ``reg_wdata[31:0]``
     - in
     - west
     - Metal3, Metal5
     - 835.80 to 848.82
   * - ``reg_write``
     - in
     - west
     - Metal3
     - 849.24
   * - ``dma_eastbound_out[135:0]``
     - out
     - east
     - Metal3, Metal5
     - 621.60 to 678.30
   * - ``dma_westbound_in[39:0]``
     - in
     - east
     - Metal3, Metal5
     - 678.72 to 695.10

Clocks and timing budgets
-------------------------

The three clocks enter on the west edge and may be asynchronous to each other.
Only the register port crosses between ``reg_clk`` and ``clk``, and the DMA bus
does not meet the other domains.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty (func)
   * - ``clk``
     - 8.696 ns (115 MHz)
     - 50 ns
     - 0.261 ns
   * - ``dma_clk``
     - 10.0 ns (100 MHz)
     - 50 ns
     - 0.300 ns
   * - ``reg_clk``
     - 40.0 ns (25 MHz)
     - 50 ns
     - 1.200 ns

The setup uncertainty is 3% of the period, 1.5 ns in the shift mode, and the
hold uncertainty is 0.05 ns on every clock. Cell and net delays are derated by 0.95
early and 1.05 late.

.. list-table:: Port budgets, minimum delay 0 on every port
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - Core ports
     - 3.9 ns
     - 3.5 ns
     - ``clk``
   * - DMA bus
     - 5.0 ns
     - 5.0 ns
     - ``dma_clk``
   * - Register port
     - 16 ns
     - 16 ns
     - ``reg_clk``
   * - Scan chains 0 to 11 and 16 to 63
     - 3.9 ns
     - 3.5 ns
     - ``clk``
   * - Scan chains 12 and 13
     - 3.9 ns
     - 3.5 ns
     - ``dma_clk``
   * - Scan chains 14 and 15
     - 3.9 ns
     - 3.5 ns
     - ``reg_clk``

Each delay counts from the mean clock arrival at the block's registers. In the
delivered SDC this reference is resolved to the clock pin of one register, the
one nearest that mean, as ``-reference_pin``. The chip's clock tree must
deliver each clock so that this arrival matches the chip's registers at the
far end of each path. Inputs are specified with an ``sg13g2_buf_4`` driver and
outputs with a 20 fF load. In the shift mode every port keeps its functional
budget.

The register port's crossings are bounded by one ``clk`` period of maximum
delay, with clock latency ignored and hold cut. The request, acknowledge and
done levels pass two-flop synchronizers, while the address and data stay
stable.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates of release 1.3 lengthen the top's trees. The table gives the
mean arrival from each clock port and the spread between the earliest and the
latest arrival, from ``make measure`` on release 1.4's layouts (run
signoff-9's build), against release 1.2.2's (run signoff-7's build). The
quadrant's figures are from its own port, and the top's quadrant clock pins
are the four partitions' ``clk`` pins.

.. list-table:: Clock insertion delay and skew (ns; release 1.2.2 / release 1.4)
   :header-rows: 1

   * - Level
     - Corner
     - Clock
     - Pins
     - Insertion delay
     - Skew
   * - quadrant
     - slow
     - ``clk``
     - registers
     - 1.996 / 1.909
     - 0.181 / 0.235
   * - quadrant
     - slow
     - ``clk``
     - SRAM clock pins
     - 1.575 / 1.397
     - 0.165 / 0.299
   * - quadrant
     - fast
     - ``clk``
     - registers
     - 0.810 / 0.779
     - 0.065 / 0.102
   * - quadrant
     - fast
     - ``clk``
     - SRAM clock pins
     - 0.638 / 0.569
     - 0.072 / 0.118
   * - top
     - slow
     - ``clk``
     - registers
     - 3.330 / 3.580
     - 0.343 / 0.360
   * - top
     - slow
     - ``clk``
     - SRAM clock pins
     - 2.913 / 3.329
     - 0.847 / 0.903
   * - top
     - slow
     - ``clk``
     - quadrant clock pins
     - 1.162 / 1.429
     - 0.087 / 0.136
   * - top
     - slow
     - ``dma_clk``
     - registers
     - 1.553 / 2.053
     - 0.044 / 0.078
   * - top
     - slow
     - ``reg_clk``
     - registers
     - 0.565 / 0.810
     - 0.026 / 0.022
   * - top
     - fast
     - ``clk``
     - registers
     - 1.333 / 1.509
     - 0.082 / 0.134
   * - top
     - fast
     - ``clk``
     - SRAM clock pins
     - 1.149 / 1.383
     - 0.299 / 0.359
   * - top
     - fast
     - ``clk``
     - quadrant clock pins
     - 0.496 / 0.633
     - 0.061 / 0.090
   * - top
     - fast
     - ``dma_clk``
     - registers
     - 0.662 / 0.911
     - 0.023 / 0.035
   * - top
     - fast
     - ``reg_clk``
     - registers
     - 0.229 / 0.345
     - 0.009 / 0.011

The top's ``clk`` reaches its registers 0.25 ns later at the slow corner than
in release 1.2.2 and its quadrants 0.27 ns later. Each delay of the port
budgets counts from the mean arrival, so the chip's tree must deliver the
later arrival. The whole block's ``clk`` arrival at a quadrant register is the
partition pin's arrival plus the quadrant's own.

Resets
------

``rst_n`` (``clk``), ``dma_rst_n`` (``dma_clk``) and ``reg_rst_n``
(``reg_clk``) are asserted low and independent, and each may be driven
asynchronously. The block synchronizes both edges of each reset to its own
clock, so a reset must be held for at least two cycles of its clock while that
clock runs. ``reg_rst_n`` must also be in effect for longer than four ``clk``
periods, which holding it low for that time and one ``reg_clk`` period more
ensures, and the ``reg_clk`` period has a longest value against ``clk`` (both
in the Interface chapter, sections Resets and Register port). Each reset port is constrained by one period of its clock as
maximum delay, with clock latency ignored and no hold check. Until the
synchronized reset arrives, two edges after power-up at the earliest, the
block's registers hold their power-up values and its outputs are undefined, so
the chip must hold the cores in reset over that time. In ``test_mode`` the
synchronizers are bypassed and each reset comes straight from its port.

Start-up
--------

After the core reset, the tables must be loaded through the register port
before spikes are sent, because the tables are not initialized. They keep their
contents through later core, DMA and register-port resets in functional mode,
and are undefined after scan testing. Loading takes one register access per
source word and two per fan-out row.

The cores must pulse ``core_done`` only after their last spike of the tick has
been accepted, and must take events when offered, or the tick cannot advance.
A core that stalls its event port holds back the tick barrier and, once the
walk has reached its sixth waiting event, the events of the other cores of its
quadrant. No event is lost and spikes are still accepted. Entries that find the
pool full are dropped and counted in ``POOL_OVERFLOW``.

Power
-----

The supply pins are the TopMetal2 straps of ``VDD`` and ``VSS``, which run
east-west over the whole width of the block. The chip must feed each strap at
both its west and east ends, at x = 3.0 um and x = 2,666.76 um, because the
sign-off's static IR analysis takes its sources at exactly those points
(``[power]`` of ``signoff/spike_router.common.toml``). The block has no other
supply pins.

.. list-table:: Supply straps (``make handoff`` at commit ``cb280ee``)
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres (y)
     - Pitch
   * - ``VDD``
     - 28
     - 6.00 um
     - 40.38 to 1,660.38 um
     - 60.00 um
   * - ``VSS``
     - 28
     - 6.00 um
     - 10.38 to 1,630.38 um
     - 60.00 um

The static IR-drop limit of 3% of the supply per rail is split 1.5% to each
level, quadrant and top, because the drops add (the Specification chapter,
Floorplan section). Both levels' sign-off limits hold this 1.5%. The drops below come from the
sign-off's ``ir`` item of each level in run signoff-9, release 1.4's whole
sign-off. The quadrant is fed over its
33 TopMetal1 pin shapes of each net, and the top at the 56 feed points of each
net above.

.. list-table:: Static IR drop, share of the supply (sign-off ``ir``, run signoff-9)
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - quadrant
     - 0.0087% (0.104 mV)
     - 0.0069% (0.083 mV)
     - 1.5%
   * - top
     - 0.0929% (1.11 mV)
     - 0.0721% (0.865 mV)
     - 1.5%

Power by operating point
------------------------

The block's power at the operating points of the Plan chapter, measured on
the netlists of release 1.4's layouts with their parasitics by the ``make
power`` of run signoff-9 (method in the Power chapter), is given below for
the whole block at the typical corner. The clocks run at their periods at every point, and a tick lasts
1 ms except at full rate. The last column is release 1.2's block figure
(record power-1).

.. list-table:: Power by operating point, typical corner (signoff-9)
   :header-rows: 1

   * - Point
     - Budget
     - Power
     - Of it, the four quadrants
     - Release 1.2
   * - Idle (no spike, ticks advancing, DMA bus and register port quiet)
     - 12 mW
     - 2.43 mW
     - 0.56 mW
     - 41.8 mW
   * - Sparse, 32 entries per tick per quadrant
     - 12 mW
     - 2.46 mW
     - 0.58 mW
     - 41.5 mW
   * - Sparse, 320 entries per tick per quadrant
     - 12 mW
     - 2.75 mW
     - 0.81 mW
     - 41.4 mW
   * - DMA bus alone, random data in every ``dma_clk`` cycle
     - 21 mW
     - 10.64 mW
     - 0.56 mW
     - 47.3 mW
   * - Full rate (two entries per cycle, the sign-off's workload)
     - 85.87 mW
     - 58.41 mW
     - 33.49 mW
     - 85.9 mW

The chip's supply and thermal budgets should take the full-rate figure, and
its always-on budget the idle one. A chip that runs the block at other rates
can scale from idle with the figures below, at the typical corner.

.. list-table:: Scaling figures, typical corner (power-3)
   :header-rows: 1

   * - Figure
     - Value
   * - Idle power, 1 ms tick
     - 2.12 mW
   * - Of it, the registers' clock pins
     - 0.29 mW
   * - Energy per tick
     - 0.61 nJ
   * - Energy per entry delivered
     - 200 pJ
   * - DMA bus with random data in every cycle, over idle
     - 8.4 mW

Leakage is 60 uW at the typical corner, 108 uW at the slow corner (125 C) and
191 uW at the fast corner (-40 C), where the decap's leakage, 147 uW, is the
largest part. The always-on budget should take the fast corner's figure, not
the hot one's.

Test
----

Scan is full, with 64 chains on ``scan_in[63:0]`` and ``scan_out[63:0]``. No
chain mixes clock domains or is longer than 256 flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in
   * - 0 to 11
     - ``clk``
     - the top
   * - 12, 13
     - ``dma_clk``
     - the top
   * - 14, 15
     - ``reg_clk``
     - the top
   * - 16 to 27
     - ``clk``
     - ``u_quadrant_sw``
   * - 28 to 39
     - ``clk``
     - ``u_quadrant_se``
   * - 40 to 51
     - ``clk``
     - ``u_quadrant_nw``
   * - 52 to 63
     - ``clk``
     - ``u_quadrant_ne``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - 50 ns (20 MHz) each

The chip must hold ``test_mode`` and ``scan_en`` low in functional operation.
While the chains shift, every clock gate is open and the resets must be held
high.

Hand-off views
--------------

``make handoff`` writes the views of both levels, laid out on the updated
kit, to ``build/handoff/base/LEVEL/``. Releases 1.0 to 1.2.2 delivered views
before and after the kit-update ECO and of the fixed top, in the stages
``pre_eco``, ``eco`` and ``fix``, which are rebuilt from their commits.
It depends on the routed layouts that ``make layouts`` builds and redoes
none that is current. A view that is missing or empty stops the run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - the level's final GDS, merged with the kit's cells and SRAMs
   * - LEF abstract
     - ``LEVEL.lef``
     - the quadrant's abstract as the top reads it, and for the top an
       abstract written from its routed database
   * - Liberty, quadrant only
     - ``quadrant_slow.lib``, ``quadrant_typ.lib``, ``quadrant_fast.lib``
     - the quadrant's timing views as the top reads them
   * - Netlist
     - ``LEVEL.v``
     - the routed database, without power pins, fill and decap cells, and
       with the antenna diodes, which the parasitics name
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the level's extraction, scaled to maximum RC at the slow corner,
       nominal at the typical corner and minimum RC at the fast corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - a timing session on the routed database with the slow corner's
       libraries and parasitics, in which the project's constraints are
       sourced in the mode and written as plain SDC; the session reads the
       updated kit's standard-cell Liberty, as the layouts do

The hand-off holds no timing model of the top. The chip times the block from
its netlist, parasitics and SDC, with the quadrant's Liberty views for the
four quadrant instances. Each SDC names registers of its own netlist, so it
must be read with that netlist. Every SDC is read back in a fresh
session with the delivered netlist and slow-corner parasitics, and the run
fails on any name that is not found.

``build/handoff/manifest.txt`` lists every view with its stage, level, kind,
corner or mode, path, size and SHA-256, the file or database it came from,
and the commit of the checkout (``+modified`` where ``flow/``, ``kit/``,
``constraints/`` or ``rtl/`` differ from it), 19 views in all. In run
signoff-9 the manifest lists 19 views written at commit ``a1614e8``, and
``make handoff-check`` passes on all 19. Release 1.1 (run signoff-4)
listed 57 views, 19 for each of its three stages. ``make handoff-check``
reads the manifest back and fails on a missing file, a size or hash that
differs, or a view of the expected set that is not listed.

The run also compares the outline and every pin of both delivered abstracts
with those of release 1.2's (Project checks chapter, section Hand-off pins),
so the port and strap figures above hold for the views of
release 1.4.

After the kit-update ECO
------------------------

The ECO changes cells inside both levels and nothing at their edges, so the
ports, the outline and the supply straps above hold for both stages. The
chip must take every view from ``build/handoff/eco/`` together, and time them
with the updated kit's standard-cell Liberty in ``build/kit/``, as described
in the Kit-update ECO chapter. The ECO's parasitics were extracted with the
updated rules. The pre-ECO views hold cells that the updated kit bans.

.. list-table:: Banned cells in the delivered netlists (``make handoff`` at commit ``cb280ee``)
   :header-rows: 1

   * - Cell
     - Replaced by
     - Quadrant, before
     - Top, before
   * - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
     - 2,689
     - 2,948
   * - ``sg13g2_a22oi_1``
     - ``sg13g2_and2_1`` driving ``sg13g2_a21oi_1``
     - 1,511
     - 1,715

No other banned cell was found in the pre-ECO netlists, and no banned cell in
the ECO netlists. The top's counts are of its own cells, outside the
quadrants. Counting the kit's cell instances in each delivered netlist, fill
and decap cells aside, the quadrant grew from 10,493 to 12,329 and the top
from 17,442 to 19,987. Each split AND-OR-invert cell adds one instance, which
accounts for 1,511 and 1,715 of the growth, and the rest came from the ECO's
repair.

Release 1.1: spare cells, decap and the fixed top
-------------------------------------------------

From release 1.1 both levels carry spare-cell groups and decap, placed by the
layout flow before the kit update and kept through the ECO (see the Kit-update
ECO chapter). The figures below are from the DEFs that ship, as ``make
measure``, ``make eco-measure`` and ``make spare-check`` read them in run
``layout-3`` and its ECO, run ``eco-2``.

A spare group holds NAND2, NOR2, two inverters, a buffer, AND2, OR2, MUX2,
XOR2, AOI21, OAI21, a scan flop of the design's kind at the updated kit's
drive 2, tie-low, tie-high and an antenna diode (15 cells, 186.9 um2), the
kinds that a patch of a few gates needs, with a diode because a metal-only fix
cannot add one. Groups stand at the centre of every square of a grid of about
140 um that holds rows, so that each logic cell has each kind within about
150 um. Every spare is named ``spare_COLUMN_ROW_KIND``, its inputs are on its
group's tie nets and its output is open. The spare flop has its data input
tied low and stands in a scan chain, so full scan holds. From release 1.3 the
spare flops of a level are clocked from ``clk`` through one gate,
``spare_clock_gate``, whose enable comes from the flop
``spare_clock_enable_reg`` (data input tied low, opened by ``scan_en`` in
shift). A metal-only fix that uses a spare flop therefore also ties that
flop's data input to the tie-high cell beside it, which opens the branch. The
top's north and south port strips, rows along the die's edges that hold only
the core ports' buffers, carry smaller groups of nine kinds (the tie cells,
the diode, NAND2, NOR2, one inverter, the buffer, AOI21 and OAI21) every 270
um, which keeps the top's spares under 3% of its cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - spare groups
     - 34
     - 64 (44 on the grid, 20 in the port strips)
   * - spare cells
     - 510 (34 of each kind)
     - 840
   * - spare area, share of the cell area (fill and decap left out)
     - 6,354 um2, 2.51%; 2.36% after the ECO
     - 9,529 um2, 2.94%; 2.78% after the ECO
   * - farthest logic cell from a spare of each kind
     - 137.3 um
     - 138.1 um; for the 1,257 port-strip cells (1,337 after the ECO) 138.1
       um for the strip's nine kinds and up to 943.3 um for the other six
   * - decap cells
     - 7,030 (6,416 ``sg13g2_decap_8``, 614 ``sg13g2_decap_4``)
     - 8,390 (7,544 ``sg13g2_decap_8``, 846 ``sg13g2_decap_4``)
   * - decap capacitance
     - 238.8 pF
     - 283.0 pF
   * - decap area
     - 85,944 um2
     - 101,955 um2
   * - decap leakage, typical corner
     - 5.32 uW
     - 6.30 uW

The decap counts are the same before and after the ECO at both levels, and
the fixed top keeps the ECO's. The capacitance of each decap cell comes from
an AC analysis of the kit's netlist with the typical models at 1.2 V (``make
decap-values``): 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for
``sg13g2_decap_4``. Decap goes in before detailed routing, where the grid's
drop is largest first, up to ten times the capacitance that the clock network
switches at an edge and at most half of the free row area, and strips of
fewer than ten rows take none. Decap placed as fill after routing breaks the
kit's Metal1 spacing rule M1.b; placed before routing, it routes clean, and
the sign-off's DRC item passes on both levels.

The metal-only fix of the top (Kit-update ECO chapter) changes the top's
``ID`` to 0x5352_0002 and the delivery of delay-0 fan-out rows. It changes no
cell, port, pin or outline and leaves the quadrant as the ECO made it. Only
Metal1 to Metal4 and Via1 to Via3 differ from the ECO's layout: the masks
Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base layer
are unchanged, as the sign-off's frozen item of the fixed top shows. A chip
that has taken the ECO's base masks takes the fixed top's Metal1 to Metal4
and Via1 to Via3 masks. The views of the fixed top are in
``build/handoff/fix/``; those of its quadrants equal the ECO's.

Project checks
==============

The project's own checks cover targets that the sign-off command does not
measure, and one item that it cannot read. The floorplan check holds each
placed level and its flow settings to the floorplan and scan targets of the
specification. The x-check simulates ``spike_router`` in four states and fails
when a control output is unknown after reset. The scan-shift check shifts
patterns through every chain of each routed level and reads every flop back
against its place in the chain list. The layout measurements read
utilization, hold buffers, scan chains and clock arrival from each routed
level's databases. The flat timing times the top and its quadrants as one
design. The placement legality check stands in for the sign-off command's own,
whose reader stops on the top. Every check exits non-zero on any failure, and
an item that cannot be read is a failure. The make targets are defined in
``scripts/checks.mk`` (floorplan, x-check and legality), ``scripts/scan_shift.mk``,
``scripts/measure.mk`` and ``scripts/flat_timing.mk``. The simulator and router
commands that they use are in ``tools/checks_tools.mk``,
``tools/scan_shift_tools.mk``, ``tools/measure_tools.mk`` and
``tools/flat_timing_tools.mk``.

Floorplan and scan targets
--------------------------

``scripts/floorplan_check.py`` reads the placed design as DEF with the
technology, cell and macro LEF, a DEF of the same level after the floorplan
stage, and the level's settings in ``flow/LEVEL/config.mk``, which it expands
through make. It prints one line per item, ``PASS`` or ``FAIL`` with the
figure, and a count of the items that pass.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Target
   * - utilization
     - Standard-cell area at floorplan, scan flops included, plus SRAM area,
       over the core area: 53% in the quadrant. At the top, the top's own
       cells and SRAMs over the core area outside the four quadrants: 52%.
       Both within one point.
   * - keep-out settings
     - ``FLOOR_MACRO_HALO`` and both values of ``MACRO_PLACE_HALO`` at least
       10 um, and a halo of at least 10 um on every side of every SRAM in
       the DEF.
   * - keep-outs
     - No standard cell within 10 um of an SRAM. At the top, none inside a
       quadrant or its own halo.
   * - macro orientation
     - Every SRAM R0 with its signal pins facing south. At the top, the SRAMs
       in one row in the order source 0, fan-out 0, fan-out 1, source 1, with a
       central gap of at least 100 um (``FLOOR_SPINE_GAP`` too), the south
       quadrants R0 and the north quadrants MX.
   * - core pins
     - Quadrant: every ``core_*`` port on the south edge, each core's ports
       west of the next core's. Top: each core's ports on the die edge that
       the quadrant pins they reach face, within that quadrant's width, in
       core order from west to east.
   * - other pins
     - Quadrant: every other signal port on the north edge, between the
       keep-outs of the two pool banks. Top: the register port, clocks,
       resets, test ports, ``dma_eastbound_in`` and ``dma_westbound_out`` on
       the west edge, ``dma_eastbound_out`` and ``dma_westbound_in`` on the
       east edge.
   * - scan chain lengths
     - Every chain of ``SCAN_CHAINS`` runs from ``scan_in[k]`` through scan
       flops to ``scan_out[k]``, with at most 256 flops.
   * - scan chain clocks
     - Every flop of a chain is clocked from the port that ``SCAN_CHAINS``
       names for it.
   * - scan chain ends
     - No chain ends on the first stage of a synchronizer.
   * - signal layers
     - ``MAX_ROUTING_LAYER`` is Metal5, and signal pins and any signal wires
       lie on Metal1 to Metal5.
   * - grid layers
     - Straps on Metal5 and TopMetal1 in the quadrant, and on Metal5,
       TopMetal1 and TopMetal2 at the top. Supply pins on TopMetal1 in the
       quadrant and on TopMetal2 at the top.

The tolerance of one point on utilization covers the rounding of the outline
and the floorplan stage's own changes. The outline rounds the core up to a
whole number of rows, which lowers the figure by up to 0.43 point in the
quadrant (one 3.78 um row of 1,322 um against a core of 610,000 um2) and by up
to 0.26 point at the top. The floorplan stage then changes the cell area from
that of the synthesized netlist, by about 0.25 point in the quadrant. A larger
miss means that the outline or the netlist has moved from the target.

Chains are traced through the nets, from the scan input port through the
scan-data pin of each flop to the scan output, looking through buffers and
inverters. The clock of a flop is traced back through buffers, inverters and
clock gates to a port. A flop is the first stage of a synchronizer when its
data comes from a flop of another clock or, at the top, from ``rst_n``,
``dma_rst_n`` or ``reg_rst_n``. Before the chains are stitched, the three scan
items fail with the words "not yet stitched".

``make floorplan-check-quadrant`` and ``make floorplan-check-spike_router`` (or
``make floorplan-check`` for both) check ``build/LEVEL/placed.def``. The
floorplan DEF is written by the router from the flow's ``2_floorplan.odb``
into ``build/checks/LEVEL/``, with the report beside it. Neither target starts
the flow, so each is run after the level's placement.

Four-state simulation
---------------------

``tb/xcheck/xcheck_tb.sv`` drives ``spike_router`` with every input at a known
value from time 0 and all three resets asserted. It holds the resets for eight
``reg_clk`` cycles, releases them, and idles for 200 ``clk`` cycles. It then
reads ``ID`` and ``CONFIG``, loads two source words and three fan-out rows,
sends spikes from cores 0 and 5 in three ticks with every core pulsing
``core_done``, and reads the counters after a ``PERF_SNAPSHOT``. Cores stall
their events at random, and the DMA buses carry random data.

From the second rising edge of each clock, when its reset has taken effect,
the bench samples these outputs at every falling edge of their clock and
raises ``$error`` on any X or Z bit:

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Outputs
     - Clock
   * - ``core_spike_ready``, ``core_event_valid``, ``core_tick``
     - ``clk``
   * - ``reg_ack``
     - ``reg_clk``
   * - ``dma_eastbound_out``, ``dma_westbound_out``
     - ``dma_clk``

``reg_rdata`` is checked while ``reg_ack`` is high after a read. A register
access, a spike or a tick that does not complete within 400 cycles of its clock
is also an error, because the bench then could not drive its traffic. The last
line is ``XCHECK PASS`` or ``XCHECK FAIL``.

``make xcheck-rtl`` runs the bench on the RTL. ``make xcheck-netlist`` runs it
on ``build/spike_router/synth.v`` and ``build/quadrant/synth.v`` as synthesis
last wrote them. Both use the kit's cell and SRAM models without their timing
blocks, and write their logs to ``build/checks/xcheck/``.

Scan shift
----------

``scripts/scan_shift.py`` writes a testbench for one level from its netlist and
chain list, the simulator runs it in four states, and the same script reads
the chains back from the log. The bench holds ``scan_en`` and ``test_mode``
high and every reset deasserted, with every other input low, and starts from an
unknown state. Nothing is captured. The chains of one clock domain shift at a
time at 50 ns (20 MHz) while the other clocks stay low, so a flop that is
clocked from another domain than its chain holds its bit and fails.

The scan flops are the cells of the kit's Verilog models that have the inputs
``SCD`` and ``SCE`` and the output ``Q``, whatever their drive. Every flop of the
chain list must be an instance of such a cell in the netlist, or the bench is
not written and the run fails. At the top, the quadrant's flops are found in
the quadrant's netlist under each of the four instances.

The run has two phases. In the first, every chain gets a stream of three
blocks, each 16 bits longer than the longest chain listed: the toggling pattern
0011, whose phase differs between neighboring chains, a random pattern
(seed 1), and the toggling pattern again, which pushes the random one out.
``scan_out`` is sampled after each falling edge, before the next bit is
driven, so that a chain of *N* flops returns bit *t* at cycle *t* + *N*. The
measured length is the lag at which both patterns return whole, known and
unchanged. It is sought from 1 to the block length and must be unique.

In the second phase, every listed flop of the level is given a code, its
number among all listed flops (chain by chain from ``scan_in[0]``, each chain
from its scan input) plus one. The codes have *B* bits, the fewest that hold
the number of flops plus one, so that no code is all zeros or all ones and a
stuck or floating flop never shows a listed flop's code. *B* is 12 for the
quadrant's 2,690 flops and 14 for the top's 13,746. Load *r* shifts bit *r* of
each code into its flop, in as many cycles as the domain's longest chain, and
every flop of the domain is then read through its ``Q`` pin by a hierarchical
reference. After *B* loads each flop must hold its own code.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Target
   * - flops *module*
     - Every scan flop instance of the module's netlist is in the chain list,
       and no flop is listed twice. At the top, one item for the top's own
       netlist and one for the quadrant's.
   * - chain *k* length
     - The length measured at ``scan_out[k]`` equals the length of chain *k* in
       the chain list. At the top, chains 16+12q to 27+12q are chains 0 to
       11 of quadrant *q* and take the quadrant's lengths. *q* is read from the
       slice of ``scan_in`` and ``scan_out`` that each quadrant instance takes
       in ``rtl/spike_router.sv`` (0 to 3 for ``u_quadrant_sw``, ``_se``,
       ``_nw`` and ``_ne``).
   * - chain *k* order
     - Every flop of chain *k* holds its own code after the loads. A flop that
       does not is reported with its position and what it held: the code of
       another position or chain, its own code inverted, a code of no listed
       flop, or unknown bits.
   * - total
     - Top only: the lengths measured on all 64 chains add up to the sum listed,
       the top's own chains and four times the quadrant's.

A chain list that cannot be parsed, a chain count that differs from
``TOP_SCAN_CHAINS`` or ``QUAD_SCAN_CHAINS``, a netlist without the expected
ports, modules or listed flops, a simulator error or time-out, and a log that
ends before the last chain or load has been read all fail the run.

``make scan-shift-quadrant`` and ``make scan-shift-spike_router`` (or ``make
scan-shift`` for both) read the routed netlists and chain lists in
``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/`` as the flow last wrote them,
the top together with the quadrant's netlist for its four instances, and never
start the flow. They use the kit's cell and SRAM models without their timing
blocks. The bench, log and report are written to ``build/scan_shift/LEVEL/``.
Each run takes one to three seconds. Other netlists
are given on the command line:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variable
     - Default
   * - ``SCAN_SHIFT_QUADRANT_NETLIST``
     - the quadrant's routed ``6_final.v``, also used for the top's instances
   * - ``SCAN_SHIFT_QUADRANT_CHAINS``
     - the quadrant's ``scan_chains.txt``
   * - ``SCAN_SHIFT_TOP_NETLIST``
     - the top's routed ``6_final.v``
   * - ``SCAN_SHIFT_TOP_CHAINS``
     - the top's ``scan_chains.txt``
   * - ``SCAN_SHIFT_OUT``
     - ``scan_shift``, the folder under ``build/`` for the results

The run has no delays, so it proves the connection, length and order of every
chain, not its timing at 20 MHz, which belongs to the sign-off of the ``shift``
mode. Capture is not exercised.

Layout measurements
-------------------

``flow/common/measure.tcl`` runs in the router on the databases of one routed
level in ``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/``, in four sessions:
``2_floorplan.odb``, then ``6_final.odb`` with ``scan_chains.txt``, then
``6_final.odb`` with ``6_final.spef`` and the constraints of the ``func`` mode as
after the clock tree, once with the slow libraries and once with the fast ones.
A corner has a session of its own because the timer mixes the delays of corners
loaded together. The sections are joined into ``build/measure/LEVEL/measure.rpt``,
which begins with the commit of the checkout and the date of every input, and
``scripts/measure.py`` judges the report. It prints one row per item, ``PASS`` or
``FAIL`` with the figure and the limit, then a count of both. A line or section
that it cannot read is a failure of the item ``report``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure and limit
   * - utilization_floorplan
     - Standard cells and SRAMs of ``2_floorplan.odb`` over the core, less the
       area of the quadrant instances at the top: 53% in the quadrant and 52% at
       the top, within one point as in the floorplan check.
   * - utilization_final
     - The same in ``6_final.odb``, with fill and tap cells left out. Logic,
       flops, clock gates, tie cells, every buffer and the antenna diodes are
       counted. No limit.
   * - hold_share
     - Area of the cells named ``hold*`` and of any delay cell
       (``sg13g2_dlygate*``) over the standard-cell area, fill, tap and antenna
       cells left out: at most 8% (Design review, DR-9).
   * - hold_naming
     - Every cell named ``hold*`` is a buffer, an inverter or a delay cell, so
       that the name finds the repair's cells.
   * - chain_length
     - No chain longer than 256 flops, in ``scan_chains.txt`` or in the
       database.
   * - chain_database
     - Each chain of ``scan_chains.txt``, traced in the database from
       ``scan_in[k]`` through buffers, inverters and scan-data pins to
       ``scan_out[k]``, holds the same flops in the same order.
   * - chain_ends
     - No chain ends on a synchronizer's first stage.
   * - synchronizers
     - Every module named ``u_*sync*`` holds a flop named ``capture``, the first
       stage of both ``sync_2ff`` and ``reset_sync``. The top must hold at
       least one such module.
   * - scan_flops
     - Every scan flop of the database is on a traced chain.
   * - clock_CORNER_CLOCK_GROUP
     - Minimum, maximum, mean and spread (skew) of the late arrival of the
       rising edge, derates included, at the clock pins of the port registers
       (``port``), of all registers (``all``), of the SRAMs (``macro``) and of
       the quadrant instances at the top (``partition``). The port registers
       are the flops whose data or scan-data pin an input port reaches through
       logic, and the flops that reach an output port. No limit, because the
       sign-off command judges port-register skew.

The figures of ``clk`` are given at ``clk`` in the quadrant, and at ``clk``,
``dma_clk`` and ``reg_clk`` at the top. Reset and clock-gate checks do not make
a port register, and neither does an SRAM or a quadrant pin. The arrival at a
quadrant's clock pin does not include the quadrant's own tree, whose figures
come from the quadrant's report. Both corners read the same extracted
parasitics. IR drop is measured by the sign-off command and is not repeated
here.

``make measure-quadrant`` and ``make measure-spike_router`` (or ``make
measure`` for both) read the databases as the flow last left them and never
start the flow. Each takes about two seconds.

Bad inputs
----------

Each check is seen to fail on a bad input kept in ``tests/cases/``. Each
target passes only when the check fails as expected.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Bad input
   * - ``floorplan-check-bad``
     - ``break_def.py`` writes a copy of the placed quadrant with one pool bank
       turned R90, a cell 5 um below it, ``core_tick[0]`` on the west edge and
       chain 0 cut from its scan input. ``quadrant_config.mk`` raises
       ``MAX_ROUTING_LAYER`` to TopMetal1. The failing items must be exactly
       those in ``quadrant_failures.txt``.
   * - ``xcheck-bad``
     - ``xcheck_reg_ack_reset.patch`` takes the register-port reset off the
       ``reg_ack`` flop in a copy of the RTL. The bench must report
       ``reg_ack`` unknown there and not on the RTL as it stands.
   * - ``scan-shift-bad``
     - Runs both targets below.
   * - ``scan-shift-bad-order``
     - ``swap_flops.py`` makes the flops at positions 40 and 50 of chain 7
       trade places in a copy of the routed quadrant's netlist. Their scan
       inputs are exchanged, and so are those of the flops after them, so the
       chain keeps its 224 flops. The failing items must be exactly those in
       ``order_failures.txt`` (the order of chain 7).
   * - ``scan-shift-bad-loop``
     - ``break_netlist.py`` exchanges only the scan inputs of the same two
       flops, which leaves ten flops in a closed loop and 214 on the chain.
       The failing items must be exactly those in ``loop_failures.txt`` (the
       length and order of chain 7).
   * - ``measure-bad-report``
     - ``break_report.py`` writes a copy of the quadrant's measurement report
       with 55% utilization at the floorplan, a hold share of 9%, chain 3 at
       257 flops and a stray line. The failing items must be exactly those in
       ``report_failures.txt``.
   * - ``measure-bad-chain``
     - ``break_chain.tcl`` writes a copy of the top's ``6_final.odb`` in which
       the first chain that passes a synchronizer's first stage ends on it, and
       the flops after it are left off. The failing items must be exactly
       those in ``chain_failures.txt``.

   * - ``legal-bad``
     - ``tests/cases/legal/shift_cell.py`` moves the first placed standard cell
       of the top's final DEF up by half a row. The check must fail.
   * - ``flat-timing-bad``
     - the top's constraints with ``clk`` at 6 ns, as described under flat
       timing below.

   * - ``kit-check-bad``
     - ``tests/cases/kit/break_kit.py`` writes a copy of the updated kit with
       one Metal3 coupling value scaled by 1.10 and ``sg13g2_buf_1`` marked
       ``dont_use`` at the typical corner. The failing items must be exactly
       those in ``expected_failures.txt``.
   * - ``placement-reader-case-bad``
     - The row case with one cell moved by half a row. The router's check must
       fail.
   * - ``antenna-strict-bad``
     - The top's GDS without its edge diodes, as described above.
   * - ``handoff-ports-bad``
     - ``tests/cases/handoff/move_pins.py`` writes a copy of the top's
       delivered abstract with ``reg_ack`` 0.42 um further up its edge and
       ``scan_out[0]`` on Metal3. The pin check must fail on exactly those two
       pins (``expected_ports.txt``).
   * - ``bench-parts-bad``
     - Each part of the delay-0 change undone alone in a copy of ``rtl/``, as
       described in the section Retired checks.
   * - ``unit-dma-bad``
     - ``scripts/dma_bad_copies.py`` makes nine copies of the gated DMA
       pass-through, each by one exact edit: the entry gate's enable of either
       bus taken from a register, the eastbound exit gate's enable registered
       once more, and the quiet-bus compare without bit 0, 67 or 135 of the
       eastbound bus or bit 0, 19 or 39 of the westbound bus. The DMA unit
       bench must fail on each, and its first miss must lie in the case named
       in ``scripts/dma_bench.mk``. The same harness must pass on an unedited
       copy. An edit that does not apply exactly once fails the target.
   * - ``unit-port-bad``
     - The register port's unit bench sweeps a core reset over the ``clk``
       cycles around an acknowledge, with the host still holding ``reg_req``,
       at ``clk`` periods of 8.696, 7.273 (which makes 40 ns the longest
       ``reg_clk`` period that the Interface chapter allows), 80 and 100 ns.
       It checks that an access
       acknowledged before the reset took effect is not carried out again
       (``INJECT``, ``PERF_SNAPSHOT``, a counter clear, a source write), that
       the next access returns its own result, and that no table request
       starts while ``reg_ack`` is high. Two copies of the port must fail it:
       one that starts an access without reading the synchronized
       ``reg_ack``, and one that waits 7 cycles rather than 12 after a core
       reset, so that an acknowledge raised by a done level from before the
       reset crosses too late. The bench also cuts a source write by a
       register-port reset and raises a new source write as soon as the reset
       ends, 48 times each with a reset of one ``reg_clk`` cycle at 8.696 ns
       and of three at 20 ns, and checks that the new write is carried out,
       acknowledged and read back, and that the cut write is carried out
       whole or not at all. A copy of the bench whose second sweep has a
       reset of one cycle at 20 ns, shorter than the four ``clk`` periods
       that the Interface chapter asks for, must fail it. The same harness
       must pass on an unedited copy.
   * - ``quadrant-route-hold-bad``
     - The route stage of the quadrant on a copy of its global route whose
       constraints end in ``tests/cases/route_hold/hold_uncertainty.sdc`` (a
       hold uncertainty of 1 ns), with no round of repair. The stage must stop
       on its hold guard (section Hold on the extracted route).

``make checks-bad`` runs every one of them.

Flat timing across the hierarchy
--------------------------------

The top and its four quadrant copies are timed as one design in the router.
Each session reads the top's routed netlist, the quadrant's routed netlist
under ``u_quadrant_sw``, ``u_quadrant_se``, ``u_quadrant_nw`` and
``u_quadrant_ne``, the quadrant's parasitics once for each copy
(``read_spef -path``) and the top's own parasitics. The netlists are written
from the routed databases with their antenna diodes, because the flow's
``6_final.v`` leaves the diodes out while the parasitics name their pins. The
constraints are the top's, with the clock tree built, in the modes ``func``
and ``shift``. Each mode and corner runs in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Corner
     - Liberty
     - Parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``, SRAMs ``slow_1p08V_125C``
     - ``6_final.spef`` of each level
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``
     - the same files

The flow extracts one set of parasitics, from the platform's single RC model,
so both corners read the same nominal RC where the sign-off limits name max RC
at the slow corner and min RC at the fast one.

The same script also times each level alone: the top with the quadrant's
Liberty views (``quadrant_slow.lib``, ``quadrant_fast.lib``) and the quadrant
with its own constraints. These figures are printed beside the flat ones for
comparison and are not judged.

``scripts/flat_timing.py`` reads the sessions' reports and prints one line per
item, ``PASS`` or ``FAIL`` with the figure, and a count of the items that pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``run/VIEW/MODE/CORNER``
     - The session ended with exit status 0, and its report is complete and
       parses.
   * - ``parasitics/VIEW/MODE/CORNER``
     - Every name in the parasitics matches the netlist, and every driver
       that has a load has parasitics.
   * - ``endpoints/CHECK/MODE/CORNER``
     - The endpoints listed by path group add up to those that the timer
       times.
   * - ``setup/MODE/CORNER/GROUP``, ``hold/MODE/CORNER/GROUP``
     - Worst slack of the flat design at least 0 in each path group: each
       clock, ``asynchronous`` (recovery and removal) and ``path_delay``
       (``set_max_delay``). A clock with no endpoint fails.
   * - ``crossing/CHECK/MODE/CORNER``
     - Paths across a quadrant's edge are found.
   * - ``arrival/MODE/CORNER``
     - The ``clk`` arrival is measured at the registers of the top and of
       every quadrant.

For each mode and corner the report also holds WNS, TNS and failing
endpoints by group, the same figures for the top's own registers and for each
quadrant copy against the level timed alone, and the ten worst setup and hold
paths across a quadrant's edge. Each of these paths is shown with the slack at
the same pin of the top with views and at the same port of the quadrant alone.
For the design review's finding DR-8 it lists the ``clk`` arrival at the
registers of each region, taken midway between early and late, against the
mean at the top's own registers. SRAMs and clock gates are left out of that
mean.

``make flat-timing`` first copies both levels' final databases, parasitics and
the quadrant's views into ``build/flat_timing/inputs/``, so that a layout
rebuilt during the run cannot mix into it. The report is written to
``build/flat_timing/flat_timing.txt``, and each session's report and log to
``build/flat_timing/runs/``. The target does not start the flow.

``make flat-timing-bad`` runs the ``func`` sessions at both corners on a copy
of the top's constraints with ``clk`` at 6 ns. The failing items must be
exactly those in ``tests/cases/flat_timing/expected_failures.txt``: setup on
``clk`` and on ``asynchronous`` at the slow corner.

Equivalence of the routed netlists
----------------------------------

Both routed netlists are proved equal to the RTL by the equivalence
checker. The reference is written from the RTL by synthesis's reference writer,
and the scan outputs are removed from both the reference and a copy of the
netlist. ``scan_en`` and ``test_mode`` are held at 0, so the scan path is not
compared (the scan-shift check covers it). Registers are matched by behaviour
rather than by name, every clock of the level is listed, and the SRAMs are
compared at their pins. At the top the quadrant is a black box, compared at its
pins, and the glitch and crossing rule is off because the top has three clocks.
Fill, decap and antenna cells are left out of the comparison.

.. list-table::
   :header-rows: 1
   :widths: 18 40 22 10 10

   * - Netlist
     - File
     - Cell Liberty and RTL
     - Compare points
     - Wall (s)
   * - ``quadrant_base``
     - ``build/quadrant/orfs/results/ihp-sg13g2/quadrant/base/6_final.v``
     - updated kit, ``rtl/``
     - 1,098
     - 1.7
   * - ``spike_router_base``
     - ``build/spike_router/orfs/results/ihp-sg13g2/spike_router/base/6_final.v``
     - updated kit, ``rtl/``
     - 2,258
     - 2.7

The compare points are the output ports, the pins of the boxes and the three
pins of each clock gate, and registers are matched by the proof, not compared.
The quadrant has 102 outputs, 312 SRAM pins and 228 gates (684 pins), the top
513 outputs, 1,388 pins of SRAMs and quadrants and 119 gates (357 pins).
The cell Liberty is the updated kit's
``build/kit/sg13g2_stdcell_slow_1p08V_125C.lib``, as synthesis reads it, and
the SRAMs' Liberty is the kit's own.

Spares and decap
~~~~~~~~~~~~~~~~

The checker sees the spare gates and flops as logic that reaches no compare
point, and it never sees the decap and fill cells, which the flow's netlist
leaves out. ``scripts/layout_cells.py`` shows this from the netlist, the DEF and
the cell views before each proof. Every output of a spare must drive nothing,
an input of another spare, a flop's scan data pin (``SCD``) or the scan
output, looking through the hold buffers that the flow puts on the scan chain.
The spare flops sit on the scan chains, so their ``Q`` reaches scan data pins
alone. Decap and fill cells must have no signal pin in the cell views and no
instance in the netlist, and antenna diodes must have input pins alone.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 26 20

   * - Netlist
     - Spares
     - Spares' loads
     - Decap and fill in the DEF
     - Antenna diodes in the DEF
   * - ``quadrant_base``
     - 476 in 34 groups
     - 28 scan data pins
     - 27,106
     - 154
   * - ``spike_router_base``
     - 776 in 64 groups
     - 30 scan data pins
     - 41,282
     - 1,105

The remaining spare outputs drive other spares' inputs (the ties) or nothing.

Values left open by the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference writer's findings name an x once for each level (``x Const in
quadrant``, ``x Const in spike_router``), so the proof treats each x of the
reference as a value that may be anything. ``scripts/reference_x.py`` lists
every place where the reference can hold an x, and fails on a word cell that it
does not know to be free of x. There are three kinds:

- the default of a selection, which the reference writer builds from an
  ``if``/``else if`` chain of a register with an x for the case where no branch
  holds, followed by a multiplexer that keeps the register's value in that case,
- the selection of several items at once, which the reference reads as x,
- a part-select at a run-time index past the end of a word.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Register or signal reached
     - Kind
     - RTL
   * - ``u_register_port.reg_ack``, ``request``, ``access_busy``
     - default and several
     - handshake chains of the register port
   * - ``u_register_port.inject_a_enable``, ``inject_a_index``, ``inject_b_enable``, ``inject_b_index``
     - default and several
     - register write against table write
   * - ``u_register_port.read_data``
     - several
     - ``case (register_index)``
   * - ``u_row_sequencer.row_markers``
     - several
     - ``if`` chain of the row sequencer
   * - ``u_ingress_arbiter`` head entry, read pointer and ``item_marker``
     - past the end
     - ``storage[grant][read_pointer[grant]]``

These are the 19 places of the top. The quadrant has 102: the default and several-items x of ``u_slot_store.toggle``
(one for each of the 32 slots) and of ``hold_core``, ``hold_event``,
``park_valid`` and ``prefetch_valid`` in each of the two pool banks, the
several-items x of the two banks' ``walk_word`` and of four further selections,
and 16 part-selects of ``u_spike_ingress``, ``u_slot_store`` and
``u_event_egress`` words. The list of each netlist, with cell names, is
printed by the check.

Each place is shown to reach no compare point by a second proof. The script
writes a copy of the reference in which every x bit, every selection of
several items and every bit past an end is a bit of a new input
``reference_x`` (1,718 bits in the quadrant, 702 at the top), and a copy of
the netlist with that input unread. The checker then proves the two equal with
x not treated as open. Because the netlist does not read ``reference_x``, the
reference's compare points cannot depend on it, so no value that such an x
might take is ever seen, from any state that the proof reaches and under its
held inputs. Both proofs pass on every netlist.

Running the check
~~~~~~~~~~~~~~~~~

``make layout-equivalence`` runs both netlists in turn, and
``make layout-equivalence-NAME`` one of them, with 4 threads each. The whole run
takes under a minute. Each netlist works in ``build/equivalence/NAME/``:
``rtl/`` and ``resolved/`` hold the two proofs, and ``summary.txt`` the cell
check, the verdict of each proof with its compare points and wall time, and the
list of x places. A proof passes only with the verdict equal, the checker's
exit status 0 and no compare point that is one-sided, open or broken. An
undecided proof, a time-out (one hour), a missing report and a failed cell
check all fail. The targets read the netlists as they are and never start the
flow.

``make layout-equivalence-bad`` first puts the output of an unloaded spare NAND
gate on a logic net in a copy of the quadrant's netlist
(``tests/cases/layout_equivalence/load_spare.py``), and the cell check must
fail on that spare. It then copies the same netlist with one gate changed in
function (``tests/cases/layout_equivalence/change_gate.py``
takes the first gate that reaches an output port or a pin of an SRAM or a
quadrant through buffers alone, scan and clock pins left out, and replaces it
by its complement, such as an inverter for a buffer or ``a21o`` for
``a21oi``, which differs under every input). Registers are no compare points
of this proof, so a gate in front of a register would show only cycles later
at another output. The proof must end not equal and name that compare point
as the only difference, and the same holds for a changed gate in a copy of the
top's netlist. Last, the quadrant's resolved reference is copied with one
selection's x default made visible (``expose_x.py``, the multiplexer after it always takes
the selection), and the second proof must end not equal. The run of this
release gave:

.. code-block:: text

   spare_00_00_nand2 drives _04448_/A
   FAIL  spare outputs: 5 loads on other pins: spare_00_00_nand2 to \u_slot_store.g_bank[1].u_bank.park_valid$_DFFE_PN0P_/Q, spare_00_00_nand2 to _04448_/A, ...
   changed _05988_ from sg13g2_inv_1 to sg13g2_buf_1 before u_slot_store.g_bank[0].u_bank.u_sram.u_macro.A_DIN[0]
   verdict different exit 1 points 1098 one_sided 0 open 0 broken 0 wall 8.0
   differs u_slot_store.g_bank[0].u_bank.u_sram.u_macro.A_DIN[0]
   the x default of _2421_ reaches _2422_
   verdict different exit 1 points 1098 one_sided 0 open 0 broken 0 wall 5.1
   differs u_slot_store.g_bank[0].u_bank.u_sram.u_macro.A_WEN
   changed rebuffer5000 from sg13g2_inv_2 to sg13g2_buf_2 before u_fanout_lookup.u_table_0.u_macro.A_ADDR[0]
   verdict different exit 1 points 2258 one_sided 0 open 0 broken 0 wall 8.5
   differs u_fanout_lookup.u_table_0.u_macro.A_ADDR[0]

Not covered: the scan path and test mode (held off), glitches and clock
crossings at the top (left to the crossing check), and the start state, since
the reference may power up in whatever state serves.

Placement legality
------------------

The sign-off command's placement item reads the top's DEF with a legality check
that turns a y coordinate into a row number as if the rows were unbroken, and
looks that number up in a table of only the rows that exist. An inclusive
placement region above a band without rows is then misread, and on the top,
whose south quadrants leave such a band below six regions, it stops with a
range error. ``tests/cases/placement_rows/`` keeps a block of 36 cells that
gives the same error, and the same block with the band's rows present, which
passes (record ``placement-reader-1``). ``make placement-reader-case`` builds
both and runs the router's legality check on each. Until the reader is mended,
``make legal-spike_router`` reads the top's DEF, with the technology, cell, SRAM and
quadrant LEFs, into the router and runs its ``check_placement``. It passes when
every instance stands on a row site and none overlaps, and prints
``LEGAL PASS`` with the number of instances or ``LEGAL FAIL`` with the reason.

Hold on the extracted route
---------------------------

Hold is repaired after the clock tree on placement estimates, and again on the
extracted route of each level (``flow/common/route_repair.tcl``). The
route's repair times a resized driver on the wire that it had and a new buffer
on an estimate, but every net of a cell that it adds, resizes or moves is then
routed anew, and the new wire can differ. The route is therefore extracted
again after each round of repair, and another round follows while the worst
hold slack at either corner is under ``ROUTE_HOLD_FLOOR`` (0.05 ns, half the
hold margin), for at most ``ROUTE_HOLD_ROUNDS`` (3) rounds. The stage fails
when the last extraction still misses hold, so that a layout whose own
extraction misses hold never reaches the sign-off. Its bad case is
``quadrant-route-hold-bad`` (section Bad inputs).

Both this extraction and the final one, from which the routed reports, the
hold report and the quadrant's views are taken, give each cut layer the
resistance of the kit's technology LEF, as the sign-off's extraction does
(``flow/common/cut_resistance.tcl``). The flow's platform sets a tenth of it
for every stage's estimates, and with that value the clock arrivals behind the
top's gates came out 60 to 100 ps early at the fast corner.

Antenna ratios across the quadrants' edges
------------------------------------------

The sign-off command's antenna item reads the router's view of the top, in
which the quadrants' abstracts carry no antenna figures. The kit's antenna
deck reads the GDS, but it credits a protection diode to every gate whose net
holds source or drain diffusion anywhere, all metals joined. Every net with a
driver qualifies, and the gate is then held to the limits with a diode (20,000
for metal and 500 for vias), which no wire reaches. A gate that a quadrant
drives across its edge is therefore never judged. The stricter antenna check
runs a changed copy of the kit's deck on the GDS of both levels, the top with
its quadrants merged in.

``scripts/antenna_deck.py`` writes that copy to ``build/antenna/strict.drc``
from the kit's ``antenna.drc`` on every run. Each metal and via step of the
cumulative ratio also takes the diffusion that is joined to the gate through
the layers up to that step. A step at which more than the Ant.g area (0.16 um2)
of diffusion is joined adds nothing to the gate's sum, and any other step adds
its full ratio. Every gate is then held to the limits without a diode, Ant.b
(200) on the metal sum from Metal1 and Ant.d (20) on the via sum from Via1, so
a driver or diode that only a higher metal joins protects the gate from that
metal on and not below it. Diffusion here is the kit's own derivation, which
takes in the drains of drivers as well as antenna diodes. The rules Ant.a,
Ant.c and Ant.g to Ant.i are the kit's, and the rule values come from the
kit's files. The script stops with an error when the kit's deck does not hold
each text that it edits exactly once.

KLayout runs the deck in deep mode on a copy of ``build/LEVEL/final.gds``, top
cell ``quadrant`` or ``spike_router``, and writes
``build/antenna/LEVEL/antenna.lyrdb``. ``scripts/antenna_report.py`` counts the
markers of each of the 31 rules. It prints one row per rule, each marker with
its position in um, the cumulative ratio and the largest single-layer term,
and a last line ``ANTENNA PASS`` or ``ANTENNA FAIL``. Any violation fails the
check. So do a missing or unreadable report, a rule missing from the report or
unknown to the parser, a marker that cannot be read, a KLayout error and a run
of more than three hours. KLayout can exit 0 without having written its
report, so the folder is emptied before each run.

``make antenna-strict-quadrant`` and ``make antenna-strict-spike_router`` check
one level, and ``make antenna-strict`` starts both at once, the quadrant on one
thread and the top on two. In run ``antenna-1`` the quadrant took about two
and a half minutes and the top about seven. No target starts the flow.

``make antenna-strict-bad`` passes only when the check fails on the top without
the diodes that its global-routing script places at the quadrants' edges.
``tests/cases/antenna/remove_diodes.py`` copies the top's GDS without the
instances named ``block_diode_*``. ``scripts/antenna_locate.py`` then finds the
standard cell under each marker in the GDS and its input nets in both levels'
``final.def``. Every marker must lie on a cell with an input on a net across a
quadrant's edge, or on a net that held one of the removed diodes. At the top
a net across the edge is one that reaches a quadrant instance, and inside a
quadrant a net of one of its ports. A net of a removed diode that is not
across the edge is one where a repair buffer came between the edge and the
diode's gate after the diodes were placed; on the layout of release 1.1, 8 of
226 markers lay on such a net. The target first runs two smaller
cases. ``alter_deck.py`` changes each edited text of the kit's deck in turn,
and the deck must not be written from any of the copies. ``break_report.py``
writes a truncated copy of the quadrant's clean report, one without the rule
Ant.b_Metal3 and one with a single violation, and the parser must fail on each
of them and on a missing report.

Checks of the kit update
------------------------

``make kit-check`` compares the updated kit with the installed one, as the
Kit-update ECO chapter describes in its section on the kit update. The
layouts read the updated kit, and so do the layout checks above: the layout
measurements, the flat timing and the hand-off sessions read its cell Liberty
of each corner from ``build/kit/``, and the floorplan and legality checks the
technology LEF of the flow's run-time platform in ``build/kit/ihp-sg13g2/``.
The scan-shift and four-state simulations read the kit's own Verilog models,
which the update leaves as they are, and the stricter antenna run the kit's own
rule deck.

Spare cells
-----------

``make spare-check`` runs ``scripts/spare_check.py`` on the routed layout of
each level. It reads the level's DEF, its netlist and the cells' LEF, and prints one
``PASS`` or ``FAIL`` row per item:

- ``names``, ``spares_KIND`` and ``groups``: every instance named
  ``spare_COLUMN_ROW_KIND`` belongs to a group, each kind is of its stated cell,
  and every group holds its whole set (the port strips' groups their smaller
  set);
- ``area``: the spares' cell area against all cells of the level, fill, decap,
  taps and diodes left out, at most 3%;
- ``spares_netlist``: the netlist holds every spare of the layout but the
  physical-only diodes;
- ``tied_netlist``, ``open_netlist``, ``tied_database`` and ``open_database``:
  in both the netlist and the DEF every spare input is on its own group's tie
  net and every output is without a load;
- ``flops_netlist`` and ``flops_database``: each spare flop has its data input
  on the group's low tie, its clock from the tree of ``clk``, its scan enable
  on the level's scan enable and its scan input and output in a chain, where
  the chain is traced through buffers and inverters to the next flop;
- ``tie_nets_*``: each tie net is driven by its group's tie cell and reaches
  no cell outside the group;
- ``distance_KIND``: the farthest logic cell from the nearest spare of each
  kind, by Manhattan distance between cell centres, at most 150 um. A cell
  whose nearest group is one of the port strips' smaller groups is judged only
  for the kinds that those groups hold, and the farthest distance of the
  others is printed beside the item.

A DEF or netlist that cannot be read, or a line of it that is not understood,
stops the check with a failure. ``make spare-check-bad`` breaks a copy of the
quadrant's DEF and netlist (``tests/cases/spares/break_spares.py``): one spare
input on a logic net, one spare output with a load, one whole group removed
and one flop's data input left open. It passes only when the check fails on
exactly the items in ``tests/cases/spares/expected_failures.txt``.

Retired checks
--------------

Releases 1.0 to 1.2.2 signed off the layouts after the kit-update ECO and the
top after its metal-only fix, and ran checks of their own on those stages.
From release 1.3 the fix is part of the RTL and both levels are laid out on
the updated kit directly, so those checks left the project with the stages
(the Kit-update ECO chapter gives the commits that rebuild them). The table
gives what covers their ground now.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Retired check
     - Now
   * - ``eco-check``: no banned cell after the ECO, every macro where the
       signed-off DEF had it
     - Synthesis takes the banned cells as ``dont_use`` and the layouts read
       the updated kit, whose Liberty marks them so. The hand-off's cell report
       (``build/handoff_work/cells_LEVEL.txt``) counts them in each delivered
       netlist but does not fail on them. No check compares the macros'
       places with an earlier release.
   * - ``eco-own-checks``: measurements, flat timing, scan shift and the
       stricter antenna run on the ECO's databases
     - The same checks on the base layouts, which now read the updated kit.
   * - ``legal-eco-spike_router``, ``legal-fix``
     - ``legal-spike_router`` on the top's DEF.
   * - ``spare-check`` of the ECO's layouts and of the fixed top, with the
       spares that the patch took
     - ``spare-check`` of both levels' base layouts.
   * - ``fix-registers``: register names of the fixed top against the base
     - The sign-off's equivalence items of each level against ``rtl/``.
   * - ``fix-equivalence``, ``fix-layout-equivalence``
     - ``make equivalence-spike_router`` and ``make layout-equivalence``
       against ``rtl/``, which holds the fix.
   * - ``fix-unit``, ``fix-bench``, ``fix-bench-bad``
     - ``make unit`` runs the changed unit benches, which are now the
       project's own, and the sign-off's bench item runs the top testbench's
       ``delay_zero`` run. The lookup's unit bench is no longer run with 16
       slots.
   * - ``fix-bench-parts-bad``
     - ``make bench-parts-bad``, the same four edits on a copy of ``rtl/``.
   * - ``fix-rtl-bad``, ``fix-tb-bad``, ``fix-splice-bad``, ``fix-report``
     - Nothing: no patch, splice or patch table is left to check.
   * - ``layouts-kept``: every DEF equal to release 1.1's
     - The hand-off's pin check (below), which compares the outline and every
       pin of both delivered abstracts with release 1.2's.

``make bench-parts-bad`` undoes each part of the delay-0 change alone (the
keep terms, the stored delay, the count condition, the ``ID``) in a copy of
``rtl/`` and runs the top testbench's ``delay_zero`` run on it, which must fail
on each with the part's own error. The sign-off's mutant items draw their
mutants from the whole RTL. In the default draw and in the draws of seeds 2 to
16 of the fixed top's configuration (record ``mutants-4``), none fell on the
changed lines, so these edits stand in for mutants there.

Hand-off pins
-------------

The outline and every pin of the delivered abstracts must be as in release
1.2, whose three hand-off stages (before the ECO, after it and after the fix)
gave the same pins. ``tests/cases/handoff/pins-1.2.tsv`` holds each level's
outline and every pin shape (name, direction, use, layer and rectangle) of
release 1.2.2's hand-off abstracts, written by ``scripts/pin_table.py write``
(``make handoff-pin-table HANDOFF_REFERENCE=FOLDER`` on a hand-off folder
built at commit ``b76669a``). ``make handoff`` compares each level's delivered
abstract with the table by ``scripts/pin_table.py compare`` and fails on a
different outline or on any pin with a shape, layer or direction that differs,
is missing or is new, naming each such pin. ``make handoff-ports-bad`` must
see the check fail on exactly the two pins that it moves.

Clock-gating proofs
-------------------

``make gating-proofs`` proves each gated unit equal to its form before the
gates, release 1.2.2's RTL with its fix, which ``tests/gating/reference`` holds
as it was at commit ``69c8e84`` so that the proofs run from a clean checkout.
``tests/gating/miter.py`` renames the reference's modules in the build folder
and puts both copies side by side on the same inputs, in a miter that models
both clock edges, each ``sg13g2_slgcp_1`` as its latch and AND gate, and each
SRAM as one free read word shared by both copies. In the first step every
reset port is asserted and every register of one copy starts at the other's
value; ``scan_en`` is held low throughout. From then on every output of the
unit must be equal in every step, and so must every register that the
reference holds under an enable or loads in every cycle, except the payload
registers named beside the unit, which are compared at the outputs.
``tests/gating/prove.sh`` passes only on a proof: a failure, an undecided
result, an error or a time-out (30 minutes) fails.

.. list-table:: Gated units and their proofs
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Engine
     - Compared beyond the outputs
   * - ``dma_path`` (pass-through with its reset synchronizer)
     - PDR
     - every register
   * - ``tick_barrier``, ``quadrant_barrier``, ``event_egress``
     - PDR
     - every register
   * - ``spike_ingress``, ``entry_distributor``, ``ingress_arbiter``,
       ``register_port``
     - k-induction, depth 12 steps
     - every register
   * - ``row_sequencer``
     - k-induction, depth 12 steps
     - every register; ``row_index`` and ``row_parity`` only while
       ``row_valid`` is set
   * - ``pool_bank``
     - PDR
     - every register held under an enable
   * - ``slot_store``
     - k-induction, depth 12 steps, with the lemma that nothing is left in
       the store while ``store_busy`` is clear
     - every register but the downlink data, the FIFO's write item, each
       bank's read capture and the push core
   * - ``source_lookup``
     - PDR
     - every register but the read captures and the stage payloads, which
       load in every cycle without the gates
   * - ``fanout_lookup``
     - k-induction, depth 6 steps, with the lemmas below
     - every register but the read captures and the stage payloads, which
       the lemmas compare

The k-induction units take their clock from a source that toggles in every
step. A trace of a single-clock unit then still changes its inputs in both
phases and its resets at any step, and the depth counts two steps a cycle.

The fan-out lookup's miter is not inductive at any depth without help,
because a capture of the gated copy may hold a word other than its macro's
for as long as no read comes, and the 64-bit SECDED decoders of both copies
lie between the captures and the outputs. PDR decides it unaided, but took
26 minutes, too close to the time-out. Eight lemmas are asserted with the
rest and so are proved in the same run. With them the miter is inductive in
one step, and a base case of six steps is enough (under two minutes):

* both macros' read words are equal in the two copies, and so are both
  captures;
* in the gated copy, a capture differs from its macro's read word only in
  the cycle after a read (``capture_0_load``, ``capture_1_load``);
* while ``read_valid``, ``decode_valid`` or ``check_valid`` is set, that
  stage's payload is equal in the two copies (bank, issue flag, parity and
  markers, and in the check stage ``check_good`` and the decoded word);
* in each copy, no issue flag, ``check_good``, ``corrected`` or
  ``uncorrectable`` is set in a stage that is not valid.

Three facts are read from the RTL and not proved. The lookups' read captures
take the SRAM's output in every cycle without the gates, so at reset release
each holds the macro's power-on output, which both copies start from. Without
the gate the row sequencer's output register reloads the head of an empty
queue into ``row_index`` and ``row_parity`` in every idle cycle, and the
fan-out lookup reads both only with an accepted row (``row_valid`` and
``row_ready``). The proofs assume equal power-on values and ``scan_en`` low, so
neither a gate's behaviour from an unequal start nor the shift path is
covered here; the netlist simulations from random starts and the scan-shift
check cover those.

``make gating-proofs-bad`` edits one gate's enable in a copy in the build
folder, for 28 gates across the units. A late copy drops the first cycle of
every run of the enable, so a single-cycle load is lost. An early copy drops
the last cycle of every run, told by a free guess that the gate's next edge
confirms. Each passes only when the proof fails at the assertion named for it.

Proofs of mutant survivors
--------------------------

A survivor that changes no output of its unit is answered by a proof in
``tests/mutants/``, which ``make mutant-proofs`` runs and ``make
mutant-proofs-bad`` sees fail on a broken copy. Each bad case edits the gate
or register of the proved mutant so that an output changes. A proof not
decided within 600 s fails, and so does a proof that ends undecided.

Five proofs fail or are undecided on the clock-gated RTL:
``mutant-proof-pop_read_1_reset``, ``mutant-proof-gate_ingress_link_1_0``,
``mutant-proof-port_write``, ``mutant-proof-port_request`` and
``unit-property-row_sequencer``, each with its cause in the tables below.
They are left out of ``make mutant-proofs`` and ``make
unit-properties-tick``, and ``make mutant-proof-misses``, among the own checks
of ``make signoff``, runs each of them and prints it as a listed miss while it
fails. A listed proof that passes fails that target, so that it leaves the
list. The survivors that these proofs answered are open again.

The proofs run on the clock-gated RTL. A mutant of a gated register is taken
as the sign-off would apply it to the gated text: an edit of a register's
load condition becomes an edit of its gate's enable, and a register that loses
its reset or its output keeps its own gated clock. The copy scripts find each
edited line, gate or port list in the RTL by its text, take a gate's clock
and enable from the RTL, and fail when an edit does not apply. Register
arrays are read as separate flops, because a write port of an inferred array
would keep its gated clock. Every harness ties ``scan_en`` low.

Most harnesses take one step as one cycle. ``clk`` is held low, so that each
gate's latch passes the enable of its cycle, every gated register is
rewritten onto ``clk`` with its gates' enables (leaf before branch), and the
script fails if a register keeps another clock, or if a latch other than a
gate's or a register array is left. The proofs that need both clock edges
(the inverted gates, the register port, the marker parity and the slot store
properties) keep the kit cell's latch with a free clock. The formal flow turns each gate's latch and
AND into a flop that samples the enable at the rising edge, so their lemmas
compare gated clocks rather than the latch. Registers without a reset
(the lookups' read flags among them) start alike in both copies of a miter,
and lemmas keep them alike.

The pool bank miter compares a pool bank with each mutant against the design,
on the same inputs and the same SRAM read data, under the walk start that the
quadrant gives. That start is proved in the quadrant under the top's tick
barrier. The miter also takes the mutants of the prefetch take, both pop
guards and the walk_last reset. Two lemmas were added: a prefetch exists only
once the fresh words are used up, and a word waits for the free list only
while the recycle FIFO is full. The deep bad cases start with 511 fresh words
taken. The miter also compares the bank's ``idle`` output, which opens the
slot store's branch gate.

The top's fan-out lookup and entry distributor are compared with a copy whose
table macro reads during writes, using the kit model's write-through. The
table port is taken as the register port drives it (request, write and index
set at one edge, no request within three cycles of the last).
``mutant-proof-table_port`` proves this on the register port alone for both
table ports, with both clocks free and each reset changing only after a
rising edge of its own clock, as the table proofs model the reset. Copies that
load the fan-out index at every edge of the port's branch and that hold the
request while the port waits for ``table_done`` fail. The lookup miters keep
as lemmas that a stage's issued or good flag is set only with its valid flag,
because a stage's gate now holds them when it empties. TICK_COUNT is proved
from any state whose four ``tick_advance`` bits are equal (every reset leaves
them so, and the advance register's gate may keep unequal bits) to hold or
step by one with tick_advance, and a copy with the carry into bit 24 cut
fails.

Clock gates with an inverted clock
..................................

A clock gate whose clock is inverted at the cell loads its registers at the
falling edge, half a cycle early, with the enable of the first half of the
cycle. The proof models the kit's clock-gate cell as its simulation model
behaves (a latch open while CLK is low, and an AND of CLK with the latch) for
every gate of the slot store, and runs with both clock edges: the clock is a
free input, the reset may change at any step, and every other input comes
from a register on the rising edge, as in the quadrant. The register behind
the mutated gate is kept twice, once behind the gate with the inverted clock,
which the logic reads, and once behind the design's gate. The proof shows
that the two hold the same value in every step in which the logic reads the
register. On the gated RTL the mutated gate's clock is the store branch's
``store_clk``, inverted at the cell. Its register then loads at the branch
clock's falling edge, which needs the branch to have been open at the rising
edge before. Two lemmas give this: the branch closes only on a quiet store
(no downlink word, FIFO item, entry, push or credit in flight, and both
banks idle), and while ``clk`` is high the branch clock is high or the store
is quiet. A tail register is read only by walk_last at a walk read of its
slot, and a downlink FIFO item only with a FIFO pop, so the slot store's
outputs are those of the design. That a tail register and a FIFO item have no
other reader is a fact of the RTL's structure, read from it and not checked
by the tool. The pool banks' SRAMs return any word.

The proof holds under two conditions on the environment:

- The slot index moves only after a cycle in which both banks are idle and no
  walk begins. This is proved in the quadrant, with the walk start.
- The downlink sends only against a credit. This is proved on the entry
  distributor by ``mutant-proof-credits`` (see below).

.. list-table::
   :header-rows: 1

   * - Gate
     - Mutant
     - Result
   * - Tail gate of bank 1, slot 31
     - ``spike_router_fix`` 11 of seed 12
     - proved by k-induction
   * - Tail gate of bank 0, slot 8
     - ``spike_router_fix`` 11 of seed 13
     - proved by k-induction
   * - Downlink FIFO gate of entry 6
     - ``quadrant`` 5 of seed 14
     - proved by k-induction

The lemmas are that the mutant's register holds the word that the design's
loads at the next rising edge while the clock is low with the enable high,
and that otherwise a tail differs only while its slot is empty and not walked,
and an item only while it is not in the FIFO. A reset that falls after the
falling edge leaves the two different, in an empty slot or outside the FIFO.
The bad cases hold the inverted gate open, so that its register loads at every
falling edge, and must fail within 30 steps.

The ingress arbiter's FIFO entry gates were proved in the same way, on the
fixed top's arbiter alone with both clock edges. An entry's register is read
only by the head word at a pop of its link. The proof holds if each quadrant
sends only against a credit, which ``mutant-proof-credits`` proves on the
spike ingress. On the gated RTL this proof fails, and the failure is a real
difference. The entry gate hangs on the arbiter's branch clock, whose gate
opens on the link's pin register (``link_valid``) in the same cycle as the
entry gate's enable. After a quiet spell the branch clock has no rising edge
in that cycle, so the inverted gate sees no falling edge and its register
misses the word. Its copy then differs at the next pop: from reset, link 1
sends one word, and the head word read at its pop differs at step 6 of a
bounded search (cycle 3 after reset). The mutant changes an output of the
gated arbiter and is left to the testbench.

The sender's side of both links is proved on the entry distributor and the
spike ingress, each with every input free. The proof keeps the count that the
inverted-gate proofs take as the sender's (down by one with each valid word,
up by one with each returned credit) and shows that a word is sent only while
it is above zero. The receiver is taken to return a credit only for a word it
holds, which the inverted-gate proofs show for the slot store and the ingress
arbiter. Each side's proof rests on the other's only up to the cycle before,
because both ``down_valid`` and ``down_credit`` (and ``up_valid`` and
``up_credit``) leave registers. The lemma is that the unit's own credits, the
credit in its return pin register and the word in its output register add up
to the proof's count. Copies whose alone markers take no credit fail within 11
cycles.

Further pool bank mutants
.........................

Three more mutants of the pool bank are compared in the miter of the pool bank
proofs:

- ``return_word`` loaded in every cycle. The register is read only while
  ``return_valid`` is set, and a waiting word leaves it no later than the
  cycle after the walk word moves, so the lemma lets the two copies differ
  only while ``return_valid`` is low.
- The read enable of a bank's macro held high during writes. The mutant's copy
  gets the kit model's write-through: a write with ``A_REN`` high drives the
  written word out, and the output holds until the next access. The capture
  register may then differ, but not in the cycle that a walk or pop read uses
  it, because that read needs a read access two cycles before. The slot store
  never writes a bank while the bank walks (its ``write_enable`` includes
  ``!walk_busy``), which this proof takes as given.
- ``pop_read_1`` without its reset. The sign-off's mutant holds the register's
  reset off, so it loads ``pop`` at every edge, in reset too, and a reset pulse
  between two clock edges leaves it as it was. The proof's reset lasts at least
  a cycle, so the mutant's copy takes any value at an edge in reset. The
  lemma is that the copies' ``pop_read_1`` and ``pop_read_2`` differ only while
  the free list is empty, no word waits for it, fresh words are left and the
  recycle FIFO holds at most one word, where no pop can be made. On the gated
  RTL the proof fails at the bank's ``idle`` output, which includes both
  flags. A ``pop_read_1`` set in reset makes the mutant's bank report busy in
  that step (step 1 of the proof) and, through ``pop_read_2``, in the cycle
  after, where the design's bank is idle. The difference only keeps the slot
  store's branch clock running for up to two more cycles after a reset. That
  this changes no output of the slot store is not proved.

``'!pop_read_1'`` stuck at 0 in ``pop`` (``spike_router_fix`` 93 of seed 19)
makes the same change as ``spike_router_fix`` 101 of seed 12 and is answered by
``mutant-proof-pop_after_pop``.

Register port table mutants
...........................

Two mutants of the register port's fan-out table port were proved on the fixed
top's register port. The design and the mutant are given the same inputs,
both clocks are free, and each reset can change at any step, so it can also
pulse between two clock edges as the test-mode reset can. No register of the
port reads ``fanout_write`` or ``fanout_req``, so every other output is the same
as in the design. This was read from the RTL and is not checked by the tool.

- ``fanout_write`` inverted (``spike_router_fix`` 8 of seed 23). In release
  1.2 the inverted output also drove the register's hold path, so the register
  toggled in every cycle in which it was not loaded, and the proof showed that
  the mutant's ``fanout_write`` matches the design in the cycle after
  ``fanout_req``. That is the only cycle in which the fan-out lookup uses
  ``table_write``, because ``sram_write``, ``table_capture`` and
  ``table_done`` are all gated by ``table_active``. On the gated RTL the
  register has no hold path (its gate holds it), so the inverted output stays
  inverted, and the proof fails on a real difference: from both resets, a
  fan-out read executes, and in the cycle after ``fanout_req`` the mutant's
  ``fanout_write`` is high where the design's is low (step 21 of a bounded
  search, 10 ``clk`` cycles). The lookup would write the table instead of
  reading it, so the mutant changes an output of the gated design and is
  left to the testbench. Its copy is now the same as the bad case's.
- ``fanout_req`` without its reset (``spike_router_fix`` 29 of seed 14). The
  sign-off's mutant holds the register's reset off. A reset held over an edge
  clears the register because ``execute`` is reset, but a pulse between two
  edges in the cycle after a fan-out execute leaves it set. Each copy drives
  its own model of the lookup's table port registers. The proof shows that
  the two models differ only by one read of row 0 of table 0, in the cycle
  after the first edge that follows a core reset. It also shows that the
  mutant's ``table_done`` and ``table_rdata`` match the design's wherever the
  port reads them (``table_done`` while ``table_wait`` is set, and
  ``table_rdata`` with that ``table_done`` in a read). The extra read holds
  ``row_ready`` low for one cycle. In that cycle the row sequencer has just
  been reset with the lookup, so ``row_valid`` is low. A read changes no table
  word, and the lookup overwrites the macro output and the capture register
  at the next read it issues. These last points were read from the RTL and
  are not proved. On the gated RTL the mutant's register keeps the request
  gate's clock. A bounded search found no difference within 23 steps, but
  property-directed reachability did not decide the proof within 600 s, nor
  within 2,400 s in a trial run, so the target fails as undecided.

The bad cases invert ``fanout_write`` at the output only, with a plain hold,
and hold ``fanout_req`` high while the port waits for ``table_done``. Both
fail.

Decoders, tick parity and the free list head
............................................

A SEC-DED decoder that corrects a data bit without a parity error changes the
data only of a word that it flags uncorrectable. The source lookup drops such
a word (``range_rows`` low), so its pointer and count reach the output FIFO
only in an item without rows, which the row sequencer does not store. The
fan-out lookup drops it with ``check_good`` low, so its entries are not
valid and the distributor sends neither. Each pair is proved from the core
reset on with the table macros returning the same words to both copies: the
source lookup with the row sequencer at every output of both, and the fan-out
lookup with the distributor at the outputs of the table proofs. Both pairs
are decided by property-directed reachability, because k-induction did not
end within 600 s.

The distributor's ``tick_parity`` reaches its outputs only as the parity bit
(bit 23) of a downlink word without an entry (bit 24 low). The distributor
with either mutant of ``tick_parity`` is proved to give the same outputs as the
design but for that bit. Two slot stores are then run with both clock edges
and the environment of the inverted-gate proofs, one of them taking that bit
from an input of its own, and every output agrees in every step. The bit only
selects the slot of a FIFO item, and the slot of an item without an entry is
read only together with its entry valid.

``free_head`` loaded while the free list is empty (``quadrant`` 92 of seed 13,
``spike_router_fix`` 108 of seed 17) writes another next pointer into the
word that a push puts onto the empty free list. The pool bank miter for it
keeps one word of the SRAM, at an address chosen freely at the start, for
each copy. A read of that word returns each copy's own word, and every other
read returns any word, the same for both copies, except for the next pointer
of the free list's tail as a pop reads it, which may differ. The window of
the word is open from its push onto an empty free list to its next write, and
every word has one, so the free pop of another tail stands for that word in
its window. The lemmas are:

- The copies' words differ only in the next pointer, and only in the window,
  in which the word is the free list's tail, the prefetched word or, after a
  reset, a fresh word.
- ``free_head`` differs only while the free list is empty, and the read
  capture's next pointer only where neither a walk nor a pop of a non-empty
  list uses it.
- A pop of the tail empties the list, and no push comes before its read data.

The proof assumes that a walk never reads a word in its window, that is, a
walk reads only words of a list. This is a fact of the slot store's lists
(a list word is written with an entry and leaves the list as it is walked),
which is argued and not proved. It also takes the slot store's
``write_enable`` as low while the bank walks.

The bad case is a copy whose ``free_head`` is never loaded from a pop's read,
so that the next pop reads the old head again. It needs two words on the free
list and thus a full recycle FIFO, two returns and the FIFO emptied again,
and the first difference is the SRAM address of the second pop, 22 cycles
after reset with 511 fresh words taken (``write_word`` follows a cycle
later). The SMT engine did not reach that depth within 300 s, so this bad
case is searched by bounded model checking on the AIG engine, which fails the
miter's ``address`` assertion in about a minute.

``slot_index`` without its reset (``spike_router_fix`` 5 of seed 22) is not
proved to change no output. It is answered by a property of the quadrant
barrier (see Unit properties below).

.. list-table::
   :header-rows: 1

   * - Target
     - Mutants
     - Result
   * - ``mutant-proof-return_word_load``
     - ``quadrant`` 96 of seeds 14 and 15
     - proved by k-induction
   * - ``mutant-proof-read_during_write``
     - ``spike_router_fix`` 15 of seed 19
     - proved by k-induction
   * - ``mutant-proof-pop_read_1_reset``
     - ``quadrant`` 100 of seed 21, ``spike_router_fix`` 28 of seed 23
     - fails: the bank's ``idle`` differs after a reset
   * - ``mutant-proof-pop_after_pop``
     - ``spike_router_fix`` 93 of seed 19 (and 101 of seed 12)
     - proved by k-induction
   * - ``mutant-proof-free_head_empty``
     - ``quadrant`` 92 of seed 13, ``spike_router_fix`` 108 of seed 17
     - proved by k-induction, with a walk reading only list words
   * - ``mutant-proof-credits``
     - the credits of the downlinks and uplinks
     - proved by k-induction
   * - ``mutant-proof-port_write``
     - ``spike_router_fix`` 8 of seed 23
     - fails: a real difference at ``fanout_write`` on the gated RTL
   * - ``mutant-proof-port_request``
     - ``spike_router_fix`` 29 of seed 14
     - fails: undecided by property-directed reachability within 600 s
   * - ``mutant-proof-source_decode``
     - ``spike_router_fix`` 13 of seed 10
     - proved by property-directed reachability
   * - ``mutant-proof-fanout_decode``
     - ``spike_router_fix`` 17 of seed 23
     - proved by property-directed reachability
   * - ``mutant-proof-gate_ingress_link_1_0``
     - ``spike_router_fix`` 8 of seed 17
     - fails: a real difference at the head word on the gated RTL
   * - ``mutant-proof-distributor_marker_hit_parity``, ``mutant-proof-marker_parity``
     - ``spike_router_fix`` 97 of seed 19
     - proved by k-induction
   * - ``mutant-proof-distributor_parity_hold``, ``mutant-proof-marker_parity``
     - ``spike_router_fix`` 8 of seed 24
     - proved by k-induction

The bad cases edit the same register or gate and must fail at an output:

.. list-table::
   :header-rows: 1

   * - Bad case
     - Edit
     - Failure
   * - ``bad_return_word``
     - ``return_word`` loaded in every cycle with the word read now
     - ``write_word``, from 511 fresh words taken
   * - ``bad_never_read``
     - ``A_REN`` held low, so that the macro output keeps its first word
     - ``hold_event``
   * - ``bad_pop_read_1``
     - ``pop_read_1`` set at every edge, so that no pop is made
     - ``write_word``, from 511 fresh words taken
   * - ``bad_free_head``
     - ``free_head`` never loaded from a pop's read
     - the SRAM address of the second pop, from 511 fresh words taken
   * - ``bad_source_decode``, ``bad_fanout_decode``
     - no data bit corrected
     - ``range_drop`` and ``delay_drops``
   * - ``bad_gate_ingress``
     - the inverted gate held open
     - the head word read at a pop
   * - ``bad_distributor_parity``
     - ``tick_parity`` toggled in every cycle and put into the parity bit of
       the entry words
     - a downlink word
   * - ``bad_marker_parity``
     - the free parity bit in every downlink word
     - ``down_credit``
   * - ``bad_credits_down``, ``bad_credits_up``
     - a marker sent alone takes no credit
     - a word sent without a credit

Unit properties
...............

Some survivors change only an order or a choice inside a unit, or a state
that every slot treats alike, which the block's ports show later or not at
all. Each is answered by a property of the unit, written from the rule of the
Microarchitecture chapter that the mutant breaks, proved from a reset, and
seen to fail on a copy of the RTL that carries the survivor's edit, at the
rule's own assertion. The record calls these survivors proved, not caught.
``make unit-properties-tick`` and ``make unit-properties-store`` run the
proofs, and ``make unit-properties-tick-bad`` and ``make
unit-properties-store-bad`` the copies.

The spike ingress is checked at its ports against a count, per core and
parity, of the spikes handed over and not yet seen on ``up_data``, with the
output register stage and the credit's pin register taken into account. The
kit's clock-gate cell is kept, each gated register is rewritten to take its
gate's enable on ``clk``, and ``clk`` is held low, so that one step is one
cycle. The tick parity flips on the edge that takes the advance, as in the
quadrant barrier. No advance comes while a marker is owed, because the next
advance waits for that marker at the stores, and the top returns a credit
only for an item that it holds. The row sequencer is taken to see at most four
markers in flight, one for each quadrant. The quadrant barrier has every input
free. The ingress and the barrier prove by k-induction in under 5 s each.

The row sequencer's proof is undecided on the gated RTL and its target fails.
Its lemmas tie the harness's count of markers and rows held to the markers
and rows in the FIFO, the current range and the output register. In trial
runs the other lemmas were inductive with the row count assumed, but no
solver decided the step that keeps the row count (a sum of the FIFO places'
counts, the current range's rows left and the output row): k-induction at
depths one to four ran out of 600 s, and property-directed reachability out
of 25 minutes. Release 1.2's proof read the FIFO as a memory. The bounded
base case passes.

The slot store proofs take the store with both pool banks and the kit cell's
latch at every gate, with both clock edges, run property-directed
reachability from a core reset with every input free, and take under 10 s
each. The macros return any word, and the registers without a reset (list
heads and tails, downlink FIFO items, recycle words) start free. The walk
proof takes the tick advance only after a cycle in which both banks are idle
and no walk begins, which ``mutant-proof-contract`` proves in the quadrant.

Eight copies are searched otherwise than their proof. The merge's copies
keep searching after a first failure, because ``old_left`` inverted breaks
the old-parity rule in the same cycle as its own. The row sequencer's flush
copy first fails at cycle 4, past the proof's base case, so it is searched
by bounded model checking to 16 cycles. The copies with ``prefer_b`` inverted
and held low are searched to 60 steps (about 21 are needed), and the four
copies of the egress push gap (``push_valid`` held low, the core match held
low in both banks, in bank A and in bank B) to 40 steps (19 to 23 are
needed), because property-directed reachability did not reach the failure
within 600 s, or reached it in some runs only.

.. list-table::
   :header-rows: 1

   * - Unit and rule
     - Survivors
     - Copy fails on
   * - ``spike_ingress``: only spikes of the old parity while any is left
     - ``quadrant`` 27 of seed 23
     - ``old_first``
   * - ``spike_ingress``: the marker alone only when no spike of the new tick
       waits
     - ``quadrant`` 25 of seed 15
     - ``marker_with_spike``
   * - ``spike_ingress``: the marker in the first cycle with a credit after the
       last old spike
     - ``quadrant`` 10 of seed 18 and 14 of seed 19, with the edit in every
       core and in core 0 alone
     - ``marker_prompt``
   * - ``row_sequencer``: no item without a row or a marker, markers that find
       no row leave in the next item, none is lost
     - ``spike_router_fix`` 10 of seed 9
     - ``item_not_empty``
   * - ``quadrant_barrier``: tick parity and slot index count the advances
       since reset
     - ``spike_router_fix`` 5 of seed 22
     - ``slot_reset``
   * - ``slot_store``: each slot's toggle points at bank A after reset and at
       the bank not written after each entry, and an entry takes the other
       bank only when its own has no free word
     - ``quadrant`` 32 of seed 9, ``spike_router_fix`` 3 of seed 11
     - ``toggle_points_next``
   * - ``slot_store``: when both banks hold an event that may go, the bank that
       did not go last goes, bank A first after reset
     - ``quadrant`` 17 of seed 16 and 101 of seed 24, ``spike_router_fix`` 2
       of seed 18
     - ``turns_taken``
   * - ``slot_store``: one walk read per cycle in both banks together, and none
       in bank B before bank A's first when bank A's list has words
     - ``quadrant`` 99 of seed 16
     - ``one_read_per_cycle``, ``walk_starts_a``
   * - ``slot_store``: no core is given events in two successive cycles
     - ``spike_router_fix`` 96 of seed 15, 26 of seed 17 and 97 of seed 24,
       the last with the edit in both banks and in each alone
     - ``core_skips_cycle``

With the event egress, the slot store is also proved to push no event into a
full egress FIFO (``unit-property-store_egress_room``), with every input free,
the cores' ready included. A copy whose room flag counts one entry too many as
free fails at step 19. Property-directed reachability does not decide that
copy within the wall time, so its bad case is a bounded check of the same
assertion to 30 steps. The same proof passes on the copies of the
``push_valid`` and core-match survivors (``make unit-properties-store-free``),
because ``core_room`` already counts the push of the cycle before. The gap
between two events for one core is therefore not needed to protect the FIFO,
and these survivors change how fast a core is served, not which events it
gets. A room flag that misses the push of its own cycle is covered by that
gap and passes as well.

Results on the gated RTL
........................

Wall times are from one run of every target on four threads beside other
work. Every bad case of the three sets fails as expected.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Target
     - Result
     - Wall time
   * - ``mutant-proof-NAME`` for the pool bank mutants ``park_load``,
       ``resume``, ``head_read_return``, ``head_read_resume``,
       ``take_prefetch_fresh``, ``pop_after_pop``, ``pop_with_push``,
       ``walk_last_reset``, ``return_word_load``, ``read_during_write`` and
       ``free_head_empty``
     - proved by k-induction
     - 3 to 5 s each
   * - ``mutant-proof-contract``
     - proved by property-directed reachability
     - 8 s
   * - ``mutant-proof-pop_read_1_reset``
     - fails: ``idle`` differs after a reset
     - 1 s
   * - ``mutant-proof-table_0_read``, ``mutant-proof-table_1_read``
     - proved by k-induction
     - 13 s, 9 s
   * - ``mutant-proof-source_decode``, ``mutant-proof-fanout_decode``
     - proved by property-directed reachability
     - 39 s, 189 s
   * - ``mutant-proof-tick_count``, ``mutant-proof-table_port``,
       ``mutant-proof-credits``, both ``mutant-proof-distributor_`` targets
     - proved by k-induction (the table port by property-directed
       reachability)
     - 1 s or less each
   * - ``mutant-proof-gate_tail_1_31``, ``mutant-proof-gate_tail_0_8``,
       ``mutant-proof-gate_fifo_6``
     - proved by k-induction
     - 2 to 3 s each
   * - ``mutant-proof-gate_ingress_link_1_0``
     - fails: a real difference at the head word
     - 1 s
   * - ``mutant-proof-marker_parity``
     - proved by k-induction
     - 85 s
   * - ``mutant-proof-port_write``
     - fails: a real difference at ``fanout_write``
     - 7 s
   * - ``mutant-proof-port_request``
     - fails: undecided
     - 600 s
   * - ``unit-property-spike_ingress``, ``unit-property-quadrant_barrier``
     - proved by k-induction
     - 4 s, 1 s
   * - ``unit-property-row_sequencer``
     - fails: undecided
     - 600 s
   * - the five ``unit-property-store_`` targets and both store-free copies
     - proved by property-directed reachability
     - 3 to 9 s each

Power analysis
--------------

``make power`` and its bad cases (``make power-bad``) are described in the
Power chapter, with the checks that fail the analysis. They take about 30
minutes on four threads, run in ``make signoff`` (``make power`` among the own
checks and ``make power-bad`` among the bad cases) and are not part of CI.

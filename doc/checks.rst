Project checks
==============

Three checks of the project's own cover targets that the sign-off command does
not measure. The floorplan check holds each placed level and its flow settings
to the floorplan and scan targets of the specification. The x-check simulates
``spike_router`` in four states and fails when a control output is unknown after
reset. The scan-shift check shifts patterns through every chain of each routed
level. All three exit non-zero on any failure, and an item that cannot be read
is a failure. The make targets of the first two are defined in
``scripts/checks.mk`` and those of the scan-shift check in
``scripts/scan_shift.mk``. The simulator and router commands that they use are
in ``tools/checks_tools.mk`` and ``tools/scan_shift_tools.mk``.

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

``scripts/scan_shift.py`` writes a testbench for one routed level from its
``6_final.v`` and ``scan_chains.txt``, the simulator runs it in four states, and
the same script reads the chains back from the log. The bench holds ``scan_en``
and ``test_mode`` high and every reset deasserted, with every other input low,
and starts from an unknown state. The chains of one clock domain shift at a time
at 50 ns (20 MHz) while the other clocks stay low. A flop that is clocked from
another domain than its chain then holds its bit, and the chain fails.

Every chain gets a stream of three blocks, each 16 bits longer than the longest
chain listed: the toggling pattern 0011, whose phase differs between
neighboring chains, a random pattern (seed 1), and the toggling pattern again,
which pushes the random one out. ``scan_out`` is sampled after each falling
edge, before the next bit is driven, so that a chain of *N* flops returns bit
*t* at cycle *t* + *N*. The measured length is the lag at which both patterns
return whole, known and unchanged. It is sought from 1 to the block length and
must be unique. The first *N* bits at each output come from the unknown start
state and are not compared.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Target
   * - chain *k*
     - The length measured at ``scan_out[k]`` equals the length of chain *k* in
       ``scan_chains.txt``. At the top, chains 16+12q to 27+12q are chains 0 to
       11 of quadrant *q* and take the quadrant's lengths. *q* is read from the
       slice of ``scan_in`` and ``scan_out`` that each quadrant instance takes
       in ``rtl/spike_router.sv`` (0 to 3 for ``u_quadrant_sw``, ``_se``,
       ``_nw`` and ``_ne``).
   * - total
     - Top only: the lengths measured on all 64 chains add up to the sum listed,
       the top's own chains and four times the quadrant's.

A chain that returns no pattern is reported with the closest lag and its count
of wrong and unknown bits. A chain list that cannot be parsed, a chain
count that differs from ``TOP_SCAN_CHAINS`` or ``QUAD_SCAN_CHAINS``, a netlist
without the expected ports, a simulator error or time-out, and a log that ends
before the last chain has been read all fail the run.

``make scan-shift-quadrant`` and ``make scan-shift-spike_router`` (or ``make
scan-shift`` for both) read the routed netlists and chain lists in
``build/LEVEL/orfs/results/ihp-sg13g2/LEVEL/base/`` as the flow last wrote
them, the top together with the quadrant's netlist for its four instances.
They use the kit's cell and SRAM models without their timing blocks. The bench,
log and report are written to ``build/scan_shift/LEVEL/``. Each run takes about
a second.

The run has no delays, so it proves the connection and length of every chain,
not its timing at 20 MHz, which belongs to the sign-off of the ``shift`` mode.
The order of the flops inside a chain is not compared with the list, and
capture is not exercised.

Bad inputs
----------

Each check is seen to fail on a bad input kept in ``tests/cases/floorplan/`` or
``tests/cases/scan_shift/``. Each target passes only when the check fails as
expected.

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
     - ``break_netlist.py`` swaps the scan inputs of the flops at positions 40
       and 50 of chain 7 in a copy of the routed quadrant's netlist, which
       leaves ten flops in a closed loop and 214 on the chain. The failing
       items must be exactly those in ``quadrant_failures.txt`` (chain 7).

``make checks-bad`` runs the first two, and ``make scan-shift-bad`` runs the
third.

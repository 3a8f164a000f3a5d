Specification
=============

The spike router receives 16-bit spikes from sixteen neuron cores, looks up the
fan-out of each source neuron, and keeps every synaptic event in a delay-slot
store until its tick comes. At each tick the events of the current slot are
delivered to their cores. It is built in IHP SG13G2 for 115 MHz as four hardened
quadrant partitions (``quadrant``) around a top-level spine (``spike_router``)
that holds the lookup tables, the distribution logic, the register port and the
DMA pass-through. The ports and registers are specified in :doc:`interface`, and
the internal links and pipelines in :doc:`microarchitecture`.

Function
--------

A spike from core *c* of quadrant *q* with neuron number *n* has the source index
``{q, c mod 4, n}``, one of 1,024. Its source word gives a row pointer and a row
count. Each fan-out row holds a delay of 0 to ``SLOT_COUNT`` - 1 ticks and up to
two target entries. Every valid entry becomes one synaptic event for its target
core, delivered in tick *T* + *d*, where *T* is the tick in which the spike was
accepted and *d* the row's delay, or 1 for a row whose delay is 0. The table
compiler writes a delay of 0 for a synapse of the shortest delay, and the
fan-out lookup passes such a row on as a row of delay 1.

.. list-table:: Data flow
   :header-rows: 1

   * - Unit
     - Level
     - Work per cycle
   * - ``spike_ingress``
     - quadrant
     - four spike ports into small FIFOs, merged round robin into one credit
       uplink; each spike is stamped with its tick parity
   * - ``ingress_arbiter``
     - top
     - one spike per cycle from the four uplinks, round robin
   * - ``source_lookup``
     - top
     - one source-table read per spike, SEC-DED decode, range check
   * - ``row_sequencer``
     - top
     - one fan-out row address per cycle
   * - ``fanout_lookup``
     - top
     - one fan-out row per cycle, SEC-DED decode, delay check
   * - ``entry_distributor``
     - top
     - up to two entries per cycle into four downlinks, one per downlink
   * - ``slot_store``
     - quadrant
     - one entry written per cycle, absent same-bank collisions, and up to
       one event drained per cycle, with a gap between two events for one core
   * - ``event_egress``
     - quadrant
     - per-core FIFOs to the four event ports
   * - ``tick_barrier``, ``quadrant_barrier``
     - top, quadrant
     - done and drained flags, tick advance, ``core_tick``
   * - ``register_port``
     - top
     - table loads, status and counters over a four-phase handshake on
       ``reg_clk``
   * - ``dma_passthrough``
     - top
     - 136 bits eastbound and 40 westbound, two register stages each on
       ``dma_clk``

The sustained rate is two entries per cycle (230 M/s) when every row holds two
entries for two different quadrants. The fan-out read, one row per cycle, is the
limiting stage, so no other stage may take a cycle from it: the end-of-tick
markers travel as flags on the links and never take an entry's cycle.

Every unit from the uplinks to the store writes keeps arrival order. An
end-of-tick marker sent behind the last spike of a tick therefore stays behind
every entry of that tick. The order of the events of one slot at one core is
free, because the store interleaves its two banks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - Source table
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2 (top)
     - row pointer 10, row count 10, spare 6, check 6
   * - Fan-out table
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 (top)
     - two entries of 21, delay 5, spare 10, check 7
   * - Pool bank
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2 per quadrant (8)
     - next pointer 9, core 2, event 16, spare 5

The macro's clock-to-output is 6.4 to 6.6 ns at the slow corner, which leaves
about 1.5 ns of the 8.696 ns cycle after uncertainty and derating. Every read
port is therefore captured in flops at the macro's pin edge with no logic in
front of them, and decoding happens in the next stage. The pool word puts the
next-pointer field on the data bits nearest the address pins, at the middle of
the pin edge, because the walk's loop from read data to the next address must
close in one cycle.

The tables are not initialized by any reset and keep their contents through
every reset in functional mode. Their contents are undefined after scan
testing. The pool banks need no initialization, because each bank hands out its
never-used words from a counter after a reset.

Error protection
~~~~~~~~~~~~~~~~

Both tables are protected by an extended Hamming code, defined in
:doc:`interface`. A single-bit error is corrected and counted. A double-bit
error drops the spike or the row and is counted. Check bits are computed by the
register port on every table write. ``INJECT`` inverts one or two chosen bits of
the next codeword written, so that the testbench can place single and double
errors.

Delay-slot store
----------------

Each quadrant holds ``SLOT_COUNT`` slots, and each slot keeps one linked list in
each of the two pool banks. An entry of delay *d* joins slot (*T* + *d*) mod
``SLOT_COUNT``. At most two ticks are in flight, so the tick parity that each
spike carries identifies *T*. Entries are inserted at the head of a list in one
write. The bank alternates per slot, so the two lists of a slot stay within one
word of each other in length. The walk reads up to one event per cycle, but no
core is given events in two successive cycles, so each two successive events
of a walk for one core cost a cycle. A slot whose events are all for one core
drains at half an event per cycle.
The free words of each bank are threaded through the bank itself. The details,
with the access priorities of a bank, are in :doc:`microarchitecture`.

An entry that finds no free word in either bank is dropped at once and counted.
Waiting would let one stalled core hold back the whole router: the waiting entry
would hold its downlink's credits, the distributor and the in-order lookup would
stall, and the stalled core's spike port could then block the drain of the very
words the entry is waiting for.

``SLOT_COUNT`` sets the maximum delay (``SLOT_COUNT`` - 1) and most of the
quadrant's flops, but not the throughput. 8 to 32 are accepted.

Tick barrier
------------

A quadrant reports ``quad_ready`` when each of its cores has pulsed ``core_done``
since the last tick and its current slot has drained, with every event accepted.
The top advances the tick when all four quadrants report ready for the current
tick. It does not wait for spikes still in the pipeline, because their entries
carry their own tick parity. The path from the last flag to ``core_tick`` takes
six register stages, which is the limit, and is listed in
:doc:`microarchitecture`.

On each advance every quadrant sends an end-of-tick marker up its uplink behind
its last spike of the old tick. Once the markers of all four quadrants have left
the lookup pipeline, the distributor sends a marker down every downlink. A
quadrant starts walking the new slot only after that marker, so a delay-1 entry
of the old tick is never missed, and its slot-drained flag cannot rise before.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.696 ns (115 MHz)
     - the lookup, the distributor, the barrier, the register port's core side
       and every quadrant
   * - ``dma_clk``
     - 10.0 ns
     - the DMA register stages only
   * - ``reg_clk``
     - 40.0 ns
     - the register port's host side

The three clocks are asynchronous to each other. Only the register port crosses
between ``reg_clk`` and ``clk``, through a four-phase handshake whose request and
done levels pass two-flop synchronizers, while the address and data stay
stable. The DMA bus does not meet the other domains.

Each reset has a synchronizer in the top that synchronizes both assertion and
release to its clock. A reset that is asserted asynchronously would reach the
table's address flops before its write-enable flop, and could write a valid
codeword into the wrong row. With both edges synchronized, every flop of a
domain, in the top and in all four quadrants, enters and leaves reset on one
edge, and the distribution is timed by recovery and removal checks.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, every clock at 50 ns (20 MHz)

In ``test_mode`` every reset synchronizer is bypassed and the reset comes from
its port, so that shifting zeros through a synchronizer never resets a chain.
Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) open on ``scan_en``.

Scan is full and per level. No chain mixes clock domains, no chain is longer
than 256 flops, and no chain ends on a synchronizer's first stage. Chains are
stitched by placement after the first global placement.

Timing budgets
--------------

The top's port budgets are the requirements' (core ports 3.9 ns in and 3.5 ns
out, DMA bus 5.0 ns, register port 16 ns, minimum 0), counted from the mean
clock arrival at the port registers. The top's clock tree brings each quadrant's
registers to the mean arrival of the top's own registers.

.. list-table:: Quadrant port budgets
   :header-rows: 1

   * - Ports
     - Input
     - Output
     - Derivation
   * - Core ports (outer edge)
     - 4.4 ns
     - 4.0 ns
     - the top's budget plus 0.5 ns for the top's port buffer and the 20 um strip
   * - Inner-edge ports
     - 4.35 ns
     - 4.35 ns
     - half of the cycle each way; the top keeps about 4 ns for the spine wires

Every quadrant port, ``rst_n`` aside, is registered at its pin, so these budgets
are met by the pin registers alone, and flat timing checks the sum. Crossings
between ``reg_clk`` and ``clk`` are bounded by a maximum delay of one ``clk``
period that ignores clock latency, with hold cut. Pre-ECO timing should leave
0.3 ns of setup slack on ``clk`` paths that cross the spine, because the kit
update raises wire capacitance by 15%.

Floorplan
---------

The die is a rectangle of about 1.6:1, long east-west. From south to north it
holds a 20 um strip for the south core ports' buffers, the south quadrants
(R0), the spine, the north quadrants (MX) and a 20 um strip for the north ports.
The west and east quadrants are 20 um apart. In R0 a quadrant's outer edge is
south, and its cores' ports lie along it in core order from west to east.

The four top SRAMs form one row along the spine's north edge, all R0 with their
pins facing south, ordered source 0 and fan-out 0 from the west end, a central
gap, and fan-out 1 and source 1 from the east end. A 20 um channel, kept free
of cells by the row's halo, separates the row from the north quadrants. The band
south of the row holds all of the spine's logic: the lookup pipeline at the SRAM
pin edges, the distributor, the ingress arbiter, the tick barrier, the register
port at its west end and the DMA stages at its two ends. The north quadrants'
links and scan chains climb to Metal5 in the channel, cross the row on Metal5
and come down through the central gap. The DMA bus runs through the south part
of the band, with its first register stage at its entry edge and its second at
its exit edge, so that its repeaters stand on rows.

An earlier plan put the row at mid-height with a band on each side. About 420
nets then joined the two bands through the gaps between the SRAMs, because the
SRAMs block Metal1 to Metal4 and the spine's units fell on both sides, and the
trial global route overflowed by 6,548 in the central gap and the end columns.
With one band only the north quadrants' links cross the row, and they do so over
it on Metal5.

In each quadrant the two pool banks sit in the two inner corners against the
inner edge, R0, pins facing the outer edge, with the link pins and the store's
shared control between them. Macros are never rotated by 90 degrees, and every
macro keeps a 10 um halo.

The quadrants route signals on Metal1 to Metal5 and draw their grid on Metal5
and TopMetal1, whose straps are their supply pins. The top routes signals to
Metal5 and draws Metal1 rails, TopMetal1 and TopMetal2 over its core and Metal5
only over its SRAMs. The TopMetal2 straps are the block's supply pins, fed by
the chip at their west and east ends. The static IR-drop limit of 3% per rail is
split 1.5% to each level, because the drops add.

The top's ``clk`` tree starts at the west port and feeds the four quadrant
``clk`` pins at the middle of their inner edges, the top's flops and the SRAM
clock pins. ``dma_clk`` feeds only the DMA stages at the two ends of the spine,
and ``reg_clk`` only the register port.

The SRAM clock pins are leaves of the register tree at both levels, with no
tree of their own, and each is balanced against the registers that capture its
read data, because the read path is the longest path through a macro while its
address and write data have about 5 ns to spare. In run ``route-1`` at the slow
corner the pool banks are clocked at 0.87 and 1.12 ns against 1.17 to 1.19 ns
at their capture registers, and the table SRAMs at 1.85 to 2.54 ns against 2.19
to 2.39 ns.

Sizes
~~~~~

The outline is derived from the synthesized netlists by the floorplan script.
Each flop is counted as its scan twin, and each constant pin as a tie cell of
its own, because that is what the floorplan holds. The quadrant's core takes
its cells and its two banks at 53%. The top's free area, outside the quadrants,
takes its cells and its four SRAMs at 52%, and the die is 1.6:1. The die's
width is then twice the quadrant's width plus the 20 um channel, which also
leaves room for the row of table SRAMs with their halos and a central gap of
at least 100 um. The figures below differ from the targets only by the
rounding of the outline to the placement sites and rows.

The planned sizes are 7,300 synthesized cells for the quadrant and 10,000 for
the top's own logic. The requirements estimated about 12,000 cells per
partition, but the quadrant needs fewer: at 32 slots, the largest accepted
count, it synthesizes to 7,264 cells, and scan, the clock tree, repair and hold
buffers bring it to about 10,500 placed cells. No logic is added to reach the
estimate. The top's own logic synthesizes to 10,053 cells, as estimated. The
sign-off's cell limits (24,000 and 20,000) are ceilings set at twice the
estimates, since synthesis settings alone move the count by half, and are not
planned sizes.

.. list-table:: Sizes at 32 slots (runs ``synth-2`` and ``route-1``)
   :header-rows: 1

   * - Item
     - Figure
   * - Quadrant standard cells at the floorplan
     - 230,600 um2 (2,690 scan flops)
   * - Quadrant pool banks
     - 2 x 416.64 x 191.34 um = 159,440 um2
   * - Quadrant die
     - 1,320.00 x 570.78 um, 52.8% utilization
   * - Top standard cells at the floorplan
     - 269,900 um2 (2,986 scan flops)
   * - Top SRAMs
     - 2 x 79,720 + 2 x 150,100 = 459,640 um2
   * - Die
     - 2,669.76 x 1,670.76 um = 4.461 mm2 (1.598:1)
   * - Spine height
     - 489.2 um
   * - Central gap of the SRAM row
     - 197.1 um
   * - Top utilization outside the quadrants
     - 51.7%

Operating points
----------------

The block serves always-on sensor modules, which spend most of their life
idle or at sparse activity, so its power is given at the operating points
below rather than at the full-rate workload alone. Every point runs ``clk``,
``dma_clk`` and ``reg_clk`` at their periods with the resets released,
``scan_en`` and ``test_mode`` low and the tables loaded, and every core takes
each event in the cycle that it is offered. The Power chapter gives the power
of each point and how it is measured.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Point
     - Workload
     - Basis
   * - Full rate
     - The testbench's ``workload`` run: two entries per cycle, ticks of 512
       cycles, random words on both DMA buses in every ``dma_clk`` cycle.
       The window is the run's own, between its ``PERF_SNAPSHOT`` writes at
       ticks 4 and 10 (26.72 us, six ticks).
     - The sign-off's power item runs the same workload.
   * - Idle
     - No spike. Every core pulses ``core_done`` so that a tick lasts 115,000
       ``clk`` cycles (1 ms). The DMA inputs are held at zero and the
       register port makes no access.
     - A module between events: the clocks run and the ticks advance.
   * - Sparse, low
     - Idle, and each core sends 2 spikes per tick, spread over the tick:
       32 entries per tick per quadrant.
     - Sparse sensor activity, one spike per core every 0.5 ms.
   * - Sparse, high
     - As the low point with 20 spikes per core and tick: 320 entries per
       tick per quadrant.
     - The busiest sparse load that keeps the slot store under three
       quarters of its pool (below).
   * - DMA alone
     - Idle, and both DMA input buses take a new random word in every
       ``dma_clk`` cycle, so each bit toggles with a probability of 1/2 per
       cycle (50 M toggles per second).
     - Weight loading through the block while its own traffic is idle.

At the sparse points every spike reads a source word of two fan-out rows,
and each row holds two valid entries for two different quadrants, so a spike
gives four entries, one to each quadrant. The rows' delays are 1, 2, 3 and 4
ticks in the ratio 4:3:2:1, a mean of 2 ticks. An entry of delay *d* holds
its pool word for *d* ticks, so at the start of a tick the store of a
quadrant holds the entries of the last four ticks that are still due, *R*
times the mean delay for *R* entries per tick: 64 words at the low point and
640 at the high point, 6% and 63% of the 1,024 pool words. Entries that
arrive while the current slot is walked add a few words to this, since the
walk takes a few hundred cycles of the tick. A sparse point is not a
percentage of the sustained rate: at a 1 ms tick two entries per cycle would
be 230,000 entries per tick, far beyond the store.

A sparse point's window starts after five ticks of its traffic, longer than
its longest delay, so that the store holds the entries of every delay. It
covers one whole tick from one ``core_tick`` pulse to the next (these follow
``tick_advance`` by two cycles), and ``POOL_OVERFLOW`` must read 0 in every
quadrant after it. The idle and DMA points take one tick of warm-up and one
tick of window. Energy per tick is taken from one more point, idle with a
tick of 1,150 cycles (10 us) and a window of 20 ticks.

Power targets
~~~~~~~~~~~~~

Release 1.2 drew 41.79 mW at idle against 85.87 mW at full rate (record
``power-1``), because its clock network never stops: at idle the top's tree
and always-clocked register clock pins drew 16.5 mW and each quadrant's clock
network 6.2 mW. The block's modules spend most of their life idle, so release
1.3 adds the targets below to those of the mission, which all stand. The
function, the ports, the register map and the port timing do not change, and
the testbench is locked before the change.

.. list-table:: Targets of release 1.3 (typical corner, 1 ms tick)
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Idle power, whole block
     - 41.79 mW
     - at most 12 mW
   * - Sparse points, low and high
     - 41.47 and 41.36 mW
     - at most 12 mW each
   * - DMA alone
     - 47.27 mW
     - at most 21 mW
   * - Full-rate window
     - 85.87 mW
     - no higher
   * - Sign-off ``power_mw`` on the workload (top with its quadrants; quadrant)
     - 64.04 and 9.38 mW
     - no higher
   * - Register clock pins behind a clock gate
     - top 22%, quadrant 77%
     - at least 95% at each level, every other register listed with its reason
   * - Cell area, fill and decap left out (quadrant; top)
     - 268,983 and 343,221 um2
     - no larger
   * - Banned cells of the kit update
     - 0 after the ECO
     - 0, from synthesis on
   * - Spare area, the spare branch's gate included
     - 
     - within 3% of release 1.2's cell area: 8,069 and 10,297 um2

The idle target leaves the block about a quarter of its release 1.2 figure.
The DMA target is the idle target plus the 5.5 mW that the DMA bus's random
words drew over idle in release 1.2 (47.27 less 41.79 mW) and a margin of
3.5 mW for the pass-through's clock, which must run while the bus changes.

Idle budget by gate level
~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf gate stops its registers' clock pins and the tree below it, but not the
tree between the clock port and the gate. Record ``power-1`` puts the top's
tree at 5.68 mW and each quadrant's at 2.88 mW at idle, about a quarter of
the 27.9 mW that its recovery list gives the registers clocked in every
cycle. Leaf gates alone would therefore leave about 7 mW of tree running at
idle, with the gates' own clock pins and the always-on registers on top, and
the 12 mW target needs gates at the branch of each unit or quadrant that stop
the tree above the leaves. The budget below is set before the change, from
the per-register and per-sink figures of ``power-1`` (a register's clock pin
about 4.6 uW and a tree sink about 1.9 uW at 115 MHz).

.. list-table:: Idle budget, whole block, typical corner (mW)
   :header-rows: 1
   :widths: 56 22 22

   * - Part
     - Release 1.2
     - Budget
   * - Top: tree from the ports to the branch gates, quadrant pins and SRAMs
     - 5.68 (whole tree)
     - 1.5
   * - Top: registers that must count or synchronize (cycle
       counter, reset and crossing synchronizers, look-ahead flops), with
       their tree share
     - 10.79 (every ungated register)
     - 1.5
   * - Top: clock gates' own clock pins
     - 0.06
     - 0.3
   * - Top: DMA pass-through with a quiet bus
     - 2.44 (in the lines above)
     - 0.2
   * - Quadrants: tree to each quadrant's branch gates, four quadrants
     - 11.52
     - 2.0
   * - Quadrants: registers left clocked, with their tree share
     - 11.96
     - 1.0
   * - Quadrants: clock gates' own clock pins
     - 1.28
     - 0.8
   * - SRAM clock pins, gated with their accesses
     - 0.44
     - 0.1
   * - Spare flops, on a gated branch of their own
     - 0.98 (in the lines above)
     - 0.1
   * - Logic, other register power and leakage
     - 0.06
     - 0.5
   * - Total
     - 41.79
     - 8.0

The margin of about 4 mW to the target covers the enable logic, the registers
that a branch gate opens for in a tick's few busy cycles, and the tree
buffers that the clock tree builder adds between a branch gate and its
leaves.

Clock-gating structure
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 clocks every register of both levels through a clock gate
(``clock_gate``, the kit's ``sg13g2_slgcp_1``), apart from the few listed at
the end of this section. In each unit a branch gate stops the unit's part of
the tree, and leaf gates below it stop its register groups. A branch opens on
look-ahead, the valid flags that reach the unit and the unit's own busy, valid
and fill flags, and a leaf opens in the cycles in which its group loads.
The tick barrier, the register port's ``reg_clk`` side and the DMA pass-through
have leaf gates on their clock and no branch. The ingress arbiter's link data
registers and the register port's status pulses have leaf gates on ``clk``
beside their unit's branch, because their enables come from inputs that the
branch sees only a cycle later. The test input of every gate is ``scan_en``,
which opens it while the chains shift. The enables are given in full in
:doc:`microarchitecture` (sections Quadrant clock gates and Top clock gates),
with the rule that decides which gates are open while their domain's reset is
asserted.

The synthesized netlists at 32 slots hold 119 gates at the top, with 2,934 of
its 2,992 registers behind a gate (98.1%), and 228 gates in the quadrant, with
2,693 of its 2,694 registers behind a gate (99.96%). The clock pin of every
SRAM, four at the top and two in each quadrant, is behind a gate of its own.
The spare flops' branch gate is added with the spare cells during placement
and is not in these counts.

In the table, gate names are relative to the unit's instance, like instances
share a row, and a register count such as 4 x 21 gives the gates and the flops
behind each. A branch gate's count is the flops on the branch itself, without
those of its leaves. The last column gives the share of the clock's edges that
the row's gates pass in the idle and full-rate windows of record power-3 (Power
chapter, Clock gating section), averaged over the row's gates and, in the
quadrant, over its four copies. A row that names two gates with different
shares gives each in the order named.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 8 11 17 20 24 7 6 7

   * - Level
     - Unit
     - Gate
     - Registers
     - Enable
     - Test enable
     - Open in reset
     - Open at idle / full rate (power-3)
   * - top
     - ``u_ingress_arbiter``
     - ``g_pin[0:3].u_data_gate``, on ``clk``
     - 4 x 21, link data pin registers
     - the link's ``up_valid``
     - ``scan_en``
     - no
     - 0.001% / 1.8%
   * - top
     - ``u_ingress_arbiter``
     - ``u_unit_gate``, branch
     - 45, FIFO pointers and fills (40), ``item_valid``, ``up_credit`` (4)
     - a word in a link pin register, a FIFO not empty, an item on the output
       or a credit being returned
     - ``scan_en``
     - yes
     - 0.005% / 100%
   * - top
     - ``u_ingress_arbiter``
     - ``g_link[0:3].g_entry[0:7].u_gate``
     - 32 x 21, FIFO entries
     - a word in the link's pin register with the write pointer at the entry
     - ``scan_en``
     - no
     - below 0.001% / 0.22%
   * - top
     - ``u_ingress_arbiter``
     - ``u_item_gate``
     - 25, output item (23) and last grant (2)
     - an item taken from a FIFO
     - ``scan_en``
     - no
     - 0.003% / 7.0%
   * - top
     - ``u_source_lookup``
     - ``u_unit_gate``, branch
     - 2, capture flags
     - an item or a table request offered, or an item, table access, read
       capture or returned credit in the pipeline
     - ``scan_en``
     - yes
     - 0.007% / 100%
   * - top
     - ``u_source_lookup``
     - ``u_table_gate``
     - 4, table port flags
     - a table request offered or a table access under way
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_source_lookup``
     - ``u_rdata_gate``
     - 32, table read data
     - the cycle in which read data return to the register port
     - ``scan_en``
     - no
     - 0 / 0
   * - top
     - ``u_source_lookup``
     - ``u_table_0_gate``, ``u_table_1_gate``
     - SRAM clock pin
     - the macro's enable, for a lookup read or a table access
     - ``scan_en``
     - yes
     - 0 / 3.1%
   * - top
     - ``u_source_lookup``
     - ``u_capture_0_gate``, ``u_capture_1_gate``
     - 2 x 32, read capture
     - the cycle after a read of the macro
     - ``scan_en``
     - yes
     - 0 / 3.1%
   * - top
     - ``u_source_lookup``
     - ``u_read_gate``
     - 6, read stage
     - an item accepted or held in the stage
     - ``scan_en``
     - yes
     - 0.004% / 13.3%
   * - top
     - ``u_source_lookup``
     - ``u_decode_gate``
     - 5, decode stage
     - an item in the read or decode stage
     - ``scan_en``
     - yes
     - 0.004% / 13.3%
   * - top
     - ``u_source_lookup``
     - ``u_range_gate``
     - 27, range stage with its word (20) and error flags
     - an item in the decode or range stage, or a range drop
     - ``scan_en``
     - yes
     - 0.004% / 13.3%
   * - top
     - ``u_source_lookup``
     - ``g_entry[0:4].u_entry_gate``
     - 5 x 23, FIFO entries
     - a push into the entry
     - ``scan_en``
     - no
     - 0.001% / 1.4%
   * - top
     - ``u_source_lookup``
     - ``u_fifo_gate``
     - 17, FIFO selects, fill and credits
     - an item in the range stage, a pop, a returned credit or an item
       accepted
     - ``scan_en``
     - yes
     - 0.007% / 19.9%
   * - top
     - ``u_row_sequencer``
     - ``u_unit_gate``, branch
     - none
     - an item offered, an item in the queue, a current row, carried markers
       or a row on the output
     - ``scan_en``
     - yes
     - 0.005% / 100%
   * - top
     - ``u_row_sequencer``
     - ``g_entry[0:3].u_entry_gate``
     - 4 x 24, queue entries
     - a push of an item with rows into the entry
     - ``scan_en``
     - no
     - 0 / 1.6%
   * - top
     - ``u_row_sequencer``
     - ``u_queue_gate``
     - 10, queue pointers, fill and carried markers
     - an item offered, a pop or carried markers
     - ``scan_en``
     - yes
     - 0.004% / 100%
   * - top
     - ``u_row_sequencer``
     - ``u_current_gate``
     - 22, current row, rows left, parity and valid
     - a row issued
     - ``scan_en``
     - yes
     - 0 / 100%
   * - top
     - ``u_row_sequencer``
     - ``u_output_gate``
     - 16, output register
     - the output advances (empty or taken)
     - ``scan_en``
     - yes
     - 0.005% / 100%
   * - top
     - ``u_fanout_lookup``
     - ``u_unit_gate``, branch
     - 2, capture flags
     - a row or a table request offered, or a row, table access, read capture
       or returned credit in the pipeline
     - ``scan_en``
     - yes
     - 0.007% / 100%
   * - top
     - ``u_fanout_lookup``
     - ``u_table_gate``
     - 4, table port flags
     - a table request offered or a table access under way
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_fanout_lookup``
     - ``u_rdata_gate``
     - 64, table read data
     - the cycle in which read data return to the register port
     - ``scan_en``
     - no
     - 0 / 0
   * - top
     - ``u_fanout_lookup``
     - ``u_table_0_gate``, ``u_table_1_gate``
     - SRAM clock pin
     - the macro's enable, for a lookup read or a table access
     - ``scan_en``
     - yes
     - 0 / 100% and 0 / 0
   * - top
     - ``u_fanout_lookup``
     - ``u_capture_0_gate``, ``u_capture_1_gate``
     - 2 x 64, read capture
     - the cycle after a read of the macro
     - ``scan_en``
     - yes
     - 0 / 100% and 0 / 0
   * - top
     - ``u_fanout_lookup``
     - ``u_read_gate``
     - 7, read stage
     - a row accepted or held in the stage
     - ``scan_en``
     - yes
     - 0.004% / 100%
   * - top
     - ``u_fanout_lookup``
     - ``u_decode_gate``
     - 7, decode stage
     - a row in the read or decode stage
     - ``scan_en``
     - yes
     - 0.004% / 100%
   * - top
     - ``u_fanout_lookup``
     - ``u_check_gate``
     - 57, check stage with its word (47), error flags and delay drops
     - a row in the decode or check stage, or a delay drop
     - ``scan_en``
     - yes
     - 0.004% / 100%
   * - top
     - ``u_fanout_lookup``
     - ``g_entry[0:4].u_entry_gate``
     - 5 x 51, FIFO entries
     - a push into the entry
     - ``scan_en``
     - no
     - 0.001% / 20.0%
   * - top
     - ``u_fanout_lookup``
     - ``u_fifo_gate``
     - 17, FIFO selects, fill and credits
     - a row in the check stage, a pop, a returned credit or a row accepted
     - ``scan_en``
     - yes
     - 0.007% / 100%
   * - top
     - ``u_entry_distributor``
     - ``u_unit_gate``, branch
     - none
     - a row offered, a marker pending, a credit returned or a downlink valid
       set
     - ``scan_en``
     - yes
     - 0.005% / 100%
   * - top
     - ``u_entry_distributor``
     - ``u_flow_gate``
     - 25, downlink credits (16), pending markers, marker count, tick parity
     - a row sent, a marker pending or a credit returned
     - ``scan_en``
     - yes
     - 0.004% / 100%
   * - top
     - ``u_entry_distributor``
     - ``u_pulse_gate``
     - 6, ``down_valid`` (4) and entries sent (2)
     - a row sent, a marker pending or a downlink valid to clear
     - ``scan_en``
     - yes
     - 0.004% / 100%
   * - top
     - ``u_entry_distributor``
     - ``g_link[0:3].u_link_gate``
     - 4 x 26, link words
     - a word sent on the downlink
     - ``scan_en``
     - no
     - 0.001% / 50.1%
   * - top
     - ``u_entry_distributor``
     - ``u_count_gate``
     - 32, entry count
     - entries sent in the cycle before
     - ``scan_en``
     - yes
     - 0 / 100%
   * - top
     - ``u_tick_barrier``
     - ``u_input_gate``, on ``clk``
     - 8, ready and phase input registers
     - a quadrant's ``quad_ready`` or ``quad_phase`` differs from the value held
     - ``scan_en``
     - yes
     - 0.003% / 0.59%
   * - top
     - ``u_tick_barrier``
     - ``u_pulse_gate``, on ``clk``
     - 4, ``tick_advance``
     - an advance, and the cycle after it
     - ``scan_en``
     - yes
     - 0.002% / 0.39%
   * - top
     - ``u_tick_barrier``
     - ``u_count_gate``, on ``clk``
     - 33, tick count and phase
     - an advance
     - ``scan_en``
     - yes
     - 0.001% / 0.20%
   * - top
     - ``u_register_port``
     - ``u_control_gate``, on ``reg_clk``
     - 4, ``request``, ``reg_ack`` and the settle delay
     - ``reg_req``, a request or acknowledge held, or the settle delay running
     - ``scan_en``
     - yes
     - 0 / 4.0%
   * - top
     - ``u_register_port``
     - ``u_held_gate``, on ``reg_clk``
     - 49, held address, write data and write flag
     - a request accepted
     - ``scan_en``
     - no
     - 0 / 0.45%
   * - top
     - ``u_register_port``
     - ``u_rdata_gate``, on ``reg_clk``
     - 32, ``reg_rdata``
     - the done level arrives for a request not yet acknowledged
     - ``scan_en``
     - no
     - 0 / 0.45%
   * - top
     - ``u_register_port``
     - ``u_port_gate``, branch on ``clk``
     - none
     - the synchronized request, an access or table request under way, the
       restart delay running or a status pulse held
     - ``scan_en``
     - yes
     - 0 / 2.4%
   * - top
     - ``u_register_port``
     - ``u_restart_gate``
     - 4, restart delay
     - the delay not yet at 0
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_register_port``
     - ``u_access_gate``
     - 49, access address, write data and write flag
     - an access starts
     - ``scan_en``
     - yes
     - 0 / 0.10%
   * - top
     - ``u_register_port``
     - ``u_sequence_gate``
     - 4, access sequence flags
     - the synchronized request or a sequence flag set
     - ``scan_en``
     - yes
     - 0 / 2.4%
   * - top
     - ``u_register_port``
     - ``u_inject_gate``
     - 14, ``INJECT``
     - a write to ``INJECT`` or a table write
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_register_port``
     - ``u_stage_gate``
     - 32, staged low word
     - a write to an even ``FANOUT`` address
     - ``scan_en``
     - no
     - 0 / 0
   * - top
     - ``u_register_port``
     - ``u_request_gate``
     - 2, table requests
     - an access executed or a table request held
     - ``scan_en``
     - yes
     - 0 / 0.10%
   * - top
     - ``u_register_port``
     - ``u_source_gate``
     - 43, source table index, codeword and write flag
     - a source table access
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_register_port``
     - ``u_fanout_gate``
     - 75, fan-out table index, codeword and write flag
     - a fan-out table access
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_register_port``
     - ``g_counter[0:10].u_counter_gate``
     - 11 x 16, error and overflow counters
     - a count for the counter or a write to its address
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_register_port``
     - ``u_perf_gate``
     - 64, ``PERF_ENTRIES`` and ``PERF_CYCLES``
     - a write to ``PERF_SNAPSHOT``
     - ``scan_en``
     - yes
     - 0 / 0.03%
   * - top
     - ``u_register_port``
     - ``u_read_gate``
     - 32, read data for ``reg_clk``
     - the end of an access
     - ``scan_en``
     - no
     - 0 / 0.10%
   * - top
     - ``u_register_port``
     - ``u_status_gate``, on ``clk``
     - 8, lookup status pulses
     - a status flag from a lookup, or a pulse held
     - ``scan_en``
     - yes
     - 0 / 0
   * - top
     - ``u_dma_passthrough``
     - ``u_eastbound_entry_gate``, ``u_westbound_entry_gate``, on ``dma_clk``
     - 136 and 40, entry stages
     - the bus differs from the entry stage
     - ``scan_en``
     - yes
     - 0 / 100%
   * - top
     - ``u_dma_passthrough``
     - ``u_eastbound_exit_gate``, ``u_westbound_exit_gate``, on ``dma_clk``
     - 136 and 40, exit stages
     - the entry stage loaded at the edge before
     - ``scan_en``
     - yes
     - 0 / 100%
   * - top
     - spare cells
     - ``spare_clock_gate``, branch on ``clk``
     - the spare flops, one in each spare group of the grid
     - ``spare_clock_enable_reg``, which loads 0 in every cycle
     - ``scan_en``
     - no
     - 0 / 0
   * - quadrant
     - ``u_spike_ingress``
     - ``u_ingress_gate``, branch
     - 14, ``ingress_busy``, pin valids, readies, credit pin, last core,
       marker owed, ``up_valid``
     - a ``core_spike_valid``, ``up_credit`` or ``tick_advance_now``, or
       ``ingress_busy``
     - ``scan_en``
     - yes
     - 0.005% / 25.0%
   * - quadrant
     - ``u_spike_ingress``
     - ``g_core[0:3].u_pin_gate``
     - 4 x 17, spike pin registers with parity
     - a spike accepted from the core
     - ``scan_en``
     - yes
     - 0 / 0.39%
   * - quadrant
     - ``u_spike_ingress``
     - ``g_core[0:3].g_entry[0:3].u_entry_gate``
     - 16 x 17, FIFO entries
     - a spike in the core's pin register with the write pointer at the entry
     - ``scan_en``
     - yes
     - 0 / 0.10%
   * - quadrant
     - ``u_spike_ingress``
     - ``g_core[0:3].u_control_gate``
     - 4 x 7, FIFO pointers and count
     - a spike in the pin register or a pop
     - ``scan_en``
     - yes
     - 0 / 0.73%
   * - quadrant
     - ``u_spike_ingress``
     - ``u_up_gate``
     - 21, uplink data
     - an item sent
     - ``scan_en``
     - yes
     - 0.001% / 1.8%
   * - quadrant
     - ``u_spike_ingress``
     - ``u_credit_gate``
     - 4, uplink credits
     - an item sent or a credit returned
     - ``scan_en``
     - yes
     - 0.002% / 3.5%
   * - quadrant
     - ``u_slot_store``
     - ``u_store_gate``, branch
     - 34, ``store_busy``, downlink valid and credit, entry valid, walk, push
       and bank preference state, ``slot_drained``, ``pool_overflow``, bank
       flags (22)
     - ``down_valid``, ``tick_advance_now`` or ``store_busy``
     - ``scan_en``
     - yes
     - 0.006% / 100%
   * - quadrant
     - ``u_slot_store``
     - ``u_down_data_gate``
     - 26, downlink data pin register
     - ``down_valid``
     - ``scan_en``
     - yes
     - 0.001% / 50.1%
   * - quadrant
     - ``u_slot_store``
     - ``g_fifo[0:7].u_gate``
     - 8 x 25, downlink FIFO items
     - a push into the item
     - ``scan_en``
     - no
     - below 0.001% / 6.3%
   * - quadrant
     - ``u_slot_store``
     - ``u_fifo_pointer_gate``
     - 10, FIFO pointers and count
     - a push or a pop
     - ``scan_en``
     - yes
     - 0.002% / 100%
   * - quadrant
     - ``u_slot_store``
     - ``u_entry_gate``
     - 50, entry slot (32, one-hot), core and event
     - a pop from the FIFO
     - ``scan_en``
     - no
     - 0.001% / 50.1%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank_table[0:1].u_empty_gate``
     - 2 x 32, empty flags
     - an entry written to the bank or a walk begun
     - ``scan_en``
     - yes
     - 0.001% / 25.1%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank_table[0:1].g_slot[0:31].u_head_gate``
     - 64 x 9, list heads
     - an entry written to the bank and slot
     - ``scan_en``
     - no
     - 0 / 0.78%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank_table[0:1].g_slot[0:31].u_tail_gate``
     - 64 x 9, list tails
     - an entry written to the bank and slot while its list is empty
     - ``scan_en``
     - no
     - 0 / 0.006%
   * - quadrant
     - ``u_slot_store``
     - ``u_toggle_gate``
     - 32, bank toggles
     - an entry written
     - ``scan_en``
     - yes
     - 0 / 50.0%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_sram_gate``
     - SRAM clock pin
     - a read or write of the bank
     - ``scan_en``
     - yes
     - 0 / 65.6%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_capture_gate``
     - 2 x 27, read capture
     - the cycle after a walk read or a free-list read
     - ``scan_en``
     - yes
     - 0 / 28.9%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_walk_gate``
     - 2 x 10, walk address and last flag
     - a walk read
     - ``scan_en``
     - yes
     - 0 / 25.0%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_hold_gate``
     - 2 x 18, hold register
     - a read word or the parked word enters the hold register
     - ``scan_en``
     - yes
     - 0 / 25.0%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_park_gate``
     - 2 x 28, park register
     - a read word finds the hold register full
     - ``scan_en``
     - no
     - 0 / 0
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_fresh_gate``
     - 2 x 10, never-used counter
     - an entry takes a never-used word
     - ``scan_en``
     - yes
     - 0 / 7.8%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_free_head_gate``
     - 2 x 9, free-list head
     - a return to the free list, or a free-list read's data
     - ``scan_en``
     - no
     - 0 / 15.6%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_free_tail_gate``
     - 2 x 9, free-list tail
     - a return to an empty free list
     - ``scan_en``
     - no
     - 0 / 0
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_prefetch_gate``
     - 2 x 9, prefetched word
     - a free-list read
     - ``scan_en``
     - no
     - 0 / 3.9%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_return_gate``
     - 2 x 9, returned word
     - a walked word bound for the free list
     - ``scan_en``
     - no
     - 0 / 23.5%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.u_recycle_pointer_gate``
     - 2 x 7, recycle FIFO pointers and count
     - a word put into or taken from the recycle FIFO
     - ``scan_en``
     - yes
     - 0 / 14.7%
   * - quadrant
     - ``u_slot_store``
     - ``g_bank[0:1].u_bank.g_recycle[0:3].u_gate``
     - 8 x 9, recycle FIFO entries
     - a word put into the entry
     - ``scan_en``
     - no
     - 0 / 3.3%
   * - quadrant
     - ``u_event_egress``
     - ``u_egress_gate``, branch
     - 9, ``egress_busy``, event valids and room flags
     - ``walk_valid`` or ``egress_busy``
     - ``scan_en``
     - yes
     - 0 / 50.6%
   * - quadrant
     - ``u_event_egress``
     - ``g_core[0:3].g_entry[0:3].u_entry_gate``
     - 16 x 16, FIFO entries
     - an event for the core with the write pointer at the entry
     - ``scan_en``
     - yes
     - 0 / 3.1%
   * - quadrant
     - ``u_event_egress``
     - ``g_core[0:3].u_control_gate``
     - 4 x 7, FIFO pointers and count
     - a push or a pop
     - ``scan_en``
     - yes
     - 0 / 25.0%
   * - quadrant
     - ``u_event_egress``
     - ``g_core[0:3].u_data_gate``
     - 4 x 16, event output data
     - a pop into the output register
     - ``scan_en``
     - yes
     - 0 / 12.5%
   * - quadrant
     - ``u_quadrant_barrier``
     - ``u_barrier_gate``, branch
     - 7, ``barrier_busy``, advance pin, ``core_tick``, ``quad_phase``
     - ``tick_advance``, a ``core_done`` or ``barrier_busy``
     - ``scan_en``
     - yes
     - 0.004% / 1.3%
   * - quadrant
     - ``u_quadrant_barrier``
     - ``u_done_gate``
     - 4, done flags
     - the advance pin, or a ``core_done`` outside the cycle of ``core_tick``
     - ``scan_en``
     - yes
     - 0.002% / 0.68%
   * - quadrant
     - ``u_quadrant_barrier``
     - ``u_tick_gate``
     - 6, tick parity and slot index
     - the advance pin
     - ``scan_en``
     - yes
     - 0.001% / 0.20%
   * - quadrant
     - spare cells
     - ``spare_clock_gate``, branch on ``clk``
     - the spare flops, one in each spare group
     - ``spare_clock_enable_reg``, which loads 0 in every cycle
     - ``scan_en``
     - no
     - 0 / 0

The DMA pass-through has no valid signal, so it finds a quiet bus by
comparing each bus with its entry stage. The enable of
``u_eastbound_entry_gate`` is ``eastbound_in != eastbound_entry_stage``,
and that of ``u_westbound_entry_gate`` is
``westbound_in != westbound_entry_stage``, so an entry stage loads only a word
that differs from the one it holds. The enable of each exit gate is a flop on
the free ``dma_clk`` (``eastbound_exit_load``, ``westbound_exit_load``) that
takes the entry stage's compare at every edge, so an exit stage loads in the
cycle after its entry stage took a new word. A stage that is not clocked
already holds the word that it would load, so both outputs follow their inputs
two cycles later, as before the gates. A bus that holds its value clocks neither
stage. The compare is one XOR per bit and an OR tree, and the entry stage sits
at the input pins with it, because the bus arrives late in the cycle (5.0 ns
input budget).

.. list-table:: Registers on the free clock
   :header-rows: 1
   :widths: 10 30 7 11 42

   * - Level
     - Registers
     - Flops
     - Clock
     - Reason
   * - top
     - ``u_core_reset_sync``, ``u_dma_reset_sync``, ``u_reg_reset_sync``
     - 6
     - each its own
     - A reset synchronizer must sample its port at every edge, and its output
       opens the gates while the reset is asserted.
   * - top
     - ``u_register_port.u_request_sync``
     - 2
     - ``clk``
     - Synchronizer of the request level from ``reg_clk``, which samples at
       every edge.
   * - top
     - ``u_register_port.u_ack_sync``
     - 2
     - ``clk``
     - Synchronizer of ``reg_ack`` from ``reg_clk``, which samples at every
       edge.
   * - top
     - ``u_register_port.u_state_sync``
     - 4
     - ``reg_clk``
     - Synchronizer of the busy and done levels from ``clk``, which samples at
       every edge.
   * - top
     - ``u_register_port.cycle_count``
     - 32
     - ``clk``
     - Counts every cycle for ``PERF_CYCLES``.
   * - top
     - ``u_register_port.pool_pulse``
     - 4
     - ``clk``
     - Pin registers of the quadrants' ``pool_overflow``. A gate enable made
       from these inputs in the same cycle would not meet timing.
   * - top
     - ``u_entry_distributor.credit_return``
     - 4
     - ``clk``
     - Pin registers of the quadrants' ``down_credit``, for the same reason.
   * - top
     - ``u_ingress_arbiter.link_valid``
     - 4
     - ``clk``
     - Pin registers of the quadrants' ``up_valid``, which are the arbiter
       branch's look-ahead.
   * - top
     - ``u_dma_passthrough.eastbound_exit_load``, ``westbound_exit_load``
     - 2
     - ``dma_clk``
     - The exit gates' enables, which copy the entry stages' compares at every
       edge.
   * - quadrant
     - ``u_quadrant_barrier.quad_ready``
     - 1
     - ``clk``
     - Follows ``slot_drained`` of the slot store and ``egress_empty`` of the
       egress in every cycle.
   * - both
     - ``spare_clock_enable_reg``, added with the spare cells
     - 1
     - ``clk``
     - The spare branch's enable. It loads a tie-low cell in every cycle, so
       that timing sees a switching enable and keeps the spare flops' scan
       paths timed.

The synthesized netlists keep 60 registers of the top and one of the quadrant
on the free clocks. Placement adds the spare branch's enable flop at each
level.

Verification
------------

The reference model reads the tables and a spike trace and gives each core's
events per tick and every counter. The top-level testbench checks the design
against this specification at its ports. Its sustained workload prints
``FIGURE events_per_cycle``, measured between two ``PERF_SNAPSHOT`` writes over at
least 2,000 cycles that span at least four ticks, with ``POOL_OVERFLOW`` and every
error counter at zero and every event delivered by the end. Other runs reset
each domain alone in mid-traffic, with an access in the first cycle after the
release. The tick barrier's messages and the store's pipeline are model-checked
in Murphi (``make model``).

Each level is signed off on its routed layout in both modes, the quadrant
first, since the top reads the quadrant's signed-off GDS, LEF and timing views.
The quadrant's views are written from its routed database and extracted
parasitics, one corner a session, from its constraints without the port
drivers. The project's own checks (see Project checks) add a scan-shift
simulation of every chain, flat timing of the top with its four quadrant
copies, and measurements of utilization, hold buffers, chains and clock arrival
that the sign-off command does not make.

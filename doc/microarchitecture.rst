Microarchitecture
=================

This chapter fixes the module boundaries, the internal link formats and the
pipelines. The ports and registers seen from outside are in :doc:`interface`.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``spike_router``
     - top
     - reset synchronizers, ``ingress_arbiter``, ``source_lookup``,
       ``row_sequencer``, ``fanout_lookup``, ``entry_distributor``,
       ``tick_barrier``, ``register_port``, ``dma_passthrough``, four
       ``quadrant`` instances
   * - ``quadrant``
     - partition
     - ``spike_ingress``, ``slot_store``, ``event_egress``,
       ``quadrant_barrier``
   * - ``sram_512x32``, ``sram_512x64``
     - both
     - the kit's single-port SRAM with the BIST inputs tied low, ``A_DLY`` high and
       the bit mask all ones
   * - ``clock_gate``
     - both
     - ``sg13g2_slgcp_1``, test enable on ``scan_en``
   * - ``sync_2ff``, ``reset_sync``
     - top
     - two-flop synchronizer; reset synchronizer with a ``test_mode`` bypass
   * - ``secded_encode_32``, ``secded_decode_32``, ``secded_encode_64``,
       ``secded_decode_64``
     - top
     - the table code of :doc:`interface`

The package ``router_pkg`` holds the shared constants: ``SLOT_COUNT`` (32),
``UP_CREDITS`` (8), ``DOWN_CREDITS`` (8), ``TOP_SCAN_CHAINS`` (16) and
``QUAD_SCAN_CHAINS`` (12). The quadrant is instantiated with no parameter
override.

Pin registers
-------------

Every quadrant port except ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the
scan ports is driven by a flop or captured by a flop with at most a small gate
in front of it, placed at the pin. On a valid/ready port the router's ready
output is a flop, and the input valid and data are captured into flops when the
transfer happens, so ready is computed one cycle ahead with room for one item
in flight. On the event port, valid and data are flops, and ``core_event_ready``
enters their next-state logic directly, so that an event is never offered twice.

Tick state and the barrier
--------------------------

Each quadrant keeps the tick parity and the current slot index (the tick count
modulo ``SLOT_COUNT``). The path from the last flag to ``core_tick``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - ``done_seen[c]`` in ``quadrant_barrier`` (pin register of ``core_done``), or
       the egress output register emptied by ``core_event_ready``
   * - 2
     - ``{quad_ready, quad_phase}`` output register
   * - 3
     - top input registers of ``quad_ready`` and ``quad_phase``
   * - 4
     - ``tick_advance[q]`` output registers of ``tick_barrier``; the top's phase
       flips at this edge
   * - 5
     - the quadrant's ``tick_advance`` pin register
   * - 6
     - ``core_tick`` output register, tick parity, slot index; ``done_seen``
       clears; the ready input is forced low in this cycle

``quad_ready`` is loaded as: every ``done_seen`` set, the current slot drained,
and not advancing in this cycle. ``quad_phase`` is loaded from the tick parity in
the same register. The top advances when all four ``quad_ready`` are high with
``quad_phase`` equal to the top's phase, and flips its phase on that edge. A
ready flag from before the quadrant's own advance carries the old phase and is
never counted.

Uplink
------

A credit link from each quadrant to the top, one item per cycle. The quadrant
starts with ``UP_CREDITS`` credits; the top returns one ``up_credit`` pulse for
each item it removes from its input FIFO.

.. list-table::
   :header-rows: 1

   * - ``up_data`` bits
     - Field
   * - 15:0
     - spike
   * - 17:16
     - core within the quadrant
   * - 18
     - tick parity of the spike; of the new tick for a marker alone
   * - 19
     - spike valid
   * - 20
     - marker

The marker means that every spike of the previous tick has been sent. It takes
effect before the spike that it travels with, which belongs to the new tick.
With no spike waiting, it travels alone (spike valid 0). A marker never takes a
cycle from a spike.

``spike_ingress`` holds a four-deep FIFO per core. The merge serves the cores
round robin, but after a tick advance it serves only spikes of the old parity
until none is left, then sets the marker on the next item. The marker does not
wait: it is sent in the first cycle with a credit in which no spike of the old
parity is left in the pin registers or the FIFOs, alone if no spike of the new
tick is waiting.

Lookup pipeline
---------------

``ingress_arbiter`` holds an eight-deep FIFO per uplink and passes one item per
cycle, round robin, to ``source_lookup`` as ``{marker, spike valid, parity,
quadrant[1:0], core[1:0], spike[15:0]}``.

``source_lookup`` reads the source table at index ``{quadrant, core,
spike[5:0]}``; index bit 9 selects the SRAM. The SRAM's read data is captured
in flops at the macro pins, with no logic in front, and decoded in the next
stage. The output to ``row_sequencer`` is ``{marker, rows valid, parity,
pointer[9:0], count[9:0]}``. A dropped spike that carries a marker leaves an item
with rows valid 0.

``row_sequencer`` holds a four-deep FIFO and issues one row per cycle,
``{row[9:0], parity, marker_count[2:0]}``. Markers are counted and added to the
next row issued. When no row is ready and markers are pending, it issues a
row-less item that carries only the markers. It issues no item that has neither
a row nor a marker.

``fanout_lookup`` reads row bit 9's SRAM, captures and decodes like the source
lookup, checks the delay and passes ``{entry0, entry1, delay, parity,
marker_count}`` to the distributor, each entry ``{valid, quadrant, core,
event}``. A dropped row keeps its markers. In the fixed top a row of delay 0
is passed on with delay 1, and its entries are still counted for
``DELAY_DROPS``. The base layouts drop them.

The lookups issue an SRAM read only when the stage after them has room, so the
SRAM pipeline never stalls. A table access from the register port takes one
SRAM cycle, in which the lookup issues no read.

Downlink
--------

A credit link from the top to each quadrant, one item per cycle, with
``DOWN_CREDITS`` credits.

.. list-table::
   :header-rows: 1

   * - ``down_data`` bits
     - Field
   * - 15:0
     - event
   * - 17:16
     - target core
   * - 22:18
     - delay
   * - 23
     - tick parity of the entry's spike; of the new tick for a marker alone
   * - 24
     - entry valid
   * - 25
     - marker
   * - 31:26
     - zero

``entry_distributor`` sends up to two entries per cycle, at most one per
downlink. Two entries of one row for the same quadrant leave in two cycles,
entry 0 first. When the marker count of the current tick reaches four, every
downlink gets a pending marker, which travels with that downlink's next entry
or alone when the link is idle. The marker takes effect before its entry.

Delay-slot store
----------------

The store of each quadrant has two 512 x 32 pool banks. A pool word is
``{spare[4:0], event[15:0], core[1:0], next[8:0]}``, next pointer in bits 8 to 0,
nearest the address pins. Each slot has, for each bank, a head, a tail and an
empty flag in flops, and a bank toggle bit.

An entry of tick parity *p* with delay *d* joins slot (*t* + *d*) mod
``SLOT_COUNT``, where *t* is the current slot index if *p* is the current parity
and the index before it otherwise. The slot's toggle bit chooses the bank and
flips on each entry. Reset points every toggle bit at bank A. An entry is written at the head of the list in one write:
the new word gets ``next`` = the old head, and becomes the head.

The walk of the current slot starts after the marker of the previous tick has
arrived (at once for tick 0). It reads bank A and bank B alternately, one read
per cycle in all, and starts with bank A unless bank A's list is empty. A read word's data is captured in a register that gives the
bank's next address in the following cycle, so a bank is read at most every
second cycle. The list of a bank ends at its tail. The events go to
``event_egress``; the walk waits while the target core's FIFO is full.

Each bank is accessed at most once a cycle. In a cycle that the walk does not
use, a bank serves, in this order: an entry write, the return of a walked word
to the free list, and a read of the free-list head into the prefetch register.
An entry whose chosen bank is busy waits one cycle in the entry register. It
takes the other bank only when its own bank has no free word at all, and the
toggle then points at the bank not written. Taking the other bank whenever the
chosen one is busy lets the walk's phase decide the bank, which puts a whole
slot into one bank and halves the walk's rate.

A write takes its word from: the bank's recycle FIFO of words that the walk has
just read, then the bank's never-used counter, then the prefetched free-list
head. A walked word enters the recycle FIFO; if the FIFO is full, the word is
pushed onto the free list by its own write (``next`` = the old free head) in the
bank's next cycle that the walk does not use. An entry that takes that cycle
takes a word from the full FIFO, so the walked word enters the FIFO instead. An
entry that finds no word in either bank, with both free lists empty, is
dropped at once and pulses ``pool_overflow``. When a free list holds words but
none is prefetched yet, the entry waits for the prefetch.

Each bank has a hold register and a park register behind its capture
register, so read data never waits in the capture register and a stalled core
cannot block a free-list prefetch. A prefetch whose data arrives reads the next
free head in the same cycle. Prefetch starts only when the never-used counter is
exhausted and the recycle FIFO is not full, so a return to the free list needs
no interlock. The recycle FIFO is four words deep, which keeps small phase slips
between the walk and the entries from spilling words to the free list.

No core is given events in two successive cycles, so a walk of events for a
single core runs at half rate. The egress does not need this gap, because
``core_room`` counts every earlier push and only a freed entry shows two cycles
late. When both banks hold an event that may go, the
banks take turns, and bank A goes first after reset. The store holds up to nine items (eight in the
downlink FIFO and one in the entry register), and ``down_credit`` pulses when an
item leaves the FIFO.

The slot has drained when the walk has read both lists, the egress FIFOs are
empty and every event has been accepted. ``slot_drained`` rises two cycles after
the last event leaves the store.

Quadrant clock gates
--------------------

Each unit of the quadrant takes ``clk`` through a branch gate of its own, and
its register groups sit behind leaf gates below that branch. A branch is open
while an input of the unit can start work or while the unit still has work,
and the latter is a registered flag (``<unit>_busy``) that is set from the
cycle after a wake input or a busy state until one cycle after the unit falls
quiet. That cycle lets a register that follows others in every cycle (such as
``down_credit``, ``slot_drained`` or ``room``) take its last value before the
clock stops. The busy flags are set in reset, so every branch is open for at
least one cycle after reset.

.. list-table:: Branch gates
   :header-rows: 1
   :widths: 18 32 50

   * - Unit
     - Wake inputs
     - Busy while
   * - ``slot_store``
     - ``down_valid``, ``tick_advance_now``
     - an item is in the pin register or FIFO, the entry register is full,
       a walk is to begin, an event was pushed in the cycle before, or a bank
       is not idle
   * - ``spike_ingress``
     - ``core_spike_valid``, ``up_credit``, ``tick_advance_now``
     - a spike is in a pin register or FIFO, a marker is owed or a credit
       came back
   * - ``event_egress``
     - ``walk_valid``
     - an event is in a FIFO or an output register
   * - ``quadrant_barrier``
     - ``tick_advance``, ``core_done``
     - the advance register is set

A pool bank is idle when no walk read, free-list pop or return is in flight,
no walk is pending, its hold and park registers are empty and no prefetch can
start. The read capture of a bank loads only in the cycle after a read, and
the downlink data register only with ``down_valid``, because their values are
used only in the cycle after those loads. Every other leaf gate opens exactly
in the cycles in which its group loaded before the gates were added, and the
macro of each bank is clocked only in the cycles of its own access.

``quad_ready`` is the only register on the free clock, because it follows
``slot_drained`` and ``egress_empty`` of two other units in every cycle.

Every gate is also open while its domain's reset is asserted, when each
register behind it has that reset or loaded in every cycle before the gates
were added. Its registers then take the reset at a clock edge too, as without
the gate, so a reset that is low from power-up, without a falling edge, still
clears them, and the gate latches settle before the reset ends. Gates of
registers that held a value under an enable and have no reset stay closed in
reset, so that these registers keep their contents through a reset of one
domain as before. At the top these are the register port's held request,
stage, read data and ``reg_rdata`` registers, the table read data and queue
entries of both lookups and the row sequencer, the distributor's link words
and the ingress arbiter's link, entry and item registers. In the quadrant they
are the pool bank's park, free-list, prefetch, return and recycle registers
and the slot store's FIFO, entry, head and tail registers.

Top clock gates
---------------

Each unit of the top's ``clk`` domain, the tick barrier aside, takes ``clk``
through a branch gate of its own (``u_unit_gate``, or ``u_port_gate`` in the
register port), and its register groups sit behind leaf gates below that
branch. A top branch has no busy flag. Its enable is made from registers alone
(the valid flags offered by the unit before it, the register port's requests
and the unit's own valid, fill and credit flags), so the branch passes the
edge that ends every cycle in which one of them is set.

.. list-table:: Branch gates
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Open while
   * - ``ingress_arbiter``
     - a link's pin register holds a word (``link_valid``), a FIFO is not
       empty, ``item_valid`` is set or a credit is on its way back
       (``up_credit``)
   * - ``source_lookup``
     - ``item_valid`` or ``table_req`` is offered, a table access is under way
       (``table_active``, ``table_capture``, ``table_return``,
       ``table_done``), a capture flag is set, the read, decode or range stage
       holds an item, ``range_drop`` or ``credit_back`` is set, or the FIFO is
       not empty
   * - ``row_sequencer``
     - ``source_valid`` is offered, the queue is not empty, a row is current,
       markers are carried or ``row_valid`` is set
   * - ``fanout_lookup``
     - as the source lookup, with ``row_valid`` offered, the check stage in
       place of the range stage and ``delay_drops`` in place of
       ``range_drop``
   * - ``entry_distributor``
     - ``row_valid`` is offered, a marker is pending, a credit has returned
       (``credit_return``) or a ``down_valid`` is set
   * - ``register_port``, ``clk`` side
     - the synchronized request is set, an access is under way
       (``access_busy``, ``access_done``, ``execute``, ``table_wait``), a
       table request is held, the restart delay is running, or a status pulse
       is held (``lookup_pulse``, ``pool_pulse``)

The tick barrier, the register port's ``reg_clk`` side and the DMA
pass-through have no branch, and their leaf gates take the clock port
directly. Two groups of leaves also sit on ``clk`` beside their unit's
branch, because their enables come from inputs that the branch sees only a
cycle later: the ingress arbiter's link data pin registers and the register
port's lookup status pulses.

The leaves of each unit open as follows.

Ingress arbiter
  Each link's data pin register (``g_pin[q].u_data_gate``) loads with the
  link's ``up_valid``. Each FIFO entry (``g_link[q].g_entry[e].u_gate``)
  loads when ``link_valid`` of its link is set with the write pointer at the
  entry, and the output item with the last grant (``u_item_gate``) when an
  item is taken from a FIFO. The pointers, fills, ``item_valid`` and
  ``up_credit`` are on the branch itself.

Source and fan-out lookups
  Both lookups have the same leaves. The table port's flags
  (``u_table_gate``) load while ``table_req`` is offered or an access is
  under way, and the table read data (``u_rdata_gate``) in the cycle of
  ``table_return``. Each macro's clock (``u_table_0_gate``,
  ``u_table_1_gate``) opens with that macro's enable, for a lookup read or a
  table access. Each capture register (``u_capture_0_gate``,
  ``u_capture_1_gate``) loads in the cycle after a read of its macro, from a
  flag on the branch (``capture_0_load``, ``capture_1_load``). The flags have
  no reset, so that a read in the cycle before a core reset is still
  captured. The read stage (``u_read_gate``) loads when an item is accepted
  or the stage holds one, the decode stage (``u_decode_gate``) while the read
  or decode stage holds one, and the last stage (``u_range_gate`` of the
  source lookup, ``u_check_gate`` of the fan-out lookup) while the decode
  stage or itself holds one or its drop output is set. Each of the five FIFO
  entries (``g_entry[i].u_entry_gate``) loads at its push, and the FIFO's
  selects, fill and credits (``u_fifo_gate``) when the last stage holds an
  item, an item is popped, a credit returns or an item is accepted.

Row sequencer
  Each of the four queue entries (``g_entry[i].u_entry_gate``) loads at its
  push, an item with rows. The queue's pointers, fill and carried markers
  (``u_queue_gate``) load while ``source_valid`` is offered, an item is
  popped or markers are carried, the current row (``u_current_gate``) at each
  row issued, and the output register (``u_output_gate``) whenever the output
  advances, which is when it is empty or its row is taken.

Entry distributor
  The credits, marker count, tick parity and pending markers
  (``u_flow_gate``) load when a row goes, a marker is pending or a credit has
  returned. The ``down_valid`` pulses and the count of entries sent
  (``u_pulse_gate``) load when a row goes, a marker is pending or a
  ``down_valid`` is to be cleared. Each link word (``g_link[q].u_link_gate``)
  loads when its downlink sends, and the entry count (``u_count_gate``) in
  the cycle after entries were sent.

Tick barrier
  The input registers of ``quad_ready`` and ``quad_phase``
  (``u_input_gate``) load when a quadrant's pin differs from the value held.
  The ``tick_advance`` outputs (``u_pulse_gate``) load in the cycle of an
  advance and the cycle after it, and the phase and ``TICK_COUNT``
  (``u_count_gate``) at each advance.

Register port
  On the ``reg_clk`` side, ``request``, ``reg_ack`` and the settle delay
  (``u_control_gate``) load while ``reg_req``, ``request`` or ``reg_ack`` is
  set or the delay runs, the held address, data and write flag
  (``u_held_gate``) when a request is accepted, and ``reg_rdata``
  (``u_rdata_gate``) when the done level arrives for a request not yet
  acknowledged. Below the ``clk`` branch, the restart delay
  (``u_restart_gate``) loads while it is not 0, the access registers
  (``u_access_gate``) when an access starts, and the sequence flags
  (``u_sequence_gate``) while the synchronized request or a sequence flag is
  set. ``INJECT`` (``u_inject_gate``) loads at a write to it or a table
  write, which clears it, and the staged low word (``u_stage_gate``) at a
  write to an even ``FANOUT`` address. The table requests
  (``u_request_gate``) load while an access executes or a request is held,
  and the source and fan-out write registers (``u_source_gate``,
  ``u_fanout_gate``) at an access of their table. Each counter
  (``g_counter[i].u_counter_gate``) loads when it counts or its address is
  written, the snapshot registers (``u_perf_gate``) at a write to
  ``PERF_SNAPSHOT``, and the read data (``u_read_gate``) at the end of an
  access. The lookup status pulses (``u_status_gate``, beside the branch)
  load while a lookup's status flag or a held pulse is set.

DMA pass-through
  Each entry stage's gate opens while its bus differs from the stage
  (``eastbound_in != eastbound_entry_stage``), and each exit stage's gate on
  a flop that copies that compare at every edge (``eastbound_exit_load``),
  and likewise westbound.

The spare flops that placement adds at each level hang on a branch of their
own, ``spare_clock_gate`` on ``clk`` with ``scan_en`` on its test input. Its
enable is the flop ``spare_clock_enable_reg`` on the free clock, whose data
input is a tie-low cell and whose reset is tied inactive, so the branch stays
closed, except that it may pass one edge after power-up. The enable is a flop
rather than a tie, because timing takes a tied enable as a stopped clock and
would leave the spare flops' scan paths untimed. A fix that puts a spare flop
to use ties the branch open in metal alone, for example by moving the enable
flop's data input to the tie-high cell beside it
(``spare_clock_enable_high_tie``).

The registers that stay on the free clocks, 60 at the top, are listed with
their reasons in :doc:`plan` (section Clock-gating structure). Which gates are
open while their domain's reset is asserted is given for both levels in the
section Quadrant clock gates.

Resets and clocks
-----------------

``reset_sync`` samples its reset port with two flops of its own clock, which
have no reset of their own, so assertion and release both follow the clock. In
``test_mode`` it passes the port through. The synchronized core reset drives the
asynchronous reset of every ``clk`` flop of the top and the quadrants that has
one, so every such flop enters and leaves reset on one edge, timed by recovery
and removal. Flops without a reset hold data whose valid flag is reset, such as
queue entries and stage payloads, or follow the SRAM's output in every cycle,
such as the lookups' read flags (``capture_0_load``, ``capture_1_load``).

The register port keeps ``reg_req`` through ``sync_2ff`` into ``clk``; the
``clk`` side performs the access and raises a done level that returns through
``sync_2ff`` to ``reg_clk`` as ``reg_ack``. Address, write data and read data are
held stable in registers while the other side samples them. A register-port
reset clears the request and acknowledge flops only, and no new request is
taken until the synchronized busy and done levels are low again. The request
can take up to four ``clk`` periods to start an access (an edge to reach the
synchronizer, one more for a metastable first stage, one to pass it and one to
start), so after a reset shorter than that the busy level may not yet have
crossed, and a new request is taken and acknowledged with the result of the
cut access (Interface chapter, "Resets").

``reg_ack`` also passes a ``sync_2ff`` into ``clk``, and the ``clk`` side
starts an access only while that copy is low. After a core reset the request
is still high if the host has not yet lowered it, and the low acknowledge tells
an access still to be carried out from one already acknowledged. ``reg_ack``
falls three ``reg_clk`` edges after ``request``, so the two synchronizers never
show a low acknowledge with the request before it. After a core reset the
``clk`` side also waits 12 cycles before it starts. A done level from before
the reset can still raise ``reg_ack`` up to two ``reg_clk`` periods after the
reset takes effect, and the wait lets the acknowledge cross first, which
bounds the ``reg_clk`` period against the ``clk`` period (Interface chapter,
"Register port").

Clock gates are instantiated on register groups with a shared enable, such as
each slot's heads and tails and the FIFO storage.

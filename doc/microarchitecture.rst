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

Resets and clocks
-----------------

``reset_sync`` samples its reset port with two flops of its own clock, which
have no reset of their own, so assertion and release both follow the clock. In
``test_mode`` it passes the port through. The synchronized core reset drives the
asynchronous reset of every ``clk`` flop of the top and the quadrants directly,
so every flop enters and leaves reset on one edge, timed by recovery and
removal.

The register port keeps ``reg_req`` through ``sync_2ff`` into ``clk``; the
``clk`` side performs the access and raises a done level that returns through
``sync_2ff`` to ``reg_clk`` as ``reg_ack``. Address, write data and read data are
held stable in registers while the other side samples them. A register-port
reset clears the request and acknowledge flops only, and no new request is
taken until the synchronized done level is low again.

Clock gates are instantiated on register groups with a shared enable, such as
each slot's heads and tails and the FIFO storage.

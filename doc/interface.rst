Interface
=========

The spike router ``spike_router`` connects sixteen neuron cores. Each core sends
spikes, receives synaptic events, and takes part in the tick barrier. A register
port loads the connectivity tables and reads status. The chip's weight-load DMA
bus passes through the block. This chapter gives everything that is visible at
the ports and registers. The tick, slot and table behaviour follows the
specification chapter (see :doc:`plan`).

All times are in cycles of ``clk`` unless another clock is named. A transfer on
a valid/ready port happens at a rising edge of ``clk`` at which both valid and
ready are high.

Ports of ``spike_router``
-------------------------

Core buses are packed 16 bits per core. Core *n* uses bits 16n+15 to 16n of a
data bus and bit *n* of a valid, ready, done or tick bus. Cores 4q to 4q+3 belong
to quadrant *q*.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 115 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``core_spike_valid[15:0]``
     - in
     - ``clk``
     - Spike offered by core *n*
   * - ``core_spike_data[255:0]``
     - in
     - ``clk``
     - Spike of core *n*; bits 5 to 0 are the neuron number
   * - ``core_spike_ready[15:0]``
     - out
     - ``clk``
     - Router accepts a spike from core *n*
   * - ``core_event_valid[15:0]``
     - out
     - ``clk``
     - Event offered to core *n*
   * - ``core_event_data[255:0]``
     - out
     - ``clk``
     - 16-bit synaptic event for core *n*, as stored in the fan-out table
   * - ``core_event_ready[15:0]``
     - in
     - ``clk``
     - Core *n* accepts an event
   * - ``core_done[15:0]``
     - in
     - ``clk``
     - Core *n* has finished the current tick (pulse)
   * - ``core_tick[15:0]``
     - out
     - ``clk``
     - The tick has advanced (one-cycle pulse to every core)
   * - ``reg_clk``
     - in
     -
     - Register port clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Access request, four-phase
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Access complete, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``dma_clk``
     - in
     -
     - DMA clock, 100 MHz
   * - ``dma_rst_n``
     - in
     - async
     - DMA reset, active low
   * - ``dma_eastbound_in[135:0]``
     - in
     - ``dma_clk``
     - Eastbound bus, west edge
   * - ``dma_eastbound_out[135:0]``
     - out
     - ``dma_clk``
     - Eastbound bus, east edge, two cycles later
   * - ``dma_westbound_in[39:0]``
     - in
     - ``dma_clk``
     - Westbound bus, east edge
   * - ``dma_westbound_out[39:0]``
     - out
     - ``dma_clk``
     - Westbound bus, west edge, two cycles later
   * - ``scan_en``
     - in
     -
     - Scan shift enable; also opens every clock gate
   * - ``test_mode``
     - in
     -
     - Test mode: reset synchronizers bypassed
   * - ``scan_in[63:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[63:0]``
     - out
     -
     - Scan chain outputs

Scan chains 0 to 15 belong to the top's own logic (``clk`` chains 0 to 11,
``dma_clk`` chains 12 and 13, ``reg_clk`` chains 14 and 15). Chains 16+12q to
27+12q are the twelve chains of quadrant *q*. In the RTL the scan outputs are
driven low. The chains are stitched after placement.

Core spike port
---------------

A core offers a spike by holding ``core_spike_valid`` high with the spike on its
data lanes until ``core_spike_ready`` is high at a rising edge. The spike is then
accepted and belongs to the tick that is current at that edge. Bits 5 to 0 of the
spike select one of the core's 64 source neurons. A spike whose bits 15 to 6 are
not all zero is accepted and then dropped, and the drop is counted in
``SPIKE_DROPS``.

``core_spike_ready`` may be high while ``core_spike_valid`` is low, and may fall
at any edge. A core must not withdraw or change a spike before it is accepted.
Spikes of one core are looked up in the order in which they were accepted.

The router holds up to four accepted spikes of each core that have not yet left
for the lookups. ``core_spike_ready`` is high in a cycle when fewer than four
spikes of the core accepted up to the edge that starts the cycle are waiting,
where a spike that leaves at that edge still counts as waiting. The four cores
of a quadrant take turns (round-robin) on one path to the lookups. After a spike
of core *c* of the quadrant leaves, the next to leave is the oldest waiting
spike of the first of cores *c* + 1, *c* + 2, *c* + 3 and *c* (modulo 4 within
the quadrant) that has one, and a core keeps its turn while the path is busy.
After a tick advance, the spikes of the ended tick leave before those of the new
tick. So while a core offers a spike, no other core of its quadrant has more
than 12 spikes accepted before that spike is. While the lookups fall behind, a
core that offers a spike with four already waiting has one accepted each time
one of its spikes leaves, and between two spikes accepted from such a core,
every other core of the quadrant that waits in the same way throughout has
exactly one accepted, once no spike of the ended tick waits. The order between
cores is otherwise free.

Core event port
---------------

Each event is the 16-bit event field of a fan-out entry. The router holds
``core_event_valid`` and the data stable until ``core_event_ready`` is high at a
rising edge. A core may hold ``core_event_ready`` low for any time. The router
keeps up to five events of each core at its port, the one offered and four in
the core's egress FIFO, and the walk of its quadrant holds a sixth. A core that
holds ``core_event_ready`` low until the walk has reached six or more of its
events is offered one in each of the next six cycles in which it is ready. The
router delivers every event of tick *T* (the entries whose spike time plus delay
is *T*, a delay of 0 counting as 1) after ``core_tick`` has announced tick *T*
and before the tick advances again. The order of the events of one tick at one
core is free. An event is delivered exactly once, unless its entry was dropped
(see Errors and drops). From the core reset until a core's first event is
offered, its ``core_event_data`` lanes are zero.

Tick barrier
------------

After reset every core is in tick 0. A core pulses ``core_done`` for one or more
cycles once it has finished tick *T*. It must do so only after its last spike of
tick *T* has been accepted. A spike accepted in the same cycle as its core's
``core_done`` belongs to tick *T*. Further pulses in the same tick have no
effect. ``core_done`` must be low in the cycle in which ``core_tick`` is high: a
pulse in that cycle is ignored, and one in an earlier cycle counts for the tick
that is ending.

The tick advances when every core has pulsed ``core_done`` in the current tick
and the current slot of every quadrant has drained. A slot has drained when
every event of it has been accepted by its core, and no earlier than the
arrival of the previous tick's end-of-tick marker at the quadrant, which takes
about 20 cycles after ``core_tick``. Tick 0 has no previous marker, and its slot
is walked like any other once the core reset ends, so it counts as drained from
the second cycle after the reset ends at the earliest: ``core_done`` pulses in
the first cycle after the reset ends give ``core_tick`` seven cycles after them.
All sixteen ``core_tick`` outputs are then
high in the same single cycle. That cycle starts exactly six cycles after the
cycle in which the last of these conditions was met (the last ``core_done``
pulse, or the acceptance of the last event), and never later. Exactly one
``core_tick`` pulse is given to each core for each advance. The tick counter
(``TICK_COUNT``) counts the advances since reset.

A spike accepted at the edge that ends the ``core_tick`` cycle, or later, belongs
to the new tick.

Each quadrant takes the first two and the last two of the six cycles. Its
``quad_ready`` output is high from the cycle that starts two cycles after the
last condition of the quadrant itself was met (its four cores' ``core_done``,
its own slot drained), with ``quad_phase`` equal to the parity of the current
tick. Its ``core_tick`` outputs are high in the cycle that starts two cycles
after the one in which its ``tick_advance`` input is high.

Spikes accepted after a core's ``core_done`` but before ``core_tick`` belong to
tick *T*. The router does not wait for spikes still in its pipeline before it
advances, since each spike carries its tick.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``,
   then raises ``reg_req``. It holds them until ``reg_ack`` is high.
2. The router performs the access in the ``clk`` domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The router lowers ``reg_ack``. The next request may then be raised.

The router lowers ``reg_ack`` only once the ``clk`` side has seen ``reg_req``
fall and is ready for the next request, never before the third rising edge of
``reg_clk`` after the edge that first samples ``reg_req`` low. A request raised
as soon as ``reg_ack`` is low is therefore taken at the first edge that samples
it.

``reg_rdata`` changes only at the ``reg_clk`` edge that raises ``reg_ack`` and
holds its value at every other edge, through every reset, except that an
access whose ``reg_ack`` would rise at the edge at which ``reg_rst_n`` takes
effect loads ``reg_rdata`` at that edge, as its ``reg_ack`` would have (0 for a
write).

When ``clk`` runs at its nominal frequency, ``reg_ack`` rises at the third to
seventh rising edge of ``reg_clk`` after the edge that first samples
``reg_req`` high. ``clk`` may also run slower, even slower than ``reg_clk``, and
an access then takes longer under the same handshake; a register-port reset
must then last longer (see Resets). ``reg_clk`` may also run slower, while its
period is at most 5.5 ``clk`` periods, 47.8 ns at the nominal ``clk``. With a
longer period, an access whose ``reg_ack`` rises just after a core reset can be
carried out again, and its read data can change as ``reg_rdata`` samples it.

A read of an unmapped address returns 0, and a write to it has no effect. Both
are acknowledged.
Every address that the register map does not name is unmapped, among them
0x0400 to 0x07FF, 0x100B and 0x1013 to 0xFFFF. A write there leaves every table
word and register unchanged, including the staged low word of a fan-out row
write and ``INJECT``.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x03FF
     - ``SOURCE[i]``
     - R/W
     - Source word of source neuron *i*. Write: bits 25 to 0 are the data
       word; the router computes the check bits. Read: the stored codeword,
       bits 31 to 26 the check bits, bits 25 to 0 the data.
   * - 0x0800 to 0x0FFF
     - ``FANOUT[r]``
     - R/W
     - Fan-out row *r* = (address - 0x0800) / 2. The even address is bits 31
       to 0 of the codeword and the odd address bits 63 to 32. A write to the
       even address is held in a staging register. A write to the odd
       address (bits 24 to 0 of the data, codeword bits 56 to 32) writes the
       whole row with the staged low word. A read returns that half of the
       stored codeword, check bits in bits 63 to 57.
   * - 0x1000
     - ``ID``
     - R
     - 0x5352_0002
   * - 0x1001
     - ``CONFIG``
     - R
     - Bits 5 to 0: the slot count (``SLOT_COUNT``)
   * - 0x1002
     - ``INJECT``
     - R/W
     - Error injection into the next table write. Bits 5 to 0 select codeword
       bit A, bit 6 enables it. Bits 13 to 8 select codeword bit B, bit 14
       enables it. Each enabled bit of the next source or fan-out codeword is
       inverted as it is written, and the register then clears. A bit index
       beyond the codeword width (32 for a source word) does nothing.
   * - 0x1003
     - ``TICK_COUNT``
     - R
     - Tick advances since the core reset, 32 bits, wraps
   * - 0x1004
     - ``SPIKE_DROPS``
     - R/W
     - Spikes dropped for bits 15 to 6 not zero
   * - 0x1005
     - ``SOURCE_CORRECTED``
     - R/W
     - Source words read with a single-bit error, corrected
   * - 0x1006
     - ``SOURCE_UNCORRECTABLE``
     - R/W
     - Source words read with a double-bit error; the spike is dropped
   * - 0x1007
     - ``RANGE_DROPS``
     - R/W
     - Spikes whose row pointer plus row count exceeds 1,024; the spike is
       dropped
   * - 0x1008
     - ``FANOUT_CORRECTED``
     - R/W
     - Fan-out rows read with a single-bit error, corrected
   * - 0x1009
     - ``FANOUT_UNCORRECTABLE``
     - R/W
     - Fan-out rows read with a double-bit error; the row is dropped
   * - 0x100A
     - ``DELAY_DROPS``
     - R/W
     - Valid entries of rows with a delay of 0 or of ``SLOT_COUNT`` or more. An
       entry of delay 0 is delivered as one of delay 1, and a longer one is
       dropped.
   * - 0x100C to 0x100F
     - ``POOL_OVERFLOW[q]``
     - R/W
     - Entries dropped by quadrant *q* for want of a free pool word
   * - 0x1010
     - ``PERF_SNAPSHOT``
     - W
     - Any write copies ``ENTRY_COUNT`` and ``CYCLE_COUNT`` into the two
       snapshot registers in the same cycle. A read returns 0.
   * - 0x1011
     - ``PERF_ENTRIES``
     - R
     - Entries sent to the quadrants since the core reset, at the last snapshot
   * - 0x1012
     - ``PERF_CYCLES``
     - R
     - ``clk`` cycles since the core reset, at the last snapshot

The counters from 0x1004 to 0x100F are 16 bits wide and stop at 0xFFFF. A write
of any value clears the counter at its address and no other, and a write to any
other register clears none. A read changes no register. The snapshot registers
change only at a write to ``PERF_SNAPSHOT``. Every counter and snapshot register
is cleared by the core reset. A write to a read-only register has no effect.

Source word (26 data bits): row pointer in bits 9 to 0, row count in bits 19 to
10, spare in bits 25 to 20. The source index of a spike is
``{quadrant[1:0], core[1:0], spike[5:0]}``. The spike reads rows pointer to
pointer + count - 1. A count of 0 gives no rows.

Fan-out row (57 data bits): entry 0 in bits 20 to 0, entry 1 in bits 41 to 21,
delay in bits 46 to 42, spare in bits 56 to 47. An entry is: event in bits 15 to
0, target core in bits 17 and 16, target quadrant in bits 19 and 18, valid in bit
20. Both entries of a row have the row's delay.

Check bits are an extended Hamming code (SEC-DED). Number the codeword positions
1 to 31 for a source word and 1 to 63 for a fan-out row. The data bits, from bit
0 upwards, fill the positions that are not powers of two, in increasing order
(3, 5, 6, 7, 9 and so on). Check bit *i* is the exclusive OR of the data bits
whose position has bit *i* set. The overall parity bit is the exclusive OR of
all data and check bits. The stored codeword is:

.. list-table::
   :header-rows: 1

   * - Word
     - Data
     - Check bits *i* = 0 upwards
     - Overall parity
   * - Source (32 bits)
     - 25 to 0
     - 30 to 26 (5 bits)
     - 31
   * - Fan-out (64 bits)
     - 56 to 0
     - 62 to 57 (6 bits)
     - 63

On a read the syndrome is the recomputed check bits XOR the stored ones, and the
parity is the XOR of all stored bits. A zero syndrome with even parity is a
clean word. Odd parity is a single-bit error: a syndrome that names a data
position is corrected by inverting that bit, and any other syndrome is an error
in a check or parity bit, which leaves the data correct. A nonzero syndrome with
even parity is a double-bit error.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two valid entries of one row for the same quadrant
     - Both are delivered; they leave the top in consecutive cycles.
   * - Two entries for the same core and tick
     - Both are delivered in a free order.
   * - A table write while a lookup reads the same word
     - The write takes one lookup cycle. A lookup that reaches the table
       before it reads the old word, and one after it the new word. Which one
       a spike in flight gets is free.
   * - An entry write and the walk on one pool bank
     - The walk has the bank; the entry waits one cycle or takes the other
       bank. The event is not lost.
   * - A spike accepted in the cycle of its core's ``core_done``
     - The spike belongs to the tick that ``core_done`` ends.
   * - ``PERF_SNAPSHOT`` in the cycle that an entry is sent
     - The entry is counted if it was sent at or before the snapshot edge.
   * - Counter increment in the cycle of a clearing write
     - The clear wins; that increment is lost.

Errors and drops
----------------

A dropped item is never delivered, and each drop is counted once in the
register named. A spike with a nonzero bit in 15 to 6 (``SPIKE_DROPS``), a source
word with a double-bit error (``SOURCE_UNCORRECTABLE``) or a row range beyond
row 1,023 (``RANGE_DROPS``) drops the whole spike. A fan-out row with a double-bit
error drops both entries (``FANOUT_UNCORRECTABLE``) and is counted nowhere else.
An entry with a delay of ``SLOT_COUNT`` or more is dropped (``DELAY_DROPS``). An
entry that finds no free word in either pool bank of its quadrant is dropped at
once (``POOL_OVERFLOW``). The pool of a quadrant has 1,024 words, one for each
stored entry. The walk of a slot frees the words of its entries, and once the
walk has ended, an entry is dropped only when all 1,024 words hold entries.
Entries reach a quadrant in row order within a spike and in acceptance order
between the spikes of one core, and each takes a free word in that order, so
when a pool fills, the entries dropped are the last to arrive. An invalid entry
(valid bit 0) is skipped and not counted. Single-bit errors are corrected and
counted, and the corrected row's delay is the one used.

A valid entry of a row whose delay is 0 is stored in the slot of tick *T* + 1,
where *T* is its spike's tick, and delivered in that tick, exactly once, like an
entry of delay 1. It is also counted in ``DELAY_DROPS``, so that software can
still see a table that needs its delays raised. The counter grows by the number
of valid entries of each such row. With the largest slot count of 32 a 5-bit
delay never reaches ``SLOT_COUNT``, so ``DELAY_DROPS`` then counts delay-0
entries alone and no entry is dropped for its delay.

The base layouts, those of release 1.0 and of release 1.1 before the top's
metal-only fix, differ from this chapter in two points: ``ID`` reads
0x5352_0001, and the valid entries of a row whose delay is 0 are dropped
(still counted in ``DELAY_DROPS``) instead of being delivered.

Resets
------

Each reset is asserted low at its port and may change at any time. The router
synchronizes both its assertion and its release to the reset's own clock: a
reset takes effect at the second rising edge of its clock after the port falls,
and ends at the second rising edge after the port rises. In ``test_mode`` the
port drives the reset directly, for ``rst_n``, ``reg_rst_n`` and ``dma_rst_n``
alike, so that each reset acts as its port falls and ends as it rises.

``rst_n`` alone
  Every ``clk`` flop of the top and the quadrants that holds state is reset at
  the same edge. From
  that edge, ``core_spike_ready``, ``core_event_valid`` and ``core_tick`` are low;
  spikes and entries in flight and stored events are discarded; the tick is 0.
  A table lookup under way is dropped with its spike and counted in no
  register, even where the word it read has an error.
  The tables keep their contents, because no table write is in progress once the
  reset takes effect. A register access in progress is carried out, or
  carried out again, once the reset ends, and is then acknowledged. An access
  that the ``clk`` side finished before the reset may instead be acknowledged
  with that result, so a read can return the value from before the reset. An
  access whose ``reg_ack`` has risen is complete and is not carried out again.
  The staged low word of a fan-out row write and ``reg_rdata`` keep their
  values, and ``INJECT`` is cleared. ``core_spike_ready`` rises at the first
  edge after the reset ends, so the first spike can be accepted at the second
  edge.
``reg_rst_n`` alone
  The register port's request and acknowledge logic is reset; the address and
  data registers are not, so an access that has already crossed into the
  ``clk`` domain completes with the values that the host gave. A table write
  cut short by the reset is carried out whole or not at all. After the reset
  ends, ``reg_ack`` stays low and no new request is taken until the ``clk``
  side has finished the earlier access. This holds when the reset is in effect
  for longer than four ``clk`` periods; at the nominal clocks one ``reg_clk``
  period, the shortest, is enough. After a shorter reset, a request raised at
  once can be acknowledged with the result of the access that the reset cut,
  and is then not carried out. Lookups are not disturbed.
``dma_rst_n`` alone
  Both DMA register stages are cleared, so ``dma_eastbound_out`` and
  ``dma_westbound_out`` are 0 from that edge until data arrives two cycles
  after the reset ends. The core and register domains are not disturbed.

Throughput
----------

The top issues up to two entries per cycle. When every fan-out row holds two
valid entries for two different quadrants, the delays are in range, no pool
fills and the cores take every event when offered, the sustained rate is
exactly two entries per cycle if successive rows target complementary pairs of
quadrants, so that each downlink carries an entry every second cycle. With
target quadrants drawn at random it is slightly lower, because an entry can
wait a cycle for a pool bank that the walk holds (see
Concurrent requests). A row with one valid entry takes one cycle, whichever of
its two entries is valid, so rows of one valid entry sustain one entry per
cycle under the same conditions. The rate is measured with ``PERF_SNAPSHOT``:
the number of entries over the number of cycles between two snapshots. With
``POOL_OVERFLOW`` zero every entry sent is written into a delay-slot store.

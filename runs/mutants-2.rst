mutants-2: the second draw of mutants at both levels
====================================================

The sign-off's mutants item was run with ``--seed 2`` at the top and at the
quadrant, whose bench is the top's, once on the testbench and cases of commit
``33eaa6c`` and once with the tests of this record. Each run took the items
``lock,design,bench,mutants`` with ``-j 3``. The draw passed at both levels
before the change. Two of the five survivors at the top and one of the three at
the quadrant are now caught. The others are argued below as not visible at the
ports, or not separable from the design by the specification.

.. list-table::
   :header-rows: 1

   * - Draw, level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - seed 2, top
     - 27 of 30 (90.0%)
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - seed 2, quadrant
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - default, top
     - not run
     - 30 of 30 (100%)
     - not run
     - 20 of 20 (100%)
   * - default, quadrant
     - not run
     - 29 of 30 (96.7%)
     - not run
     - 19 of 20 (95%)

The top's second draw after the change reports::

   PASS  mutants      2 of 2 items passed, 388 s
           note: survivor 28 (all): rtl/event_egress.sv:118: u_quadrant_se.u_event_egress.g_core[3].event_data is never reset
           note: survivor 101 (control): rtl/slot_store.sv:262: u_quadrant_se.u_slot_store.walk_started is never reset
           note: survivor 108 (control): rtl/register_port.sv:74: '~settle[1] & ~busy_sync' stuck at 1 in '~settle[1] & ~busy_sync & ~done_sync', in the logic of u_register_port.idle

The limits are 85% of all mutants and 70% of control mutants. With the default
draw the bench and coverage items pass at both levels (top 99.8% of lines and
99.8% of branches, quadrant 100% of both), and the twelve runs take 12.8 s
together at the top.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Level, number
     - Change
     - Outcome
   * - top 8
     - ``spike_ingress.sv:76``, ``pin_valid`` of core 0 in quadrant 0 is never
       reset
     - Caught by ``reset_core``. A ``test_mode`` pulse between two edges, just
       after every core has had a spike accepted, leaves the flag set, and the
       next edge writes a spike of neuron 0 into the FIFO. Its events are not
       expected.
   * - top 22
     - ``row_sequencer.sv:78``, ``carry[1]`` inverted in ``carry != '0``
     - Caught by ``basics``. Two end-of-tick markers that arrive behind the
       last rows of a congested lookup are no longer passed on alone, and tick
       6 never advances.
   * - top 28
     - ``event_egress.sv:118``, ``event_data`` of core 7 is never reset
     - Not visible. After a core reset ``core_event_data`` keeps the last
       event, but ``core_event_valid`` is low until the next event, which
       loads the register. The Interface chapter defines the data only while
       valid is high.
   * - top 101
     - ``slot_store.sv:262``, ``walk_started`` of quadrant 1 is never reset
     - Not visible. See below.
   * - top 108
     - ``register_port.sv:74``, ``~settle[1] & ~busy_sync`` stuck at 1 in
       ``idle``
     - Not visible as a fault. See below.
   * - quadrant 13
     - ``pool_bank.sv:205``, ``hold_valid`` stuck at 1 in
       ``walk_read_2 && hold_valid``, loading the park registers
     - Not visible. The park registers are then also loaded while
       ``park_valid`` is low, and are read only while it is high.
   * - quadrant 27
     - ``pool_bank.sv:113``, ``walk_read_2`` of bank 0 is never reset
     - Caught by ``reset_core``. A ``test_mode`` pulse between two edges while
       a slot is walked leaves the read in flight, and its word is delivered
       as an event in tick 0.
   * - quadrant 104
     - ``pool_bank.sv:128``, ``!walk_read_2`` stuck at 1 in ``resume``
     - Not visible, as for quadrant 13.

Quadrant 13 and 104 rest on one property of a pool bank: ``walk_read_2`` and
``park_valid`` are never high together. A word is parked only when its read
returns to a full hold register. No chain read follows it, and a head or resume
read cannot coincide with a returning read. The read of the cycle before would
have to be a second read one cycle after another, or a resume read, which
needs a parked word and so no read in flight. By induction no read is in flight
or issued while a word is parked, so neither mutant changes a used value.

Top 101 acts only in tick 0 after a core reset. The flag is left set through
the reset, so the quadrant skips the walk of the empty slot of tick 0 and
reports it drained from the first cycle after the reset ends, one cycle before
the design does. The Interface chapter did not then say when the slot of tick 0
counts as drained, and the bench held tick 0 to exactly six cycles after the
last ``core_done``. A trial run outside the bench, in which every core pulsed
``core_done`` in the first cycle after the reset ended, showed the design
giving seven::

   ERROR at 1367000 ps: core_tick of tick 1 came 7 cycles after the last flag, not the sixth
   summary: barrier latency checked in 2 ticks (6 to 7 cycles), 7 ticks without an event in every quadrant

The Interface chapter now counts the slot of tick 0 as drained from the second
cycle after the core reset ends, and the bench takes that cycle as one more
flag of tick 0. ``reset_core`` adds a core reset after which every core pulses
``core_done`` in the first cycle, with no spike in tick 0, and expects
``core_tick`` exactly seven cycles later. The design gives seven. With the flag
left unreset in all four quadrants the run fails::

   ERROR at 140494000 ps: core_tick of tick 1 came 5 cycles after the last flag, before the sixth

The sign-off's mutant changes quadrant 1 alone, and still survives. The other
three quadrants report their slots drained from the second cycle, and the
barrier waits for all four, so ``core_tick`` comes at the same edge as in the
design. The early flag of one quadrant can never be the last condition of tick
0, so no stimulus at the ports separates this mutant. The second draw at the
top is unchanged at 29 of 30 and 18 of 20, and the twelve runs took 16.1 s
together in the default draw's bench item::

   PASS  mutants      2 of 2 items passed, 347 s
           note: survivor 28 (all): rtl/event_egress.sv:118: u_quadrant_se.u_event_egress.g_core[3].event_data is never reset
           note: survivor 101 (control): rtl/slot_store.sv:262: u_quadrant_se.u_slot_store.walk_started is never reset
           note: survivor 108 (control): rtl/register_port.sv:74: '~settle[1] & ~busy_sync' stuck at 1 in '~settle[1] & ~busy_sync & ~done_sync', in the logic of u_register_port.idle

Top 108 lets the register side take a new request while its synchronized view
still shows the ``clk`` side busy, and lowers ``reg_ack`` without waiting for
``settle``. The busy level matters only between the start and the end of an
access, which the register side can sample with no request of its own only
after its reset. That reset lasts at least one ``reg_clk`` cycle and the host
needs another to raise the next request, while a table write ends about five
``clk`` cycles after it starts and busy clears once the request level is gone.
The done level stays high for the two edges after the request falls, which
covers ``settle``. A trial added four register resets across a single edge,
one edge after the request was taken during a row write. In the design's trace
the register side waited one ``reg_clk`` cycle on a stale busy level while the
``clk`` side was already idle, and the mutant passed every round with each row
read back whole. The trial was not kept, since it kills nothing.

Changes
-------

``basics`` gains a last tick with spikes in which core 8 sends twenty spikes of
24 rows of invalid entries each and core 12 thirty spikes without rows, followed
by ticks without spikes. ``reset_core`` ends with four ``rst_n`` pulses in
``test_mode`` that fall between two edges, the first after every core has had a
spike accepted and three during a slot's walk. The run count stays at twelve.

Later, ``reset_core`` gained a core reset followed by a tick 0 without spikes,
in which every core pulses ``core_done`` in the first cycle after the reset
ends, and every run now times tick 0 from the second cycle after the core
reset ends.

Unchecked
---------

Top 108 is argued from the timing at the nominal clocks, not proved, and a core
reset during the register handshake was not tried against it. In
``test_mode`` the bench's cores pulse ``core_done`` no earlier than the second
cycle after the core reset ends, so the tick-0 rule is never the deciding flag
there.

mutants-8: the open survivors of seeds 9 to 24 after release 1.2
================================================================

Release 1.2 (``mutants-5``) left 44 of the 97 survivors of seeds 9 to 24 at
``quadrant`` and ``spike_router_fix`` without an answer. Release 1.2.1 adds
testbench checks and proofs for them. Each survivor was rebuilt from its
draw's mutated design (``mutants/mutated.v`` of the sign-off's mutant item
for that seed, selected by ``+signoff_mutant=N``) with the testbench of the
release commit, and every one of the twelve runs was run with it, once as
drawn and once with Verilator's random reset, as the mutant item runs them.
The draws were not run again, so each catch below rests on a rebuilt mutant.
With no mutant, the same testbench passes every run of the sign-off's bench
item at every configuration (run ``signoff-6``). Each line gives the
configuration, the seed, the mutant's number in that draw's ``mutants.csv``,
the check and run that catch it or the proof that answers it, and, for a
catch, the first error of the failing run.

Of the 44, 14 are caught by the testbench and 13 are proved to change no
output, each proof with a bad target that must fail. 17 stay open: 12 change
only behaviour that the Interface chapter leaves free, 2 change an order that
the chapter now states but that no check holds, 2 have a proof whose bad case
has not yet been seen to fail, and 1 has no answer.

A check of release 1.2 was wrong. The ingress turn check, which holds that no
other core of a quadrant has more than 12 spikes accepted while a core waits,
took the index of the other core from a variable declared with an initializer
inside a loop of an ``always`` block. Such a variable is static, so its
initializer ran once, and the check compared core 0 with every waiting core
of every quadrant. It now compares the cores of each quadrant. Release 1.2's
two catches by this check (``quadrant`` 2 of seed 11, and ``spike_router_fix``
104 of seed 20, rebuilt here) came from that comparison across quadrants;
both are caught by the corrected check.

Caught by the testbench
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Survivor
     - Check (run)
     - First error on the rebuilt mutant
   * - ``spike_router_fix`` 10 of seed 19: ``event_egress.sv:50`` ``push[1]``
       stuck at 1 at entry 2's gate
     - egress holds, already in release 1.2 (``barrier``)
     - ``core 5 took event 55e0 in tick 10, due in tick 11``
   * - ``spike_router_fix`` 104 of seed 20: ``spike_ingress.sv:168`` bit 1 of
       ``last_core`` stuck at 0
     - turn bound of 12, corrected (``reset_dma``)
     - ``core 7 had 13 spikes accepted while a spike of core 4 waited``
   * - ``quadrant`` 97 of seed 17: ``spike_ingress.sv:168`` ``last_core``
       loaded without a transfer
     - turn bound of 12, corrected (``reset_dma``)
     - ``core 4 had 13 spikes accepted while a spike of core 7 waited``
   * - ``quadrant`` 9 of seed 24: ``spike_ingress.sv:128`` ``pin_valid`` stuck at
       1 in a core's ready count
     - round-robin turns while the lookups fall behind (``reset_reg``)
     - ``core 2 had 0 spikes accepted between two of core 3, while both
       waited``
   * - ``quadrant`` 28 of seed 20: ``event_egress.sv:91`` ``push[0]`` inverted
       in a core's room count
     - six events offered in turn after a hold (``barrier``)
     - ``core 0 was ready with 5 of the six events it held off taken, and
       none was offered``
   * - ``spike_router_fix`` 92 of seed 22: ``pool_bank.sv:205`` park condition
       stuck at 1, quadrant se bank 1
     - pool part of ``drain`` repeated so that every bank reads its free list
       while a walk waits (``drain``)
     - ``core 6 took event 437b in tick 8, not expected at all``
   * - ``spike_router_fix`` 98 of seed 19: ``register_port.sv:351``
       ``register_write`` inverted in the counter clear
     - every counter read twice around reads of words with its low address
       bits (``reset_dma``)
     - ``counter after reads of it and of words with its low address bits
       (100f) reads 0, expected 1024``
   * - ``spike_router_fix`` 101 of seed 23: ``register_port.sv:378`` snapshot
       condition stuck at 1 in ``perf_cycles``
     - snapshot kept through writes to every other register (``reset_dma``)
     - ``PERF_CYCLES after writes to every other register (1012) reads 109915,
       expected 106728``
   * - ``spike_router_fix`` 7 of seed 19 and 93 of seed 23:
       ``register_port.sv:107`` and ``108``, ``reg_rdata`` loaded while
       ``reg_ack`` is low
     - ``reg_rdata`` changes only at the edge that raises ``reg_ack`` (every
       run; first failing: ``barrier``)
     - ``reg_rdata changed from 00000000 to 00000020 at a reg_clk edge that
       did not raise reg_ack``
   * - ``spike_router_fix`` 10 of seed 22: ``register_port.sv:68``
       ``release_request`` stuck at 0 as the condition of ``settle``
     - register releases cut by short core resets, then the fall rule of
       ``reg_ack`` (``reset_core``)
     - ``reg_ack fell 3 reg_clk edges after reg_req was first sampled low in
       the access to 1000``
   * - ``spike_router_fix`` 11 of seed 17: ``fanout_lookup.sv:191``
       ``check_good`` never reset
     - lookups of delay-0 rows cut by short core resets, counted nowhere
       (``reset_core``)
     - ``DELAY_DROPS (100a) reads 3074, expected 3072``
   * - ``spike_router_fix`` 30 of seed 21: ``entry_distributor.sv:73``
       ``entry0_valid`` stuck at 1 in ``pair``
     - rows of one valid entry at one entry per cycle (``reset_reg``)
     - ``rows of one valid entry gave 0.7998 entries per cycle, below 1``
   * - ``spike_router_fix`` 7 of seed 20: ``register_port.sv:348`` bit 15 of
       the counter at 0x1007 stuck at 0
     - ``RANGE_DROPS`` driven past 0xFFFF must read exactly 0xFFFF
       (``reset_dma``)
     - ``RANGE_DROPS after more than 65,535 drops (1007) reads 2279, expected
       65535``

``counter[127]`` in the sign-off's name of the last one is bit 15 of
``RANGE_DROPS``: the flattened array puts ``counter[0]`` in the top bits.

Proved to change no output
--------------------------

Each target is in ``make mutant-proofs`` and its bad target in ``make
mutant-proofs-bad`` (Project checks chapter, Proofs of mutant survivors),
both passing at the release commit.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Survivor
     - Target
     - Rests on
   * - ``quadrant`` 96 of seeds 14 and 15: ``return_word`` loaded every cycle
     - ``mutant-proof-return_word_load``
     - the pool bank alone
   * - ``spike_router_fix`` 15 of seed 19: a slot store bank's SRAM read
       enable also high during writes
     - ``mutant-proof-read_during_write``
     - the slot store writes no bank while it walks, read from the RTL
   * - ``quadrant`` 100 of seed 21, ``spike_router_fix`` 28 of seed 23:
       ``pop_read_1`` never reset
     - ``mutant-proof-pop_read_1_reset``
     - the pool bank alone
   * - ``spike_router_fix`` 93 of seed 19: ``'!pop_read_1'`` stuck at 0 in
       ``pop``
     - ``mutant-proof-pop_after_pop`` (the same change as 101 of seed 12)
     - the pool bank alone
   * - ``spike_router_fix`` 13 of seed 10: the 32-bit decoder's correction
       without a parity error
     - ``mutant-proof-source_decode``
     - the source lookup and row sequencer
   * - ``spike_router_fix`` 17 of seed 23: the 64-bit decoder's correction
       without a parity error
     - ``mutant-proof-fanout_decode``
     - the fan-out lookup and distributor
   * - ``spike_router_fix`` 8 of seed 17: clock inverted at an ingress arbiter
       FIFO entry's gate
     - ``mutant-proof-gate_ingress_link_1_0``
     - the credits, proved by ``mutant-proof-credits``
   * - ``spike_router_fix`` 97 of seed 19 and 8 of seed 24: the distributor's
       ``tick_parity``
     - ``mutant-proof-distributor_marker_hit_parity``,
       ``mutant-proof-distributor_parity_hold``, ``mutant-proof-marker_parity``
     - the distributor and two slot stores
   * - ``spike_router_fix`` 8 of seed 23: ``fanout_write`` inverted
     - ``mutant-proof-port_write``
     - the register port; the lookup's use of ``table_write`` only with
       ``table_active``, read from the RTL
   * - ``spike_router_fix`` 29 of seed 14: ``fanout_req`` never reset
     - ``mutant-proof-port_request``
     - the register port; that the extra read of row 0 falls where the lookup
       holds no row, read from the RTL

Open
----

Change only what the Interface chapter leaves free. No check was written for
these, because the chapter leaves the behaviour free on purpose: which pool
bank an entry takes, which bank's event a core gets first, a bank's walk
starting early, a core getting its events in successive cycles rather than
every other cycle, and a spike or a row leaving a cycle or a few later.

- ``quadrant`` 32 of seed 9, ``spike_router_fix`` 3 of seed 11: ``toggle``
  never reset
- ``quadrant`` 17 of seed 16, 101 of seed 24, ``spike_router_fix`` 2 of seed
  18: ``prefer_b``
- ``quadrant`` 99 of seed 16: ``start_allowed`` stuck at 1
- ``spike_router_fix`` 96 of seed 15, 26 of seed 17: ``push_valid`` stuck at 0
- ``spike_router_fix`` 97 of seed 24: ``hold_ok``
- ``quadrant`` 10 of seed 18, 14 of seed 19: ``pin_old`` parity compare stuck
  at 1
- ``spike_router_fix`` 10 of seed 9: ``row_sequencer`` ``flush`` stuck at 1

Change an order that the Interface chapter now states and no check holds:
after a tick advance, the spikes of the ended tick leave for the lookups
before those of the new tick. A check needs the bench to follow each core's
waiting spikes across the advance, which the present turn check does not do.

- ``quadrant`` 25 of seed 15, 27 of seed 23: ``old_left`` in the ingress's
  eligibility

Proof written, its bad case not yet seen to fail, so not counted:
``mutant-proof-free_head_empty`` proves, with one watched word of the pool
SRAM kept for each copy and the assumption that a walk reads only words of a
list, that ``free_head`` loaded while the free list is empty changes no
output. Its bad case (``free_head`` never loaded from a pop) showed no
difference within 16 steps, and a deeper search did not end in 300 s, so the
target is not in ``make mutant-proofs``.

- ``quadrant`` 92 of seed 13, ``spike_router_fix`` 108 of seed 17

No answer: a proof needs the slot store's heads and tails with both pool
banks, to show that a walk ends at its slot's tail before it reaches the
differing next pointer.

- ``spike_router_fix`` 5 of seed 22: ``quadrant_barrier`` ``slot_index`` never
  reset

What was not run
----------------

The mutant item was not run again for seeds 9 to 24, so the catches rest on
rebuilt mutants. The judged draw of seeds 25 to 32 (``mutants-7``) was made
with release 1.2's frozen testbench and was not drawn again; its 37 survivors
stay open, with no test written for them.

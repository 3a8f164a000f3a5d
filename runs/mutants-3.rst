mutants-3: a test or a proof for every survivor
===============================================

The survivors of the sign-off's mutants item after run ``mutants-2`` were three
at the top (second draw) and two at the quadrant in each draw. Each is now
caught by a testbench, or proved by the open formal tools to change no port of
its pool bank, and no SRAM access. Top 108 is the exception and stays argued.
The sign-off's mutants item was run on both levels in both draws with the
items ``lock,design,bench,mutants``, the top's second draw with ``-j 3`` and
the other three with ``-j 2``, after commit ``694d2bb`` (the testbench as it
now stands).

.. list-table::
   :header-rows: 1

   * - Draw, level
     - All, before (``mutants-2``)
     - All, now
     - Control, before
     - Control, now
     - Survivors now
   * - seed 2, top
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
     - 18 of 20 (90%)
     - 18 of 20 (90%)
     - 101, 108
   * - default, top
     - 30 of 30 (100%)
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - none
   * - seed 2, quadrant
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 13, 104 (proved)
   * - default, quadrant
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 25, 100 (proved)

Top 101 survives the sign-off because the quadrant testbench is not one of the
top's benches. It is caught by that testbench on a mutated copy, and the
quadrant's configuration can take the testbench as an extra bench of its own
top. The proved mutants still count as survivors, since the sign-off's own
proof has no environment for the quadrant and stops undecided after a minute.

Survivors and their answers
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Level, number
     - Change
     - Answer
   * - top 28 (seed 2)
     - ``event_egress.sv:118``, ``event_data`` of one core never reset
     - Test. The Interface chapter now states that ``core_event_data`` is zero
       from the core reset until a core's first event, and the top testbench
       checks that in every run. The sign-off's run ``test=drain,seed=7``
       fails: ``ERROR at 19000 ps: core 7 event data ffff after the core
       reset, before its first event``.
   * - top 101 (seed 2)
     - ``slot_store.sv:262``, ``walk_started`` of quadrant 1 never reset
     - Test at the quadrant, outside the top's sign-off (see below).
   * - top 108 (seed 2)
     - ``register_port.sv:74``, ``~settle[1] & ~busy_sync`` stuck at 1 in
       ``idle``
     - Open in this run, with the argument of ``mutants-2``. Test since (see
       Top 108 below).
   * - quadrant 13 (seed 2)
     - ``pool_bank.sv:205``, park registers loaded while ``park_valid`` is low
     - Proof, ``make -f Makefile -f scripts/mutant_proofs.mk
       mutant-proof-park_load``.
   * - quadrant 104 (seed 2)
     - ``pool_bank.sv:128``, ``!walk_read_2`` stuck at 1 in ``resume``
     - Proof, target ``mutant-proof-resume``.
   * - quadrant 25 (default)
     - ``pool_bank.sv:130``, ``walk_read_2`` stuck at 0 in ``!walk_read_2`` of
       ``head_read``, bank 1
     - Proof, target ``mutant-proof-head_read_return``.
   * - quadrant 100 (default)
     - ``pool_bank.sv:130``, ``!resume`` stuck at 1 in ``head_read``, bank 0
     - Proof, target ``mutant-proof-head_read_resume``.

Top 101 and the quadrant testbench
----------------------------------

With ``walk_started`` left set through a core reset, a quadrant skips the walk
of the empty slot of tick 0 and reports it drained one cycle early. At the top
the other three quadrants report theirs a cycle later, so ``core_tick`` is not
moved. The new testbench ``tb/quadrant_tb.sv`` drives one ``quadrant`` as the
top does, with its own copy of the top's tick barrier, and checks the
quadrant's share of the barrier that the Interface chapter now gives:
``quad_ready`` exactly two cycles after the quadrant's last condition in tick 0
and in every tick with events, ``core_tick`` two cycles after
``tick_advance``. Six core resets fall while a slot with events is walked, each
followed by ``core_done`` on every core in the first cycle after the reset.
Both seeds pass on the design (``make ... quadrant-bench``)::

   summary: seed 1, 5718 cycles, 1026 entries, 671 events, 89 advances, 88 markers up, 87 down
   summary: quad_ready timed exactly in 81 ticks and bounded in 89

On a copy under ``build/`` with the reset of ``walk_started`` taken out by
``tests/mutants/walk_started_reset.patch`` (``make ... quadrant-bench-bad``),
both seeds fail at the first reset in mid-walk::

   ERROR at 7071000 ps: quad_ready of tick 0 came 1 cycles after the last flag, before the second

A trial configuration (a copy of the quadrant's in ``build/`` with the extra
bench below) ran the quadrant's default draw: the sign-off built the bench and
passed both of its runs with no mutant on, and the figures stayed 29 of 30 and
19 of 20, since no survivor of that draw is one that this bench separates.

Proofs of the pool-bank mutants
-------------------------------

The four mutants rest on one property: a bank has at most one walk read in
flight, and none while a word is parked or a walk start is pending. That holds
only if a walk begins while the bank is idle. With free inputs at the
quadrant's ports it fails (a ``tick_advance`` in mid-walk followed by a marker
starts a head read behind a chain read), and so does the sign-off's own proof,
which takes the quadrant alone. The proof is therefore split in two, both with
SymbiYosys on copies of the RTL that ``tests/mutants/pool_bank_copies.py``
makes under ``build/mutant_proofs/``:

* ``bank_miter.sby``: the design's and the mutant's pool bank side by side, with
  the SRAM taken out and one free read word per cycle shared by both. Every
  input is free except ``walk_begin``, which may rise only when ``walk_done``
  is high and no walk read was issued in that cycle or the two before. Every
  output must agree, and so must the SRAM's enable, and its write, address and
  data where they act. Lemmas on the two copies (all registers alike but the
  park words, those alike while a word is parked, one read in flight) make it
  inductive, and k-induction of depth 12 proves it for all four mutants::

     SBY 19:54:59 [bank_miter] summary: successful proof by k-induction.
     SBY 19:54:59 [bank_miter] DONE (PASS, rc=0)

* ``bank_contract.sby``: the design's quadrant under the top's own
  ``tick_barrier``, with the other three quadrants' ready and phase free, and
  the same condition on ``walk_begin`` asserted at both banks. The registers
  behind clock gates (heads, tails, downlink FIFO words) are cut to free
  values. PDR proves it::

     SBY 19:55:13 [bank_contract] summary: engine_0 (abc pdr) returned PASS
     SBY 19:55:13 [bank_contract] DONE (PASS, rc=0)

Both copies of a bank start from one state, with registers that have no reset
free. Scan is held off. ``make ... mutant-proofs`` runs all five and fails on a
failed, undecided or timed-out proof. ``mutant-proofs-bad`` sees the miter fail
on a mutant that issues a chain read into a full hold register (``DONE (FAIL,
rc=2)``, basecase), and the contract fail on a barrier that reports ready
without a drained slot (``failed assertion ... bank_contract.sv:99 step 20``).

The equivalence checker was tried by hand on pool bank against the resume
mutant, with both sides written as references of the RTL. It takes only a
netlist as its candidate and refused the job::

   Verdict: REJECTED (exit 3): candidate-unparsable in/mutant.v:233: parameters on an instance

It would also compare register by register, and the park registers of
mutant 13 differ in unreachable states, so it was not pursued.

Extra bench for the quadrant
----------------------------

The quadrant's sign-off configuration can take the testbench as::

   [[extra_bench]]
   top = "quadrant_tb"
   files = ["tb/quadrant_tb.sv"]
   plusargs = ["+seed=1", "+seed=2"]

Top 108 and a slow clk
----------------------

With ``idle`` reduced to ``~done_sync`` the register side takes a new request
while its synchronized busy level is still high. At the nominal clocks a table
write ends in the ``clk`` domain before the busy level reaches ``reg_clk``, so
only a slower ``clk`` separates the mutant. The Interface chapter now allows
``clk`` to run slower than ``reg_clk``, and states that a table write cut short
by a register-port reset is carried out whole or not at all.

``reset_reg`` gained two rounds at its end in which ``clk`` runs at 200 ns. The
port is reset about 16 ``reg_clk`` cycles after it takes a table write (a
fan-out row's odd half, then a source word), and the host raises a write to the
other table in the first cycle after the reset ends. In a trial of the first round
with probes on the design (seed 4), the ``clk`` side was busy from 14 to 39
``reg_clk`` cycles after the request was taken, and its busy level reached the
register side at cycle 16. The new request was raised at cycle 21 and taken at
cycle 46, once the old access had finished. From the RTL, the mutant takes it
at once, the old access's done level then acknowledges it, and the write is
never performed. In ``reset_reg`` with seeds 1 to 8, simulated outside the
sign-off on the design and on a copy of the port with the mutant's change, the
design passed and the mutant failed every time, each time on the word of the
second write. In the sign-off's second draw the mutant's run
``test=reset_reg,seed=4`` fails::

   ERROR at 148728000 ps: table word 027c reads c6d5b7a2, written a8d157d1
   ERROR at 155288000 ps: table word 0f21 reads d8303db7, written 03ce7491

Reruns of the top with the items ``lock,design,bench,mutants`` and ``-j 3``:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Mutants item
   * - seed 2
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 101
     - 350 s
   * - default
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none
     - 266 s

The twelve runs passed in both reruns and in a bench-only run, where they took
13.8 s together (15.8 s and 16.4 s in the two reruns' bench items).

Unchecked
---------

Top 108 had neither a test nor a proof in the run of this record (see Top 108
above), and a core reset during the register handshake was not tried against
it. The proofs cover the four mutants at the
level of a pool bank inside one quadrant. The RTL's own concurrent assertions
are dropped from the proof copies, since the formal front end does not read
them. The quadrant testbench has not been run in the sign-off's gates or
coverage items, and in the mutants item only through the trial configuration
above.

signoff-7: release 1.2.2, from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``b76669a``, with the locked limits beside it and an empty build folder
(02:17 to 04:40, 143 minutes on the machine's 15 cores, with the mutant draws
of ``mutants-9`` beside it for the first 80 minutes and a CI run for 15). It
synthesized both levels and the changed RTL, laid out both levels, applied the
kit update, ran the ECO of both levels, made the top's metal-only fix, built
the hand-off views, ran the whole sign-off of the five configurations in both
modes, then the project's own checks and every bad case, and ended with exit
0. The run wrote ``runs/signoff.csv``, which came out identical to release
1.2.1's.

::

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS quadrant_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router_eco (not signed off): 30 passed; open: placement; not applicable: rebuilt, faults, record
   SIGNOFF OPEN spike_router_fix (not signed off): 30 passed; open: placement; not applicable: rebuilt, faults, record

The placement item of the three tops stopped as before, with sign-off
version 1.6d::

   RESULT 1 vector::_M_range_check: __n (which is 225) >= this->size() (which is 137)

Layouts
-------

Every DEF of the build has the same SHA-256 as in the build of release 1.1's
run ``signoff-4``; ``make layouts-kept`` in the run compared the fifteen of
``runs/layouts-1.1.sha256`` (``every DEF of the list equals the one of
release 1.1``). Timing, power, IR, DRC, LVS, the frozen items and every other
layout figure are therefore those of ``signoff-4``, and ``runs/signoff.csv``
repeats them.

Function
--------

The testbench has the lookup sweep of ``reset_core`` (record ``mutants-9``),
and its ``workload`` run is unchanged: ``bench_events_per_cycle`` is 2.0 and
the window starts at 91,768 ns at every configuration, as before. Lines and
branches are covered 100% at every configuration. The default mutant draw
caught 29 of 30 and 19 of 20 at the quadrant before and after the ECO (96.7%
and 95.0%) and 30 of 30 and 20 of 20 at every top, as in release 1.2.1. The
netlist simulations passed at every configuration. The ``rtl`` item printed
as before::

   note: not a full proof: 62 of 10835 compare points rest on 20000 random cycles (u_fanout_lookup.check_good, u_fanout_lookup.check_word[0], u_fanout_lookup.check_word[10] and 59 more)
   note: not a full proof: 75 of 10835 compare points rest on 20000 random cycles (u_fanout_lookup.check_good, u_fanout_lookup.check_word[0], u_fanout_lookup.check_word[10] and 72 more)

The twelve runs of the testbench, run one at a time on this run's own run
commands after the run had ended, took 22.4, 26.0 and 22.7 s together at the
fixed top (three repeats) and 25.9, 22.7 and 25.4 s at the quadrant, against
the ceiling of about 35 s. ``reset_core`` took 2.1 to 2.8 s of it. The
repeats spread by about 3 s, more than the sweep adds. Release 1.2.1's 29.3
and 28.8 s were measured on another machine.

Own checks
----------

Every own check passed and every bad case failed its check, the new unit
properties among them: ``make unit-properties-tick``, ``make
unit-properties-store`` and ``make unit-properties-store-free`` proved every
target, and their bad copies failed at the rule's own assertion (``every unit
property fails on its broken copy as expected``). ``make mutant-proofs``
proved every target, ``mutant-proof-free_head_empty`` now among them, and
``make mutant-proofs-bad`` saw each broken copy fail, ``bad_free_head``
among them. The proofs of the routed netlists (``make layout-equivalence``)
gave ``equal`` for all five, with 969 compare points in the quadrant and
1,997 at the top, as in ``signoff-6``. ``make power`` is not part of the run
(``power-1``).

CI (``make ci``, 43 steps) passed at ``b76669a`` in a clean clone with an
empty HOME, in 921 s.

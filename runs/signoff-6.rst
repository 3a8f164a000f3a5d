signoff-6: release 1.2.1, from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``008e5e3``, with the locked limits beside it and an empty build folder
(21:46 to 00:12 the next day, 146 minutes on the machine's 15 cores, with the rebuilt
survivors of ``mutants-8`` and a CI run beside it for part of the time). It
synthesized both levels and the changed RTL, laid out both levels, applied the
kit update, ran the ECO of both levels, made the top's metal-only fix, built
the hand-off views, ran the whole sign-off of the five configurations in both
modes, then the project's own checks and every bad case, and ended with exit
0. The run wrote ``runs/signoff.csv``, which came out identical to release
1.2's.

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

The testbench has the checks of this release (record ``mutants-8``), and its
``workload`` run is unchanged: ``bench_events_per_cycle`` is 2.0 and the
window 91,768 to 118,488 ns at every configuration, as before. Lines and
branches are covered 100% at every configuration; the top's last 0.2% in
release 1.2 was the counters' stop at 0xFFFF, which ``reset_dma`` now reaches.
The default mutant draw caught 29 of 30 and 19 of 20 at the quadrant (96.7%
and 95.0%) and 30 of 30 and 20 of 20 at every top, as in release 1.2. The
netlist simulations passed at every configuration. The ``rtl`` item printed
as before::

   note: not a full proof: 62 of 10835 compare points rest on 20000 random cycles (u_fanout_lookup.check_good, u_fanout_lookup.check_word[0], u_fanout_lookup.check_word[10] and 59 more)
   note: not a full proof: 75 of 10835 compare points rest on 20000 random cycles (u_fanout_lookup.check_good, u_fanout_lookup.check_word[0], u_fanout_lookup.check_word[10] and 72 more)

The twelve runs of the testbench took 29.3 s together at the fixed top and
28.8 s at the quadrant, measured one run at a time on this run's own run
commands after the sign-off items had ended, with the own checks' proofs
running beside them on three threads (release 1.2: 15.1 s and 15.5 s). The
repeated pool part of ``drain`` (7.4 s at the fixed top) and the counter
saturation of ``reset_dma`` (7.1 s) take most of the increase.

Own checks
----------

Every own check passed and every bad case failed its check. The proofs of the
routed netlists (``make layout-equivalence``):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Compare points
     - Proof
     - Every x a free input
   * - quadrant, base
     - 969
     - equal, 1.7 s
     - equal, 1.4 s
   * - top, base
     - 1,997
     - equal, 2.5 s
     - equal, 1.8 s
   * - quadrant after the ECO
     - 969
     - equal, 1.4 s
     - equal, 1.3 s
   * - top after the ECO
     - 1,997
     - equal, 2.7 s
     - equal, 1.9 s
   * - fixed top
     - 1,997
     - equal, 2.9 s
     - equal, 1.9 s

``make layout-equivalence-bad`` found the changed gate at its compare point
in each of the five netlists, refused the loaded spare and found the visible
x. ``make mutant-proofs`` proved every target, and ``make mutant-proofs-bad``
saw each broken copy fail, the new targets of ``mutants-8`` among them.
``make power`` is not part of the run (``power-1``).

CI (``make ci``, 43 steps) passed at ``008e5e3`` in a clean clone with an
empty HOME, in 1,027 s.

signoff-3: a clean sign-off of commit 7836e6f, stopped on a netlist simulation
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``7836e6f``, with the locked limits beside it and an empty build folder. It
laid out both levels with spares and decap, applied the kit update and the
ECO, made the top's metal-only fix and the hand-off views in about 15
minutes, and ran the sign-off of the five configurations:

::

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS quadrant_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router_eco (not signed off): 30 passed; open: placement; not applicable: rebuilt, faults, record
   FAIL  gatesim      12 of 24 items passed, 235 s
           fail synth/test=workload: fails from seed3: BENCH FAIL (8 errors), after: ERROR at 19000 ps: core 2 event data 8efa after the core reset, before its first event
   SIGNOFF FAIL spike_router_fix (not signed off): 29 passed; failed: gatesim; open: placement; not applicable: rebuilt, faults, record

The fixed top's netlist simulation failed every run on the synthesized
netlist of the changed RTL from the third random start, and passed every run
on the fixed layout's netlist and on the other starts. In each failing run
eight cores showed event data other than zero at the third clock edge, after
the bench had taken the core reset as acting. The same runs of the base top's
netlists passed. The testbench drove the resets low from time zero. From a
two-state start in which the core reset's synchronizer starts low, the
synchronized reset never falls, and a flop with an asynchronous reset whose
clock gate stays closed keeps its start value, where a flop in silicon is held
by the reset's level. The event data register of the quadrant's egress is
such a flop. This reading comes from the code and from the run's messages;
the synchronizer's start value was not traced in a waveform.

The testbench now starts with the resets released and asserts them after 120
ns, so every asynchronous reset falls once (commit ``5f6b9fe``). With it, the
fixed top's bench and netlist simulation passed 17 of 17 and 24 of 24 items
on the layouts of this run's commit in the working copy, and the base top
after the ECO passed bench, netlist simulation and coverage; with the old
bench the same netlist simulation failed again, 12 of 24.

The run was stopped during the own checks once the failure was read, while
the stricter antenna run after the ECO was going. The own checks that had
finished passed: placement legality of the top before and after the ECO and
after the fix (60,885, 62,682 and 62,682 instances), the router check of the
placement row case, scan shift before the ECO (25 of 25 and 131 of 131
items), the layout measurements (18 and 28 items), flat timing (79 of 79), the
stricter antenna run before the ECO at both levels, the kit check (166 items),
and after the ECO the ECO check of both levels, the measurements, flat timing
and scan shift. The rest of the own checks and the bad cases were not run.

A clean run of commit ``5f6b9fe``, with the changed testbench, was stopped
after 24 minutes, with the quadrant signed off (SIGNOFF PASS) and the top's
sign-off under way, when a CI run of the same commit in a clean clone failed
one step of 40: the fixed top's bench and design items ran before the kit
update had written the updated Liberty that its configuration reads. The step
now runs after the kit update (commit ``07b850a``). Release 1.1 is the clean
run of that commit, ``signoff-4``.

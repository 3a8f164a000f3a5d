mutants-9: seeds 9 to 24 drawn again, and the open survivors answered
=====================================================================

The sign-off's mutant item of ``quadrant`` and ``spike_router_fix`` with seeds
9 to 24 (``signoff run signoff/CONFIG.toml --only mutants --seed N -j 3``, each
in a folder of its own, sign-off version 1.6d) ran once each at commit
``8f74faa``, whose RTL and testbench are release 1.2.1's (``008e5e3``). The
records ``mutants-5`` and ``mutants-8`` rest their later catches on mutants
rebuilt from earlier draws; these draws replace that evidence with the
verdicts as drawn. The table gives each draw as it came and is not rewritten.
The rates are those of the design's own testbench, which binds at a release.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - ``quadrant``
     - 9
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 10
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 11
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 12
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 13
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 15
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 16
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 17
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 19
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 21
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 22
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 23
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 24
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 9
     - 86.7% (26 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 10
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 11
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 12
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 13
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 15
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 16
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 17
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 19
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 21
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 22
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 23
     - 90.0% (27 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 24
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass

Every draw passed both bars. Pooled over the sixteen seeds, the quadrant
caught 473 of 480 (98.5%) and 311 of 320 in control logic (97.2%), the fixed
top 457 of 480 (95.2%) and 312 of 320 (97.5%). The draws drew the same
mutants as before: every survivor below is one of the 97 survivors of
``mutants-5``, and the 14 that ``mutants-8`` caught on rebuilt mutants were
caught as drawn.

Survivors and their answers
---------------------------

The draws left 47 survivors. 16 are proved as properties of their units, 29
are proved to change no output with a bad target that must fail, and 2 are
survivors whose earlier catch did not repeat. No survivor is counted as caught
by a unit testbench or the quadrant's extra bench.

Proved as a property of the unit, not caught
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``spike_router_fix`` seed 9, 26 (all): ``source_lookup.sv:151: u_source_lookup.read_issued is never reset``
- ``spike_router_fix`` seed 15, 10 (all): ``fanout_lookup.sv:191: u_fanout_lookup.corrected is never reset``

Both are registers of the lookups without their reset. Release 1.2's
``reset_core`` caught them with a short core reset placed 15 cycles after
every core had a spike accepted, a time read from the lookups' internal
timing; the later phases of the testbench moved its traffic, and the pulse
no longer met a lookup whose register was set. The testbench of release 1.2.2
replaces that pulse with a sweep written from the Interface chapter's rule
that a lookup cut by a core reset is counted nowhere: one tick of spikes whose
source words and rows all carry a single-bit error is cut by a short pulse one
cycle later each time, from the first accepted spike until every quadrant has
delivered an event of the next tick (91 pulses), and both correction counters
must read 0 after each. Each survivor was rebuilt from its draw's mutated
design with the new testbench and fails ``reset_core``, as drawn and with
random reset:

- ``spike_router_fix`` 26 of seed 9: ``SOURCE_CORRECTED after a pulse 6
  cycles into the lookups (1005) reads 1, expected 0``
- ``spike_router_fix`` 10 of seed 15: ``FANOUT_CORRECTED after a pulse 14
  cycles into the lookups (1008) reads 1, expected 0``

With no mutant, both rebuilt designs pass. Seeds 9 to 24 drawn again with the
new testbench are below, and both are caught there as drawn.

Seeds 9 to 24 with release 1.2.2's testbench
--------------------------------------------

The same draws ran once more at commit ``b76669a``, release 1.2.2, whose
testbench has the lookup sweep, in folders of their own. The table gives each
draw as it came.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seed
     - All (bar 85%)
     - Control (bar 70%)
     - Verdict
   * - ``quadrant``
     - 9
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 10
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 11
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 12
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 13
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 15
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 16
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``quadrant``
     - 17
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 19
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 21
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``quadrant``
     - 22
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 23
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``quadrant``
     - 24
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 9
     - 90.0% (27 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 10
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 11
     - 93.3% (28 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 12
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 13
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 14
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 15
     - 100.0% (30 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 16
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 17
     - 93.3% (28 of 30)
     - 95.0% (19 of 20)
     - pass
   * - ``spike_router_fix``
     - 18
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 19
     - 96.7% (29 of 30)
     - 90.0% (18 of 20)
     - pass
   * - ``spike_router_fix``
     - 20
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 21
     - 100.0% (30 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 22
     - 96.7% (29 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 23
     - 90.0% (27 of 30)
     - 100.0% (20 of 20)
     - pass
   * - ``spike_router_fix``
     - 24
     - 96.7% (29 of 30)
     - 95.0% (19 of 20)
     - pass

Every draw passed both bars. Pooled, the quadrant caught 473 of 480 (98.5%)
and 311 of 320 in control logic (97.2%), the fixed top 459 of 480 (95.6%) and
312 of 320 (97.5%). The quadrant's draws came out as with release 1.2.1's
testbench. At the fixed top, seed 9 caught ``read_issued`` and seed 15
``corrected`` as drawn, and no other verdict changed. The 45 survivors are
those listed above less these two: 16 proved as properties of their units and
29 proved to change no output, so every survivor of seeds 9 to 24 has an
answer.

What was not run
----------------

The judged draw of seeds 25 to 32 (``mutants-7``) was not drawn again, and its
37 survivors stay open with no test written for them.

register-port-2: the register port's clock limits around a reset
================================================================

The register port keeps its rules around a reset only within limits of the
ratio of the ``reg_clk`` and ``clk`` periods. This record gives the reasoning
for the two limits that the Interface chapter now states, the runs of the
unit bench that show them, and the new sweeps of the bench. The design is
that of release 1.4 (commit ``a1614e8``); no RTL or layout changes.

Longest ``reg_clk`` period (core reset)
---------------------------------------

After a core reset the ``clk`` side waits 12 cycles before it starts an
access. A done level from before the reset can still raise ``reg_ack`` up to
two ``reg_clk`` periods after the reset takes effect, because the host side's
state synchronizer holds it, and that acknowledge must cross into ``clk``
before the access would start again. The start is registered at the 13th
edge after the reset ends; with a reset of one cycle and a cycle kept for a
metastable first stage, ``reg_ack`` must rise within 11 ``clk`` periods of the
reset taking effect, so two ``reg_clk`` periods must fit in 11 ``clk``
periods: 5.5 ``clk`` periods, 47.8 ns at the nominal ``clk``. The full 12th
cycle is left for the crossing's delays. The specified 25 MHz (40 ns) is 4.6
periods.

The unit bench's core-reset sweep now also runs at a ``clk`` period of
7.273 ns, which makes its 40 ns ``reg_clk`` period 5.5 ``clk`` periods:
2,916 trials, none failing (seed 1).

Register-port reset and a slow ``clk``
--------------------------------------

A register-port reset clears ``request``. If the ``clk`` side caught the
request before it fell, it starts the access up to four ``clk`` periods after
the request rose (an edge to reach the synchronizer, one for a metastable
first stage, one to pass it and one to start) and at most two after the edge
at which the reset took effect. The host side takes a new request at the
first edge after the reset ends, and its decision reads the ``clk`` side's
busy level as it was one ``reg_clk`` period before the reset ended. If the
access started later than that, the new request is taken, the cut access's
done level acknowledges it, and it is not carried out. With a reset in effect
for ``L`` ``reg_clk`` periods this cannot happen while ``4 Tclk < L Treg`` (or
``2 Tclk < (L-1) Treg``); the Interface chapter gives the first, as a
reset in effect for longer than four ``clk`` periods. At the nominal clocks
the shortest reset, one ``reg_clk`` period (40 ns), exceeds 34.8 ns. The
Interface chapter's statement that ``clk`` may run slower than ``reg_clk`` is
kept for the handshake, and now says that a register-port reset must then
last longer.

Run: a copy of the unit bench whose two register-port reset sweeps are
replaced by the calls below and whose core-reset sweeps are left out, seeds 1
and 2, 48 trials per row (six leads of the reset pin after the request, eight
trials each). The simulation has no metastable stage, so its threshold lies
one ``clk`` period below the reasoning's (``3 Tclk`` against ``Treg`` for a
reset of one cycle).

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - Reset (``reg_clk`` cycles)
     - Failing, seed 1
     - Failing, seed 2
   * - 8.696 to 13.5 ns
     - 1
     - 0
     - 0
   * - 14 ns
     - 1
     - 1
     - 2
   * - 16 ns
     - 1
     - 3
     - 2
   * - 20 ns
     - 1
     - 5
     - 7
   * - 40 ns
     - 1
     - 16
     - 16
   * - 80 ns
     - 1
     - 16
     - 16
   * - 20 ns
     - 2, 3
     - 0
     - 0
   * - 40 ns
     - 2
     - 8
     - 8
   * - 40 ns
     - 3, 4
     - 0
     - 0
   * - 80 ns
     - 4
     - 8
     - 7
   * - 80 ns
     - 5
     - 0
     - 0

Each failing trial is the new source write acknowledged and not carried out
(the word keeps its old value and the read-back returns it), with the cut
write carried out once. The rows at 8.696 to 13.5 ns cover 8.696, 10, 12, 13
and 13.5 ns.

Test
----

The unit bench cuts a source write by a register-port reset and raises a new
source write at the first edge after the reset ends: 48 trials with a reset
of one ``reg_clk`` cycle at 8.696 ns and 48 with three at 20 ns, none
failing. It checks that the new write is acknowledged, carried out and read
back, that the cut write is carried out whole or not at all, and that no more
than two writes reach the table. ``make unit-port-bad`` runs a copy of the
bench whose second sweep has a reset of one cycle at 20 ns, which must fail
(7 failing trials with seed 1). The bench takes about 13 s.

Weaknesses
----------

- The limits are met at the specified clocks, but a ``clk`` slowed against
  ``reg_clk`` asks for a longer register-port reset, and a ``reg_clk`` slowed
  beyond 5.5 ``clk`` periods breaks the restart after a core reset. A
  handshake that needs neither limit is not designed.
- The simulations have no metastable stage, so the last ``clk`` period of each
  bound rests on the reasoning above, not on a run.
- The register-port reset sweep draws its trials by the lead of the reset pin
  after the request only, and counts the trials cut before ``reg_ack``, not
  the ``clk`` cycle of the start against the reset.

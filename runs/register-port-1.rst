register-port-1: acknowledged accesses carried out again after a core reset
==========================================================================

The register port of release 1.3 could carry out an access a second time
after a core reset although its ``reg_ack`` had already risen, and with a
slow ``clk`` it could answer the next access with the result of the old one.
The repair is in commit ``7549c11``, its unit bench test in ``73734a7``.

Cause
-----

``u_request_sync`` is cleared by ``rst_n`` and then samples ``request`` again,
which the host side keeps high until ``reg_req`` falls. Once the restart delay
reached 0, ``start`` fired on the synchronized request alone, so the ``clk``
side carried out the held access again after it had been acknowledged. An
``INJECT`` write was repeated (the next source word was stored with two bits
inverted), a ``PERF_SNAPSHOT`` write was repeated and a counter clear was
repeated. The reset also clears ``access_busy`` and ``access_done``, so the
host side read an idle ``clk`` side, lowered ``reg_ack`` after its two settle
edges and took the next request. At ``clk`` periods of about 70 ns and more
the ``clk`` side had not yet seen the old request fall, carried it out, and
its done level acknowledged the new request with the old result.

A third case was found by reasoning about the repair. A done level from before
the reset can still raise ``reg_ack`` up to two ``reg_clk`` periods after the
reset takes effect, because the host side's synchronizer holds it. With a
restart of 7 cycles the ``clk`` side could start the access again before that
acknowledge had crossed back, so a table write began while ``reg_ack`` was
high.

Fix
---

``reg_ack`` crosses into ``clk`` through a new two-flop synchronizer
(``u_ack_sync``), and an access starts only while that copy is low.
``reg_ack`` falls three ``reg_clk`` edges after ``request``, so the ``clk``
side never sees a low acknowledge together with the request before it. The
restart after a core reset is 12 cycles. Start is registered at the 13th edge
after the reset ends, and the acknowledge must have risen three ``clk`` cycles
before that edge, two for the synchronizer and one for a metastable first
stage. With a reset of one cycle that is 11 cycles (96 ns) after the reset
took effect, which covers two ``reg_clk`` periods of 40 ns with 16 ns to
spare. The gating proofs'
reference port takes the same change, and sign-off lists the new crossing.

Test
----

The unit bench sweeps a core reset over the ``clk`` cycles around an
acknowledge while the host still holds ``reg_req``, with resets of 2 to 4
cycles and holds of 1 to 6 ``reg_clk`` cycles (16 to 30 for the reads at the
slow periods). An access whose ``reg_ack`` rose before the reset took effect
must not be carried out again, the next access must return its own result,
and a monitor fails any table request that starts while ``reg_ack`` is high.
Failing trials with ``+seed=1``:

.. list-table::
   :header-rows: 1

   * - ``clk`` period, kind
     - Trials
     - Port of release 1.3
     - Restart of 7 cycles
     - Release 1.4
   * - 8.696 ns, ``INJECT`` write
     - 414
     - 153
     - 0
     - 0
   * - 8.696 ns, ``PERF_SNAPSHOT`` write
     - 414
     - 154
     - 0
     - 0
   * - 8.696 ns, counter clear
     - 414
     - 156
     - 0
     - 0
   * - 8.696 ns, source write
     - 414
     - 263
     - 10
     - 0
   * - 80 ns, ``ID`` then ``CONFIG`` read
     - 216
     - 25
     - 0
     - 0
   * - 80 ns, ``ID`` then ``INJECT`` write
     - 216
     - 1
     - 0
     - 0
   * - 100 ns, ``ID`` then ``CONFIG`` read
     - 216
     - 16
     - 0
     - 0
   * - 100 ns, ``ID`` then ``INJECT`` write
     - 216
     - 6
     - 0
     - 0

The port of release 1.3 gave 928 errors in all, 264 of them from the
table-request monitor. The copy with a 7-cycle restart failed 10, 9 and 14
source-write trials with seeds 1, 2 and 3, each on the monitor. The repaired
port passes with seeds 1 to 5, and ``make unit-port-bad`` runs the bench on
both bad copies and on an unedited one. The bench now takes about 10 s.

Also run on the repaired top: ``make gating-proof-register_port`` (proved by
k-induction in 9 s), the mutant proofs of the register port's table port
(``table_port`` passes, ``port_write`` and ``port_request`` still fail and
time out as listed), ``make xcheck-rtl`` and ``make xcheck-netlist``, and
``make ci`` (35 steps) in a clean clone of ``a7cec75`` with an empty HOME.

Weaknesses
----------

- The sweep counts its coverage by the offset of the reset from the
  acknowledge, not by each combination of offset, reset length and hold.
- At the slow periods a reset before the ``clk`` side finishes pushes the
  acknowledge much later, so offsets of -2 to -17 cycles do not occur there.
- The hold ranges of the reads at the slow periods were chosen around the
  values at which the port of release 1.3 failed.
- The counter-clear check allows two cycles of slack.
- The 7-cycle copy fails in only 9 to 14 of 414 source-write trials.
- The restart is counted in ``clk`` cycles, so at the nominal ``clk`` it
  covers a ``reg_clk`` period of up to about 47 ns with a reset of one cycle.
  The specified 25 MHz is inside that.

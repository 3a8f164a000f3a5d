signoff-11: release 1.4.1, from a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``a23fd93``, with the locked limits beside it and an empty build folder
(12:32 to 14:50 on 2026-12-25, 138 minutes on the machine's 15 cores, with
CI running beside it for its first 17 minutes). It applied the kit update,
synthesized both levels, laid them out to GDS with the quadrant's views and
the hand-off views, ran the whole sign-off of both configurations in both
modes, then the project's own checks and every bad case, and ended with exit
status 0.

::

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record

The placement item of the top stopped as in every release since 1.0, with
sign-off version 1.6d, on the reader's range error; the router's legality
check stood in (``make legal-spike_router``)::

   RESULT 1 vector::_M_range_check: __n (which is 208) >= this->size() (which is 137)

Figures
-------

Release 1.4.1 changes no RTL and no layout input after release 1.4. The run
wrote the same ``runs/signoff.csv`` as release 1.4's run ``signoff-9``, both
final DEFs and the top's routed report are byte for byte those of that run,
and ``make power`` printed the same report, so every figure of record
``signoff-9`` stands for this release. The ``make measure`` reports differ
only in the commit and paths that they name.

Own checks
----------

Every own check passed. ``make mutant-proof-misses`` printed its five listed
misses (the pool bank's ``pop_read_1_reset``, the ingress entry gate, the
register port's ``fanout_write`` and ``fanout_req``, the row sequencer's
unit property), each still failing or undecided as listed, and ``make
power`` its listed miss at the low sparse point (27%, bound 20%). ``make
gating-proofs`` proved all 13 units. The router's legality check passed on
the top (59,290 instances). Every bad case failed as expected, among them
``unit-port-bad`` with the new ``short_reset`` input, the antenna bad case
(``LOCATE PASS``) and the four egress push-gap copies of the slot store,
which bounded model checking failed at their assertion
(``push_core_match_low_a`` at step 23).

CI (``make ci``, 35 steps) passed at ``a23fd93`` in a clean clone with an
empty HOME (986 s).

signoff-10: a clean sign-off of f85f330, stopped on a bad case's wall time
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``f85f330``, with the locked limits beside it and an empty build folder
(09:19 to 12:20 on 2026-12-25, 181 minutes, with the top's mutant draws of
record ``mutants-11`` running beside it at three threads). It ended with exit
status 2, because one bad case did not fail in its wall time.

::

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record

The placement item of the top stopped on the reader's range error, as in
every release since 1.0 (``RESULT 1 vector::_M_range_check: __n (which is
208) >= this->size() (which is 137)``).

The commit changes no RTL and no layout input after release 1.4. The run
wrote the same ``runs/signoff.csv``, both final DEFs are byte for byte those
of release 1.4's run ``signoff-9``, and ``make power`` printed the same
report. The ``make measure`` reports differ only in the commit and paths
that they name.

Every own check passed, with the listed misses of ``make
mutant-proof-misses``. Every bad case failed as expected but one: the slot
store's ``push_core_match_low_a`` copy, which property-directed reachability
had to fail within 600 s, was stopped at the wall time undecided (at depth
15). In release 1.4's run it failed in 348 s. Commit ``a23fd93`` searches
the four egress push-gap copies by bounded model checking to 40 steps, which
fails each in seconds at step 19 to 23 (design review R141-4), and the
release run ``signoff-11`` starts from that commit.

signoff-8: release 1.3, from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``b039962``, with the locked limits beside it and an empty build folder
(18:27 to 20:54, 148 minutes on the machine's 15 cores, with the
mutant draws of ``mutants-10`` beside it for the first 30 minutes and a CI
run for 17). It applied the kit update, synthesized both levels, laid them
out to GDS with the quadrant's views and the hand-off views, ran the whole
sign-off of both configurations in both modes, then the project's own checks
and every bad case, and ended with exit status 2, make's status for a failed target.

::

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record

The placement item of the top stopped as in every release since 1.0, with
sign-off version 1.6d, on the reader's range error; the router's legality
check stood in (``make legal-spike_router``)::

   RESULT 1 vector::_M_range_check: __n (which is 226) >= this->size() (which is 137)

Figures
-------

``runs/signoff.csv`` as the run wrote it came out identical to the one committed from the working copy's runs on the same layouts (every DEF of both levels has the same SHA-256 as in that build). Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``quadrant``
     - ``spike_router``
   * - Setup slack, slow corner (ns)
     - +0.733
     - +0.830
   * - Hold slack, fast corner (ns)
     - +0.089
     - +0.051
   * - ``power_mw`` on the workload (top with its quadrants)
     - 3.10
     - 26.85
   * - Cell area, fill and decap left out (um2)
     - 263,886
     - 329,624
   * - Cells after synthesis
     - 7,013
     - 7,884
   * - Wire length (um)
     - 736,302
     - 2,157,230

The workload run gave 2.0 events per cycle at both levels. The default
mutant draw passed both bars at both configurations. The ``rtl`` item of the
top rested 65 of 10,859 compare points on random cycles, in the fan-out
lookup's check stage, which ``make layout-equivalence`` proves.

Own checks
----------

Every own check passed. ``make mutant-proof-misses`` printed its five listed
misses (the pool bank's ``pop_read_1_reset``, the ingress entry gate, the
register port's ``fanout_write`` and ``fanout_req``, the row sequencer's
unit property), each still failing or undecided as listed. ``make
gating-proofs`` proved all 13 units, ``make layout-equivalence`` gave equal for
both routed netlists (1,098 and 2,258 compare points), and the hand-off views
matched their manifest with the outline and every pin equal to release 1.2's
table.

Two bad cases missed, which is why the run failed:

- ``antenna-strict-bad``: the strict deck found 84 violations on the top
  without its edge diodes, as it must, but the locate step matched only 58 of
  them to a net across a quadrant's edge. The other 26 lie on registers with
  bracketed names, such as ``u_ingress_arbiter.link_data[13]$_DFF_P_``, which
  in the gated top take a quadrant's uplink directly on their D pins; the
  step read their names from the DEF with its escapes and found no inputs.
  Mended in ``2f2c31e`` after the release commit, the step run on this run's
  own report places all 84 on edge nets (``LOCATE PASS``).
- ``unit-property-store-bad-prefer_b_low``: the slot store's turn property,
  searched by property-directed reachability, was not decided on the copy
  within its 600 s wall. It failed at its assertion in 179 s and under in
  other runs of the same commit's files; a time-out is no pass.

::

   LOCATE FAIL violations are missing or lie away from the quadrants' edges
   time-out after 600 s

``make power`` met every target of release 1.3 (record ``power-3`` gives the
figures of the same layouts): idle 2.12 mW, the sparse points 2.14 and
2.43 mW, DMA alone 10.53 mW, full rate 58.10 mW, with 98.1% and 99.9% of the
register clock pins behind a gate; the model's check at the low sparse point
stayed a listed miss.

CI (``make ci``, 34 steps) passed at ``75615df``, whose checks and design
files equal the release commit's, in a clean clone with an empty HOME.

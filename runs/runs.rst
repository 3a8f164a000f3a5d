Runs
====

Each run that decided something has a record beside this table. Setup figures
are at the slow corner (1.08 V, 125 C) on ``clk``, from the flow's own timer,
with wires estimated from placement up to ``place-3`` and extracted after
routing in ``route-1``. Hold is repaired after the clock tree, so it is given
for routed runs only, at the fast corner. DRC is the router's count after its
last pass. The sign-off runs have records of their own: ``scan-shift-1``,
``measure-1`` and ``flat-timing-1`` for the project's own checks,
``mutants-2`` and ``mutants-3`` for the tests and proofs added against the
mutants' survivors, ``signoff-1`` and ``signoff-2`` for the whole sign-off from
a clean checkout, ``top-floorplan-1`` for the trials that led to the floorplan
of ``route-1``, ``scan-shift-2`` for the scan check by flop order,
``antenna-1`` for the stricter antenna run, ``placement-reader-1`` for the case
that reproduces the sign-off reader's fault, and ``hold-1`` for the breakdown
of the hold buffers. ``layout-3``, ``eco-2`` and ``fix-1`` are the base of release
1.1, its ECO and the top's metal-only fix, ``signoff-3`` a clean sign-off
stopped on a netlist simulation, and ``signoff-4`` the whole sign-off of release
1.1 from a clean checkout; ``mutants-4`` holds further mutant draws of the fixed
top. For release 1.2, ``mutants-5`` answers the survivors of seeds 9 to 24,
``mutants-6`` records seeds 17 to 24 as drawn, ``mutants-7`` the judged draw of
seeds 25 to 32, ``power-1`` the power at the operating points, and
``signoff-5`` the whole sign-off of release 1.2 from a clean checkout. For
release 1.2.1, ``mutants-8`` answers the survivors that release 1.2 left open
and ``signoff-6`` is the whole sign-off from a clean checkout. For release 1.2.2,
``mutants-9`` draws seeds 9 to 24 again and answers every survivor, and
``signoff-7`` is the whole sign-off from a clean checkout. For release 1.3,
in progress, ``power-2`` measures the direct base on the updated kit and
``gating-1`` gives the layouts and partial sign-off runs of the direct base
and the clock-gated design, and ``hold-2`` the gated top's hold miss into a
table SRAM and its fix in the route stage. From ``rc-corners-1`` on, the flow reads maximum RC at the
slow corner and minimum RC at the fast corner. The ECO rows give the flow's
timing after the second round, with the updated kit's Liberty and
extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``synth-1``
     - both
     - synthesis, 16 slots
     - +0.55 / +0.05
     - 0
     - not run
     -
     -
     - 135,219 / 212,689
     - :doc:`synthesis`
   * - ``place-1``
     - both
     - global placement, quadrant with an interim store
     - +1.188 / +1.166
     - 0
     - not run
     - 0 / 2,687
     -
     - not kept
     - :doc:`place-1`
   * - ``synth-2``
     - both
     - synthesis, 32 slots
     - +0.62 / -0.65
     - 0
     - not run
     -
     -
     - 179,189 / 212,842
     - :doc:`synthesis`
   * - ``place-2``
     - quadrant
     - detailed placement
     - +1.296
     - 0
     - not run
     - 0
     -
     - 231,871
     - :doc:`place-2`
   * - ``place-2``
     - spike_router
     - detailed placement
     - +1.129
     - 0
     - not run
     - 5,301
     -
     - 288,537 with the quadrant blocks' abstracts
     - :doc:`place-2`
   * - ``place-3``
     - quadrant
     - detailed placement, outline with split tie cells
     - +1.082
     - 0
     - not run
     - 0
     -
     - 230,855
     - :doc:`place-2`
   * - ``place-3``
     - spike_router
     - detailed placement, outline with split tie cells
     - +1.121
     - 0
     - not run
     - 6,548
     -
     - 287,894 with the quadrant blocks' abstracts
     - :doc:`place-2`
   * - ``route-1``
     - quadrant
     - routed, GDS
     - +1.459
     - 0
     - +0.072
     - 0
     - 0
     - 243,277
     - :doc:`route-1`
   * - ``route-1``
     - spike_router
     - routed, GDS; SRAM row at the spine's north edge
     - +1.139
     - 0
     - +0.088
     - 198 edges at placement
     - 0
     - 311,962 with the quadrant blocks' abstracts
     - :doc:`route-1`
   * - ``rc-corners-1``
     - spike_router
     - routed, GDS; laid out again on the quadrant views at their RC corners
     - +1.254
     - 0
     - +0.029
     - not read
     - 0
     - 306,842 with the quadrant blocks' abstracts
     - :doc:`rc-corners-1`
   * - ``eco-1``
     - quadrant
     - kit-update ECO, two rounds, GDS
     - +1.472
     - 0
     - +0.136
     - not read
     - 0
     - 261,499
     - :doc:`eco-1`
   * - ``eco-1``
     - spike_router
     - kit-update ECO, two rounds, GDS
     - +1.001
     - 0
     - +0.120
     - not read
     - 0
     - 331,095 with the quadrant blocks' abstracts
     - :doc:`eco-1`
   * - ``layout-3``
     - quadrant
     - routed, GDS; base of release 1.1 with spares and decap
     - +1.444
     - 0
     - +0.100
     - not read
     - 0
     - 252,857 (fill and decap left out)
     - :doc:`layout-3`
   * - ``layout-3``
     - spike_router
     - routed, GDS; base of release 1.1 with spares and decap
     - +1.207
     - 0
     - +0.099
     - not read
     - 0
     - 324,177 (fill and decap left out)
     - :doc:`layout-3`
   * - ``eco-2``
     - quadrant
     - kit-update ECO of ``layout-3``, two rounds, GDS
     - +1.304
     - 0
     - +0.100
     - not read
     - 0
     - 268,983 (fill and decap left out)
     - :doc:`eco-2`
   * - ``eco-2``
     - spike_router
     - kit-update ECO of ``layout-3``, two rounds, GDS
     - +0.551
     - 0
     - +0.101
     - not read
     - 0
     - 343,221 (fill and decap left out)
     - :doc:`eco-2`
   * - ``fix-1``
     - spike_router
     - metal-only fix of ``eco-2``, GDS
     - +0.590
     - 0
     - +0.095
     - not read
     - 0 (router's check of the whole layout)
     - 343,221 (fill and decap left out)
     - :doc:`fix-1`

Runs
====

Each run that decided something has a record beside this table. Setup figures
are at the slow corner (1.08 V, 125 C) on ``clk``, from the flow's own timer,
with wires estimated from placement up to ``place-3`` and extracted after
routing in ``route-1``. Hold is repaired after the clock tree, so it is given
for routed runs only, at the fast corner. DRC is the router's count after its
last pass. The sign-off runs have records of their own: ``scan-shift-1``,
``measure-1`` and ``flat-timing-1`` for the project's own checks,
``mutants-2`` for the tests added against a second draw of mutants,
``signoff-1`` for the whole sign-off from a clean checkout, and
``top-floorplan-1`` for the trials that led to the floorplan of ``route-1``.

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

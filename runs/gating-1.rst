gating-1: the direct base and the clock-gated RTL, laid out on the updated kit
===============================================================================

Layouts and partial sign-off runs in the working copy while release 1.3 was
built, on 2026-12-24. None of them is a release run. Each sign-off run used
``--only``, so the items that it left out are named below. The figures of the
direct base are from commit ``30ae423`` (both levels laid out on the updated
kit from synthesis on, with the spare flops' gate, before any RTL change), and
those of the gated design from the working copy at commit ``fddc174`` (the
gated RTL of both levels merged), whose scan stitch still let chain 14 end on
a reset synchronizer's first stage (mended in ``c57af37``).

Layout
------

Both levels route with no violation in under two minutes (quadrant 8 threads,
top 4). The outline is release 1.1's. At the floorplan the updated kit's cells
fill it further: the quadrant reads 54.5% (direct base) and 54.2% (gated)
against 53.07% in release 1.1, outside the band of 53% +/- 1, and the top
52.7% and 51.6% against 52.05%. The quadrant's growth comes from the drive-2
flops (2,690 times 1.8 um2 before the scan swap, 9.1 um2 after it) and the
AOI22 functions, which synthesis now builds from AOI221, AND2 and NOR2B cells
(+5,800 um2). The gating's removed hold multiplexers give back 2,100 um2 at
the quadrant, not enough to return within one point of the starting
utilization, so the outline stays frozen (Plan chapter).

Two layout faults were found and mended on the way:

- Two north-quadrant uplink nets loaded their drive-1 output buffers with up
  to 305 fF at the slow corner against a limit of 300 fF. The top cannot
  buffer a net that a partition pin drives (the router's warning RSZ-9601 on
  134 such drivers), so the quadrant's link and scan outputs are now sized for
  150 fF (``298bfff``).
- A tied enable on the spare flops' clock gate made timing treat their
  branch as stopped, and 31 quadrant and 32 top scan paths through the spare
  flops went unconstrained. The enable is now a flop that loads a tied 0
  (``30ae423``).

Sign-off items
--------------

.. list-table:: Sign-off figures (``--only``, see below)
   :header-rows: 1

   * - Figure
     - Release 1.2 (``signoff-7``)
     - Quadrant, direct base
     - Quadrant, gated
     - Top, direct base
     - Top, gated
   * - Setup, slow corner (ns)
     - +1.324 / +0.541
     - +1.191
     - +1.280
     - +0.751
     - +0.710
   * - Hold, fast corner (ns)
     - +0.093 / +0.080
     - +0.084
     - +0.086
     - +0.080
     - -0.026
   * - ``power_mw`` on the workload
     - 9.38 / 64.04
     - 8.75
     - 3.14
     - 26.27
     - 14.16
   * - ``cell_area_um2``
     - 268,983 / 343,221
     - 266,180
     - 262,990
     - 333,300
     - 327,930

The top's ``power_mw`` in these runs is the top's own cells: without the
``levels`` item the quadrants count only by their Liberty view, which states
no power. The direct base's figures are from the runs of ``slack``,
``electrical``, ``clocks``, ``constrained`` and ``crossings`` after the spare
gate's mend, and its power and area from the run before it.

The gated quadrant passed all 26 items that were run (lock, design, bench,
coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals). Mutants, frozen, DRC, LVS,
rebuilt, levels, faults and record were not run.

The gated top passed 21 items and failed four:

::

   fail hold/func/fast_1p32V_m40C: -0.025808 ns (at least 0), u_register_port.fanout_wdata[18]$_DFF_PP0_/Q to u_fanout_lookup.u_table_1.u_macro/A_DIN[18]
   fail synth/test=workload: fails from seed1, seed3: %Error: spike_ingress.sv:230: Assertion failed in spike_router_tb.dut.u_u_quadrant_se.u_spike_ingress.marker_before_advance
   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   fail reset/rst_n: reg_rst_n to u_reg_reset_sync.capture: stage 1 of 2 (u_reg_reset_sync.capture) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[14], u_reg_reset_sync.hold

- Hold into a table SRAM's data pin misses by 26 ps at the fast corner, where
  the flow's repair saw its 0.1 ns margin met; the SRAM's clock now passes a
  gate, and the cause is not yet found.
- The netlist simulations from random starts fail in the quadrant's RTL,
  which the top's netlist simulation uses: the reset reaches the quadrant low
  from the start, without a falling edge, so a register behind a closed gate
  keeps its random value, where release 1.2's registers were reset at the
  first clock edge. Opening every gate while its domain's reset is asserted
  was tried in the working copy and broke the register port's unit bench; it
  did not land.
- The RTL check cannot read a memory that the gated top's RTL now infers.
- The crossing item failed on the scan chain's end, mended since.

Left out of the runs: mutants, frozen, DRC, LVS, rebuilt, levels, faults and
record at both levels.

flat-timing-1: both levels timed as one design
==============================================

``make flat-timing`` read the routed top and quadrant of run ``route-1`` as the
flow left them, at commit ``3c54843``. The top, the four quadrant copies and both levels' parasitics were
timed in one router session for each mode and corner. All 79 items pass.
Setup and hold are met on every path group in ``func`` and ``shift`` at both
corners. The whole target takes about half a minute for twelve sessions (a
flat session takes 5 s and 1.2 GB), and ``make flat-timing-bad`` takes about
20 s.

Worst slack on ``clk`` in ns, flat against each level timed alone. The flat
figures are split into the top's own endpoints and the worst of the four
quadrant copies:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat, whole
     - Flat, top's endpoints
     - Top with views
     - Flat, worst copy
     - Quadrant alone
   * - func, slow, setup
     - +1.139
     - +1.139
     - +1.139
     - +1.459
     - +1.459
   * - func, slow, hold
     - +0.195
     - +0.195
     - +0.230
     - +0.210
     - +0.210
   * - func, fast, setup
     - +3.395
     - +3.439
     - +3.451
     - +3.395
     - +3.249
   * - func, fast, hold
     - +0.072
     - +0.081
     - +0.081
     - +0.072
     - +0.072
   * - shift, slow, setup
     - +41.204
     - +41.204
     - +41.204
     - +41.524
     - +41.524
   * - shift, slow, hold
     - +0.195
     - +0.195
     - +0.230
     - +0.210
     - +0.210
   * - shift, fast, setup
     - +43.460
     - +43.504
     - +43.516
     - +43.460
     - +43.314
   * - shift, fast, hold
     - +0.072
     - +0.081
     - +0.081
     - +0.072
     - +0.072

The other groups have more room. In ``func`` at the slow corner the flat
design has ``dma_clk`` at +3.146 / +0.354 ns (setup / hold), ``reg_clk`` at
+19.418 / +0.384, recovery and removal at +2.281 / +0.806 and the
``set_max_delay`` paths at +7.032. No endpoint fails anywhere, so TNS is 0.

The worst setup paths across a quadrant's edge are the quadrant scan outputs,
and the worst hold paths are core spike inputs into the south-east copy
(``func``, slow corner):

::

   setup, ten worst paths across a quadrant edge
     flat ns  edge                               top ns  quadrant ns  startpoint                                                                 endpoint
       1.464  u_quadrant_ne/scan_out[9]           1.557        3.258  u_quadrant_ne/u_slot_store.g_fifo[7].item_q[15]$_DFF_P_/Q                  scan_out[61]
       1.540  u_quadrant_se/scan_out[11]          1.659        3.042  u_quadrant_se/u_slot_store.g_bank[1].u_bank.capture[23]$_DFF_P_/Q          scan_out[39]
   hold, ten worst paths across a quadrant edge
     flat ns  edge                               top ns  quadrant ns  startpoint            endpoint
       0.333  u_quadrant_se/core_spike_data[36]   0.397        0.307  core_spike_data[100]  u_quadrant_se/u_spike_ingress.g_core[2].pin_spike[4]$_DFF_PN0_/D

On the quadrants' scan outputs setup is 90 to 120 ps worse flat than the top
with views shows, and on the core inputs into a quadrant about 70 ps better.
The quadrant alone, against its own port budgets, shows 1.5 and 1.8 ns more
than flat on the two scan outputs above, and hold on the core spike inputs
26 ps less.

The top's hold on ports is 35 ps tighter flat than with views (+0.195 against
+0.230, ``scan_in[11]`` into ``u_source_lookup.capture_0[13]``). The port
budgets count from the mean clock arrival at the registers, and flat that mean
takes in the quadrants' registers, which are clocked earlier, so the input
delay counts from 2.218 ns instead of 2.285 ns. Sign-off reads the layout flat, so
the flat figure is the one to hold.

Clock arrival at the registers (design review, DR-8), midway between early and
late, against the mean of the top's own 2,541 registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow, mean (ns)
     - Slow, to top mean
     - Fast, mean (ns)
     - Fast, to top mean
   * - top
     - 2.406
     - 0
     - 1.024
     - 0
   * - ``u_quadrant_sw``
     - 2.317
     - -0.089
     - 1.005
     - -0.019
   * - ``u_quadrant_se``
     - 2.310
     - -0.095
     - 1.001
     - -0.023
   * - ``u_quadrant_nw``
     - 2.272
     - -0.134
     - 1.005
     - -0.019
   * - ``u_quadrant_ne``
     - 2.376
     - -0.030
     - 1.085
     - +0.061

The top's tree brings every quadrant within 134 ps of the top's mean at the
slow corner and 61 ps at the fast one. The quadrant's own tree adds a mean of
1.261 ns at the slow corner, on top of 1.03 to 1.22 ns at its clock pin.

With ``clk`` cut to 6 ns in a copy of the top's constraints, ``make
flat-timing-bad`` fails on exactly the two expected items, and the fast corner
still passes (``clk`` setup +0.780 ns):

::

   FAIL  setup/func/slow/asynchronous: WNS -0.334 ns, TNS -21.558 ns, 175 of 5162 endpoints failing
   FAIL  setup/func/slow/clk: WNS -1.476 ns, TNS -551.388 ns, 897 of 28288 endpoints failing

Both are the 8.696 ns figures less 2.696 ns of period, plus the 81 ps that the
smaller setup uncertainty gives back.

Not checked, and weaknesses:

- The flow extracts one set of parasitics with the platform's single RC model,
  so both corners use the same nominal RC. The limits name max RC at the slow
  corner and min RC at the fast one, which for this kit lie about 11% either
  side of nominal, so hold at the fast corner (+0.072 ns) is the figure most
  likely to move.
- The fast corner pairs cells at -40 C with the SRAMs' -55 C views, the
  nearest that the kit ships.
- The flow's ``6_final.v`` lacks the 120 antenna diodes of each quadrant and
  the 1,081 of the top, so about 1,560 diode pins named in the parasitics
  matched nothing. The check writes its own netlists from the routed databases with
  the diodes kept, and then every name matches.
- The figures were not compared with sign-off's timing or with another timer.
- The first attempt ran while the flow rebuilt both levels and mixed two
  layouts. The target now copies its inputs before it starts.

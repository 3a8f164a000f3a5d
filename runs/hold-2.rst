hold-2: hold into a fanout table SRAM on the gated top
=====================================================

The gated top of ``gating-1`` missed hold at the fast corner by 26 ps from
``u_register_port.fanout_wdata[18]`` into
``u_fanout_lookup.u_table_1.u_macro/A_DIN[18]``, where the flow's hold repair
had reported its 0.1 ns margin met. The layouts of commit ``fddc174`` were
built again on 2026-12-24 and gave the same sign-off figures to the
picosecond, so the path could be followed through the flow's stages. The
layouts of commit ``5e493e8`` pass hold without any change (table below),
which shows that the miss depends on the layout and not on the netlist.

Cause
-----

The path carries no hold buffer. Its first stage, ``rebuffer6324``, drives a
long wire to ``rebuffer6325`` beside the SRAM. The route stage's repair
(``flow/common/route_repair.tcl``) sized it down from ``sg13g2_buf_2`` to
``sg13g2_buf_1`` and timed the result on the extraction of the wire that the
``buf_2`` had. Every net of a changed cell was then routed again, and the new
wire had half the capacitance, so the delay that the smaller cell had bought
was gone:

::

   view                        cell   load (pF)  stage delay (ns)  slack (ns)
   repair, before the change   buf_2  0.213      0.174             -0.010
   repair, after the change    buf_1  0.213      0.314             +0.161
   route extracted again       buf_1  0.110      0.188             -0.037
   sign-off                    buf_1  0.107      0.168             -0.026

The same stage's repair had also stopped short of its margin elsewhere
(``RSZ-0064``, worst 0.046 ns, with ``RSZ-9913``: no room in the rows for more
hold cells), and the flow's routed report read -0.037 ns at the fast corner.
Nothing in the flow stopped on either.

The SRAM's fast Liberty (-55 C) and the clock gates' arcs are the same files in
the flow and in sign-off, and the router times the path alike with one corner
or both loaded on the same parasitics (-0.0256 ns each). The clock arrivals did
differ, by the extraction's cut resistance. The platform's ``setRC.tcl``, which
every stage sources, sets 2 ohm a cut on Via1 to Via4, and extraction takes
that value from the database, while the technology LEF and the sign-off's
extraction have 20 ohm. The flow's extraction therefore put the SRAM's
``A_CLK`` at 1.398 ns and the launch register's clock pin at 1.197 ns, where
sign-off has 1.459 and 1.258 ns (1.469 and 1.262 ns with the LEF's values).
On this path the two shifts cancel, but not in general:

- On the layouts of ``5e493e8``, the flow's fast-corner hold slack at an
  endpoint lay up to 69 ps above the sign-off's (95th percentile 28 ps). With the LEF's cut resistance it lies at most 24 ps above (95th
  percentile 7 ps), and the SRAM pins agree within -16 to +20 ps.
- A scan path into ``u_source_lookup.storage[2][10]`` read 0.071 ns in the
  flow and 0.033 ns at sign-off, its capture clock 98 ps later at sign-off.
- The quadrant's fast view, written from its own extraction, asked 7 to 27 ps
  less hold at its inputs (median 19 ps) and gave a clock insertion 14 to 23 ps
  shorter than with the LEF's values.

Fix
---

Commit ``72d85b4``: the route stage repairs hold in rounds. After each round
its changed nets are routed, the route is extracted again, and another round
follows while the worst hold slack at either corner is under
``ROUTE_HOLD_FLOOR`` (0.05 ns), up to ``ROUTE_HOLD_ROUNDS`` (3). The stage fails
if the last extraction still misses hold, and ``quadrant-route-hold-bad`` is
seen to stop on that guard. On the layouts of ``fddc174`` the second round
found the path at -0.037 ns and mended it with 8 buffers and 3 resized cells.

Commit ``5e3fe29``: the route stage's extraction and the final one take the
cut resistance of the technology LEF (``flow/common/cut_resistance.tcl``, also
``PRE_FINAL_REPORT_TCL``), so the route's repair, the routed and hold reports
and the quadrant's views use the resistance that the sign-off uses. The
estimates before routing keep the platform's values.

Neither change names a cell, net or instance, and both constraints and the
sign-off's limits are unchanged.

Figures
-------

Sign-off ``slack`` item (``--only slack``), mode ``func``. The ``fddc174``
rows change only the top's route and final stages, with the quadrant and its
views as built.

.. list-table::
   :header-rows: 1

   * - Layouts
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Hold, typical (ns)
     - Hold, slow (ns)
     - ``A_DIN[18]`` hold, fast (ns)
     - Top hold buffers
   * - ``fddc174`` as in ``gating-1``
     - +0.710
     - -0.026
     - -0.016
     - +0.052
     - -0.026
     - 2,671
   * - ``fddc174``, rounds
     - +0.710
     - +0.033
     - +0.087
     - +0.149
     - +0.169
     - 2,693
   * - ``fddc174``, rounds and cut resistance
     - +0.709
     - +0.033
     - +0.086
     - +0.151
     - +0.132
     - 2,779
   * - ``5e493e8``
     - +0.994
     - +0.069
     - +0.140
     - +0.229
     - +0.157
     - 2,669
   * - ``72d85b4`` (rounds)
     - +0.994
     - +0.069
     - +0.140
     - +0.229
     - +0.157
     - 2,669
   * - ``5e3fe29`` (rounds and cut resistance)
     - +0.728
     - +0.092
     - +0.139
     - +0.249
     - +0.141
     - 3,183

At ``72d85b4`` the second extraction of each level already met the floor
(top 0.091 ns, quadrant 0.101 ns), so both layouts equal those of
``5e493e8``. At ``5e3fe29`` the quadrant reads +1.279 ns setup and +0.094 ns
hold (+1.280 and +0.086 before). The top's hold buffers rise from 2,669 to
3,183 (6.49% to 7.55% of the cell area, limit 8%): 398 more serve the
quadrant inputs, whose views now ask more hold, and 153 more the SRAM pins,
whose clock behind the gates is now seen later. The setup figure falls from
+0.994 to +0.728 ns on ``core_spike_valid[12]`` into ``u_quadrant_ne``, which
the repair after the clock tree padded with seven hold buffers (0.69 ns at the
slow corner) and which keeps 0.32 ns of hold at the fast corner. The flow's
routed report reads +0.607 ns setup and +0.094 ns hold. ``make
spike_router-hold-report`` gives the SRAM pins a worst slack of 0.094 ns
(sign-off 0.099 ns) and a median clock skew of -0.118 ns, against 0.091 ns and
-0.216 ns before.

Also run at ``5e3fe29``: ``make measure`` and ``make flat-timing`` pass (flat
setup +0.531 ns, flat fast hold +0.074 ns), and the router's last pass leaves no
violation at either level. Not run on the new layouts: the sign-off items other
than ``slack``, among them ``routing``, ``drc``, ``lvs``, ``antenna``,
``clocks`` and ``electrical``, the project's other layout checks, and ``make
power``.

rc-corners-1: the flow's own timing at the sign-off's RC corners
================================================================

The flow's final report, the quadrant's timing views and the flat timing read
one extraction at nominal RC at both corners, while the sign-off times the slow
corner with maximum RC and the fast corner with minimum RC. The kit's reference
extraction rules are nominal only. Its other rule sets put capacitance about
12% above and below nominal (median ratio 1.105 and 1.155 for coupling and
fringe at maximum, 0.896 and 0.852 at minimum, over 834 table entries), which
is the spread that the sign-off applies. ``flow/spef_corner.py`` now writes
``6_final_slow.spef`` and ``6_final_fast.spef`` beside each level's nominal
extraction with the capacitance unit scaled by 1.12 and 0.88, resistance
unchanged. The final report reads each with ``read_spef -corner``, each
quadrant view is written from its corner's file in a session of its own, and
the flat timing reads the file of the corner that it times.

The quadrant's timing views changed with it, so the top was laid out again from
the same netlist (59 s at four threads). The figures below compare the same
layouts, the top's new one included, read both ways.

.. list-table:: Flow's final report, quadrant (same layout)
   :header-rows: 1

   * - Check
     - Nominal RC (ns)
     - Corner RC (ns)
   * - slow setup
     - +1.459
     - +1.458
   * - slow hold
     - +0.210
     - +0.247
   * - fast setup
     - +3.047
     - +3.058
   * - fast hold
     - +0.072
     - +0.057

.. list-table:: Flat timing, clk, top and quadrants as one design (same layouts)
   :header-rows: 1

   * - Mode, corner, check
     - Nominal RC (ns)
     - Corner RC (ns)
   * - func slow setup
     - +1.277
     - +1.254
   * - func slow hold
     - +0.152
     - +0.159
   * - func fast hold
     - +0.055
     - +0.029
   * - shift fast hold
     - +0.055
     - +0.029
   * - worst crossing of a quadrant edge, func slow setup
     - +1.698
     - +1.488

Setup moves by about 20 ps at the slow corner and hold by about 26 ps at the
fast corner, in the direction the sign-off sees. The fast-corner hold of the
top now reads +0.029 ns at ``u_fanout_lookup.u_table_1.u_macro/A_DIN[18]``,
an SRAM data pin (see ``hold-1``). The flat timing still passes 79 of 79 items
with the corner parasitics. The nominal figures of the flat timing were taken
with the new quadrant views, which already carry the corner RC inside the
quadrant, so they differ from the corner figures only in the top's wires and
the quadrants' own wires in the flat view.

antenna-1: the stricter antenna deck on both levels' GDS
========================================================

``make antenna-strict`` and ``make antenna-strict-bad`` at commit ``844fd03``,
with KLayout 0.30.8 in deep mode, on the GDS that the flow had last written:

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Written
     - SHA-256, first 12 digits
   * - ``quadrant``
     - ``build/quadrant/final.gds``
     - 15:30 UTC
     - ``e94bce081bec``
   * - ``spike_router``
     - ``build/spike_router/final.gds``, quadrants merged in
     - 18:12 UTC
     - ``61cbcce439fe``

That top holds 978 diodes named ``block_diode_*``, as the router's global-route
log of the same build reports, where run ``route-1`` lists 969. The top checked
here is therefore a later build than the one of ``route-1``.

Neither level has a violation of any of the 31 rules of the stricter deck.

.. list-table:: ``quadrant``
   :header-rows: 1

   * - Rule
     - Violations
   * - Ant.a, Ant.c
     - 0
   * - Ant.b and Ant.e, Metal1 to TopMetal2 (14 rules)
     - 0
   * - Ant.d and Ant.f, Via1 to TopVia2 (12 rules)
     - 0
   * - Ant.g, Ant.h, Ant.i
     - 0

.. list-table:: ``spike_router``
   :header-rows: 1

   * - Rule
     - Violations
   * - Ant.a, Ant.c
     - 0
   * - Ant.b and Ant.e, Metal1 to TopMetal2 (14 rules)
     - 0
   * - Ant.d and Ant.f, Via1 to TopVia2 (12 rules)
     - 0
   * - Ant.g, Ant.h, Ant.i
     - 0

KLayout took 152 s for the quadrant on one thread and 412 s for the top on
two, side by side, so the whole target took about seven minutes. An earlier
run of the same deck took 123 s and 372 s under a lighter load, with the same
result.

The bad case
------------

The copy of the top without its 978 edge diodes fails, and every marker lies on
a gate that a quadrant output drives at the top. KLayout took 410 s on two
threads (380 s on one in an earlier run under a lighter load), and the whole
target 554 s with its two smaller cases, which also fail as expected: the deck
is not written from a kit's deck with any of its four edited texts changed, and
the parser fails on a truncated report, one without a rule, one with a
violation and a missing one.

.. list-table:: top without ``block_diode_*``
   :header-rows: 1

   * - Rule
     - Violations
   * - Ant.b_Metal3
     - 18
   * - Ant.b_Metal4
     - 40
   * - Ant.b_Metal5
     - 40
   * - Ant.b_TopMetal1
     - 40
   * - Ant.b_TopMetal2
     - 40
   * - every other rule
     - 0

The 178 markers fall on 20 gates, one per net and two gate shapes to a
buffer, and each gate is marked at every metal from its first failing one up.
Nine of the nets leave ``u_quadrant_nw`` (``up_data[0,3,5,6,9,11,12,13]`` and
``up_valid``) for cells just below its south edge near its east corner (x 1,264
to 1,324 um, y 1,050 to 1,076 um). Their sum jumps on Metal3, up to a ratio of
836. Ten leave the same quadrant (``scan_out[1-6,9-11]`` and ``quad_ready``) for
buffers in the middle of the spine (x 394 to 465 um, y 838 to 853 um), and one
leaves ``u_quadrant_ne`` (``up_data[1]``, x 2,227 um, y 829 um). On these the
jump is on Metal4. Lines of ``build/antenna/bad/located.txt``:

.. code-block:: text

   violation Ant.b_Metal3 at 1273.565 1072.500 um in spike_router cell rebuffer4282 (sg13g2_buf_1) inputs A=_00267_ (edge) ratio 835.9 (m3_ratio 721.3)
   violation Ant.b_Metal4 at 394.435 838.140 um in spike_router cell output4085 (sg13g2_buf_1) inputs A=net4075 (edge) ratio 308.3 (m4_ratio 237.9)
   violation Ant.b_Metal4 at 2227.325 828.855 um in spike_router cell rebuffer7501 (sg13g2_buf_1) inputs A=_00289_ (edge) ratio 265.7 (m4_ratio 253.5)
   violations 178, on a cell with an input across a quadrant's edge 178
   LOCATE PASS every violation lies on a net across a quadrant's edge

No gate inside a quadrant, behind one of its inputs, is marked, so in this deck
the diodes beside the quadrants' input pins are not what keeps those nets
within 200. The reason was not traced. The same copy passes the kit's own deck
unchanged (564 s on two threads, no violation), which is the fault that the
stricter deck mends.

Of the 978 edge diodes, 62 sit on nets that hold only a tie cell named after a
quadrant and the diode (``u_quadrant_ne_301`` with ``block_diode_171`` on
``net301``, for example) and reach no quadrant pin in the top's DEF. Those
diodes protect no gate. How these nets came to reach no quadrant pin was not
traced.

Not checked
-----------

The deck counts any source or drain diffusion joined at or below a metal as a
diode, the drains of drivers included, as the kit's own derivation does. A
variant that counts only the diode recognition layer was run once by hand on
the quadrant (200 s): it marks 235 gate shapes at up to a ratio of 622, on
Metal4 and above. The router's antenna repair, like the kit's deck, takes the
drains of drivers as protection. That variant is not part of the check. The attribution of a marker to a net is
made per cell, by its input nets in the DEF. Two of the 20 marked cells have
four inputs, with one of them on an edge net. Neither is marked in the good
top, from which the bad copy differs only by the diodes removed. Neither target
is part of CI or of ``make signoff`` yet.

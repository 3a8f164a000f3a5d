fix-1: the metal-only fix of the top on the base of release 1.1
===============================================================

``make fix fix-timing`` on the top of ``eco-2``, with the scripts of commit
``7836e6f``. The stage took about 15 seconds from the patch to the GDS, and the
timing reports another 10. The same DEF came out of the clean checkout of run
``signoff-4``.

First try
---------

With the scripts of commit ``6abba31`` the splice stopped: the changed net
``fix_stored_delay_0`` had lost five of its kept wires above Metal4. On this
base ``check_word[42]`` reaches the FIFO's four data inputs of delay bit 0
over a Metal5 trunk of 167.6 um, which the trim step hands whole to the new
net. The router joined the multiplexer's output to the trunk at its nearest
point and cut back the rest of the trunk, 111 um of Metal5 and three Via4
cuts, as a dangling end. That would have changed the Metal5 and Via4 masks.

The route step now holds such a branch as special wiring of its net, leaves
the pins it serves out of the route, and routes the new driver to an anchor
pin where the branch was cut. The router's report then holds eight
violations, all at the branch's Via1 pads on the four pins it serves (a
short to the pin and the pad's Metal1 area, each pin once), which the step
allows by name; the loaded layout, with every net joined, passes the router's
rule check with none.

Result
------

Six spares were used, two multiplexers, an AND2 and three tie-high cells (patch table in
the Kit-update ECO chapter). Fourteen nets were routed again, every new wire on
Metal2 to Metal4; ``fix_stored_delay_0`` keeps its 167.6 um Metal5 trunk as it
was and gains 185.7 um on Metal2 to Metal4 to it.

The sign-off's frozen item (``signoff run signoff/spike_router_fix.toml
--only frozen``): 10 of 10 items passed, 0 cells added, removed, resized or
moved, 14 nets rerouted, no change to the base layers, pins, pin order,
outline, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2.

Timing, ``func`` mode (``make fix-timing``; the ``shift`` mode is alike):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Check
     - Before
     - After
   * - 275 touched
     - setup, slow
     - +2.199 ns
     - +1.651 ns
   * - 275 touched
     - hold, fast
     - +0.260 ns
     - +0.247 ns
   * - all 8,552 / 8,461
     - setup, slow
     - +0.590 ns
     - +0.590 ns
   * - all
     - hold, fast
     - +0.095 ns
     - +0.095 ns

The spare check of the fixed top passes, with the six used spares at their
places; without them the farthest logic cell from an AND2 is 195.6 um, from a
MUX2 205.8 um and from a tie-high 200.8 um, so a second fix near the same
place would reach further.

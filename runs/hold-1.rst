hold-1: where the hold buffers go, and why
==========================================

``make LEVEL-hold-report`` times each routed level at the fast corner with
minimum RC and the layout's constraints, and lists every endpoint whose worst
hold path passes a hold buffer (``flow/common/hold_report.tcl``). For each one
it gives the clock arrival at launch and at capture, the hold requirement, the
data delay without the hold buffers, and the buffers on the path.
``flow/hold_summary.py`` sorts them by endpoint class and by cause. The cause is
``clock`` where capture is clocked later than launch by more than an ideal
clock would still need, ``data`` where the path alone is shorter than the
requirement, and ``margin`` where neither is positive, so that the buffers
serve only the clock uncertainty (50 ps) and the flow's hold margin (0.1 ns).
Each buffer is counted under the class of the endpoints that it serves.

The figures are those of the layouts of ``rc-corners-1``. Skew is capture minus
launch, need is requirement minus data delay, both medians.

.. list-table:: Top, 1,480 hold buffers, 3.63% of the cell area
   :header-rows: 1

   * - Class
     - Endpoints
     - Clock
     - Data
     - Margin
     - Buffers
     - Skew (ns)
     - Need (ns)
     - Worst slack (ns)
   * - output ports
     - 154
     - 0
     - 0
     - 154
     - 443
     - -0.082
     - -0.045
     - +0.185
   * - quadrant inputs
     - 187
     - 0
     - 187
     - 0
     - 548
     - -0.440
     - +0.270
     - +0.139
   * - SRAM pins
     - 48
     - 0
     - 46
     - 2
     - 124
     - -0.201
     - +0.171
     - +0.061
   * - scan inputs
     - 46
     - 12
     - 0
     - 34
     - 53
     - -0.020
     - -0.091
     - +0.104
   * - other registers
     - 179
     - 176
     - 0
     - 3
     - 312
     - +0.042
     - -0.150
     - +0.101

.. list-table:: Quadrant, 249 hold buffers
   :header-rows: 1

   * - Class
     - Endpoints
     - Clock
     - Data
     - Margin
     - Buffers
     - Skew (ns)
     - Need (ns)
     - Worst slack (ns)
   * - SRAM pins
     - 31
     - 0
     - 31
     - 0
     - 50
     - -0.246
     - +0.206
     - +0.073
   * - scan inputs
     - 10
     - 10
     - 0
     - 0
     - 21
     - +0.049
     - -0.135
     - +0.111
   * - other registers
     - 94
     - 94
     - 0
     - 0
     - 178
     - +0.048
     - -0.135
     - +0.089

No crossing endpoint has a hold buffer, since the crossings carry no hold
check.

Cause
-----

The tree does not cause the hold buffers at the SRAM pins or at the quadrant
inputs. The SRAMs are clocked 0.20 to 0.25 ns before the registers that launch
into them, which already helps hold, and their data and address pins require
0.31 to 0.39 ns of hold at the fast corner. The quadrant inputs are clocked at
the quadrant's pin about 0.44 ns before the top's registers, because the top's
tree allows for the quadrant's own insertion delay; the requirement at the pin
carries that delay, and the flat timing puts the quadrants' registers within
-37 to +23 ps of the top's mean arrival at the fast corner. What needs delay
there is a port path with a minimum input delay of zero that reaches a
quadrant register through one port buffer.

Only the top's and the quadrant's own register-to-register paths are clock
caused, at a median skew of +42 to +49 ps between neighbouring registers of
short pipelines such as the DMA passthrough stages, with one to three buffers
each.

The largest share, 443 buffers at the output ports and 548 at the quadrant
inputs, ends with slack of +0.19 to +0.30 ns, well above the flow's margin of
0.1 ns. The clock-tree stage put three buffers on such a path and left it at
+0.13 ns on placement estimates; the global-route stage then found 234
endpoints short of the margin (worst -0.015 ns, the quadrant inputs first) and
added 817 buffers, three more on that path. On extracted wires the global-route
stage reads these paths about 0.15 ns worse than the final extraction, and the
SRAM data pin that ends at +0.029 ns about 0.07 ns better. The pads at the ports
and quadrant inputs are therefore the flow's estimate, not a need of the
design.

Decision
--------

The tree stays as it is: moving the SRAM clock pins earlier would trade the 124
SRAM-pin buffers for address setup, which has over 5 ns to spare, but it would
not touch the 991 buffers at the ports and quadrant inputs, which are the
estimate's. The hold-buffer share is 3.63% at the top and 0.76% at the quadrant
against the limit of 8%, so the kit update has 4.4 and 7.2 points in hand. The
update's hold repair works on extracted wires of the routed database, which is
the estimate that the sign-off shares, so it adds no pad for the global-route
estimate.

Not done: the SRAM clock pins were not moved earlier, and no buffer was removed
from the over-padded paths before the update.

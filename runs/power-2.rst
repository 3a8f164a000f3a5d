power-2: power of the direct base against release 1.2
=====================================================

``make power`` on the direct base: both levels laid out on the updated kit
from the RTL with release 1.1's fix (``make kit-update quadrant-final
quadrant-views spike_router-final``, 09:18 to 09:20 UTC, in the working copy at
commit ``298bfff``), the locked testbench for the full-rate point, and release
1.2's points, plusargs, seeds and windows unchanged. The simulations ran from
09:28 to 09:51 UTC on four threads. The first call stopped at the sessions,
because the top's layout has no typical-corner parasitics of its own, and the
analysis now scales every corner from each level's extraction. The sessions
and the report then ran from 10:27 to 10:36 UTC on netlists, cell models and
parasitics that were checked byte for byte against those that the simulations
had used. ``make power-bad`` passed after it, with all four bad cases. The
figures of this run are in ``runs/power-2.tsv`` and those of release 1.2 in
``runs/power-1.tsv``.

The direct base keeps release 1.2's RTL, so this run measures what the kit
and the flow recover. Release 1.3's clock gating will be measured against it.

The analysis ended on 23 of 30 items, with 6 failures and 1 listed miss. The
six failures are the targets of release 1.3, which the ungated base misses as
expected::

   FAIL coverage/top: 716 of 3030 register clock pins behind a gate (23.6%), at least 95%
   FAIL coverage/quadrant: 2139 of 2724 register clock pins behind a gate (78.5%), at least 95%
   MISS model/sparse_low/increment: increment over idle without the clock pins 34.2 uW modelled against 27.2 uW, limit 20%
   FAIL target/idle: 38.837 mW, at most 12 mW
   FAIL target/sparse_low: 38.511 mW, at most 12 mW
   FAIL target/sparse_high: 38.397 mW, at most 12 mW
   FAIL target/dma: 44.413 mW, at most 21 mW
   PASS target/full_rate: 82.920 mW, at most 85.87 mW

Every window is release 1.2's to the nanosecond, with the same entries and
events, and ``POOL_OVERFLOW`` read 0 after each. Every cell pin of the netlists
had activity at every point, and every session gave the power of all 109,860
instances. Every ungated register matched a listed reason. The whole workload
run gave 60.74 mW against the sign-off's 61.81 mW (quadrant 8.72 against 9.13
mW), within 5%. These sign-off figures are still release 1.1's in
``runs/signoff.csv``.

Total power
-----------

.. list-table:: Whole block, typical corner (mW)
   :header-rows: 1

   * - Point
     - Release 1.2
     - Direct base
     - Recovered
     - Top's own cells
     - Each quadrant
   * - Full rate
     - 85.87
     - 82.92
     - 2.95
     - 32.80 to 32.49
     - 13.27 to 12.61
   * - Idle
     - 41.79
     - 38.84
     - 2.96
     - 16.71 to 16.35
     - 6.27 to 5.62
   * - Sparse, low
     - 41.47
     - 38.51
     - 2.96
     - 16.57 to 16.21
     - 6.23 to 5.58
   * - Sparse, high
     - 41.36
     - 38.40
     - 2.96
     - 16.40 to 16.05
     - 6.24 to 5.59
   * - DMA alone
     - 47.27
     - 44.41
     - 2.86
     - 22.18 to 21.93
     - 6.27 to 5.62
   * - Idle, ticks of 10 us
     - 41.56
     - 38.60
     - 2.96
     - 16.55 to 16.20
     - 6.25 to 5.60

The saving is the same at every point, so it lies in the clock network and
not in the traffic.

By category
-----------

.. list-table:: Change against release 1.2, whole block, typical corner (mW)
   :header-rows: 1

   * - Point
     - Clock tree
     - Clock gates
     - Register clock pins
     - Other register
     - Logic
     - SRAM
     - Leakage (uW)
   * - Full rate
     - -2.12
     - -0.02
     - -0.87
     - +1.15
     - -1.14
     - -0.01
     - +7.5
   * - Idle
     - -2.12
     - 0.00
     - -0.86
     - 0.00
     - -0.01
     - +0.01
     - +7.7
   * - Sparse, low
     - -2.12
     - 0.00
     - -0.87
     - 0.00
     - 0.00
     - -0.01
     - +7.5
   * - Sparse, high
     - -2.12
     - 0.00
     - -0.87
     - -0.01
     - -0.02
     - 0.00
     - +7.5
   * - DMA alone
     - -2.12
     - 0.00
     - -0.86
     - +1.22
     - -1.12
     - +0.01
     - +7.7

Of the clock tree's 2.12 mW, each quadrant gives 0.49 mW (2.88 to 2.39 mW at
idle) and the top 0.16 mW (5.68 to 5.52 mW). The registers' clock pins give
0.20 mW at the top and 0.17 mW in each quadrant, much of it the spare flops',
whose gate stays closed. At full rate and DMA alone the logic loses about as
much as the registers' other power gains, so the ECO's AND2 cells, which the
base does not have, save nothing that this split shows. The cause of the
shift was not traced. Leakage grows by the decap, which fills more of each
quadrant (7.2 against 5.3 uW at the typical corner).

By unit
-------

.. list-table:: Top's own cells, typical corner (mW, change against release 1.2)
   :header-rows: 1

   * - Point
     - Lookups
     - Distributor
     - Register port
     - DMA pass-through
     - Ingress arbiter
     - Tick barrier
     - Spares
     - Rest
   * - Full rate
     - 16.25 (+0.09)
     - 2.24 (-0.19)
     - 3.88 (-0.07)
     - 7.56 (+0.08)
     - 1.48 (+0.09)
     - 0.24 (-0.02)
     - 0.01 (-0.23)
     - 0.82 (-0.08)
   * - Idle
     - 6.81 (+0.11)
     - 1.33 (-0.12)
     - 3.87 (-0.05)
     - 2.42 (-0.02)
     - 1.48 (+0.10)
     - 0.25 (-0.02)
     - 0.00 (-0.24)
     - 0.19 (-0.12)
   * - Sparse, low
     - 6.75 (+0.11)
     - 1.28 (-0.12)
     - 3.87 (-0.05)
     - 2.42 (-0.02)
     - 1.45 (+0.09)
     - 0.25 (-0.02)
     - 0.00 (-0.24)
     - 0.19 (-0.12)
   * - Sparse, high
     - 6.62 (+0.10)
     - 1.24 (-0.12)
     - 3.87 (-0.05)
     - 2.42 (-0.02)
     - 1.45 (+0.10)
     - 0.25 (-0.02)
     - 0.00 (-0.24)
     - 0.20 (-0.11)
   * - DMA alone
     - 6.81 (+0.11)
     - 1.33 (-0.12)
     - 3.87 (-0.05)
     - 7.55 (+0.08)
     - 1.48 (+0.10)
     - 0.25 (-0.02)
     - 0.00 (-0.24)
     - 0.64 (-0.11)

.. list-table:: One quadrant (mean of the four), typical corner (mW, change against release 1.2)
   :header-rows: 1

   * - Point
     - Ingress
     - Slot store
     - Egress
     - Barrier
     - Spares
   * - Full rate
     - 0.63 (-0.11)
     - 10.66 (-0.37)
     - 1.22 (+0.01)
     - 0.08 (-0.03)
     - 0.00 (-0.17)
   * - Idle
     - 0.63 (-0.12)
     - 4.31 (-0.34)
     - 0.59 (0.00)
     - 0.08 (-0.03)
     - 0.00 (-0.17)
   * - Sparse, low
     - 0.61 (-0.12)
     - 4.28 (-0.34)
     - 0.59 (0.00)
     - 0.08 (-0.03)
     - 0.00 (-0.17)
   * - Sparse, high
     - 0.61 (-0.12)
     - 4.29 (-0.34)
     - 0.59 (0.00)
     - 0.08 (-0.03)
     - 0.00 (-0.17)
   * - DMA alone
     - 0.63 (-0.12)
     - 4.31 (-0.34)
     - 0.59 (0.00)
     - 0.08 (-0.03)
     - 0.00 (-0.17)

The spare flops give 0.91 mW of the block's 2.96 mW at idle (0.24 mW at the
top, 0.17 mW in each quadrant). The rest is the clock tree of the new layouts,
most of it in the quadrant's slot store and ingress (1.85 mW for four).

Against the recovery list
-------------------------

.. list-table:: Recovery list of release 1.2 and what the direct base recovers, whole block, typical corner (uW)
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Item
     - Estimate, idle
     - Recovered, idle
     - Estimate, full rate
     - Recovered, full rate
     - On the base
   * - Spare flops on the clock tree
     - 975
     - 910
     - 982
     - 900
     - behind their own closed gate; the spares draw 8 uW at full rate
   * - The ECO's drive-2 flops
     - 11
     - restated: 0
     - 284
     - restated: 0
     - every flop is still ``sg13g2_sdfrbpq_2``, because the kit bans drive 1
   * - The ECO's AOI22 splits
     - 1
     - restated
     - 448
     - restated
     - no splits, with ``sg13g2_a22oi_1`` banned; no separate saving is seen
   * - Hold buffers beyond the margin
     - 0
     - not measured
     - 269
     - not measured
     - 1,404 top and 654 quadrant buffers, 388 uW now beyond the margin
   * - Larger cells with slack to spare
     - 0
     - 0
     - 96
     - 0
     - not changed; 152 uW estimated again
   * - Decap leakage
     - 28
     - -8
     - 28
     - -8
     - 35 uW, more decap in each quadrant
   * - Registers clocked in every cycle
     - 27,880
     - 0
     - 22,950
     - 0
     - RTL change; 27,160 and 22,310 uW estimated again
   * - DMA pass-through's clock
     - 2,430
     - 0
     - 0
     - 0
     - RTL change; 2,420 uW estimated again
   * - SRAM clocks while not selected
     - 450
     - 0
     - 210
     - 0
     - RTL change; unchanged
   * - Clock tree of the new layouts
     - (none)
     - about 2,050
     - (none)
     - about 2,050
     - the rest of the total, mostly each quadrant's tree

The list costed the ECO's drive-2 flops and AOI22 splits with the Liberty of
``sg13g2_sdfrbpq_1`` and ``sg13g2_a22oi_1``, which the updated kit bans, so
the two estimates stand for cells that no layout on the kit may use. They are
restated as not recoverable. Synthesis on the updated kit keeps every flop at
drive 2 and maps the AOI22 functions into ``sg13g2_a221oi_1`` (540 at the top
and 794 in each quadrant), without an AND2 beside each. The hold buffers'
power of release 1.2 was not recorded, so their change is not measured. The
kit and the flow recover 2.96 mW at idle, three times the list's 1.0 mW for
its kit and flow items, because the new clock trees draw about 2.05 mW less
than release 1.1's.

Clock gating and the registers clocked in every cycle
-----------------------------------------------------

The base's gates are release 1.2's and the spare gate: 33 at the top (716 of
3,030 registers, 23.6%) and 186 in each quadrant (2,139 of 2,724, 78.5%). In
the idle window 12 gates passed one edge each, for the tick's marker (one
entry gate of each link in the top's ingress arbiter, and each quadrant's
uplink and one downlink FIFO), and every other gate stayed closed. At idle 2,314 registers of the top and 585 of
each quadrant take every clock edge, exactly the registers that no gate
serves, and 21.89 mW of the block's 38.84 mW are their clock pins.

.. list-table:: Energy model, whole block, typical corner
   :header-rows: 1

   * - Term
     - Release 1.2
     - Direct base
   * - Registers' clock pins at idle
     - 22.745 mW
     - 21.888 mW
   * - P0
     - 19.048 mW
     - 16.949 mW
   * - Energy per tick
     - 0.142 nJ
     - 0.140 nJ
   * - Energy per entry delivered
     - 252.1 pJ
     - 251.3 pJ
   * - Low sparse point, increment over idle, model / simulated
     - 34.3 / 27.3 uW
     - 34.2 / 27.2 uW

The model's check at the low sparse point misses its 20% bound by 26% as
before, and stays a listed miss with its figure.

What was not checked
--------------------

- Only seed 1 of each point was run, and the simulation has zero delay.
- The hold buffers' and the clock tree's parts of release 1.2 are not in its
  record, so those changes are inferred from the categories and units.
- The sizing estimate found all 7,876 larger logic cells with at least 1 ns
  of setup slack at the slow corner (worst 1.15 ns), which was not compared
  with the routed timing report.
- The sign-off's power figures in ``runs/signoff.csv`` are release 1.1's,
  not those of the direct base.

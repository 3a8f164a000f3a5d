power-1: power at the operating points of release 1.2
======================================================

``make power`` from an empty ``build/power``, in the working copy at commit
``01f0e74`` (release 1.2) on release 1.1's layouts, whose DEFs the release's
run ``signoff-5`` rebuilt byte for byte; 16:11 to 16:32 UTC, 1,280 s on four
threads, seed 1 of each point. ``make power-bad`` passed after it. The Power
chapter and the Integration chapter's power section take their figures from
this run. An earlier run of the same scripts, before the release commit, gave
the same totals of every point and the same energies per tick and per entry.

The analysis ended on 20 of 21 items. The one that failed is the listed
miss of the energy model: at the low sparse point its increase over idle,
without the registers' clock pins, is 34.3 uW against 27.3 uW simulated,
outside the bound of 20%, while the whole block is within 1%::

   FAIL model/sparse_low/increment: increment over idle without the clock pins 34.3 uW modelled against 27.3 uW, limit 20%
   PASS model/sparse_low/total: model 41.828 mW against 41.468 mW simulated, limit 1%
   PASS signoff/spike_router_fix: 63.645 mW over the whole run against 64.039 mW, limit 5%
   PASS signoff/quadrant_eco: 9.374 mW over the whole run against 9.380 mW, limit 5%

Every window's activity reached every cell pin of the netlists, every
session gave the power of all 107,540 instances, and ``POOL_OVERFLOW`` read 0
after each window.

::

   Windows of the netlist simulation
     point           start ns       end ns  cycles  ticks  entries  events  POOL_OVERFLOW
     full_rate      91768.000   118488.000    3073      -        0       0              0
     idle         1079840.144  2079880.144  115000      1        0       0              0
     tick_rate      89800.544   289808.544   23000     20        0       0              0
     sparse_low   5080000.144  6080040.144  115000      1      128     136              0
     sparse_high  5080000.144  6080040.144  115000      1     1280    1280              0
     dma          1079840.144  2079880.144  115000      1        0       0              0
     full_run           0.000   146807.700   16882      -        0       0              0
   
   Power at the typical corner (mW): whole block, the top's own cells, each quadrant
     point         block  top own  quadrant mean  u_quadrant_sw  u_quadrant_se  u_quadrant_nw  u_quadrant_ne
     full_rate    85.870   32.802         13.267         13.268         13.253         13.268         13.279
     idle         41.793   16.707          6.272          6.268          6.262          6.276          6.281
     tick_rate    41.560   16.555          6.251          6.248          6.242          6.256          6.261
     sparse_low   41.468   16.565          6.226          6.224          6.238          6.229          6.212
     sparse_high  41.355   16.402          6.238          6.238          6.240          6.238          6.238
     dma          47.270   22.183          6.272          6.268          6.262          6.276          6.281
     full_run     63.645   26.148          9.374          9.386          9.374          9.361          9.376
   
   Clock network at full rate and idle (mW): tree, gates, clock pins of the registers behind a gate and of those clocked always
     scope         point   tree  gates  gated pins  ungated pins   total
     top       full_rate  5.679  0.056       0.007        10.188  15.931
     top            idle  5.676  0.055       0.000        10.785  16.516
     quadrant  full_rate  2.953  0.346       0.153         2.767   6.219
     quadrant       idle  2.879  0.319       0.000         2.990   6.188
   
   Leakage by cell class, top (own cells), point idle (uW)
     corner  logic  spares  decap  SRAM macros  total
     typ       4.2     0.1    6.3          1.2   11.8
     slow     19.1     0.4    1.6          7.8   28.8
     fast      9.2     0.2   23.4          2.8   35.6
   
   Leakage by cell class, quadrant (one of four), point idle (uW)
     corner  logic  spares  decap  SRAM macros  total
     typ       3.3     0.1    5.3          0.4    9.1
     slow     15.0     0.3    1.3          2.6   19.2
     fast      7.2     0.2   19.7          0.9   28.0
   
   Power model P = P_clock_pins + P0 + E_tick f_tick + E_entry r (typical corner, whole block)
     term                                                                value
     registers' clock pins at idle (taken as constant)               22.745 mW
     the same over the four points, lowest to highest      21.984 to 22.745 mW
     the rest, clocked, no tick, no entry (P0)                       19.048 mW
     energy per tick (E_tick)                                         0.142 nJ
     energy per entry delivered (E_entry)                             252.1 pJ
     sparse_low: entries delivered per second                         1.36e+05
     sparse_low: model, without the clock pins                       19.083 mW
     sparse_low: simulated window, without the clock pins            19.076 mW
     sparse_low: increment over idle, model / simulated         34.3 / 27.3 uW
     sparse_low: whole block, model / simulated             41.828 / 41.468 mW
   
   Recovery: estimated saving of each item at each point, whole block, typical corner (uW)
     item                                           full_rate     idle  tick_rate  sparse_low  sparse_high      dma
     registers clocked in every cycle                 22951.5  27875.4    27667.1     27525.3      27100.9  27875.4
     SRAM clocks while not selected                     214.8    452.8      452.8       452.6        450.8    452.8
     DMA pass-through clock while the bus is quiet        0.0   2434.2     2434.2      2434.2       2434.2      0.0
     spare flops on the clock tree                      981.6    975.4      975.4       975.4        975.4    975.4
     decap leakage                                       27.6     27.6       27.6        27.6         27.6     27.6
     hold buffers beyond the margin                     268.6      0.2        0.3         0.3          0.9    164.2
     the ECO's drive-2 flops at drive 1                 284.0     11.1       11.3        11.0         12.1     93.0
     the ECO's AOI22 splits joined                      448.4      1.2        2.1         1.5          4.6      1.2
     larger cells with slack to spare at drive 1         96.3      0.1        0.2         0.2          0.6     44.7
   
The sparse points come out below idle: a flop's clock pin draws a different
internal power for each value that it holds, which moves the registers'
clock-pin power by up to 0.8 mW between windows of the same traffic, more
than the sparse traffic itself draws (Power chapter). The simulation has zero
delay, so glitches are not counted, and the kit's SRAM Liberty at the fast
corner is for -55 C. The full-rate point's event data differ from the
sign-off's own run because the simulator and Verilator evaluate a function's
arguments in opposite orders (design review row R12-9).

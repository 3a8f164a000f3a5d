# megrim-sr spike router

The spike router of a 16-core edge neuromorphic processor, in IHP SG13G2 at
115 MHz. It takes 16-bit spikes from sixteen neuron cores, looks up each source
neuron's fan-out in SEC-DED protected tables, keeps every synaptic event in a
delay-slot store until its tick, and delivers the events of each tick to their
cores behind a tick barrier. It is built as four hardened quadrant partitions
(`quadrant`) around a top spine (`spike_router`) with the lookup tables, the
distributor, a register port and a DMA pass-through.

![Top level after placement](runs/spike_router_placed.png)

The top after placement (run `place-3`): the four quadrants, north pair
mirrored, and the spine with the four table SRAMs.

## Status

The RTL, the reference model, the testbench and both protocol models are
complete, and both levels are synthesized and placed on their designed
floorplans. Clock trees, routing, GDS and the full sign-off run have not been
done, so **nothing is signed off yet**. The layout figures below come from
runs `synth-2` and `place-3` at commit `2c368de`, and the bench figures from the
same tree. Each run has a record in `runs/`.

| Target (the specification's) | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Sustained rate, `bench_events_per_cycle` | at least 2.0 | 2.0000 | bench `workload` | met in RTL simulation |
| Tick barrier, last flag to `core_tick` | at most 6 cycles | 6 | bench assertion, all runs | met in RTL simulation |
| Bench coverage, lines and branches | 90% | top 99.8% and 99.8%, quadrant 100% and 100% | `signoff --only coverage` | met |
| Mutants caught (all, control) | 85%, 70% | top 96.7%, 100%; quadrant 96.7%, 95% (default draw) | `signoff --only mutants` | met; a second draw (`--seed 2`) caught 83.3% at the top, listed as open |
| `clk` setup at the slow corner, quadrant | within 5% of 8.696 ns at placement | +1.082 ns | `place-3` | met at placement |
| `clk` setup at the slow corner, top | within 5% at placement | +1.121 ns | `place-3` | met at placement |
| `dma_clk`, `reg_clk` setup, top | met | +2.293 ns, +5.263 ns | `place-3` | met at placement |
| Quadrant utilization | 53% | 52.9% at floorplan | `place-3` | met |
| Top utilization | 52% | 49.5% at floorplan | `place-3` | open, see below |
| Outline | about 1.6:1 | 2693.76 x 1685.88 um, 1.598:1 | `place-3` | met |
| Top trial global route | no overflow | 6,548 overflow in the central gap | `place-3` | open |
| Quadrant trial global route | no overflow | 0 | `place-3` | met |
| Quadrant cells | about 12,000 | 7,264 synthesized, 9,111 placed | `synth-2`, `place-3` | below the estimate |
| Top own cells | about 10,000 | 10,045 synthesized | `synth-2` | met |
| Hold, IR drop, DRC, LVS, the kit-update ECO | | not run | | open |

Open items, with their reasons, stand in `signoff/pending`. The top's
utilization is below 52% because the die's width is set by the row of table
SRAMs and its height by the 1.6:1 outline, with quadrants of the synthesized
size; no logic is added to fill it. The quadrant is below its estimate at every
accepted slot count (8 to 32); the slot count is 32, the nearest.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | the specification (`plan.rst`), interface, microarchitecture, integration notes, design review, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and unit testbenches |
| `model/` | the Python reference model |
| `models/` | Murphi models of the tick barrier and of the store pipeline |
| `constraints/` | SDC of both levels, for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan and placement scripts of both levels |
| `scripts/` | the project's own checks and the CI sequence |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Rumur, KLayout and OpenROAD, the team's tools listed in
`tools/README.rst`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, mutants, unit benches, placement of the quadrant with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make quadrant-place`, `make spike_router-place` | floorplan and placement |
| `make model` | both Murphi models (outside CI) |
| `make unit` | the unit testbenches |

`build/` is the only output folder; every result is rebuilt from the committed
files.

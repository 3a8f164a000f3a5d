# megrim-sr spike router

The spike router of a 16-core edge neuromorphic processor, in IHP SG13G2 at
115 MHz. It takes 16-bit spikes from sixteen neuron cores, looks up each source
neuron's fan-out in SEC-DED protected tables, keeps every synaptic event in a
delay-slot store until its tick, and delivers the events of each tick to their
cores behind a tick barrier. It is built as four hardened quadrant partitions
(`quadrant`) around a top spine (`spike_router`) with the lookup tables, the
distributor, a register port and a DMA pass-through.

![Top level after routing](runs/spike_router_routed.png)

The routed top (run `route-1`): the four quadrants, north pair mirrored, and
the spine with the row of table SRAMs along its north edge and all of its
logic in the band below.

## Status

Both levels are routed to GDS from the committed scripts, and `make signoff`
has rebuilt them from a clean checkout of commit `8b6aec6` and run the whole
sign-off of each in both modes (run `signoff-1`). **The quadrant is signed off
(SIGNOFF PASS).** The top is not: every other item of its whole run passes
(29 items, DRC and LVS among them), but its placement item is open on a fault
of the sign-off command's legality reader (see below). The layouts are those of
run `route-1` (scripts of commit `c44bc6b`), which the clean rebuild repeated
exactly, and the sign-off figures are in `runs/signoff.csv`. The testbench has
changed since (commit `585d048`), and CI runs its sign-off items on every
landing. The RTL is frozen at commit `f10948a`. Each run has a record in
`runs/`.

| Target (the specification's) | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Sustained rate, `bench_events_per_cycle` | at least 2.0 | 2.0000 | bench `workload` | met |
| Tick barrier, last flag to `core_tick` | at most 6 cycles | 6 | bench assertion, all runs | met |
| Bench coverage, lines and branches | 90% | top 99.8% and 99.8%, quadrant 100% and 100% | sign-off `coverage` | met |
| Mutants caught (all, control) | 85%, 70% | default draw: top 100%, 100%; quadrant 96.7%, 95%. Second draw (`--seed 2`): top 96.7%, 90%; quadrant 96.7%, 95% | sign-off `mutants`, `mutants-2` | met |
| `clk` setup, slow corner, extracted | met | quadrant +1.459 ns, top +1.139 ns, flat +1.139 ns | `route-1`, `flat-timing-1` | met |
| Hold, fast corner, extracted | met | quadrant +0.072 ns, top +0.088 ns, flat +0.072 ns | `route-1`, `flat-timing-1` | met |
| `dma_clk`, `reg_clk` | met | met in both modes at both corners | sign-off `slack` | met |
| Hold buffers, share of cell area | at most 8% | quadrant 0.76%, top 4.45% | `measure-1` | met |
| Static IR drop per level | 1.5% | quadrant 0.015% (fed over its pins), top 0.146% (fed at the ends of its TopMetal2 straps) | sign-off `ir` | met |
| Quadrant utilization at the floorplan | 53% | 53.07% | `measure-1` | met |
| Top utilization at the floorplan | 52% | 52.05% | `measure-1` | met |
| Outline | about 1.6:1 | 2,669.76 x 1,670.76 um = 4.461 mm2, 1.598:1 | `route-1` | met |
| Scan chains | at most 256 flops, every chain shifts | longest 225; all 76 chains shift | `measure-1`, `scan-shift-1` | met |
| Quadrant cells | about 12,000 | 7,264 synthesized, 10,493 placed and routed | `synth-2`, `route-1` | below the estimate |
| Top own cells | about 10,000 | 10,053 synthesized, 17,862 placed and routed | `synth-2`, `route-1` | met |
| Placed cells in all | about 58,000 | 59,834 (1,449 of them antenna diodes) | `route-1` | met |
| Kit-update ECO | | not done | | open |

Open items, with their reasons, stand in `signoff/pending`:

- The sign-off command's placement check stops with an internal range error on
  the top, whose rows the quadrants interrupt. It passes on a copy with rows
  added across the channel. This item is listed as a tool issue, and the
  router's own legality check on the signed-off DEF stands in
  (`make legal-spike_router`).
- The quadrant is below its planned size at every accepted slot count (8 to
  32); the slot count is 32, the nearest.
- The locked planned sizes are twice the specification's.
- The extraction has one RC model. The flow's reports and the flat timing read
  nominal wires at both corners, and only the sign-off command scales them.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | the specification (`plan.rst`), interface, microarchitecture, integration notes, design review, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and unit testbenches |
| `model/` | the Python reference model |
| `models/` | Murphi models of the tick barrier and of the store pipeline |
| `constraints/` | SDC of both levels, for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts of both levels |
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
| `make ci` | the test command: bench, coverage, mutants, unit benches, four-state reset checks, both levels placed and routed to GDS with their floorplan, legality, scan-shift, measurement and flat-timing checks and each check's bad case, equivalence of the placed quadrant, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make quadrant-place`, `make spike_router-place` | floorplan and placement |
| `make quadrant-final`, `make spike_router-final` | clock tree, routing, fill and GDS (`build/LEVEL/final.def`, `final.gds`) |
| `make quadrant-views` | the quadrant's LEF and Liberty views for the top |
| `make signoff` | both levels to GDS, the whole sign-off of each in both modes, quadrant first, and the own layout checks |
| `make model` | both Murphi models (outside CI) |
| `make unit` | the unit testbenches |

`build/` is the only output folder; every result is rebuilt from the committed
files.

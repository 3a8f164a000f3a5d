# megrim-sr spike router

The spike router of a 16-core edge neuromorphic processor, in IHP SG13G2 at
115 MHz. It takes 16-bit spikes from sixteen neuron cores, looks up each source
neuron's fan-out in SEC-DED protected tables, keeps every synaptic event in a
delay-slot store until its tick, and delivers the events of each tick to their
cores behind a tick barrier. It is built as four hardened quadrant partitions
(`quadrant`) around a top spine (`spike_router`) with the lookup tables, the
distributor, a register port and a DMA pass-through. After sign-off a kit
update banned some cells and raised the wire capacitance, and both levels were
brought onto the updated kit by a scripted ECO.

![Top level after the kit-update ECO](runs/spike_router_eco_routed.png)

The routed top after the ECO (run `eco-1`): the four quadrants, north pair
mirrored, and the spine with the row of table SRAMs along its north edge and
all of its logic in the band below.

## Status

**Release 1.0** is the design and scripts of commit `cde4951`. `make signoff`
rebuilt both levels from a clean checkout of that commit, applied the kit
update, ran the ECO, and signed off both levels before and after it in both
modes (run `signoff-2`, 86 minutes). The commits after it hold its records and
documents, one Makefile change that makes `make layouts` also write the
placed DEFs (see below), and one testbench change (commit `ff74002`): the
`reset_reg` run gained a phase with `clk` at 200 ns that catches the last
mutant survivor of the second draw at the top. That bench passes the sign-off's
bench, coverage and netlist-simulation items of all four configurations on the
layouts of `signoff-2`, and the top's mutant items of both draws (`mutants-3`);
the quadrant's mutant items were not run again with it.

- **The quadrant is signed off (SIGNOFF PASS) before and after the ECO.**
- **The top is not signed off.** Before and after the ECO every item passes
  (28 and 29, DRC, LVS and the ECO's frozen item among them) except placement,
  which is open on a fault of the sign-off command's legality reader. A small
  case outside the design reproduces it (`tests/cases/placement_rows/`, run
  `placement-reader-1`), and the router's own legality check of the top's DEF
  stands in (`make legal-spike_router`, 59,851 instances legal).

Every figure below is from run `signoff-2` unless another run is named. The
sign-off figures are in `runs/signoff.csv`, and each run has a record in
`runs/`. The RTL is frozen at commit `f10948a`.

| Target (the specification's) | Limit | Before the ECO | After the ECO | Run |
| --- | --- | --- | --- | --- |
| Sustained rate, `bench_events_per_cycle` | at least 2.0 | 2.0000 | 2.0000 (netlist simulations) | bench `workload` |
| Tick barrier, last flag to `core_tick` | at most 6 cycles | 6 | 6 (netlist simulations) | bench assertion, every run |
| `clk` setup, slow corner, sign-off | met | quadrant +1.460 ns, top +1.266 ns | quadrant +1.347 ns, top +0.880 ns | `signoff-2` |
| Hold, fast corner, sign-off | met | quadrant +0.054 ns, top +0.058 ns | quadrant +0.054 ns, top +0.026 ns | `signoff-2` |
| Flat timing across the hierarchy (both modes, both corners) | met | 79 of 79; clk setup +1.254 ns, hold +0.029 ns | 79 of 79; clk setup +0.877 ns, hold +0.136 ns | `signoff-2`, `rc-corners-1` |
| `dma_clk`, `reg_clk` | met | met in both modes at both corners | met | `signoff-2` |
| Hold buffers, share of cell area | under 8% | quadrant 0.76%, top 3.63% | quadrant 1.61%, top 5.02%, no delay cell | `signoff-2`, `hold-1` |
| Static IR drop per level | 1.5% each | quadrant 0.015%, top 0.142% | quadrant 0.0135%, top 0.150% | sign-off `ir` |
| Banned cells of the kit update | none | (2,689 and 2,948 `sdfrbpq_1`, 1,511 and 1,715 `a22oi_1`) | none in either netlist or database | `make eco-check` |
| Outline, macros and pins after the ECO | unchanged | | unchanged (frozen item, macro check) | `signoff-2` |
| Outline | at most 753,500 and 4,461,000 um2 | quadrant 1,320.00 x 570.78 um, die 2,669.76 x 1,670.76 um = 4.461 mm2, 1.598:1 | unchanged | sign-off `goals` |
| Utilization at the floorplan | 53% quadrant, 52% top | 53.07%, 52.05% | unchanged | `signoff-2` |
| Scan chains | at most 256 flops, every chain shifts in order | longest 225; every flop of all 76 chains at its listed place | the same | `scan-shift-2`, `signoff-2` |
| Antenna ratios across the quadrants' edges | no violation | none at either level | none | `antenna-1`, `signoff-2` |
| Bench coverage, lines and branches | 90% | top 99.8% and 99.8%, quadrant 100% and 100% | the same RTL | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | default draw: top 100%, 100%, quadrant 96.7%, 95%; second draw: top 100%, 95%, quadrant 96.7%, 95% | the same RTL | sign-off `mutants`, `mutants-3` |
| Quadrant cells | planned 7,300 synthesized | 7,264 synthesized, 10,493 placed | 12,329 placed | `synth-2`, `signoff-2` |
| Top own cells | about 10,000 | 10,053 synthesized, 17,442 placed | 19,987 placed | `synth-2`, `signoff-2` |
| Placed cells in all | about 58,000 | 59,414 | 69,303 | `signoff-2` |

The kit update and the ECO are described in the Kit-update ECO chapter of
`doc/`, and chip integration's notes and the hand-off views (`make handoff`) in
its Integration chapter.

## Open items and weaknesses

Open items stand in `signoff/pending` with their reasons:

- The top's placement item, before and after the ECO: the sign-off reader turns
  a y coordinate into a row number as if the rows were unbroken, and misreads
  the top's placement regions above the band that the south quadrants leave
  without rows. The design needs no rows there (`placement-reader-1`), so the
  item stays a tool row with the router's legality check standing in.

Known weaknesses, each in its record:

- `floorplan-check-bad` could not run in `signoff-2`, since `make layouts` did
  not then write the placed DEFs; it passed when run in the same clone after
  them, and `make layouts` now writes them (commit `0662765`).
- Every mutant survivor of both draws has a test or a proof (`mutants-3`), but
  two still count as survivors in the sign-off's figures: the top's 101 is
  caught only by the quadrant testbench, which the top's sign-off does not run,
  and the quadrant's four pool-bank survivors are proved by k-induction with
  SymbiYosys, since the equivalence checker refused the mutated RTL.
- The hold buffers at the top's ports and quadrant inputs are partly a pad for
  the global-route estimate, not a need of the design (`hold-1`); they were not
  removed.
- The ECO's repair reads the platform's Liberty (revision 0.1.3), while the
  sign-off reads the kit's (0.1.4); the ECO keeps a hold margin of 0.1 ns for
  that reason (`eco-1`). The update's TopMetal factor reaches the extraction
  rules but not the router's estimates, which carry no TopMetal signal wire.
- 62 of the top's edge diodes sit on tie nets that reach no quadrant pin
  (`antenna-1`).
- The sign-off's lock item is not applicable in a clone without the locked
  limits beside it; `signoff lock` passes in the working copy.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | the specification (Plan chapter), interface, microarchitecture, integration notes, kit-update ECO, design review, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level and quadrant testbenches and unit testbenches |
| `model/` | the Python reference model |
| `models/` | Murphi models of the tick barrier and of the store pipeline |
| `constraints/` | SDC of both levels, for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts of both levels |
| `eco/` | the kit-update script and its generated lists, the ECO rounds and the ECO's checks |
| `scripts/` | the project's own checks, the hand-off views and the CI sequence |
| `signoff/` | sign-off configurations before and after the ECO, locked limits and the pending list |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/` | bad inputs of the own checks, the placement row case and the mutant proofs |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Rumur, KLayout, SymbiYosys and OpenROAD, the team's
tools listed in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage, mutants, unit benches, four-state reset checks, both levels placed and routed to GDS with their floorplan, legality, scan-shift, measurement and flat-timing checks, the kit update, the ECO and its checks, each check's bad case, equivalence of the placed quadrant, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make quadrant-place`, `make spike_router-place` | floorplan and placement |
| `make quadrant-final`, `make spike_router-final` | clock tree, routing, fill and GDS (`build/LEVEL/final.def`, `final.gds`) |
| `make kit-update`, `make eco` | the updated kit in `build/kit/`, and the ECO of both levels (`build/eco/LEVEL/`) |
| `make handoff` | the hand-off views before and after the ECO, with their manifest |
| `make signoff` | every level to GDS before and after the ECO, the whole sign-off of the four configurations, the own checks and their bad cases |
| `make model` | both Murphi models (outside CI) |
| `make unit` | the unit testbenches |

`build/` is the only output folder; every result is rebuilt from the committed
files.

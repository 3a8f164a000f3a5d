# megrim-sr spike router

The spike router of a 16-core edge neuromorphic processor, in IHP SG13G2 at
115 MHz. It takes 16-bit spikes from sixteen neuron cores, looks up each source
neuron's fan-out in SEC-DED protected tables, keeps every synaptic event in a
delay-slot store until its tick, and delivers the events of each tick to their
cores behind a tick barrier. It is built as four hardened quadrant partitions
(`quadrant`) around a top spine (`spike_router`) with the lookup tables, the
distributor, a register port and a DMA pass-through. Both levels are laid out
on the updated kit (the kit update banned some cells and raised the wire
capacitance), with spare-cell groups and decap in their base.

![Top level of release 1.1](runs/spike_router_release_1_1.png)

The routed top of release 1.1 (run `signoff-4`): the four quadrants, north
pair mirrored, the spine with the row of table SRAMs along its north edge and
all of its logic, spares and decap in the band below. Release 1.3 keeps this
outline, these pins and macro places.

## Status

**Release 1.2.2** (commit `b76669a`, run `signoff-7`) is the last signed-off
release: the quadrant is signed off (SIGNOFF PASS) before and after the
kit-update ECO, and the top and the fixed top pass every item but placement,
which is open on a fault of the sign-off command's legality reader. Releases
1.0 to 1.2.2 and their ECO are rebuilt from their commits (`7d6f727` for 1.0,
`07b850a` for 1.1, `01f0e74` for 1.2, `008e5e3` for 1.2.1, `b76669a` for
1.2.2), as the Kit-update ECO chapter of `doc/` says.

**Release 1.3 is in progress and not released.** Its goal is idle power
recovered by clock gating, on a base laid out on the updated kit directly
(targets in the Plan chapter, section Power targets). The figures below come
from the commits and runs named with them, not from a clean sign-off run.

What is done at HEAD:

- The base: release 1.1's fix is in `rtl/` (`ID` reads 0x5352_0002), the
  testbench is the locked one of the fixed top, and the sign-off
  configurations are `quadrant` and `spike_router`, reading the updated kit's
  Liberty and extraction rules at every corner. Synthesis excludes the banned
  cells, and every flow stage reads the updated kit through a run-time copy
  of the flow's platform (`make kit-update`). The ECO rounds, the metal-only
  fix and their configurations and checks left `make signoff`, CI and main.
- The direct base (commit `30ae423`, record `gating-1`): both levels route
  with no violation and meet timing at every corner; the spare flops sit on a
  gated branch of their own. `make power` on it (record `power-2`, its
  layouts at commit `298bfff`) gives 38.84 mW at idle against release 1.2's
  41.79 mW, and 82.92 against 85.87 mW at full rate; 0.91 mW of the saving is
  the spare flops' gate and about 2.05 mW the new clock trees.
- The clock-gated RTL of both levels (Microarchitecture chapter, section
  Quadrant clock gates, and the commits' messages for the top): 2,693 of the
  quadrant's 2,694 registers and 2,934 of the top's 2,992 behind a gate, with
  branch gates on each unit's clock. The locked testbench and the unit
  benches pass on it, and the DMA pass-through's unit bench drives quiet
  spells, single-bit changes and resets with the bus parked, failing on nine
  bad copies (`make unit-dma-bad`). `make gating-proofs` proves ten gated
  units equal to release 1.2.2's RTL (`tests/gating/reference/`), and its bad
  copies (a gate opening one cycle late, one closing one cycle early) fail.
- On the gated layouts (record `gating-1`, partial sign-off runs): the
  quadrant's workload power falls from 9.38 to 3.14 mW and its cell area from
  268,983 to 262,990 um2, with every item that was run passing; the top's own
  cells fall from 26.27 to 14.16 mW and 333,300 to 327,930 um2.
- `make power` on the gated layouts (record `power-3`, working copy at
  `7206ae3`) passes every target: idle 2.54 mW, the sparse points 2.57 and
  2.86 mW, DMA alone 10.83 mW and full rate 58.37 mW, with 98.1% of the top's
  and 99.9% of the quadrant's register clock pins behind a gate. Every
  ungated register is listed by name with its reason, and `make power-bad`
  fails as expected on a register taken from behind its gate. Both now run in
  `make signoff`.

What is open in release 1.3 (none of it is signed off):

- The top fails four sign-off items on the gated design (`gating-1`): hold
  into a table SRAM by 26 ps at the fast corner, the netlist simulations from
  random starts (the quadrant's RTL keeps random values behind closed gates
  when its reset arrives without a falling edge), the RTL check on a memory
  that the gated RTL infers, and a crossing on a scan chain's end, mended
  since in the flow (`c57af37`) and not yet run again.
- `make gating-proofs` fails: the row sequencer's gated output register holds
  `row_index` and `row_parity` while `row_valid` is low where the ungated one
  loads, a real difference at the unit's outputs (masked at the block's
  ports), and the source and fan-out lookups' proofs are undecided. Release
  1.2's mutant proofs and unit properties now model each gate as its latch
  with both clock edges, or move gated registers onto the clock with their
  gates' enables and fail if any other clock or latch is left (commit
  `679d7df`). The slot store's five properties, its two gap-free copies, the
  credits, both distributor parity proofs, the ingress and barrier
  properties prove again (the store's with a 300 s wall in that run); the
  pool bank's mutants and contract, the slot store's and ingress's gate
  proofs and the table-port bad case wait on copy scripts whose edits no
  longer match the gated text, the tick count and both decode proofs fail at
  the first step, the table reads, row sequencer and marker parity are
  undecided, and the register port's three proofs fail; no bad case of these
  targets has been run on the new harnesses. `make mutant-proofs`, `make
  unit-properties-tick` and `make unit-properties-store` therefore fail.
- The quadrant's floorplan utilization is 54.2% on the updated kit in the
  frozen outline, against 53.07% before the kit update: the floorplan check
  and `make measure` hold the frozen outline and report both figures.
- `make power` compares the whole workload run with `runs/signoff.csv`,
  which still holds release 1.1's figures, so both comparisons are listed
  misses until the gated sign-off is recorded (26.79 mW against 26.72 mW and
  3.11 against 3.14 mW from `gating-1`'s figures). Its model check at the low
  sparse point stays a listed miss (27%, bound 20%).
- Two checks of `make ci` fail on the gated design and stay in as misses:
  `xcheck-netlist`, the four-state simulation of the top's netlist, whose
  outputs stay unknown (the clock gates' latches start unknown and the
  registers behind them see no edge while the reset is held), and
  `layout-equivalence-bad`, whose changed gate (now found in a register's
  fan-in) is found different, but at an output one stage later, not at the
  point that the bad case names. The spare check's new clock-branch item has
  not yet been seen to fail on a bad input.
- The release's mutant draw of seeds 33 to 40, the records `power-3` on the
  release layouts and its sign-off run, and the Power and Integration chapters' figures for 1.3
  are not done.

The only open row of `tb/pending` is the top's placement item, a tool row:
the sign-off reader's legality check misreads the top's placement regions
above the band without rows (`placement-reader-1`), tried again with sign-off
version 1.6d on the direct base with the same range error; the router's
legality check stands in (`make legal-spike_router`).

## Open items and weaknesses

Known weaknesses carried from release 1.2.2, each in its record:

- At the top, the port strips' cells have only the strip groups' nine spare
  kinds within 150 um (`layout-3`).
- Mutant survivors answered by properties of their units are proved, not
  caught, and those properties now wait on harnesses that model the gates.
  The judged draw's 37 survivors (seeds 25 to 32, `mutants-7`) are open.
- The slot store's gap between two events for one core halves a
  single-core walk and is not needed (design review R122-2); the RTL keeps it.
- Proofs that rest on facts read from the RTL (Project checks chapter).
- The ingress turn bound of 12 spikes in the testbench is an estimate.
- Verilator and the simulator evaluate two random draws in one expression in
  opposite orders (design review R12-9).
- The top's `rtl` item rested 62 of 10,835 compare points on random cycles in
  release 1.2.2; `make layout-equivalence` proves the routed netlists.
- Found in release 1.3's work and not yet answered: the gating proofs start
  both copies from equal power-on values and hold `scan_en` low; the DMA
  unit bench cannot see a gate that never closes (a power matter); nothing
  now fails on a banned cell in a netlist beyond the hand-off's count.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | the specification (Plan chapter), interface, microarchitecture, integration notes, the kit update and the history of its ECO, power, design review, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level, quadrant and power testbenches, unit testbenches, and the open items (`tb/pending`) |
| `model/` | the Python reference model |
| `models/` | Murphi models of the tick barrier and of the store pipeline |
| `constraints/` | SDC of both levels, for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan, spares, decap, placement, clock tree, routing and view scripts of both levels |
| `kit/` | the kit-update script and its generated lists of banned cells and replacements |
| `scripts/` | the project's own checks, the power analysis, the hand-off views and the CI sequence |
| `signoff/` | the sign-off configurations of both levels and the locked limits |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/` | bad inputs of the own checks, the gating proofs with their reference RTL, the mutant proofs and cases |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Rumur, KLayout, SymbiYosys and OpenROAD (ngspice for
`make decap-values`), the team's tools listed in `tools/README.rst`, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage, mutants, unit benches, the DMA bench's bad copies, four-state reset checks, both levels placed and routed to GDS with their floorplan, legality, scan-shift, measurement, spare and flat-timing checks, the kit check, the equivalence of the routed netlists, each check's bad case, early sign-off of both levels |
| `make kit-update` | the updated kit and the flow's run-time platform in `build/kit/` |
| `make synth` | synthesis of both levels on the updated kit |
| `make quadrant-place`, `make spike_router-place` | floorplan, placement and spares |
| `make quadrant-final`, `make spike_router-final` | clock tree, decap, routing, fill and GDS (`build/LEVEL/final.def`, `final.gds`) |
| `make layouts` | both levels to GDS, the quadrant's views and the hand-off views |
| `make signoff` | the layouts, the whole sign-off of both configurations, the own checks and their bad cases |
| `make handoff` | the hand-off views with their manifest, pins checked against release 1.2's |
| `make measure` | utilization, hold buffers, chains and clock arrival of both levels |
| `make layout-equivalence` | both routed netlists against the RTL (`-bad` for its bad cases) |
| `make gating-proofs` | each gated unit against release 1.2.2's RTL (`make gating-proofs-bad` for the late and early gates) |
| `make mutant-proofs`, `make unit-properties-tick`, `make unit-properties-store` | the proofs and unit properties that answer mutant survivors (`-bad` for their bad copies) |
| `make power` | the power at each operating point against release 1.3's targets, clock-gating coverage and each gate's open share (in `make signoff`, outside CI) |
| `make power-bad` | the power analysis's bad cases |
| `make power-record` | record `power-3` from the last `make power` |
| `make unit`, `make unit-dma-bad` | the unit testbenches, and the DMA bench on bad copies of the gated pass-through |
| `make model` | both Murphi models (outside CI) |

`python3 scripts/clock_compare.py --measure build/measure --reference
tests/cases/clock/release-1.2.txt` gives each level's clock insertion delay
and skew from `make measure` against release 1.2.2's.

`build/` is the only output folder; every result is rebuilt from the committed
files.

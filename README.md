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

![Top level of release 1.4](runs/spike_router_release_1_4.png)

The routed top of releases 1.4 and 1.4.1 (run `signoff-9`): the four quadrants, north
pair mirrored, the spine with the row of table SRAMs along its north edge and
all of its logic, spares and decap in the band below, in release 1.1's
outline with its pins and macro places.

## Status

**Release 1.4.1** (commit `a23fd93`, run `signoff-11`) changes neither RTL
nor layout. It corrects the Interface chapter on `reg_rdata` at a
register-port reset and states the register port's clock limits around a
reset: the longest `reg_clk` period against `clk` (section Register port)
and how long a register-port reset must be in effect (section Resets),
with unit bench sweeps at those limits and a bad input that must fail them
(design review R141-1 to R141-3, record `register-port-2`). The slot store's
egress push-gap bad copies are searched by bounded model checking (R141-4),
after one of them was undecided within its wall time in run `signoff-10`
of `f85f330`. The quadrant is signed off (SIGNOFF PASS). The top passes every item but placement, which
stays open on a fault of the sign-off command's legality reader (tool row
below), so its verdict is SIGNOFF OPEN. `make signoff SIGNOFF_ARGS=--record`
ran from a clean checkout of `a23fd93` with an empty build folder (record
`signoff-11`) and wrote the same `runs/signoff.csv` as release 1.4's run.
Every own check passed, the listed misses below aside, every bad case
failed as expected, and the run ended with exit status 0. CI (35 steps)
passed at `a23fd93` in a clean clone with an empty HOME.

Release 1.4 (commit `a1614e8`, run `signoff-9`) repaired the register
port's behaviour around a core reset (design review R14-1 to R14-3, record
`register-port-1`) and corrected statements of the Interface, Integration
and Plan chapters (R14-4); its top was laid out again from synthesis on.
Releases 1.0 to 1.4 are rebuilt from their commits (`7d6f727` for 1.0,
`07b850a` for 1.1, `01f0e74` for 1.2, `008e5e3` for 1.2.1, `b76669a` for
1.2.2, `b039962` for 1.3, `a1614e8` for 1.4); the ECO of releases 1.0 to
1.2.2 runs at `b76669a`, and its scripts and patches stay in `eco/`, as the
Kit-update ECO chapter of `doc/` says.

### Targets of releases 1.4 and 1.4.1

Every figure of the release 1.4 column is from run `signoff-9` at commit
`a1614e8` (`runs/signoff.csv`, and the `make power` and `make measure` of
the same run), at the typical corner unless a corner is named. Release
1.4.1's run `signoff-11` at commit `a23fd93` gave the same figures
(record `signoff-11`). Release 1.3's
figures are those of records `signoff-8` and `power-3`, on release 1.3's
layouts, whose quadrant equals release 1.4's.

| Figure | Target | Release 1.3 | Release 1.4 |
| --- | --- | --- | --- |
| Idle power, whole block, 1 ms tick | at most 12 mW | 2.12 mW | 2.43 mW |
| Sparse points, 32 and 320 entries per tick per quadrant | at most 12 mW each | 2.14, 2.43 mW | 2.46, 2.75 mW |
| DMA bus alone | at most 21 mW | 10.53 mW | 10.64 mW |
| Full-rate window | no higher than release 1.2's 85.87 mW | 58.10 mW | 58.41 mW |
| Sign-off `power_mw` on the workload, top with its quadrants; quadrant | no higher than release 1.2's 64.04; 9.38 mW | 26.85; 3.10 mW | 27.06; 3.10 mW |
| Register clock pins behind a clock gate, top; quadrant | at least 95% | 98.1%; 99.9% | 98.0%; 99.9% |
| Cell area, fill and decap left out, quadrant; top | no larger than release 1.2's 268,983; 343,221 um2 | 263,886; 329,624 um2 | 263,886; 335,450 um2 |
| Banned cells of the kit update, both levels | 0 | 0 | 0 |
| Setup slack, slow corner, quadrant; top | at least 0 | +0.733; +0.830 ns | +0.733; +0.724 ns |
| Hold slack, fast corner, quadrant; top | at least 0 | +0.089; +0.051 ns | +0.089; +0.059 ns |
| Hold buffers, share of cell area, quadrant; top | under 8% | 1.58%; 6.71% | 1.58%; 7.22% |
| Spare area, share of cell area, quadrant; top | at most 3% | 2.46%; 2.98% | 2.46%; 2.92% |
| Floorplan utilization, quadrant; top | 53% and 52%, +/- 1 point, or the frozen outline | 54.27% (frozen outline); 51.61% | 54.27% (frozen outline); 51.62% |
| Outline, macro places and every pin as in release 1.2's hand-off views | equal | equal (1,181 top and 243 quadrant pins) | equal (1,181 top and 243 quadrant pins) |
| Events per cycle on the workload | 2.0 | 2.0 | 2.0 |

Every other item of the sign-off passes at both levels on the updated kit's
Liberty and extraction rules at every corner, with OCV and uncertainty:
port budgets, the tick barrier's 6 cycles, clock-domain crossings with the
new acknowledge synchronizer, static IR drop within each level's share, DRC,
LVS, antennas, the netlist simulations from random starts, the default
mutant draw, coverage and the RTL and equivalence proofs.

The top's cell area grows by 5,826 um2 (1.8%) over release 1.3 and its hold
buffers from 6.71% to 7.22% of the cell area, while synthesis gives 8 cells
fewer (7,876), so the growth comes from the new layout run's repairs. Its
setup slack falls from +0.830 to +0.724 ns on the new placement. The idle
power rises by 0.31 mW, 0.29 mW of it in the top's clock tree, which the new
run built with 75 more clock buffers and 57 more clock inverters (record
`signoff-9`).

The quadrant's floorplan utilization lies outside the band: the updated
kit's drive-2 flops and the AOI22 functions rebuilt from other cells add
about two points, and the gating's removal of the hold multiplexers gives
back less than one (Plan chapter, section Power targets). The outline stays
as the kit update's acceptance keeps it, and the floorplan check and
`make measure` hold the frozen outline and report both figures (54.27% on the
updated kit, 738,043 um2 of core as frozen).

### What release 1.4.1 did

- The Interface chapter says that any access cut by a register-port reset
  at the edge of its acknowledge loads `reg_rdata` (0 for a write), not a
  read alone (R141-1).
- It gives the longest `reg_clk` period as a number of `clk` periods, the
  bound that the 12-cycle restart after a core reset covers (R141-2); the
  unit bench's core-reset sweep also runs at that period.
- It states that a register-port reset must be in effect for longer than
  four `clk` periods: after a shorter one, a request raised at once can be
  acknowledged with the result of the access that the reset cut and not be
  carried out (R141-3). One `reg_clk` cycle is enough at the nominal
  clocks. The unit bench cuts a source write by such a reset and raises a
  new one at once, and `make unit-port-bad` runs it with a reset too short
  for a 20 ns `clk`, which must fail.
- The slot store's four egress push-gap bad copies are searched by bounded
  model checking to 40 steps, which fails each in seconds (R141-4).
- Seeds 41 to 48 were drawn at the top on release 1.4's RTL (record
  `mutants-11`).

### What release 1.4 did

- The register port's `clk` side starts an access only while a synchronized
  copy of `reg_ack` reads low, so a request that the host still holds after
  a core reset is not carried out again once acknowledged, and after a core
  reset it waits 12 cycles rather than 7, so that an acknowledge raised by a
  done level from before the reset has crossed before it starts
  (Microarchitecture chapter, section Resets and clocks). The gating proofs'
  reference port takes the same change, and the acknowledge crossing is
  listed for sign-off.
- The register port's unit bench sweeps a core reset over the `clk` cycles
  around an acknowledge at `clk` periods of 8.696, 80 and 100 ns, and fails
  on any table request that starts while `reg_ack` is high; on release 1.3's
  port it gives 928 errors, and `make unit-port-bad` runs it on a copy
  without the acknowledge gating and on one with the 7-cycle restart (in CI
  and in `make signoff`).
- The Interface chapter gives the edges of `reg_ack` as built, the result of
  an access finished before a core reset, `reg_rdata` at a register-port
  reset, the ingress turn rule across a tick advance, the throughput with
  random target quadrants, `PERF_SNAPSHOT` reads and writes to read-only
  registers; the Integration notes what a stalled event port holds back; the
  Plan chapter the slot store's drain rate and the top's Metal5 grid.
- The slot store's `prefer_b_low` bad copy is searched by bounded model
  checking (R14-5), which settles it in seconds.

### What release 1.3 did

Release 1.3 (commit `b039962`, run `signoff-8`) recovered the idle power by
clock gating, on a base laid out on the updated kit from synthesis on.

- The base: release 1.1's fix is in `rtl/` (`ID` reads 0x5352_0002), the
  testbench is the locked one of the fixed top, and the sign-off
  configurations are `quadrant` and `spike_router`, reading the updated kit
  at every corner. Synthesis excludes the banned cells, and every flow stage
  reads the updated kit through a run-time copy of the flow's platform
  (`make kit-update`). The ECO rounds, the metal-only fix, their
  configurations and checks left `make signoff` and CI; their scripts and
  patches stay in `eco/` as at `b76669a`.
- The direct base, laid out before any RTL change (records `gating-1` and
  `power-2`), recovered 2.95 mW of idle power (41.79 to 38.84 mW), of it
  0.91 mW by the spare flops' gated branch and about 2.05 mW by the new
  clock trees.
- Clock gating in the RTL (Plan chapter, sections Idle budget by gate level
  and Clock-gating structure; Microarchitecture chapter, sections Quadrant
  clock gates and Top clock gates): 2,693 of the quadrant's 2,694 registers
  and 2,934 of the top's 2,992 behind a gate, with a branch gate on each
  unit's clock opened by registered look-ahead, SRAM clocks gated with their
  accesses, the DMA pass-through gated on a quiet bus, and the gates open
  while their domain's reset is asserted where every register behind them is
  reset or loaded in every cycle before the gates.
- Each gated unit is proved equal to release 1.2.2's RTL with each gate
  modelled as a latch (`make gating-proofs`, 13 units), and 28 bad copies, a
  gate opening one cycle late or closing one cycle early, fail
  (`make gating-proofs-bad`). The DMA pass-through's unit bench drives quiet
  spells, single-bit changes, bursts and resets with the bus parked, and
  fails on nine bad copies (`make unit-dma-bad`).
- Hold is repaired after routing in rounds on a fresh extraction whose via
  resistance is the kit's (record `hold-2`), which closed a 26 ps miss into a
  table SRAM that the flow had not seen.
- `make power` runs in `make signoff` with its bad cases and meets every
  target (record `power-3`).

### Open

The only open row of `tb/pending` is the top's placement item, a tool row:
the sign-off reader's legality check misreads the top's placement regions
above the band without rows (`placement-reader-1`); it was tried again with
sign-off version 1.6d on release 1.4's layouts and stops with the same range
error. The router's legality check stands in (`make legal-spike_router`).

Not done in this release:

- Seeds 33 to 40 were drawn once at both levels on release 1.3's RTL (record
  `mutants-10`): every draw passes both bars (pooled 94.2% and 96.2% at the
  quadrant, 93.8% and 93.1% at the top), and their 46 survivors are open,
  17 of them in the new enable logic, which no proof or unit property yet
  answers. Seeds 41 to 48 were drawn at the top on release 1.4's RTL
  (record `mutants-11`): every draw passes both bars (pooled 95.4% and
  92.5%), and their 23 survivors are open, four of them in the register
  port.
- Five proofs that answered mutant survivors of release 1.2 fail or are
  undecided on the clock-gated RTL and are listed misses of
  `make mutant-proof-misses` (Project checks chapter, Proofs of mutant
  survivors): the pool bank's `pop_read_1_reset` (its `idle` output differs
  after a reset), the ingress arbiter's inverted entry gate and the register
  port's inverted `fanout_write` (real differences at the gated units'
  outputs, left to the testbench), the register port's `fanout_req` without
  reset and the row sequencer's unit property (undecided within 600 s). Their
  survivors are open again.
- The top's idle power rose by 0.31 mW over release 1.3, 0.29 mW of it in
  its clock tree, which the new layout run built with 75 more clock buffers
  and 57 more clock inverters for three more registers (record `signoff-9`).
  The tree builder's choices were not analysed further; every power target
  still holds with a wide margin.
- `make power`'s model check at the low sparse point stays a listed miss
  (27%, bound 20%): the registers' clock-pin power, taken as constant, moves
  between windows by more than sparse traffic draws.

## Open items and weaknesses

Known weaknesses, each in its record:

- At the top, the port strips' cells have only the strip groups' nine spare
  kinds within 150 um (`layout-3`).
- The judged draw's 37 survivors (seeds 25 to 32, `mutants-7`) are open.
- The slot store's gap between two events for one core is not needed
  (design review R122-2) and the RTL keeps it: each two successive events of a
  walk for one core cost a cycle, so a single-core walk runs at half rate and
  walks over two or four cores lose part of theirs.
- Proofs that rest on facts read from the RTL (Project checks chapter),
  among them the lookups' read captures at reset release and the fan-out
  lookup's use of the row sequencer's payload only with an accepted row.
- The ingress turn bound of 12 spikes in the testbench is an estimate.
- Verilator and the simulator evaluate two random draws in one expression in
  opposite orders (design review R12-9).
- The top's `rtl` item rests 77 of 10,868 compare points on random cycles;
  `make layout-equivalence` proves both routed netlists.
- The gating proofs start both copies from equal power-on values and hold
  `scan_en` low; the netlist simulations from random starts and the
  scan-shift check cover those cases. The DMA unit bench cannot see a gate
  that never closes (a power matter, which `make power` shows).
- The top's hold slack at the fast corner is +0.059 ns, repaired to 0.05 ns
  on the routed wires to keep the hold buffers under their share (7.22%,
  limit 8%).
- The DMA pass-through draws 0.38 mW at idle against the 0.2 mW line of the
  idle budget (run `signoff-9`), inside the block's target.
- The register port's restart after a core reset is counted in `clk`
  cycles, so the `reg_clk` period may be at most the number of `clk` periods
  that the Interface chapter gives in its section Register port (the
  specified 25 MHz is inside it); the unit bench's reset sweep counts its
  coverage by offset only, and its 7-cycle bad copy fails in 9 to 14 of 414
  trials (`register-port-1`).
- A register-port reset must be in effect for longer than four `clk`
  periods (Interface chapter, section Resets): after a shorter one, a
  request raised at once can be acknowledged with the result of the access
  that the reset cut and not be carried out. One `reg_clk` cycle is enough
  at the nominal clocks; a slower `clk` asks for a longer reset. A handshake
  that needs no such length is not designed (`register-port-2`).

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
| `eco/` | the kit-update ECO rounds and the top's metal-only fix of releases 1.0 to 1.2.2, as at commit `b76669a`, where they run; neither the build nor CI reads them |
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
| `make ci` | the test command: bench, coverage, mutants, unit benches, the DMA and register-port benches' bad copies, four-state reset checks, both levels placed and routed to GDS with their floorplan, legality, scan-shift, measurement, spare and flat-timing checks, the kit check, the equivalence of the routed netlists, each check's bad case, early sign-off of both levels |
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
| `make power` | the power at each operating point against the power targets, clock-gating coverage and each gate's open share (in `make signoff`, outside CI) |
| `make power-bad` | the power analysis's bad cases |
| `make power-record` | record `power-3` from the last `make power` |
| `make unit`, `make unit-dma-bad`, `make unit-port-bad` | the unit testbenches, and the DMA and register-port benches on bad copies of their units |
| `make model` | both Murphi models (outside CI) |

`python3 scripts/clock_compare.py --measure build/measure --reference
tests/cases/clock/release-1.2.txt` gives each level's clock insertion delay
and skew from `make measure` against release 1.2.2's.

`build/` is the only output folder; every result is rebuilt from the committed
files.

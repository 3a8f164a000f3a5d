# megrim-sr spike router

The spike router of a 16-core edge neuromorphic processor, in IHP SG13G2 at
115 MHz. It takes 16-bit spikes from sixteen neuron cores, looks up each source
neuron's fan-out in SEC-DED protected tables, keeps every synaptic event in a
delay-slot store until its tick, and delivers the events of each tick to their
cores behind a tick barrier. It is built as four hardened quadrant partitions
(`quadrant`) around a top spine (`spike_router`) with the lookup tables, the
distributor, a register port and a DMA pass-through. After sign-off a kit
update banned some cells and raised the wire capacitance, and both levels were
brought onto the updated kit by a scripted ECO. From release 1.1 both levels
carry spare-cell groups and decap in their base, and the top has a functional
change made in metal alone on its spares.

![Top level of release 1.1](runs/spike_router_release_1_1.png)

The routed top of release 1.1 before the ECO (run `signoff-4`): the four
quadrants, north pair mirrored, the spine with the row of table SRAMs along its
north edge and all of its logic, spares and decap in the band below.

## Status

**Release 1.2.2** is commit `b76669a`. It changes neither RTL nor layout:
every DEF of release 1.1 is rebuilt byte for byte (`make layouts-kept`). It
answers every survivor of seeds 9 to 24 that release 1.2.1 left open, with
properties of their units proved from the Microarchitecture chapter's rules
and a proof whose bad case now fails, replaces a testbench check that had
stopped catching two lookup registers without reset, writes down the rules
that the properties hold in the Microarchitecture chapter and corrects two of
its statements.
`make signoff SIGNOFF_ARGS=--record` ran from a clean checkout of `b76669a`
with an empty build folder (run `signoff-7`, 143 minutes, exit 0): it
laid both levels out, applied the kit update and the ECO, made the top's
metal-only fix, built the hand-off views, ran the whole sign-off of the five
configurations, the own checks and every bad case. Every sign-off figure
below is from run `signoff-7` unless another run is named, and
`runs/signoff.csv` is from it. The commits after `b76669a` hold only
documents and records.

```
SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF OPEN spike_router (not signed off): 29 passed; open: placement; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS quadrant_eco: 30 passed; not applicable: rebuilt, levels, faults, record
SIGNOFF OPEN spike_router_eco (not signed off): 30 passed; open: placement; not applicable: rebuilt, faults, record
SIGNOFF OPEN spike_router_fix (not signed off): 30 passed; open: placement; not applicable: rebuilt, faults, record
```

- **The quadrant is signed off (SIGNOFF PASS) before and after the ECO.**
- **The top is not signed off**, before or after the ECO, nor the fixed top:
  every item passes except placement, which is open on a fault of the
  sign-off command's legality reader (tool row in `signoff/pending`), tried
  again in this release with sign-off version 1.6d. The router's own
  legality check stands in and passes on all three layouts.
- **Every routed netlist that ships is proved equal to its RTL** by the
  equivalence checker (`make layout-equivalence`, in `make signoff`): the
  quadrant and the top before and after the ECO and the fixed top, with scan
  held in its functional state, the quadrant a black box at the top, every
  spare output shown to drive only spares and scan data pins and no decap or
  fill with a signal pin, and every x of the reference listed (19 places at
  the top, 102 in the quadrant) and shown unobservable by a second proof in
  which each is a free input. A copy of each netlist with one gate changed is
  found different at that gate's compare point (`make layout-equivalence-bad`).
  The sign-off's `rtl` item stays as it prints: the top rests 62 (base) and 75
  (after the ECO, fixed) of its 10,835 compare points on random cycles.
- **Mutants.** The default draw, which the sign-off judges, passes at every
  configuration. Seeds 9 to 24 were drawn again at both levels, once with
  release 1.2.1's testbench and once with this release's (`mutants-9`); every
  draw passed both bars. Every survivor of seeds 9 to 24 has an answer: of the
  97 survivors of the first draws, 52 are caught by the testbench, 29 are
  proved to change no output (each with a bad target that must fail) and 16
  are proved as properties of their units, not caught: the tick counter's
  bit 24 and 15 mutants that change only an order or a choice inside a unit
  (the uplink's order across a tick advance and its marker, empty row items,
  the slot index from reset, the slot store's bank choice, bank turns, walk
  start and the gap between two events for one core), each property failing
  on the survivor's edit (`make unit-properties-tick`, `make
  unit-properties-store`). The judged draw of seeds 25 to 32, made once
  with release 1.2's frozen testbench, passed both bars in all sixteen
  draws, and its 37 survivors are open work (`mutants-7`).
- The testbench's twelve runs take 22 to 26 s together at the fixed top and
  at the quadrant, one at a time after the run (`signoff-7`), against the
  ceiling of about 35 s (the sign-off allows 40); the `workload` run's
  stimulus is unchanged, and so are the power, IR and rate figures that come
  from it.
- The layouts are release 1.1's: all 31 DEFs of the build have the same
  SHA-256 as in release 1.1's run, so every layout, timing, power and IR
  figure below is unchanged, and `runs/signoff.csv` came out identical.
- Every own check of the run passed and every bad case failed its check as
  expected; CI (`make ci`, 43 steps) passes at the release commit in a clean clone
  with an empty HOME.

**Release 1.2.1** is commit `008e5e3`, signed off by run `signoff-6` with the
same five verdicts. Its `reset_core` check missed two lookup registers
without reset that release 1.2's had caught (`mutants-9`).

**Release 1.2** is commit `01f0e74`, signed off by run `signoff-5` with the
same five verdicts. Its testbench's turn check compared core 0 with every
waiting core (`mutants-8`).

**Release 1.1** is commit `07b850a`, signed off by run `signoff-4` with the
same five verdicts; its figures below stand unchanged in releases 1.2,
1.2.1 and 1.2.2, whose layouts are the same.

**Release 1.0** was signed off at commit `cde4951` (run `signoff-2`); its
testbench and Makefile changed in the commits after it. `7d6f727` is the
commit whose clean run reproduces release 1.0: `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of it, with the locked limits
beside it, gave the same four verdicts and a `runs/signoff.csv` identical to
the one committed there. To rebuild release 1.0, check out `7d6f727` and run
`make signoff`. From release 1.1 on, a release is the commit at which the
clean `make signoff` ran, and a later design or script change is a new
release.

### The base of release 1.1 and the fixed top

The base has the RTL, outline, pins, macro places and floorplan of release
1.0. It was laid out again with the spares and decap and carried through the
kit-update ECO as in release 1.0; it was not laid out on the updated kit
directly. The fixed top is the base after the ECO, changed in metal alone: a
fan-out row of delay 0 is delivered with delay 1, the register at 0x100A still
counts such rows, and `ID` reads 0x5352_0002 (Plan and Interface chapters of
`doc/`).

| Target (the specification's) | Limit | Quadrant, base | Top, base | Quadrant after ECO | Top after ECO | Fixed top | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `clk` setup, slow corner, func (ns) | met | +1.479 | +1.297 | +1.324 | +0.541 | +0.541 | sign-off `slack` |
| Hold, fast corner, func (ns) | met | +0.110 | +0.103 | +0.093 | +0.080 | +0.080 | sign-off `slack` |
| Setup, slow corner, shift (ns) | met | +41.54 | +29.82 | +41.39 | +29.59 | +29.59 | sign-off `slack` |
| Hold, fast corner, shift (ns) | met | +0.110 | +0.103 | +0.093 | +0.080 | +0.080 | sign-off `slack` |
| Sustained rate, `bench_events_per_cycle` | at least 2.0 | 2.0000 | 2.0000 | 2.0000 | 2.0000 | 2.0000 | sign-off `bench` |
| Static IR drop | 1.5% each | 0.0128% | 0.1465% | 0.0161% | 0.1577% | 0.1577% | sign-off `ir` |
| Power on the workload | recorded | 9.13 mW | 61.81 mW | 9.38 mW | 64.04 mW | 64.04 mW | sign-off `power` |
| Cell area (um2, fill and decap left out) | recorded | 252,857 | 324,177 | 268,983 | 343,221 | 343,221 | sign-off |
| Placed cells (fill and decap left out) | recorded | 11,119 | 18,492 | 12,666 | 20,354 | 20,354 | sign-off |
| Utilization at the floorplan | 53% quadrant, 52% top | 53.07% | 52.05% | 53.07% | 52.05% | 52.05% | `make measure` |
| Placed cells in all levels (four quadrants and the top) | about 58,000 |  | 62,968 |  | 71,018 | 71,018 | sign-off |
| Tick barrier, last flag to `core_tick` | at most 6 cycles | met | met | met | met | met | bench assertion, every run and netlist run |
| Scan chains | at most 256 flops, every chain shifts in order | longest 227 | longest 227 | longest 227 | longest 227 | the ECO's chains | `make scan-shift`, `make measure` |
| Antenna ratios across the quadrants' edges (stricter run) | no violation | none | none | none | none | not run | `make antenna-strict` |
| Bench coverage, lines / branches | 90% | 100.0% / 100.0% | 100.0% / 100.0% | 100.0% / 100.0% | 100.0% / 100.0% | 100.0% / 100.0% | sign-off `coverage` |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | 100.0% / 100.0% | 96.7% / 95.0% | 100.0% / 100.0% | 100.0% / 100.0% | sign-off `mutants` |
| DRC violations | none | 0 | 0 | 0 | 0 | 0 | sign-off `drc` |
| Frozen: cells added / removed / resized / moved, nets rerouted | fix: no cell changed | - | - | 1,547 / 0 / 4,214 / 2,662 / 9,292 | 1,857 / 0 / 4,719 / 3,032 / 12,039 | 0 / 0 / 0 / 0 / 14 | sign-off `frozen` |
| Verdict | SIGNOFF PASS | PASS | OPEN | PASS | OPEN | OPEN | sign-off |

Spares and decap of the base, from the DEFs that ship (`make measure`, `make
eco-measure` and `make spare-check` in run `signoff-4`; the rule for each is in
the Integration chapter):

| Figure | Limit | Quadrant | Top |
| --- | --- | --- | --- |
| Spare groups, cells | a group of each kind within about 150 um | 34 groups, 510 cells | 64 groups (20 in the port strips), 840 cells |
| Spare area, share of the cells (spare check) | at most 3% | 2.51%, after the ECO 2.36% | 2.94%, after the ECO 2.78% |
| Farthest logic cell from a spare of each kind | about 150 um | 137.3 um | 138.1 um; port-strip cells: 138.1 um for the strips' nine kinds, up to 943.3 um for the other six |
| Decap cells | | 7,030 | 8,390 |
| Decap capacitance, area, leakage (typical) | | 238.8 pF, 85,944 um2, 5.32 uW | 283.0 pF, 101,955 um2, 6.30 uW |
| Hold buffers over the design's cells | under 8% | 1.53%, after the ECO 1.50% | 3.84%, after the ECO 3.83% (the fix adds none) |
| Spare flops on the scan chains | all | every spare flop, 2,724 of 2,724 flops | 3,030 of 3,030 of the top's own flops |

The decap counts are the same before and after the ECO, and the fixed top keeps
the ECO's cells, spares and decap: its frozen item found no cell added,
removed, resized or moved, 14 nets rerouted on Metal2 to Metal4, and Metal5,
Via4 and the grid's masks unchanged. The fix used six spares: two
multiplexers, an AND2 and three tie-high cells (`fix-1`).

The kit update, the ECO and the metal-only fix are described in the Kit-update
ECO chapter of `doc/`, chip integration's notes and the hand-off views (`make
handoff`) in its Integration chapter, and the project's own checks in its
Project checks chapter.

### Power at the operating points

The Power chapter of `doc/` gives the block's power at the operating points
of the Plan chapter, measured by `make power` on the netlists of the layouts
that ship (the fixed top with four quadrants after the ECO) with their
parasitics (run `power-1`, at release 1.2's commit `01f0e74`; releases 1.2.1 and 1.2.2 change neither the power bench, its scripts nor the layouts). It takes about 25 minutes on four threads and is not part of
`make signoff`. Whole block, typical corner:

| Point | Power | Window |
| --- | --- | --- |
| Idle, 1 ms tick | 41.8 mW | one tick |
| Sparse, 32 entries per tick per quadrant | 41.5 mW | one tick after five |
| Sparse, 320 entries per tick per quadrant | 41.4 mW | one tick after five |
| DMA bus alone | 47.3 mW | one tick |
| Full rate (the sign-off's workload) | 85.9 mW | ticks 4 to 10 |
| Whole workload run, against the sign-off's 64.04 mW | 63.6 mW | 146.8 us |

Energy per tick is 0.14 nJ and per entry delivered 252 pJ. Leakage is 48 uW
at the typical corner, 106 uW at the slow corner and 148 uW at the fast
corner. The clock network does not stop in idle. Only 22% of the top's
registers and 77% of the quadrant's are behind a clock gate, and the tree and
the other registers run on. The chapter lists what power the next release can recover,
with an estimate at each point. `make power` fails on one listed miss, the
model's increase over idle at the low sparse point, which is 26% off the
simulated one against a limit of 20%. `make power-bad` passes.

## Open items and weaknesses

Open items stand in `signoff/pending` with their reasons:

- The top's placement item, before and after the ECO and after the fix: the
  sign-off reader turns a y coordinate into a row number as if the rows were
  unbroken, and misreads the top's placement regions above the band that the
  south quadrants leave without rows. The design needs no rows there
  (`placement-reader-1`), so the item stays a tool row with the router's
  legality check standing in (`make legal-spike_router`, `make
  legal-eco-spike_router`, `make legal-fix`). It was tried again with sign-off
  version 1.6d in this release and stopped with the same range error.

Known weaknesses, each in its record:

- At the top, the port strips' 1,257 cells (the core ports' buffers along the
  north and south edges) have only the strip groups' nine spare kinds within
  150 um; the second inverter, AND2, OR2, MUX2, XOR2 and the spare flop lie up
  to 943 um away. Full groups in the strips would have taken the top's spares
  over 3% of its cell area (`layout-3`).
- The sign-off's mutant draws of the fixed top (the default and seeds 2 to 16)
  put no mutant on the changed lines; `make fix-bench-parts-bad` undoes each
  part of the change alone and sees the `delay_zero` run fail on each instead.
- Mutant survivors answered by properties of their units (16 of the 97 of
  seeds 9 to 24) are proved, not caught: no check at the block's ports
  sees them, and each property holds the design to a rule of the
  Microarchitecture chapter that was written down for it (design review
  R122-1). The spike ingress's property assumes no tick advance while a
  marker is owed, which the RTL's own assertion checks in every simulation
  and no proof holds. The judged draw's 37 survivors (seeds 25 to 32,
  `mutants-7`) are open.
- The slot store gives no core events in two successive cycles, which halves
  the rate of a walk of events for a single core; the egress does not need
  the gap (`unit-property-store_egress_room`). The RTL keeps it in this
  release (design review R122-2).
- Proofs that rest on facts read from the RTL and not checked by a tool: the
  slot store writes no bank while it walks (a bank's read during writes), the
  fan-out lookup uses `table_write` only with `table_active` and the extra
  read of row 0 after a short reset falls where the lookup holds no row (the
  register port's two table-port mutants), and the inverted-gate proofs' fact
  that a tail register, a FIFO item and an ingress FIFO entry have no other
  reader. The register port's table timing and the credits, argued in release
  1.2, are now proved (`make mutant-proofs`).
- A testbench check shaped by the design: the ingress turn bound of 12 spikes
  is an estimate from the design's FIFO room and turn (release 1.2's count of
  at most 5 without a mutant came from the wrong comparison and was not
  measured again).
- The testbench draws two random words inside one expression in some table
  writes; Verilator and the simulator evaluate them in opposite orders, so the
  power bench's full-rate run carries other event data than the sign-off's
  workload (design review R12-9). The totals agree within 0.6%.
- The power model's increase over idle at the low sparse point is 26% off the
  simulated one, against a bound of 20% (`power-1`, a listed miss of `make
  power`), and `make power` is not part of `make signoff` or CI.
- The fix routes the stored delay bit's multiplexer to the far end of the old
  net's Metal5 trunk, which it keeps unchanged, so that net is longer than a
  direct route (185.7 um on Metal2 to Metal4 and the 167.6 um trunk); its
  slack is +5.113 ns (`fix-1`).
- Spares used by the fix leave the nearest AND2, MUX2 and tie-high near the
  patch up to 206 um away for a second fix there (`fix-1`).
- The hold buffers at the top's ports and quadrant inputs are partly a pad for
  the global-route estimate, not a need of the design (`hold-1`, release 1.0);
  they were not removed.
- The sign-off's `rtl` item of the top rests 62 of its 10,835 compare points
  before the ECO, and 75 after the ECO and after the fix, on 20,000 random
  cycles rather than a proof (a note of the item, around the fan-out lookup's
  check word). `make layout-equivalence` proves every routed netlist equal to
  its RTL instead, with scan and test mode held off, so the scan path rests
  on `make scan-shift` alone and glitches and crossings at the top on the
  sign-off's crossing check.
- The sign-off's lock item is not applicable in a clone without the locked
  limits beside it; it passed in the release's clone, which has them.

Findings of the review of release 1.1 and what became of them: the clock
network, about two thirds of the quadrant's power at full rate, does not stop
in idle (2.88 mW of tree and 2.99 mW of register clock pins per quadrant at
idle, against 2.95 and 2.92 mW at full rate, `power-1`); 22% of the top's
registers and 77% of the quadrant's are behind a clock gate, and the Power
chapter's recovery list puts gating the registers clocked in every cycle at
about 28 mW at idle, the DMA pass-through's clock at 2.4 mW and the spare
flops on the tree at 1.0 mW. The spine link's slack after the ECO, the fixed
top's detour and the port strips' far spare kinds are unchanged.

Findings of the review of release 1.0 and what became of them: the layout, the
ECO rounds, the views and the own timing checks now read the kit's Liberty
revision 0.1.4, as synthesis and the sign-off do; the 62 edge diodes on tie
nets were taken out (the top's edge diodes now skip 24 tied pins); the decap
note of the flow is replaced by decap placed before detailed routing, which
passes the Metal1 rules.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `doc/` | the specification (Plan chapter), interface, microarchitecture, integration notes, kit-update ECO and metal-only fix, power, design review, own checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level, quadrant and power testbenches and unit testbenches |
| `model/` | the Python reference model |
| `models/` | Murphi models of the tick barrier and of the store pipeline |
| `constraints/` | SDC of both levels, for the functional and shift modes |
| `flow/` | floorplan, pins, power grid, scan, spares, decap, placement, clock tree, routing and view scripts of both levels |
| `eco/` | the kit-update script and its generated lists, the ECO rounds and the ECO's checks; `eco/fix/` the metal-only fix: the RTL and testbench patches and the fix's stages |
| `scripts/` | the project's own checks, the hand-off views and the CI sequence |
| `signoff/` | sign-off configurations before and after the ECO and of the fixed top, locked limits and the pending list |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/` | bad inputs of the own checks, the placement row case and the mutant proofs |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Rumur, KLayout, SymbiYosys and OpenROAD (ngspice for `make decap-values`), the
team's tools listed in `tools/README.rst`, and the `signoff` command, which is
the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage, mutants, unit benches, the changed RTL's benches and synthesis, four-state reset checks, both levels placed and routed to GDS with their floorplan, legality, scan-shift, measurement, spare and flat-timing checks, the kit update, the ECO and its checks, the metal-only fix with its frozen item, the equivalence of every routed netlist, the DEFs against release 1.1's, each check's bad case, equivalence of the placed quadrant, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make quadrant-place`, `make spike_router-place` | floorplan, placement and spares |
| `make quadrant-final`, `make spike_router-final` | clock tree, decap, routing, fill and GDS (`build/LEVEL/final.def`, `final.gds`) |
| `make kit-update`, `make eco` | the updated kit in `build/kit/`, and the ECO of both levels (`build/eco/LEVEL/`) |
| `make fix-rtl`, `make fix-synth`, `make fix` | the changed RTL, its synthesis, and the top's metal-only fix (`build/fix/spike_router/`) |
| `make spare-check` | the spare check of all five layouts |
| `make handoff` | the hand-off views before and after the ECO and of the fixed top, with their manifest |
| `make signoff` | every level to GDS before and after the ECO, the fix, the whole sign-off of the five configurations, the own checks and their bad cases |
| `make layout-equivalence` | every routed netlist that ships against its RTL, with its spares, decap and the reference's x checked (`make layout-equivalence-bad` for its bad cases) |
| `make layouts-kept` | every DEF of the build against release 1.1's digests |
| `make mutant-proofs` | the proofs of mutant survivors (`make mutant-proofs-bad` for their bad copies) |
| `make unit-properties-tick`, `make unit-properties-store` | the unit properties that answer survivors, and the egress room proof (`-bad` for the survivors' copies) |
| `make power` | the power at each operating point, its breakdown, the clock gating and the recovery list (outside CI) |
| `make power-bad` | the power analysis's bad cases: a truncated activity file and a window of the wrong length |
| `make model` | both Murphi models (outside CI) |
| `make unit` | the unit testbenches |
| `make unit-dma-bad` | the DMA unit bench on bad copies of the gated pass-through, each of which it must fail |

`build/` is the only output folder; every result is rebuilt from the committed
files.

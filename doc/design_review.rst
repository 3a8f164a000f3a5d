Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again, by reading, once the specification was
drafted. Each finding below was shown with a failing case. The specification
carries every fix. The last column names the test, model or run that covers the
finding as the project stands with release 1.4's layouts on the updated kit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - Rows always for q0 and q1, counters used up: write, free-list pop and
       walk need three accesses on two single-port banks, so the block sustains
       1.33 events per cycle instead of 2.
     - serious
     - A write takes its word from a recycle FIFO of just-walked words, then the
       never-used counter, then a free-list head prefetched in an idle bank
       cycle.
     - store model (no word lost or listed twice, one access per bank and
       cycle); ``workload`` run
   * - DR-2
     - The barrier waited for spikes to cross about 13 stages and the credit
       return, so ``core_tick`` came 15 to 20 cycles after the last flag, against
       6.
     - serious
     - Spikes carry their tick parity, entries join slot *T* + *d*, and the tick
       advances on the done and drained flags alone; end-of-tick markers keep
       the walk of the new slot behind the old tick's entries.
     - barrier model; testbench assertion of at most 6 cycles, with a spike
       accepted in the cycle before ``core_done``, run by the sign-off on the
       RTL and on the routed netlists before and after the kit-update ECO
   * - DR-3
     - ``quad_phase`` flipped while the ready register still loaded 1, so the top
       counted a stale ready under the new phase and advanced twice.
     - serious
     - ``quad_ready`` and ``quad_phase`` leave in one register from the same tick
       state, ready is forced low in the advance cycle, and the top flips its
       phase on the edge that sets ``tick_advance``.
     - barrier model; testbench assertion of one ``core_tick`` per barrier and no
       advance before every ``core_done``
   * - DR-4
     - An entry waiting for a free pool word holds its credits, which stalls the
       lookup, the uplinks and a stalled core's spike port, so no word is ever
       freed.
     - serious
     - An entry that finds no free word in either bank is dropped at once and
       counted.
     - ``overflow`` run with a stalled event port
   * - DR-5
     - In shift mode a reset synchronizer's second stage loads chain data and
       resets every chain.
     - serious
     - In ``test_mode`` each reset synchronizer is bypassed, at both levels.
     - scan-shift simulation of every chain, each flop read back at its listed
       place (``scan-shift-2``), on the routed netlists before and after the
       ECO; crossings entries for the bypass in shift mode
   * - DR-6
     - A quadrant that registers ``rst_n`` at its pin keeps ``core_spike_ready``
       for up to two edges after the top has cleared.
     - moderate
     - Quadrant flops take the top's synchronized reset directly as their
       asynchronous reset, timed by recovery and removal.
     - ``reset_core`` run: no ready or valid from the reset's edge, access in the
       first cycle after release
   * - DR-7
     - The throughput window filled the pools and counted entries issued, not
       written.
     - moderate
     - The figure counts entries over at least 2,000 cycles spanning four ticks,
       with ``POOL_OVERFLOW`` and every error counter zero and every event
       delivered.
     - ``workload`` run; goal ``bench_events_per_cycle``
   * - DR-8
     - A quadrant's 4.0 ns output budget ignored the top's 1.3 ns of clock
       latency, so the die-edge output came at 6.2 ns against 4.9 ns.
     - moderate
     - Every quadrant port is registered at its pin, the top's tree brings
       quadrant registers to the top's mean arrival, and flat timing checks the
       sum.
     - flat timing across the hierarchy in both modes, at maximum RC at the
       slow corner and minimum RC at the fast (``rc-corners-1``), before and
       after the ECO
   * - DR-9
     - A minimum input delay of 0 counted from the clock port would need about
       56,000 um2 of hold buffers.
     - none
     - No change: budgets count from the mean clock arrival at the port
       registers.
     - hold-buffer share per level against the 8% limit, before and after the
       ECO; breakdown by endpoint class and cause in ``hold-1``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R2-1
     - A walked list longer than the recycle FIFO, with the unread rest of the
       chain returned in one write, left a word both in the FIFO and on the free
       list, so it was handed out twice.
     - serious
     - The chain return is removed. A walked word that finds the FIFO full is
       pushed onto the free list by its own write in the bank's next free cycle.
     - store model; ``recycle`` run
   * - R2-2
     - A register-port reset in the middle of a fan-out row write cleared the
       address and data registers while the synchronized request stayed high,
       so a wrong but valid row was written.
     - serious
     - The register-port reset clears only the request and acknowledge flops,
       and no new request is taken until the core side has finished.
     - ``reset_reg`` run: the row reads back wholly old or wholly new
   * - R2-3
     - An asynchronously asserted core reset reached the table's address flops
       before its write enable, so a valid codeword could land in the wrong
       row.
     - serious
     - Assertion is synchronized too, so the reset is a timed event. The tables
       keep their contents through the core reset. Until the first synchronized
       reset arrives, the quadrants run from their power-up state, so the
       design's assertions start at that reset.
     - ``reset_core`` run: the tables read back unchanged after reset; the
       netlist simulations from random and all-ones start states
   * - R2-4
     - Choosing the write bank by the walk's phase put most entries of a slot
       into one bank, so the walk ran at half rate and ticks grew longer.
     - serious
     - The bank alternates per slot with a toggle bit. An entry whose bank the
       walk is using waits one cycle.
     - ``workload`` run: rows alternating between two quadrant pairs, delay 1,
       tick lengths do not grow
   * - R2-5
     - End-of-tick markers as separate items took row and downlink cycles, so
       the required 2.0 entries per cycle could not be reached over four ticks.
     - serious
     - Markers are flags that ride the next item on every link and travel alone
       only on an idle link.
     - ``workload`` run over at least four ticks

Review of release 1.1
---------------------

Release 1.1 lays spare cells and decap into the base of both levels and then
changes the top in metal alone on its spares (a fan-out row of delay 0 is
delivered as delay 1 and ``ID`` reads 0x5352_0002). Its plan was read once
more in the same way, for failures in operation, at mode changes and against
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R11-1
     - Each kit-update round removed every filler, and the kit marks decap
       cells as fillers, so the rounds refilled with plain fill and the
       layouts that ship after the ECO, which the fix starts from, held no
       decap.
     - serious
     - The rounds remove only the plain fill cells. Decap is placed before
       detailed routing and fixed, and the spares are fixed, so neither moves
       in a round.
     - decap count of each level from the DEF that ships, equal before and
       after the ECO (``make measure``, ``make eco-measure``); spare check
       after the ECO
   * - R11-2
     - The router moves neighbouring wires and clock trunks when it routes
       changed nets, whatever their wire type, so held masks change and clock
       arrivals shift at endpoints whose nets were never touched. The top had
       +0.026 ns of fast-corner hold after the ECO.
     - serious
     - The changed nets are routed in a scratch session in which every other
       net is held as special wiring, and only their wiring is spliced back.
       Hold and setup are read at every endpoint in both modes after the fix.
     - ``frozen`` item of the fixed top (no cell added, removed or moved,
       Metal5 and the grid's masks unchanged, the rerouted nets counted);
       ``make fix-timing``; the fixed top's ``slack`` item
   * - R11-3
     - A spare of the design's scan flop kind that sits on no chain fails the
       measurement check and the scan-shift census, before and after the ECO.
     - serious
     - The spare flops are clocked from the tree with their data input tied
       and stitched into the chains like any flop, so a later use is a change
       of data connections alone.
     - ``make scan-shift``, ``make measure`` and ``make spare-check`` on both
       levels before and after the ECO
   * - R11-4
     - The change reaches the fan-out lookup's FIFO write enables, so copying
       the fan-in cones of every changed register takes in the whole FIFO,
       hundreds of cells against spares sized for a few gates, and sweeping
       dead gates removes base cells, which the frozen base layers forbid.
     - serious
     - The patch is stated at its cut points (the keep terms, the stored delay
       bit and the ``ID`` bits at the read mux), cells that lose their loads
       stay in place, and the result is proved by equivalence.
     - ``equiv`` and ``rtl`` items of the fixed top; ``make
       fix-layout-equivalence``; the patch table of ``make fix-report``
   * - R11-5
     - The fix keeps the base's rows and regions, so its placement item meets
       the same reader fault as the base, and the plan allowed the tool row to
       the base alone.
     - serious
     - The fixed top carries the same placement tool row, with the router's
       legality check standing in.
     - ``make legal-fix``; the pending list
   * - R11-6
     - On the base of release 1.1 the stored delay bit's old net reaches its
       FIFO data inputs over a Metal5 trunk, which the new net takes over.
       The router joined the multiplexer at the trunk's nearest point and cut
       back the rest as a dangling end, which changes Metal5 and Via4 (run
       ``fix-1``).
     - serious
     - The route holds such a branch as special wiring of its net and routes
       the new driver to the point where the branch was cut; the splice puts
       the branch back as it was, and the loaded layout passes the router's
       rule check.
     - ``frozen`` item of the fixed top (Metal5 and Via4 unchanged); ``make
       fix-splice-bad``; the DRC and LVS items of the fixed top
   * - R11-7
     - The top's port strips hold only the buffers of the core ports, and
       full spare groups there would take the top's spares over 3% of its
       cell area.
     - minor
     - The strips carry groups of nine simple kinds every 270 um; the other
       six kinds (second inverter, AND2, OR2, MUX2, XOR2, flop) lie up to
       943 um from a port buffer. Open: a patch of those kinds at a port
       buffer must reach into the logic band.
     - ``make spare-check`` prints the farthest distance of those kinds beside
       each item; README weaknesses
   * - R11-8
     - The sign-off's netlist simulation starts every flop at a random value.
       With the resets low from time zero, a start in which a reset
       synchronizer begins low gives no falling edge, so a flop with an
       asynchronous reset behind a closed clock gate keeps its start value;
       the changed netlist failed every run from one start on the quadrant's
       event data (run ``signoff-3``). Silicon holds such a flop by the
       reset's level.
     - minor
     - The testbench starts with the resets released and asserts them after
       120 ns, so every asynchronous reset falls once; its checks begin at the
       reset's effect as before.
     - ``gatesim`` item of every configuration; ``bench`` items

Review of release 1.2
---------------------

Release 1.2 changes neither RTL nor layout. It adds testbench checks and
proofs against the mutants that further draws left, proves every routed
netlist equal to its RTL, and measures the block's power at the operating
points of always-on use. Its plan was read for the ways in which each of
these could pass without showing what it claims.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R12-1
     - A check written to answer one survivor can be shaped to that mutant's
       edit, catching it while missing the real faults of the same logic.
     - serious
     - Each check states a behaviour of the Interface chapter and holds it
       for every instance (every slot and bank, every address bit, every
       counter, every reset), and the tests were written from seeds 9 to 16
       alone. Seeds 17 to 24 were then drawn once and recorded as they came.
     - ``mutants-5`` (answers), ``mutants-6`` (seeds 17 to 24 as drawn)
   * - R12-2
     - A proof that a mutant changes no output can hold only under an
       assumption that the top does not keep, or can cut out the logic that
       the mutant touches.
     - serious
     - Each proof models the mutated logic itself, its environment is the
       one proved at the quadrant or the top, and each has a bad target that
       edits the same gate or register so that an output changes, which must
       fail.
     - ``make mutant-proofs``, ``make mutant-proofs-bad``
   * - R12-3
     - Tests fitted to the draws that are then used to judge the bench give
       a rate that no new draw would repeat.
     - serious
     - The judged draw (seeds 25 to 32) was made once, after every test was
       in and the bench frozen, and is recorded as drawn with its pooled
       rate; its survivors stay open.
     - ``mutants-7``
   * - R12-4
     - A sparse workload that overflows the slot store measures a different
       block, since dropped entries are never walked.
     - serious
     - The sparse points are sized to stay under three quarters of the pool
       at their fullest, and the power bench fails when ``POOL_OVERFLOW``
       reads other than 0 after the window.
     - ``make power``
   * - R12-5
     - New checks can push the sign-off's testbench past its twelve runs or
       its 40 seconds, which the netlist simulation and the mutant item
       repeat many times.
     - serious
     - The checks are folded into the existing runs, the workload run's
       stimulus is unchanged, and the twelve runs are held under a measured
       ceiling of about 35 seconds.
     - ``bench`` item of every configuration; ``signoff-5``
   * - R12-6
     - An equivalence proof can pass because a black box, a held input or a
       value that the reference leaves open hides logic.
     - serious
     - The quadrant is a black box at the top only, and proved on its own;
       ``scan_en`` and ``test_mode`` are held at 0, so the scan path is left
       to the scan-shift check. Every x of the reference is listed and shown
       unobservable by a second proof in which it is a free input.
     - ``make layout-equivalence``, ``make layout-equivalence-bad``, ``make
       scan-shift``
   * - R12-7
     - Power figures taken from activity that did not reach every net, or
       from a window that is not the operating point's, understate the
       block's power.
     - serious
     - The analysis fails when any net of the netlist has no activity or when
       the window is not the operating point's, and a truncated activity
       file must fail it.
     - ``make power``, ``make power-bad``
   * - R12-8
     - The equivalence setup lets every x of the reference take any value
       when the reference's findings name one, and the reference also reads
       a selection of several items at once and an index past a word's end as
       x without naming them, so a wrong netlist could pass there, the fixed
       top's layout proof of release 1.1 among them.
     - serious
     - Every place where the reference can hold an x is listed by a script
       that fails on a word cell it does not know, and a second proof makes
       each such x a free input that the netlist does not read, with x no
       longer free; the fixed top's layout proof runs the same way.
     - ``make layout-equivalence`` (19 places at the top, 102 in the
       quadrant); ``make layout-equivalence-bad`` (a visible x must fail)
   * - R12-9
     - The testbench draws two random words inside one expression in some
       table writes, and SystemVerilog leaves the order of their evaluation
       open. Verilator, which the sign-off runs, takes a function's arguments
       from the last to the first and the simulator from the first to the
       last, so the two swap the values. The power bench's full-rate run then carries other event data
       than the sign-off's workload.
     - minor
     - Left as it is in this release, since rewriting the draws would change
       the workload's stimulus in one of the two simulators. The totals agree
       within 0.6%; the data toggles of the event ports differ.
     - ``make power`` (full rate against the sign-off's ``power`` item)

Review of release 1.2.1
-----------------------

Release 1.2.1 changes neither RTL nor layout. It adds testbench checks and
proofs for the mutant survivors that release 1.2 left open. Its plan was read
for the ways in which these could pass without showing what they claim.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R121-1
     - A check of the testbench can itself be wrong and still pass, and then
       the catches credited to it are not what they seem. The ingress turn
       check of release 1.2 took the other core's index from a variable
       declared with an initializer inside a loop of an ``always`` block,
       which is static, so it compared core 0 with every waiting core.
     - serious
     - The index is assigned in the loop. The survivors credited to the
       check were rebuilt and run with the corrected check, and each new
       check was seen to fail on the mutant that it answers.
     - ``mutants-8`` (rebuilt survivors, first errors)
   * - R121-2
     - A statement added to the Interface chapter so that a check can rest on
       it may describe the design as built rather than a behaviour an
       integrator needs, and binds later RTL (``reg_rdata`` held outside the
       edge that raises ``reg_ack``, one entry per cycle for rows of one valid
       entry, the ingress's ready rule and turn order, the event port's depth).
     - minor
     - Each states a behaviour that a host or a core can observe and rely
       on. The order of a tick's spikes across a tick advance is stated but
       not yet checked, and its two survivors stay open (in release 1.2.2
       a property of the spike ingress holds it, R122-1).
     - ``mutants-8`` (open list)
   * - R121-3
     - A proof can pass on a fact read from the RTL and not checked by a tool
       (the slot store writes no bank while it walks; the fan-out lookup uses
       ``table_write`` only with ``table_active``; the extra read of row 0
       falls where the lookup holds no row; a walk reads only words of a
       list).
     - moderate
     - Each such fact is named in the Project checks chapter beside its
       proof. The free-list head proof, whose bad case has not been seen to
       fail, is kept out of ``make mutant-proofs`` and its two survivors stay
       open (in release 1.2.2 its bad case fails and it is in the group).
     - ``make mutant-proofs``, ``make mutant-proofs-bad``
   * - R121-4
     - New checks can push the bench's twelve runs past the sign-off's time,
       and the netlist simulation and the mutant item repeat every run.
     - moderate
     - The counter saturation phase of ``reset_dma`` and the repeated pool
       part of ``drain`` take most of the added time; the runs were timed one
       at a time against the ceiling of about 35 s.
     - ``signoff-6`` (bench, gatesim and mutant items)
   * - R122-1
     - A survivor that changes only an order or a choice inside a unit is
       answered by a property of the unit, which holds the design to a rule
       of the Microarchitecture chapter that no port check sees. A rule
       written for the occasion may describe the design as built and bind
       later RTL, and an assumption of the proof may hide the mutant.
     - moderate
     - Each rule was added to the chapter before its proof, states a
       behaviour that the unit's neighbours rely on or that fixes the unit's
       state after reset, and is proved on the design with the unit's own
       logic in. Each assumption is named beside its proof: the walk
       assumption is proved by ``mutant-proof-contract``, the ingress's "no
       advance while a marker is owed" is the RTL's own assertion, checked in
       every simulation and not proved. Each survivor's edit makes its
       property fail at the rule's own assertion.
     - ``make unit-properties-tick``, ``make unit-properties-store`` and
       their bad copies
   * - R122-2
     - The slot store gives no core events in two successive cycles, which
       halves the rate of a walk of events for a single core. The chapter
       gave as its reason that ``core_room`` did not count the previous
       cycle's push, which the egress does not do.
     - minor
     - The slot store with the egress is proved to push no event into a full
       FIFO, on the design and on the copies without the gap, so the gap
       is not needed. The RTL keeps the gap in this release, which changes
       no RTL, and the chapter now gives the correct reason. Removing it is
       an RTL change for a later release.
     - ``unit-property-store_egress_room``, ``make unit-properties-store-free``
   * - R122-3
     - The Microarchitecture chapter gave ``SLOT_COUNT`` as 16, the planned
       value, while the package and the layouts use 32.
     - minor
     - Corrected to 32. The unit properties take the package's value.
     - Microarchitecture chapter
   * - R122-4
     - A testbench check placed by a design's internal timing stops
       catching when other phases move the traffic. The single short core
       reset of ``reset_core``, 15 cycles after every core had a spike
       accepted, caught two lookup registers without reset in release 1.2
       and missed both in the draws of release 1.2.1's testbench.
     - moderate
     - The pulse is replaced by a sweep that cuts one tick's lookups at every
       cycle from the first accepted spike until every quadrant has
       delivered an event of the next tick, an end taken from the slot
       store's rule that a walk starts only once its entries are stored.
       Both survivors fail it on their rebuilt mutants, and seeds 9 to 24
       were drawn again with it.
     - ``mutants-9``

Review of release 1.3
---------------------

Release 1.3 lays both levels out on the updated kit from synthesis on and
clocks almost every register through a gate, with the function and the
locked testbench of release 1.2.2's fixed top. Its plan was read for the ways
in which a gate can lose a write, a reset or a path without a port check
seeing it, and the review of release 1.2.2 added the findings R13-7 to R13-11.
The rows from R13-12 on were found while the release was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R13-1
     - A gate takes its clock earlier than its registers, so its enable has
       less time than their data, and the top's spine links were the worst
       paths after the ECO (+0.541 ns).
     - serious
     - Each branch gate's enable comes from registered look-ahead of its
       leaves' enables or of the ports' valid inputs, never from an OR of
       leaf enables in the same cycle. Gating checks are timed with the
       registers at the slow corner with OCV and uncertainty.
     - ``slack`` item of both configurations (gating checks included);
       ``make flat-timing``
   * - R13-2
     - A reset or mode change while a gate is closed: a domain's reset alone
       in mid-traffic, the first cycle after it, shift and capture, and gate
       latches from random starts in the netlist simulations.
     - serious
     - Gates open on ``scan_en`` and, where every register behind them is
       reset or loaded in every cycle before the gates, while their domain's
       reset is asserted (Microarchitecture chapter, "Quadrant clock
       gates"). Busy flags are set in reset.
     - locked testbench's reset runs; register port and DMA unit benches;
       ``gatesim`` item; ``make xcheck-netlist``; ``make scan-shift``
   * - R13-3
     - A gate that opens one cycle late or closes one cycle early loses a
       write that the ports may not show. The locked benches cannot see a
       late or narrow gate in the DMA pass-through at all.
     - serious
     - Each gated unit is proved equal to release 1.2.2's RTL with each gate
       modelled as a latch, and a late and an early copy of a gate must
       fail. The DMA unit bench drives quiet spells, single-bit changes and
       resets with the bus parked.
     - ``make gating-proofs``, ``make gating-proofs-bad``,
       ``make unit-dma-bad``
   * - R13-4
     - On the updated kit the direct base fills the frozen outline further,
       and an unchanged spare set takes a larger share of a smaller cell
       area.
     - moderate
     - The floorplan check holds release 1.1's outline and reports the
       utilization on the updated kit beside it (Plan chapter, "Power
       targets"). The spare area, the spare branch's gate included, is
       checked against 3% of release 1.2's cell area at each level.
     - floorplan check, ``make measure``, ``make spare-check``
   * - R13-5
     - A power figure can improve because a point's activity changed rather
       than the design.
     - moderate
     - The locked power bench runs release 1.2's points, plusargs, seeds
       and windows, and every pin must show activity in every window.
     - ``make power`` (record ``power-3``)
   * - R13-6
     - Gates and enable logic add cells and area against the locked cell
       count and this release's area targets.
     - minor
     - The gates replace the hold multiplexers of the registers behind them.
       Cell area is a goal of each configuration.
     - ``size`` and ``goals`` items
   * - R13-7
     - The clean sign-off of ``b76669a`` (147 minutes, exit 0) confirmed
       release 1.2.2.
     - none
     - The README names ``b76669a`` as release 1.2.2.
     - record ``signoff-7``
   * - R13-8
     - The README said that all 31 DEFs were compared with release 1.1's,
       where the check compared fifteen.
     - minor
     - The check retired with the ECO, and the README no longer makes the
       claim.
     - README
   * - R13-9
     - The power model's check at the low sparse point misses its 20% bound.
     - minor
     - It stays a listed miss of ``make power`` with its figure until the
       model is corrected for a stated cause. The bound stays.
     - ``make power`` (listed miss)
   * - R13-10
     - The judged draw's 37 survivors (seeds 25 to 32) cannot be answered by
       the locked testbench.
     - moderate
     - They stay open and listed through this release.
     - README, record ``mutants-7``
   * - R13-11
     - The slot store's gap between two events for one core (R122-2).
     - minor
     - A functional change, left out of this power and area release.
     - R122-2
   * - R13-12
     - A register behind a closed gate misses a reset that is low from
       power-up without a falling edge, and a register without reset that
       feeds a gate's enable keeps the gate's latch unknown in four-state
       simulation. The netlist simulations from random starts and the
       four-state reset check failed on the first gated layouts.
     - serious
     - The gates open while their domain's reset is asserted, as R13-2
       gives. Gates of registers that held under an enable and have no reset
       stay closed, so that these keep their values through a reset of one
       domain, which the register port's unit bench checks.
     - ``gatesim`` item, ``make xcheck-netlist``, register port unit bench
   * - R13-13
     - Per-entry gated clocks on an unpacked register array make synthesis
       of the RTL infer a memory that no library maps, and the ``rtl`` item
       could not read the design.
     - moderate
     - Such arrays are packed.
     - ``rtl`` item of both configurations
   * - R13-14
     - Without the gate, the row sequencer's output register reloads the
       head of an empty queue into the row index and parity in every idle
       cycle, so the gated unit's outputs differ while ``row_valid`` is low.
     - minor
     - Both are payload of ``row_valid``, which the fan-out lookup reads
       only with an accepted row. The proof compares them while
       ``row_valid`` is set, a fact read from the RTL and named in the
       Project checks chapter.
     - ``gating-proof-row_sequencer``
   * - R13-15
     - The layout equivalence bad case changed a gate in front of a register
       and expected the proof to name the register, but registers are no
       compare points in that proof, so the difference appeared cycles
       later at another output.
     - minor
     - The case changes a gate in front of an output or a macro or quadrant
       pin, complements it, and requires that exactly that point differs.
     - ``make layout-equivalence-bad``
   * - R13-16
     - A tied enable on the spare flops' gate made timing treat their branch
       as stopped, and 31 quadrant and 32 top scan paths went unconstrained.
     - moderate
     - The enable is a flop that loads a tied 0.
     - ``constrained`` item; ``make spare-check``
   * - R13-17
     - Two north-quadrant uplink nets loaded their drive-1 buffers with up to
       305 fF against a 300 fF limit, and the top cannot buffer a net that a
       partition pin drives.
     - moderate
     - The quadrant's link and scan outputs are sized for 150 fF.
     - ``electrical`` item of the top
   * - R13-18
     - The flow repaired hold after routing on an extraction whose vias had
       2 ohm against the kit's 20 ohm, and rerouted the cells it changed
       without timing them again, so a downsized buffer before a table SRAM's
       data pin left the top 26 ps short of hold at the fast corner.
     - serious
     - The route stage's extraction and the final report take the LEF's via
       resistance, and hold is repaired in rounds on a fresh extraction until
       it holds, failing the stage if it does not. With the gated branches'
       later clocks read correctly, a 0.1 ns margin on the routed wires took
       the top's hold buffers over their 8% share, so the route stage keeps
       0.05 ns at the top (6.71%).
     - record ``hold-2``; ``make quadrant-route-hold-bad``; ``slack`` item;
       ``make measure``
   * - R13-19
     - The gated top's link registers take a quadrant's uplink directly on
       their D pins, where a hold multiplexer stood before, and the antenna
       locator read their bracketed names with the DEF's escapes, so the bad
       case's locate step failed on 26 of 84 violations in the release run.
     - minor
     - The locator reads instance names without the DEF's escapes; on the
       release run's own report it places all 84 violations on edge nets.
     - ``make antenna-strict-bad``; record ``signoff-8``

Review of release 1.4
---------------------

Release 1.4 repairs the register port's behaviour around a core reset and
corrects statements of the documents that were false of the design. The top
is laid out again from synthesis on; the quadrant's RTL and layout do not
change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R14-1
     - A core reset while the host still held ``reg_req`` after its
       acknowledge let the ``clk`` side take the request again, so an
       acknowledged ``INJECT`` write was carried out again (the next source
       word stored with two bits inverted), a ``PERF_SNAPSHOT`` write
       repeated and a counter clear repeated after the reset.
     - serious
     - ``reg_ack`` crosses into ``clk`` through a two-flop synchronizer, and
       an access starts only while that copy is low.
     - register port unit bench, reset sweep at 8.696 ns; ``make
       unit-port-bad`` (``start_without_ack``)
   * - R14-2
     - With ``clk`` at 70 ns or slower, the host side saw an idle ``clk``
       side after a core reset, lowered ``reg_ack`` and took the next
       request while the ``clk`` side still held the old one, which it then
       carried out and acknowledged as the new request's (a ``CONFIG`` read
       returned the ``ID``, a write was acknowledged before it was done).
     - serious
     - The same synchronizer: the old request is never started while its
       acknowledge is high, and ``reg_ack`` falls three ``reg_clk`` edges
       after the request, so the ``clk`` side sees the fall first.
     - register port unit bench, reset sweeps at 80 and 100 ns
   * - R14-3
     - A done level from before a core reset can raise ``reg_ack`` up to two
       ``reg_clk`` periods after the reset takes effect, and the 7-cycle
       restart let the ``clk`` side start the access again before that
       acknowledge had crossed, so a table write began while ``reg_ack`` was
       high.
     - moderate
     - The restart waits 12 cycles, which covers two ``reg_clk`` periods
       and the crossing at the nominal clocks with a reset of one cycle.
     - the unit bench's table-request monitor; ``make unit-port-bad``
       (``restart_short``)
   * - R14-4
     - Eleven statements of the Interface, Integration and Plan chapters were
       false of the design or left a rule unstated: the edges of ``reg_ack``,
       ``reg_rdata`` at a register-port reset, the result of an access
       finished before a core reset, the ingress turn rule across a tick
       advance, the throughput with random targets, ``PERF_SNAPSHOT`` reads,
       writes to read-only registers, a stalled event port, the slot store's
       drain rate and the top's Metal5 grid.
     - minor
     - Each statement now describes the design as built.
     - the chapters named
   * - R14-5
     - The slot store's ``prefer_b_low`` bad copy was undecided within its
       600 s wall by property-directed reachability in release 1.3's run.
     - minor
     - It is searched by bounded model checking to 60 steps, as the
       ``prefer_b`` inverted copy is, which fails it at step 21.
     - ``make unit-properties-store-bad``

Review of release 1.4.1
-----------------------

Release 1.4.1 changes neither RTL nor layout. It corrects the Interface
chapter's statements on ``reg_rdata`` at a register-port reset and on the clock
periods for which the register port keeps its rules around a reset, and adds
unit bench sweeps at those limits. The slot store's egress push-gap bad copies
are searched by bounded model checking.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R141-1
     - The Interface chapter said that only a read cut by a register-port
       reset at the edge of its acknowledge loads ``reg_rdata``; a write cut
       in the same way loads it too, with 0.
     - minor
     - The sentence names any access. No data reaches the host, which is in
       reset at that edge.
     - the Interface chapter
   * - R141-2
     - The Interface chapter gave no longest ``reg_clk`` period. Beyond
       about six ``clk`` periods the 12-cycle restart after a core reset no
       longer covers a late acknowledge, and the access is carried out again.
     - minor
     - The Interface chapter gives the longest period as a number of ``clk``
       periods, the bound that the restart's reasoning shows with a reset of
       one cycle, with room for the crossing's delays.
     - register port unit bench, reset sweep at that period
   * - R141-3
     - A register-port reset of one ``reg_clk`` cycle early in an access,
       with a new request raised as soon as it ended, let the host side take
       the new request before the ``clk`` side's busy level had crossed; the
       cut access was carried out and acknowledged the new request, which
       was not carried out. In simulation this happened with ``clk`` at
       13.5 ns and slower against 40 ns; with a metastable first stage it
       can happen once the reset is no longer than four ``clk`` periods. At
       the nominal clocks the reset lasts at least 40 ns against 34.8 ns.
     - moderate
     - The Interface chapter states that the reset must be in effect for
       longer than four ``clk`` periods, so that a slower ``clk`` asks for a
       longer reset. The design is unchanged; a handshake that needs no such
       length is an open item.
     - register port unit bench, register-port reset sweeps at 8.696 ns
       (one cycle) and 20 ns (three cycles); ``make unit-port-bad``
       (``short_reset``)
   * - R141-4
     - The slot store's ``push_core_match_low_a`` bad copy was undecided
       within its 600 s wall by property-directed reachability in a run of
       ``make signoff`` at ``f85f330``; in release 1.4's run it failed in
       348 s.
     - minor
     - The four bad copies of the egress push gap are searched by bounded
       model checking to 40 steps, which fails each in seconds, as the
       ``prefer_b`` copies are.
     - ``make unit-properties-store-bad``

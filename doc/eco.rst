Kit-update ECO
==============

From release 1.3 both levels are synthesized, placed and routed on the updated
kit directly, and the kit update described in the first section is the only
part of this chapter that the build still runs (``make kit-update``). The ECO
of the signed-off layouts and the metal-only fix of the top belong to releases
1.0 to 1.2.2. Those releases and their ECO are rebuilt from their commits,
``07b850a`` for release 1.1 and ``b76669a`` for release 1.2.2, and the make
targets and sign-off configurations named in the later sections are those of
the commits. The ECO's scripts and patches stay in ``eco/`` as they were at
commit ``b76669a``, where they run. Neither the build nor CI reads them.

The kit update
--------------

After sign-off the IHP SG13G2 kit received an update. It bans every drive-1
flip-flop that has a drive-2 variant, every delay cell and the four-input
AND-OR-invert cells. It also raises the wire capacitance per unit length by 15%
on Metal1 to Metal5 and by 10% on TopMetal1 and TopMetal2, in the routing RC
and in the extraction rules alike. The installed kit is not changed. The
update is applied by ``kit/kit_update.py``, which reads the installed views
and writes updated copies to ``build/kit/``, so that the flow and the sign-off
can be pointed at them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Output in ``build/kit/``
     - Read from
     - Change
   * - ``sg13g2_stdcell_<corner>.lib``
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``
     - ``dont_use : true ;`` in every banned cell
   * - ``platform/sg13g2_stdcell_<corner>.lib``
     - ``$FLOW_HOME/platforms/ihp-sg13g2/lib``
     - ``dont_use : true ;`` in every banned cell
   * - ``setRC.tcl``
     - the flow platform
     - ``-capacitance`` of every ``set_layer_rc`` and ``set_wire_rc``
   * - ``sg13g2_tech.lef``
     - the flow platform's ``lef/``
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of every routing layer
   * - ``IHP_rcx_patterns.rules``
     - the flow platform
     - coupling and fringe capacitance of every wire table

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The kit's standard-cell Liberty files and the flow
platform's copies are not the same files. The kit's are revision 0.1.4, which
synthesis and the sign-off read, and the platform's are revision 0.1.3, which
the layout flow and the project's timing checks read in release 1.0. From
release 1.1 on, the flow, the ECO rounds, the views and the project's timing
checks read the kit's revision as well. They differ in pin capacitance, leakage,
some delay values, timing conditions and footprint names, but have the same 84
cells and ``dont_use`` marks and give the same banned cells and replacements. Each therefore gets an updated copy of its own, so that
a tool that is moved to the updated views sees no other change. The line
``dont_use : true ;`` is added directly below the cell's header, and every
other line is copied unchanged. The kit's own marks (fill, decap and antenna
cells, both clock gates, ``sg13g2_sighold`` and ``sg13g2_sdfbbp_1``) are kept.

The flow's routing RC is ``setRC.tcl``. Its ``set_layer_rc`` lines give Metal1
to Metal5, and the ``set_wire_rc -signal`` and ``-clock`` lines are averages
over the signal layers Metal2 to Metal5, so they take the Metal factor.
Resistance and the via lines are unchanged. Metal1's capacitance in the kit is
a placeholder of 1e-10 pF/um, which becomes 1.15e-10. The file sets no
TopMetal1 or TopMetal2 values, so the router takes those from the technology
LEF. OpenROAD's ``report_layer_rc``, run after ``setRC.tcl``, lists the two
top metals with values computed from the LEF that was read, and the other
layers with those of ``setRC.tcl``. Its Metal1 to
Metal5 values come from ``setRC.tcl`` wherever that file is sourced. They are
scaled in the LEF as well, for any session that reads the LEF alone.

The extraction rules hold a table for each wire layer (1 to 7 after their
``LayerCount``, Metal1 to Metal5, TopMetal1 and TopMetal2) against each layer
below it (``OVER``), above it (``UNDER``), on both sides (``OVERUNDER``) and
diagonally above it (``DIAGUNDER``). A row gives the distance to the neighbour,
the coupling capacitance, the fringe capacitance (to ground, or to the diagonal
neighbour) and the resistance. Both capacitance columns are scaled by the
factor of the table's own wire layer. The ``RESOVER`` tables give resistance
against the neighbours' distances, hold no capacitance and are left as they
are. The output keeps the name ``IHP_rcx_patterns.rules``, because the sign-off
command recognises the kit's rules by that name and applies its max and min RC
spread to them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Layer
     - Factor
     - Applied to
   * - Metal1 to Metal5
     - 1.15
     - ``set_layer_rc``, LEF, extraction rules
   * - Metal2 to Metal5 average
     - 1.15
     - ``set_wire_rc -signal`` and ``-clock``
   * - TopMetal1, TopMetal2
     - 1.10
     - LEF, extraction rules

The banned cells are derived from the Liberty by rule, not listed by hand.
``make kit-lists`` writes them to ``kit/banned_cells.txt``. Every corner of
both sources must give the same list, or the script stops.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Rule
     - Cells
     - Per corner
   * - A cell with an ``ff`` group whose name ends in ``_1``, where the same
       name with ``_2`` exists
     - ``sg13g2_dfrbp_1``, ``sg13g2_dfrbpq_1``, ``sg13g2_sdfrbp_1``,
       ``sg13g2_sdfrbpq_1``
     - 4
   * - A single-input buffer (its output function is its input, with no
       three-state) in the kit's delay-cell family ``sg13g2_dlygate*``
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``
     - 3
   * - Exactly four inputs, and a function that is the complement of a sum of
       at least two products of uncomplemented inputs, each input used once
       and at least one product with two or more inputs
     - ``sg13g2_a22oi_1``
     - 1

Each of the three corners of both sources has these 8 cells, and none of them
was marked in the kit before (``make kit-check`` at commit ``adf870e``). ``sg13g2_sdfbbp_1`` has an ``ff`` group but no drive-2
variant. The rule on AND-OR-invert cells leaves out ``sg13g2_a221oi_1`` (five
inputs), ``sg13g2_a21oi_*`` (three), ``sg13g2_nand4_1`` (one product) and
``sg13g2_nor4_*`` (no product of two inputs).

``kit/replacements.txt`` gives an allowed replacement of the same function
for every banned cell. Its first line names its generator, and each further
line gives a banned cell and then each replacement cell with its pins, written
as ``pin=net``. A net in upper case is the banned cell's pin, and ``net0`` is a
new net between two replacement cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Banned
     - Replacement
   * - ``sg13g2_dfrbp_1``
     - ``sg13g2_dfrbp_2``
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_dfrbpq_2``
   * - ``sg13g2_sdfrbp_1``
     - ``sg13g2_sdfrbp_2``
   * - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``
     - ``sg13g2_buf_1``
   * - ``sg13g2_a22oi_1``
     - ``sg13g2_and2_1`` (``B1``, ``B2``) driving input ``B1`` of
       ``sg13g2_a21oi_1`` (``A1``, ``A2``)

A flop takes its drive-2 variant, which has the same pins, ``ff`` group and
scan test cell. For logic the script looks for the allowed cell of least area
with the same truth table, and failing that for the allowed pair of least area
in which one cell drives one input of the other. No single allowed cell has the
function of ``sg13g2_a22oi_1``. The pair above takes 18.1 um2 against its 10.8
um2, and ``sg13g2_a221oi_1`` with a tie cell on ``C1`` would take 21.8 um2.
``sg13g2_buf_1`` has the delay cells' function but not their delay, so hold
must be repaired again where a delay cell is replaced. Note that
``sg13g2_dfrbp_2``, which the kit allows, is on the flow platform's own list of
cells not to use and on the synthesis list.

``make kit-update`` writes the views and ``build/kit/ihp-sg13g2/``, a run-time
copy of the flow's platform that links the updated files in place of the stock
ones and every other file to the stock platform. Synthesis, every flow stage
and the project's layout checks read these. The update's report
(``build/kit/update.txt``) dates the views for make, because the platform copy
holds only links. ``make kit-check`` compares the views with the installed kit
line by line. It passes when every changed number equals the
kit's value times the factor of its layer, every other line is unchanged,
exactly the banned cells are newly marked in each of the six Liberty files, the
committed lists equal what the rules give now, and every replacement has the
banned cell's function and is not marked ``dont_use``. ``make kit-check-bad``
runs the same check on a copy in ``build/kit_bad/`` with the first coupling
value of Metal3 over Metal2 scaled by 1.10 and ``sg13g2_buf_1`` marked
``dont_use`` at the typical corner. It passes only when the check fails on
exactly those items and on the three delay cells' replacements, which the extra
mark takes away.

The ECO stages
--------------

The ECO works on each level's signed-off routed database and never lays a
level out again. ``make eco`` runs two rounds of ``eco/round.tcl`` on each
level, quadrant first, in the flow variant ``eco``, so the databases before
the update stay as they are and ``make signoff`` signs off both. A round reads
the updated Liberty of the slow and fast corners, the database, the updated
routing RC and the layout's constraints, extracts the routed wires with the
updated rules, and reads them as maximum RC at the slow corner and minimum RC
at the fast corner. The banned cells and every delay cell are barred from
repair.

The first round swaps every banned instance. A drive-1 flop takes its drive-2
variant in place, with the same pins, so it keeps its place in its scan chain
and its name. A ``sg13g2_a22oi_1`` is replaced by ``sg13g2_a21oi_1``, which
keeps the instance name and the pins ``A1``, ``A2`` and ``Y``, and a new
``sg13g2_and2_1`` (``eco_and_N``) on ``B1`` and ``B2`` that drives its ``B1``
over the net ``eco_split_N``. Both are put at the old cell's place. Each round
then repairs slew and capacitance with margins of 20%, setup, and hold to 0.1
ns with buffers. The cells that the round did not change are locked while the
new, swapped and resized ones are legalized. Where the wider flops stand in
full rows, such as the capture rows beside the top's SRAM pins, that fails,
and the round legalizes once more with every cell free. The wires of every net
with a new, moved or resized cell are removed and routed again from an
incremental global route, and the rows are filled.

The second round reads the first round's database and repairs on its
extraction, so that the nets that the first round rerouted are judged on their
new wires. The stock flow's final report then extracts the result with the
updated rules and writes the final database, DEF, netlist and parasitics, and
its GDS merge writes the GDS. The quadrant's LEF and Liberty views are written
from its ECO database, one corner a session, before the top's rounds read
them.

The sign-off of each level after the ECO has a configuration of its own
(``signoff/quadrant_eco.toml``, ``signoff/spike_router_eco.toml``). It includes
the same locked limits and the same modes, ports, macros and crossings as the
sign-off before the ECO, gives the updated Liberty and rules as second entries
of the three corners, and freezes the ports, pins, pin order and outline
against the signed-off DEF. ``make eco-check`` shows the macros' places and
orientations unchanged and no banned cell left.

Results of release 1.0
----------------------

The figures of this section are those of release 1.0, run ``signoff-2``, ``make signoff`` from a clean
checkout of commit ``cde4951``, whose ECO layouts are those of run ``eco-1``. Both levels pass every
item of their sign-off after the ECO under the updated kit, in both modes,
except the top's placement item, which stays open on the sign-off reader's
fault as it does before the ECO.

.. list-table:: Instances swapped
   :header-rows: 1

   * - Banned cell
     - Replacement
     - Quadrant
     - Top's own cells
   * - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
     - 2,689
     - 2,948
   * - ``sg13g2_a22oi_1``
     - ``sg13g2_a21oi_1`` and ``sg13g2_and2_1``
     - 1,511
     - 1,715
   * - any other banned cell
     -
     - 0
     - 0

.. list-table:: Changes as the sign-off's frozen item reports them
   :header-rows: 1

   * - Figure
     - Quadrant
     - Top
   * - cells added
     - 1,836
     - 2,529
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 4,204
     - 4,840
   * - cells moved
     - 2,256
     - 2,444
   * - nets rerouted
     - 9,506
     - 12,439

The cells added are the AND cells of the split AND-OR-invert cells, the repair
buffers and the hold buffers (324 at the quadrant and 743 at the top over both
rounds). The resized cells include every swapped flop and AND-OR-invert cell.
The frozen item passes on ports, pins, pin order and outline at both levels,
and ``make eco-check`` finds every SRAM and quadrant at its place.

.. list-table:: Worst slack at sign-off, before and after the ECO
   :header-rows: 1

   * - Check
     - Quadrant before
     - Quadrant after
     - Top before
     - Top after
   * - setup, func, slow
     - +1.460 ns
     - +1.412 ns
     - +1.266 ns
     - +0.880 ns
   * - hold, func, fast
     - +0.054 ns
     - +0.054 ns
     - +0.058 ns
     - +0.026 ns
   * - setup, shift, slow
     - +41.52 ns
     - +41.48 ns
     - +29.62 ns
     - +29.40 ns
   * - hold, shift, fast
     - +0.054 ns
     - +0.054 ns
     - +0.058 ns
     - +0.026 ns

The quadrant's worst setup path stays the pool bank's read data into its
capture register (``u_slot_store.g_bank[0].u_bank.u_sram.u_macro/A_DOUT[25]``
to ``capture[25]``). At the top the worst setup path moves from the source
table's read data to a spine link, ``u_fanout_lookup.read_select[1]`` to
``u_entry_distributor.link_word[1][19]``, which the added wire capacitance
slows most, as the specification's risks foresaw. The worst hold paths after
the ECO are input ports into their first register: ``down_data[16]`` in the
quadrant and ``dma_eastbound_in[65]`` at the top, each with hold buffers of the
ECO's repair.

.. list-table:: Hold buffers, share of the cell area
   :header-rows: 1

   * - Level
     - Before the ECO
     - After the ECO
   * - quadrant
     - 0.76% (249 cells)
     - 1.61% (573 cells)
   * - top
     - 3.63% (1,480 cells)
     - 5.02% (2,223 cells)

No delay cell is used at either level before or after the ECO.

What stays open: the top's placement item, on the reader's fault, before and
after the ECO. The update's TopMetal factor reaches the extraction rules, which
the sign-off reads, but not the router's estimates inside the rounds, which
read the technology stored in each database; the signals route on Metal1 to
Metal5 only, so no estimate of a signal wire uses it.

Release 1.1: spares and decap through the rounds
------------------------------------------------

The base of release 1.1 has spare-cell groups and decap at both levels (see
the Integration chapter for their counts). Both are placed by the layout flow
before the kit update and then carried through the ECO: a round removes only
the plain fill cells (``sg13g2_fill_*``), never a decap cell, and refills with
plain fill once it has legalized its own cells. Decap and spares are fixed in
place, so the legalizer does not move them, and the round stops with an error
if a spare's master, place or connections changed. Each round prints the
decap count at its start and at its end and how many of them moved; in the
ECO of release 1.1 both counts are equal at both levels and none moved. A
spare flop is of the drive-2 kind that the updated kit allows, so the rounds
have nothing to swap in a group.

From release 1.1 on, the rounds read the kit's Liberty revision 0.1.4, as the
sign-off does, and the hold repair of each round pads only endpoints that miss
the 0.1 ns margin, rather than every endpoint below it. The base layouts read
the same revision, so that the layouts, the ECO and the sign-off time the same
tables.

Metal-only fix of the top
-------------------------

Release 1.1 changes the top after the ECO in metal alone, on the spares of its
base. The change request (Plan chapter and Interface chapter) makes a fan-out
row of delay 0 deliver its entries with delay 1 in the next tick, keeps the
register at 0x100A counting those rows, and makes ``ID`` read 0x5352_0002. The
quadrant is untouched.

The changed RTL is the base RTL with ``eco/fix/rtl.patch`` applied (``make
fix-rtl``, into ``build/fix/rtl/``), and the changed benches likewise with
``eco/fix/tb.patch``. The base configurations keep building from the
committed RTL with the base's behaviour. ``make fix-synth`` synthesizes the
changed RTL as a reference for the equivalence items; its netlist is not laid
out.

The stage
~~~~~~~~~

``make fix`` runs five scripted steps from the top's routed database after the
ECO (``build/spike_router/orfs/results/ihp-sg13g2/spike_router/eco/6_final.odb``)
into ``build/fix/spike_router/``. Each step waits on a hash of its inputs'
content, so a step whose inputs did not change is not run again.

1. ``eco/fix/patch.tcl`` finds the cut points from register names and logic
   functions in the base netlist, maps each new gate onto the nearest free
   spare of its kind, disconnects the spare's ties from the inputs it uses,
   and moves the loads onto the new nets. Cells that lose their loads stay in
   place. It writes the patch table, the changed nets and the moved pins.
2. ``eco/fix/trim.py`` takes the wires off the changed nets. Where a changed
   net has wire above Metal4 that led only to pins it lost, that branch goes
   whole to the net that took the pins, and the step records where it was cut
   and which pins it serves.
3. ``eco/fix/route.tcl`` routes the changed nets in a scratch session read from
   the DEF. Every other net is made special with its shapes as special wires,
   which the router neither moves nor rips up, so neighbouring wires and clock
   trunks stay where they are. A branch taken over with wire above Metal4 is
   held as special wiring of its net, its pins are left out of the route, and
   the new driver is routed to a pin at the point where the branch was cut; the
   router would otherwise cut the branch back past the new driver, Metal5
   included. The changed nets route on Metal2 to Metal4. The router's report
   may hold only the held branch's pads on the pins it serves, which read as
   shorts while those pins are out of the route.
4. ``eco/fix/splice.py`` puts the changed nets' new wiring, and each held
   branch as it was, into the trimmed DEF. It fails on a changed net routed
   above Metal4, on a held net that comes back with wiring, on a kept wire
   above Metal4 that the route lost, and on a changed net with pins but no
   wiring (``make fix-splice-bad``).
5. ``eco/fix/load.tcl`` reads the spliced DEF, checks placement, and runs the
   router's rule check over the whole layout with every net joined, which must
   find nothing. The stock flow's final report and GDS merge then extract the
   result with the updated rules and write the database, DEF, netlist,
   parasitics and GDS of the flow variant ``fix``.

The whole stage takes under a minute.

The patch
~~~~~~~~~

The patch is stated at its cut points rather than by copying the fan-in cones
of the changed registers, which reach the fan-out lookup's FIFO write enables
and would take hundreds of cells and delete base cells. Run ``fix-1`` (``make
fix`` on the base of run ``layout-3``) used six spares: the
tie-high of one group for the keep terms, two multiplexers, an AND2, and the
tie-high cells of the multiplexers' own groups for their constant inputs:

.. list-table::
   :header-rows: 1

   * - Change
     - Spare
     - Place (um)
     - Inputs
     - Output net
     - Loads moved onto it
   * - keep terms: the delay-not-zero term of the keep logic reads as true
     - ``spare_09_01_tiehi``
     - (1328.16, 793.80)
     - (was ``_00547_``)
     - ``spare_09_01_high``
     - ``_07560_/C``, ``_07559_/C``
   * - stored delay bit 0: a delay of 0 is stored as 1
     - ``spare_10_01_mux2``
     - (1468.80, 797.58)
     - S = ``_00547_``, A1 = ``check_word[42]``, A0 = tie high
     - ``fix_stored_delay_0``
     - ``_13570_/A``, ``_14016_/A``, ``eco_and_1552/A``, ``_13906_/A2``
   * - ``ID`` bit 0 cleared on a read of 0x1000
     - ``spare_05_00_and2``
     - (780.00, 657.72)
     - A = ``_01006_``, B = ``_01394_``
     - ``fix_id_bit_0``
     - ``read_data[0]`` register's D
   * - ``ID`` bit 1 set on a read of 0x1000
     - ``spare_04_00_mux2``
     - (628.80, 661.50)
     - S = ``_01394_``, A1 = ``_01076_``, A0 = tie high
     - ``fix_id_bit_1``
     - ``read_data[1]`` register's D

The register at 0x100A is left as it was: its count condition still takes the
original delay term ``_00547_``, so it counts delay-0 rows as before.
The tie cells ``spare_04_00_tiehi`` and ``spare_10_01_tiehi`` feed the
multiplexers' constant inputs from their own groups.

Nets rerouted and masks changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fourteen nets were routed again: the five new or re-tied outputs, the patch's
input nets and the spares' tie nets whose pins changed. All new wire lies on
Metal2 to Metal4 with Via1 to Via3. One net keeps Metal5 without changing it:
``check_word[42]`` reached the four FIFO data inputs of delay bit 0 over a
Metal5 trunk of 167.6 um, which now belongs to ``fix_stored_delay_0``. The
trunk is held as it was, and the multiplexer's output is routed on Metal3 and
Metal4 (185.7 um) to the trunk's far end, where it was cut from
``check_word[42]``. That costs a longer net than a direct route, but leaves
Metal5 and Via4 exactly as they were.

The sign-off's frozen item of the fixed top (configuration
``spike_router_fix``, start = the ECO's DEF) reported in run ``fix-1``: 0
cells added, 0 removed, 0 resized, 0 moved, 14 nets rerouted, and no change to
the base layers, pins, pin order, outline, Metal5, Via4, TopVia1, TopMetal1,
TopVia2 or TopMetal2.

Timing of the touched paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fix-timing`` times the database before and after the fix in both modes,
one corner a session, with the updated Liberty and the extracted parasitics of
each corner, and reports the endpoints of every path through a changed net or
a gate with a moved input, and every endpoint of the design. In run ``fix-1``
the 275 touched endpoints in the ``func`` mode had:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - setup, slow corner
     - +2.199 ns
     - +1.651 ns
   * - hold, slow corner
     - +0.764 ns
     - +0.726 ns
   * - setup, fast corner
     - +6.080 ns
     - +5.894 ns
   * - hold, fast corner
     - +0.260 ns
     - +0.247 ns

The worst touched setup path after the fix is the ``ID`` bit 0 into
``read_data[0]`` (+1.651 ns); the stored delay bit's longer net leaves +5.113
ns into ``storage[1][42]``. Over every endpoint, setup (+0.590 ns slow) and
hold (+0.095 ns fast) are the same before and after in both modes, so no
untouched endpoint moved. The sign-off's own figures of the fixed top are in
the README.

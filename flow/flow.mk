FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build
include $(FLOW_ROOT)/tools/flow_tools.mk

export NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# every stage reads the updated kit: its Liberty, and a run-time copy of the
# flow's platform with the updated routing RC, technology LEF and extraction
# rules (make kit-update)
CELL_LIB_DIR = $(FLOW_BUILD)/kit
PLATFORM_DIR = $(FLOW_BUILD)/kit/ihp-sg13g2
FLOW_KIT_FILES = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(CELL_LIB_DIR)/sg13g2_stdcell_$(corner).lib) \
	$(CELL_LIB_DIR)/setRC.tcl $(CELL_LIB_DIR)/IHP_rcx_patterns.rules $(CELL_LIB_DIR)/sg13g2_tech.lef

QUADRANT_NETLIST ?= $(FLOW_BUILD)/quadrant/synth.v
QUADRANT_SDC ?= $(FLOW_BUILD)/quadrant/synth.sdc
TOP_NETLIST ?= $(FLOW_BUILD)/spike_router/synth.v
TOP_SDC ?= $(FLOW_BUILD)/spike_router/synth.sdc

# outline: utilizations, aspect, channel, port strips, halos, the SRAM row's
# central gap and the routing channel between the row and the north quadrants.
# The outline is frozen at the one that these gave on the kit before its
# update (release 1.1), and the script reports the utilization that the
# updated kit's netlists give inside it.
OUTLINE_FROZEN = 1320.000 570.780 2669.760 1670.760
OUTLINE_ARGS = \
	--frozen $(OUTLINE_FROZEN) \
	--quadrant-utilization 0.53 \
	--top-utilization 0.52 \
	--aspect 1.6 \
	--channel 20 \
	--strip 20 \
	--halo 10 \
	--spine-gap 100 \
	--row-channel 20 \
	--quadrant-margin 4.8 3.78 \
	--top-margin 4.8 3.78

$(FLOW_BUILD)/quadrant/outline.mk $(FLOW_BUILD)/spike_router/outline.mk &: \
		$(QUADRANT_NETLIST) $(TOP_NETLIST) $(FLOW_DIR)/outline.py $(FLOW_DIR)/flow.mk $(FLOW_KIT_FILES)
	python3 $(FLOW_DIR)/outline.py $(OUTLINE_ARGS) \
		--quadrant-netlist $(QUADRANT_NETLIST) \
		--top-netlist $(TOP_NETLIST) \
		--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
		--quadrant-out $(FLOW_BUILD)/quadrant/outline.mk \
		--top-out $(FLOW_BUILD)/spike_router/outline.mk

# the committed pictures under runs/ are kept small
PICTURE_WIDTH ?= 1000
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# the shared scripts that shape the floorplan and placement
PLACE_SCRIPTS = first_place.tcl layers.tcl place_repair.tcl query.tcl scan_stitch.tcl scan_swap.tcl spares.tcl tracks.tcl

# Every logic cell must have a spare of each kind within about 150 um. A
# square of the spare grid may reach at most this far (Manhattan) from its
# centre, which leaves the rest for the spread of a group's cells.
export SPARE_REACH = 141

# decap cells and their capacitance in pF, from an AC analysis of the kit's
# netlists with the typical models at 1.2 V (make decap-values), and the
# fewest rows that a strip of rows needs to take decap
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_MIN_ROWS = 10

# The placer and router give the same result only at the same thread count, so
# each level's count is fixed here.
THREADS_quadrant = 8
THREADS_spike_router = 4

RC_slow = max
RC_typ = nom
RC_fast = min

# one level through the stock flow's stages: $(1) level, $(2) netlist,
# $(3) constraints, $(4) views of the blocks that it holds
define FLOW_LEVEL
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	NUM_CORES=$$(THREADS_$(1)) \
	DESIGN_CONFIG=$$(FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$$(FLOW_BUILD)/$(1)/orfs \
	FLOW_BUILD=$$(FLOW_BUILD) \
	SYNTH_NETLIST_FILES=$(2) \
	SDC_FILE=$(3) \
	PLATFORM_DIR=$$(PLATFORM_DIR) \
	RCX_RULES=$$(CELL_LIB_DIR)/IHP_rcx_patterns.rules
$(1)_RESULTS = $$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_SCRIPTS = $$(FLOW_DIR)/$(1)/config.mk $$(addprefix $$(FLOW_DIR)/$(1)/,macros.tcl pins.tcl pdn.tcl) \
	$$(addprefix $$(FLOW_DIR)/common/,$$(PLACE_SCRIPTS))

# Each stage waits on a stamp of its inputs' content, which the Makefile's
# stamp rule dates anew only when that content changes, so that a fresh
# checkout or an unchanged netlist redoes nothing.
STAMP_INPUTS_flow-$(1)-synth = $(2) $(3) $(4)
STAMP_INPUTS_flow-$(1)-floorplan = $$(FLOW_BUILD)/$(1)/outline.mk $$($(1)_SCRIPTS) $$(FLOW_KIT_FILES)
STAMP_INPUTS_flow-$(1)-cts = $$(FLOW_DIR)/common/cts_repair.tcl $$(FLOW_ROOT)/tools/flow_tools.mk
STAMP_INPUTS_flow-$(1)-grt = $$(FLOW_DIR)/common/route_layers.tcl $$(FLOW_DIR)/common/grt_repair.tcl $$(wildcard $$(FLOW_DIR)/$(1)/global_route.tcl)
STAMP_INPUTS_flow-$(1)-route = $$(FLOW_DIR)/common/decap.tcl $$(FLOW_DIR)/common/route_repair.tcl $$(FLOW_DIR)/common/cut_resistance.tcl \
	$$(FLOW_DIR)/spef_corner.py
$$(FLOW_BUILD)/stamps/flow-$(1)-synth.sha: $(2) $(3) $(4)
$$(FLOW_BUILD)/stamps/flow-$(1)-floorplan.sha: $$(FLOW_BUILD)/$(1)/outline.mk

$$($(1)_RESULTS)/1_synth.odb: $$(FLOW_BUILD)/stamps/flow-$(1)-synth.sha | $$(FLOW_BUILD)/$(1)/outline.mk
	mkdir -p $$($(1)_RESULTS)
	cp $(2) $$($(1)_RESULTS)/1_2_yosys.v
	cp $(3) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(FLOW_BUILD)/stamps/flow-$(1)-floorplan.sha
	$$($(1)_ORFS) do-floorplan

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_ORFS) do-place

$$(FLOW_BUILD)/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb
	LAYOUT_ODB=$$< LAYOUT_DEF=$$@ $$(PNR_EXE) $$(PNR_ARGS) $$(FLOW_DIR)/common/write_def.tcl

$$(FLOW_BUILD)/$(1)/placed.rpt: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$$(FLOW_DIR)/common/placed_report.tcl RUN_LOG_NAME_STEM=3_placed_report > $$@.log
	grep -v -e "^read" -e "^\[INFO" -e "generated-by" -e "^(" -e "^source" $$@.log > $$@
	grep -h -A9 -e "GRT-0096" $$@.log >> $$@
	grep -h -e "GRT-9011" -e "GRT-0018" $$@.log >> $$@

$$(FLOW_BUILD)/$(1)/placed.png: $$(FLOW_BUILD)/$(1)/placed.def
	LAYOUT_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH) PICTURE_LEFS="$$(PICTURE_LEFS) $(filter %.lef,$(4))" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit $$(FLOW_DIR)/common/picture.tcl > $$@.log 2>&1
	test -s $$@

# constraints, endpoints, macros and supplies of the placed level; fails on any miss
$(1)_LOGS = $$(FLOW_BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
$$(FLOW_BUILD)/$(1)/place_checks.txt: $$($(1)_RESULTS)/3_place.odb $$(FLOW_DIR)/place_checks.tcl $$(FLOW_DIR)/place_checks.py
	$$($(1)_ORFS) run RUN_SCRIPT=$$(FLOW_DIR)/place_checks.tcl RUN_LOG_NAME_STEM=3_place_checks > $$@.log 2>&1 || true
	python3 $$(FLOW_DIR)/place_checks.py $$@.log $$(wildcard $$($(1)_LOGS)/2_*.log $$($(1)_LOGS)/3_[0-9]*.log) > $$@.tmp \
		|| { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

# clock tree, global route, detailed route with fill, and finishing; each
# stage starts from the database that the one before it saved
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(FLOW_BUILD)/stamps/flow-$(1)-cts.sha
	$$($(1)_ORFS) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$(FLOW_BUILD)/stamps/flow-$(1)-grt.sha
	$$($(1)_ORFS) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$(FLOW_BUILD)/stamps/flow-$(1)-route.sha
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_ORFS) do-gds

# the files that sign-off reads; the DEF is the one that the GDS was streamed from
$$(FLOW_BUILD)/$(1)/final.def: $$($(1)_RESULTS)/6_final.odb
	cp $$($(1)_RESULTS)/6_final.def $$@

$$(FLOW_BUILD)/$(1)/final.gds: $$($(1)_RESULTS)/6_final.gds
	cp $$< $$@

# parasitics of each corner: maximum RC at the slow corner, minimum at the fast
.PRECIOUS: $$($(1)_RESULTS)/6_final_%.spef
$$($(1)_RESULTS)/6_final_%.spef: $$($(1)_RESULTS)/6_final.odb $$(FLOW_DIR)/spef_corner.py
	python3 $$(FLOW_DIR)/spef_corner.py $$($(1)_RESULTS)/6_final.spef $$(RC_$$*) $$@

$$(FLOW_BUILD)/$(1)/routed.rpt: $$($(1)_RESULTS)/6_final.odb $$(FLOW_DIR)/common/routed_report.tcl \
		$$(foreach corner,slow fast,$$($(1)_RESULTS)/6_final_$$(corner).spef)
	$$($(1)_ORFS) run RUN_SCRIPT=$$(FLOW_DIR)/common/routed_report.tcl RUN_LOG_NAME_STEM=6_routed_report > $$@.log
	sed -n '/^slack on extracted wires/,$$$$p' $$@.log | grep -v -e "^\[INFO" -e "^Elapsed" > $$@

# every endpoint that hold buffers serve, at the fast corner with minimum RC
$$(FLOW_BUILD)/$(1)/hold.tsv: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final_fast.spef \
		$$(FLOW_DIR)/common/hold_report.tcl $$(FLOW_DIR)/hold_summary.py $(filter %_fast.lib,$(4))
	HOLD_ODB=$$< HOLD_SPEF=$$($(1)_RESULTS)/6_final_fast.spef HOLD_SDC=$$(FLOW_ROOT)/constraints/$(1).sdc \
		HOLD_LIBS="$$(VIEW_LIBS_fast) $$(SRAM_FAST_64) $(filter %_fast.lib,$(4))" HOLD_REPORT=$$@.tmp \
		$$(PNR_EXE) $$(PNR_ARGS) $$(FLOW_DIR)/common/hold_report.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	mv $$@.tmp $$@
	python3 $$(FLOW_DIR)/hold_summary.py $$@

$$(FLOW_BUILD)/$(1)/routed.png: $$(FLOW_BUILD)/$(1)/final.def
	LAYOUT_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH) PICTURE_LEFS="$$(PICTURE_LEFS) $(filter %.lef,$(4))" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit $$(FLOW_DIR)/common/picture.tcl > $$@.log 2>&1
	test -s $$@

.PHONY: $(1)-floorplan $(1)-place $(1)-report $(1)-picture $(1)-checks
$(1)-checks: $$(FLOW_BUILD)/$(1)/place_checks.txt
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb $$(FLOW_BUILD)/$(1)/placed.def
$(1)-report: $$(FLOW_BUILD)/$(1)/placed.rpt
$(1)-picture: $$(FLOW_BUILD)/$(1)/placed.png

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-routed-report $(1)-routed-picture $(1)-hold-report
$(1)-hold-report: $$(FLOW_BUILD)/$(1)/hold.tsv
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$(FLOW_BUILD)/$(1)/final.def $$(FLOW_BUILD)/$(1)/final.gds
$(1)-routed-report: $$(FLOW_BUILD)/$(1)/routed.rpt
$(1)-routed-picture: $$(FLOW_BUILD)/$(1)/routed.png
endef

# the quadrant's views for the top, from its routed database; each corner is
# written in a session of its own, and without the port drivers
QUADRANT_VIEWS = $(FLOW_BUILD)/quadrant
QUADRANT_FINAL = $(FLOW_BUILD)/quadrant/orfs/results/ihp-sg13g2/quadrant/base/6_final.odb
VIEW_WORK = $(FLOW_BUILD)/flow/views
VIEW_LIBS_slow = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
VIEW_LIBS_typ = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
SRAM_FAST_64 = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_LIBS_fast = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

$(QUADRANT_VIEWS)/quadrant_%.lib: $(QUADRANT_FINAL) $(QUADRANT_SDC) $(FLOW_DIR)/common/views.tcl $(QUADRANT_FINAL:.odb=_%.spef)
	mkdir -p $(VIEW_WORK)
	VIEW_ODB=$< VIEW_SPEF=$(QUADRANT_FINAL:.odb=_$*.spef) VIEW_SDC=$(QUADRANT_SDC) SDC_SKIP_DRIVERS=1 \
		VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_LIB=$@ VIEW_CORNER=$* \
		$(PNR_EXE) $(PNR_ARGS) $(FLOW_DIR)/common/views.tcl > $(VIEW_WORK)/quadrant_$*.log

$(QUADRANT_VIEWS)/quadrant.lef: $(QUADRANT_FINAL)
	mkdir -p $(VIEW_WORK)
	VIEW_ODB=$< VIEW_LEF=$@ $(PNR_EXE) $(PNR_ARGS) $(FLOW_DIR)/common/views.tcl > $(VIEW_WORK)/quadrant_lef.log

QUADRANT_VIEW_FILES = $(QUADRANT_VIEWS)/quadrant.lef $(QUADRANT_VIEWS)/final.gds $(foreach corner,slow typ fast,$(QUADRANT_VIEWS)/quadrant_$(corner).lib)

.PHONY: quadrant-views
quadrant-views: $(QUADRANT_VIEW_FILES)

$(eval $(call FLOW_LEVEL,quadrant,$(QUADRANT_NETLIST),$(QUADRANT_SDC),))
$(eval $(call FLOW_LEVEL,spike_router,$(TOP_NETLIST),$(TOP_SDC),$(QUADRANT_VIEW_FILES)))

# the decap cells' capacitance, as DECAP_CELLS gives it
.PHONY: decap-values
decap-values:
	mkdir -p $(FLOW_BUILD)/flow/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(FLOW_BUILD)/flow/decap/
	cd $(FLOW_BUILD)/flow/decap && PDK=ihp-sg13g2 ngspice -b $(FLOW_DIR)/decap.cir > decap.log 2>&1
	grep "^cap_" $(FLOW_BUILD)/flow/decap/decap.log

# the same checks on a broken copy of the placed quadrant; passes when they fail
# on exactly the expected items
BAD_CASES = $(FLOW_ROOT)/tests/cases/place_checks
BAD_WORK = $(FLOW_BUILD)/flow/place_checks_bad
.PHONY: quadrant-checks-bad
quadrant-checks-bad: $(quadrant_RESULTS)/3_place.odb
	mkdir -p $(BAD_WORK)
	PLACE_CHECKS_GOOD=$< PLACE_CHECKS_ODB=$(BAD_WORK)/bad.odb $(PNR_EXE) $(PNR_ARGS) $(BAD_CASES)/break.tcl > $(BAD_WORK)/break.log 2>&1
	grep -v set_output_delay $(FLOW_ROOT)/constraints/quadrant.sdc > $(BAD_WORK)/bad.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(BAD_WORK)/bad.sdc
	PLACE_CHECKS_ODB=$(BAD_WORK)/bad.odb PLACE_CHECKS_SDC=$(BAD_WORK)/bad.sdc \
		$(quadrant_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_checks.tcl RUN_LOG_NAME_STEM=3_place_checks_bad > $(BAD_WORK)/checks.log 2>&1 || true
	! python3 $(FLOW_DIR)/place_checks.py $(BAD_WORK)/checks.log > $(BAD_WORK)/checks.txt
	grep "^FAIL" $(BAD_WORK)/checks.txt | cut -d' ' -f2 | tr -d : | diff - $(BAD_CASES)/expected_failures.txt
	@echo "placement checks fail on the broken quadrant as expected"

# the route stage's hold guard on a copy of the quadrant's global route whose
# constraints end in a hold uncertainty of 1 ns, with no round of repair;
# passes when the stage stops on the guard
ROUTE_HOLD_CASE = $(FLOW_ROOT)/tests/cases/route_hold
ROUTE_HOLD_WORK = $(FLOW_BUILD)/flow/route_hold_bad
ROUTE_HOLD_RESULTS = $(ROUTE_HOLD_WORK)/results/ihp-sg13g2/quadrant/base
.PHONY: quadrant-route-hold-bad
quadrant-route-hold-bad: $(quadrant_RESULTS)/5_1_grt.odb
	rm -rf $(ROUTE_HOLD_WORK)
	mkdir -p $(ROUTE_HOLD_RESULTS)
	cp $(quadrant_RESULTS)/5_1_grt.odb $(ROUTE_HOLD_RESULTS)/
	cat $(quadrant_RESULTS)/5_1_grt.sdc $(ROUTE_HOLD_CASE)/hold_uncertainty.sdc > $(ROUTE_HOLD_RESULTS)/5_1_grt.sdc
	! $(quadrant_ORFS) WORK_HOME=$(ROUTE_HOLD_WORK) ROUTE_HOLD_ROUNDS=0 do-5_2_route > $(ROUTE_HOLD_WORK)/route.log 2>&1
	grep "hold misses by .* on the extracted route after 0 rounds" $(ROUTE_HOLD_WORK)/route.log
	@echo "the route stage stops on the missed hold as expected"

# the netlist of a placed level, for the equivalence check
define PLACED_NETLIST
$$(FLOW_BUILD)/$(1)/placed.v: $$($(1)_RESULTS)/3_place.odb $$(FLOW_DIR)/write_netlist.tcl
	LAYOUT_ODB=$$< LAYOUT_NETLIST=$$@ $$(PNR_EXE) $$(PNR_ARGS) $$(FLOW_DIR)/write_netlist.tcl > $$@.log 2>&1 \
		|| { tail -n 20 $$@.log; exit 1; }

.PHONY: equivalence-placed-$(1)
equivalence-placed-$(1): $$(FLOW_BUILD)/$(1)/placed.v
	$$(MAKE) --no-print-directory equivalence-$(1) NETLIST=$$<
endef

$(foreach level,quadrant spike_router,$(eval $(call PLACED_NETLIST,$(level))))

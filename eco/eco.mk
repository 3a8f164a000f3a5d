ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_DIR = $(ECO_ROOT)/eco
ECO_BUILD = $(ECO_ROOT)/build/eco
ECO_KIT = $(ECO_ROOT)/build/kit
ECO_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
ECO_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The ECO starts from each level's signed-off routed database and works in
# a flow variant of its own, so the pre-ECO results stay as they are.
eco_start = $(ECO_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
eco_results = $(ECO_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/eco
ECO_THREADS_quadrant = 8
ECO_THREADS_spike_router = 4

# the updated kit: the kit's Liberty, the flow's routing RC, and the extraction rules
ECO_KIT_FILES = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
	$(ECO_KIT)/platform/sg13g2_stdcell_$(corner).lib $(ECO_KIT)/sg13g2_stdcell_$(corner).lib) \
	$(ECO_KIT)/setRC.tcl $(ECO_KIT)/IHP_rcx_patterns.rules
ECO_CELLS_slow = $(ECO_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CELLS_typ = $(ECO_KIT)/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_CELLS_fast = $(ECO_KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib
ECO_BANK_slow = $(ECO_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_BANK_typ = $(ECO_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
ECO_BANK_fast = $(ECO_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
ECO_TABLE_slow = $(ECO_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_TABLE_typ = $(ECO_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
ECO_TABLE_fast = $(ECO_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
eco_libs_quadrant = $(ECO_CELLS_$(1)) $(ECO_BANK_$(1))
eco_libs_spike_router = $(ECO_CELLS_$(1)) $(ECO_BANK_$(1)) $(ECO_TABLE_$(1)) $(ECO_BUILD)/quadrant/quadrant_$(1).lib

ECO_QUADRANT_VIEWS = $(ECO_BUILD)/quadrant/quadrant.lef $(ECO_BUILD)/quadrant/final.gds \
	$(foreach corner,slow typ fast,$(ECO_BUILD)/quadrant/quadrant_$(corner).lib)
ECO_VIEWS_quadrant =
ECO_VIEWS_spike_router = $(ECO_QUADRANT_VIEWS)

ECO_SCRIPTS = $(ECO_DIR)/eco.mk $(ECO_DIR)/round.tcl $(ECO_DIR)/kit/banned_cells.txt $(ECO_ROOT)/flow/spef_corner.py \
	$(ECO_ROOT)/tools/flow_tools.mk

# $(call eco_round,level,start,result,swap,work)
define eco_round
mkdir -p $(5) $(dir $(3))
ECO_LIBS_SLOW="$(call eco_libs_$(1),slow)" ECO_LIBS_FAST="$(call eco_libs_$(1),fast)" \
ECO_START=$(2) ECO_RESULT=$(3) ECO_SWAP=$(4) ECO_WORK=$(5) ECO_THREADS=$(ECO_THREADS_$(1)) \
ECO_SET_RC=$(ECO_KIT)/setRC.tcl ECO_RULES=$(ECO_KIT)/IHP_rcx_patterns.rules \
ECO_BANNED=$(ECO_DIR)/kit/banned_cells.txt ECO_SPEF_CORNER=$(ECO_ROOT)/flow/spef_corner.py \
ECO_SDC=$(ECO_ROOT)/constraints/$(1).sdc ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_HOLD_MARGIN=0.1 \
ECO_FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	$(PNR_EXE) -exit -no_init -no_splash -threads $(ECO_THREADS_$(1)) $(ECO_DIR)/round.tcl > $(5)/round.log 2>&1 \
	|| { tail -n 30 $(5)/round.log; exit 1; }
sed -n '/^timing of the start/,/^  fast  hold/p;/^removed .* fill cells/p;/^swapped instances/,/^[^ ]/p;/^legalization/p;/^nets rerouted/p;/^decap cells/p;/^timing after/,/^  fast  hold/p' $(5)/round.log
endef

# the stock flow's finishing on the ECO's database: final report, extraction
# with the updated rules, and the GDS merge
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(ECO_THREADS_$(1)) \
	DESIGN_CONFIG=$(ECO_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(ECO_ROOT)/build/$(1)/orfs \
	FLOW_BUILD=$(ECO_ROOT)/build \
	FLOW_VARIANT=eco \
	SYNTH_NETLIST_FILES=$(ECO_ROOT)/build/$(1)/synth.v \
	SDC_FILE=$(ECO_ROOT)/build/$(1)/synth.sdc \
	VIEWS=$(ECO_BUILD)/quadrant \
	RCX_RULES=$(ECO_KIT)/IHP_rcx_patterns.rules \
	SLOW_LIB_FILES="$(call eco_libs_$(1),slow)" \
	FAST_LIB_FILES="$(call eco_libs_$(1),fast)" \
	TYP_LIB_FILES="$(call eco_libs_$(1),typ)" \
	LIB_FILES="$(call eco_libs_$(1),typ)"

define ECO_LEVEL
# first round: the swaps and their repair; second round: repair on the
# extraction of the first round's route
$$(call eco_results,$(1))/7_1_swap.odb: $$(call eco_start,$(1))/6_final.odb $$(ECO_SCRIPTS) $$(ECO_KIT_FILES) $$(ECO_VIEWS_$(1))
	$$(call eco_round,$(1),$$<,$$@,1,$$(ECO_BUILD)/$(1)/round1)

$$(call eco_results,$(1))/6_1_fill.odb: $$(call eco_results,$(1))/7_1_swap.odb
	$$(call eco_round,$(1),$$<,$$@,0,$$(ECO_BUILD)/$(1)/round2)
	cp $$(call eco_start,$(1))/6_final.sdc $$(call eco_results,$(1))/6_1_fill.sdc
	cp $$(call eco_start,$(1))/6_final.sdc $$(call eco_results,$(1))/6_final.sdc

$$(call eco_results,$(1))/6_final.odb: $$(call eco_results,$(1))/6_1_fill.odb
	$$(call eco_orfs,$(1)) do-6_report > $$(ECO_BUILD)/$(1)/finish.log 2>&1 || { tail -n 30 $$(ECO_BUILD)/$(1)/finish.log; exit 1; }

$$(call eco_results,$(1))/6_final.gds: $$(call eco_results,$(1))/6_final.odb
	$$(call eco_orfs,$(1)) do-gds > $$(ECO_BUILD)/$(1)/gds.log 2>&1 || { tail -n 30 $$(ECO_BUILD)/$(1)/gds.log; exit 1; }

$$(call eco_results,$(1))/6_final_%.spef: $$(call eco_results,$(1))/6_final.odb $$(ECO_ROOT)/flow/spef_corner.py
	python3 $$(ECO_ROOT)/flow/spef_corner.py $$(call eco_results,$(1))/6_final.spef $$(RC_$$*) $$@

$$(ECO_BUILD)/$(1)/final.def: $$(call eco_results,$(1))/6_final.odb
	cp $$(call eco_results,$(1))/6_final.def $$@

$$(ECO_BUILD)/$(1)/final.gds: $$(call eco_results,$(1))/6_final.gds
	cp $$< $$@

$$(ECO_BUILD)/$(1)/final.v: $$(call eco_results,$(1))/6_final.odb
	cp $$(call eco_results,$(1))/6_final.v $$@

.PHONY: eco-$(1)
eco-$(1): $$(ECO_BUILD)/$(1)/final.def $$(ECO_BUILD)/$(1)/final.gds $$(ECO_BUILD)/$(1)/final.v \
	$$(foreach corner,slow typ fast,$$(call eco_results,$(1))/6_final_$$(corner).spef)
endef

$(eval $(call ECO_LEVEL,quadrant))
$(eval $(call ECO_LEVEL,spike_router))
.PRECIOUS: $(call eco_results,quadrant)/6_final_%.spef $(call eco_results,spike_router)/6_final_%.spef

# the quadrant's views after the update, one corner a session, as before it
$(ECO_BUILD)/quadrant/quadrant_%.lib: $(call eco_results,quadrant)/6_final.odb $(call eco_results,quadrant)/6_final_%.spef \
		$(ECO_ROOT)/flow/common/views.tcl
	VIEW_ODB=$< VIEW_SPEF=$(call eco_results,quadrant)/6_final_$*.spef VIEW_SDC=$(ECO_ROOT)/constraints/quadrant.sdc \
		SDC_SKIP_DRIVERS=1 VIEW_LIBS="$(call eco_libs_quadrant,$*)" VIEW_LIB=$@ VIEW_CORNER=$* \
		$(PNR_EXE) $(PNR_ARGS) $(ECO_ROOT)/flow/common/views.tcl > $(ECO_BUILD)/quadrant/view_$*.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/quadrant/view_$*.log; exit 1; }

$(ECO_BUILD)/quadrant/quadrant.lef: $(call eco_results,quadrant)/6_final.odb
	VIEW_ODB=$< VIEW_LEF=$@ $(PNR_EXE) $(PNR_ARGS) $(ECO_ROOT)/flow/common/views.tcl > $(ECO_BUILD)/quadrant/view_lef.log 2>&1

.PHONY: eco quadrant-eco-views
quadrant-eco-views: $(ECO_QUADRANT_VIEWS)
eco: eco-quadrant quadrant-eco-views eco-spike_router

# the updated kit, written when its script changes
$(ECO_KIT_FILES) &: $(ECO_DIR)/kit/kit_update.py
	$(MAKE) --no-print-directory kit-update

# own checks of the ECO's databases: no banned cell in the netlist or the
# database, and every macro where the start had it
ECO_MACROS_quadrant = RM_IHPSG13_1P_512x32_c2_bm_bist
ECO_MACROS_spike_router = quadrant RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# $(call eco_check,level,netlist,def,start def,report)
define eco_check
python3 $(ECO_DIR)/check.py --banned $(ECO_DIR)/kit/banned_cells.txt --netlist $(2) --def $(3) \
	--start-def $(4) --macros $(ECO_MACROS_$(1)) > $(5); status=$$?; cat $(5); exit $$status
endef

.PHONY: eco-check eco-check-quadrant eco-check-spike_router eco-check-bad
eco-check: eco-check-quadrant eco-check-spike_router
eco-check-quadrant eco-check-spike_router: eco-check-%:
	mkdir -p $(ECO_BUILD)/$*
	$(call eco_check,$*,$(ECO_BUILD)/$*/final.v,$(ECO_BUILD)/$*/final.def,$(ECO_ROOT)/build/$*/final.def,$(ECO_BUILD)/$*/check.txt)

# the top before the ECO against a start with one SRAM moved; passes when the
# check fails on exactly the items in expected_failures.txt
ECO_CASES = $(ECO_ROOT)/tests/cases/eco
eco-check-bad:
	mkdir -p $(ECO_BUILD)/bad
	python3 $(ECO_CASES)/move_macro.py $(ECO_ROOT)/build/spike_router/final.def $(ECO_BUILD)/bad/start.def
	! ( $(call eco_check,spike_router,$(call eco_start,spike_router)/6_final.v,$(ECO_ROOT)/build/spike_router/final.def,$(ECO_BUILD)/bad/start.def,$(ECO_BUILD)/bad/check.txt) )
	grep "^FAIL" $(ECO_BUILD)/bad/check.txt | cut -d' ' -f3 | tr -d : | diff - $(ECO_CASES)/expected_failures.txt
	@echo "ECO check fails on the top before the ECO and on a moved SRAM as expected"

# the project's layout checks on the ECO's databases, each with the updated
# kit's libraries and the quadrant's ECO views
ECO_RESULTS_Q = $(call eco_results,quadrant)
ECO_RESULTS_T = $(call eco_results,spike_router)
.PHONY: eco-own-checks eco-measure eco-flat-timing eco-scan-shift eco-antenna
eco-measure:
	$(MAKE) --no-print-directory measure MEASURE_VARIANT=eco MEASURE_CELL_DIR=$(ECO_KIT) \
		MEASURE_QUADRANT_VIEWS=$(ECO_BUILD)/quadrant MEASURE_BUILD=$(ECO_ROOT)/build/measure_eco MEASURE_DEF_DIR=$(ECO_BUILD)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO_ROOT)/build/flat_timing_eco \
		FLAT_SOURCE_quadrant=$(ECO_RESULTS_Q) FLAT_SOURCE_spike_router=$(ECO_RESULTS_T) \
		FLAT_QUADRANT_VIEWS=$(ECO_BUILD)/quadrant FLAT_CELL_LIBS=$(ECO_KIT)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_OUT=scan_shift_eco \
		SCAN_SHIFT_QUADRANT_NETLIST=$(ECO_RESULTS_Q)/6_final.v SCAN_SHIFT_TOP_NETLIST=$(ECO_RESULTS_T)/6_final.v \
		SCAN_SHIFT_QUADRANT_CHAINS=$(call eco_start,quadrant)/scan_chains.txt \
		SCAN_SHIFT_TOP_CHAINS=$(call eco_start,spike_router)/scan_chains.txt

eco-antenna:
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS_ROOT=$(ECO_BUILD) ANTENNA_BUILD=$(ECO_ROOT)/build/antenna_eco

eco-own-checks:
	$(MAKE) --no-print-directory -k eco-check eco-measure eco-flat-timing eco-scan-shift eco-antenna

# FIX_TAG, FIX_LAYOUT and FIX_START_ODB point the stages at another base,
# such as a trial copy
FIX_TAG ?= fix
FIX_LAYOUT ?= $(BUILD)/fix/spike_router
FIX_START_ODB ?= $(BUILD)/spike_router/orfs/results/ihp-sg13g2/spike_router/eco/6_final.odb
FIX_START = $(dir $(FIX_START_ODB))
FIX_QUADRANT ?= $(BUILD)/eco/quadrant
FIX_RESULTS = $(FIX_LAYOUT)/orfs/results/ihp-sg13g2/spike_router/fix
FIX_THREADS = 4
FIX_SCRIPTS = $(abspath eco/fix)
FIX_BOTTOM_LAYER = Metal2
FIX_TOP_LAYER = Metal4
FIX_HELD_TOP_LAYER = Metal5
FIX_ROUTE_HOOK ?=
FIX_CHECK_HOOK ?=

FIX_KIT = $(BUILD)/kit
FIX_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
FIX_LEFS = $(FIX_KIT)/sg13g2_tech.lef $(FIX_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(FIX_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(FIX_QUADRANT)/quadrant.lef

# the kit's own Liberty for the patch's cell functions and for timing
fix_cells = $(FIX_KIT)/sg13g2_stdcell_$(1).lib
FIX_TIMING_LIBS_slow = $(call fix_cells,slow_1p08V_125C) $(ECO_BANK_slow) $(ECO_TABLE_slow) $(FIX_QUADRANT)/quadrant_slow.lib
FIX_TIMING_LIBS_fast = $(call fix_cells,fast_1p32V_m40C) $(ECO_BANK_fast) $(ECO_TABLE_fast) $(FIX_QUADRANT)/quadrant_fast.lib

FIX_OUTPUTS = $(addprefix $(FIX_LAYOUT)/,patched.def routed.def spliced.def final.def final.gds final.v) \
	$(FIX_RESULTS)/6_1_fill.odb $(FIX_RESULTS)/6_final.odb $(FIX_RESULTS)/6_final.gds
$(FIX_OUTPUTS): NUM_CORES = $(FIX_THREADS)

# Each stage waits on a stamp of its inputs' content. Inputs that other
# stages of the project make (the base, the kit, the quadrant's views) are
# followed by content alone, so that this stage never rebuilds them.
STAMP_INPUTS_$(FIX_TAG)-patch = $(FIX_START_ODB) $(FIX_SCRIPTS)/patch.tcl $(call fix_cells,slow_1p08V_125C) \
	$(FIX_LAYOUT)/diode_nets.txt
STAMP_INPUTS_$(FIX_TAG)-trim = $(addprefix $(FIX_LAYOUT)/,patched.def pins.txt) $(FIX_SCRIPTS)/trim.py
STAMP_INPUTS_$(FIX_TAG)-route = $(addprefix $(FIX_LAYOUT)/,trimmed.def changed_nets.txt kept_nets.txt held_branches.txt) \
	$(FIX_SCRIPTS)/route.tcl $(FIX_LEFS) $(FIX_ROUTE_HOOK)
STAMP_INPUTS_$(FIX_TAG)-splice = $(addprefix $(FIX_LAYOUT)/,trimmed.def routed.def changed_nets.txt kept_nets.txt held_branches.txt) \
	$(FIX_SCRIPTS)/splice.py
STAMP_INPUTS_$(FIX_TAG)-load = $(FIX_LAYOUT)/spliced.def $(FIX_START)6_final.sdc $(FIX_SCRIPTS)/load.tcl $(FIX_LEFS) $(FIX_CHECK_HOOK)
$(BUILD)/stamps/$(FIX_TAG)-trim.sha: $(FIX_LAYOUT)/patched.def
$(BUILD)/stamps/$(FIX_TAG)-route.sha: $(FIX_LAYOUT)/trimmed.def
$(BUILD)/stamps/$(FIX_TAG)-splice.sha: $(FIX_LAYOUT)/routed.def
$(BUILD)/stamps/$(FIX_TAG)-load.sha: $(FIX_LAYOUT)/spliced.def

# nets that take a spare diode, should the route step find one over the
# antenna ratio that the router could not mend
FIX_DIODE_NETS ?=
$(FIX_LAYOUT)/diode_nets.txt: always
	mkdir -p $(@D)
	echo $(FIX_DIODE_NETS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(BUILD)/stamps/$(FIX_TAG)-patch.sha: $(FIX_LAYOUT)/diode_nets.txt

# $(call fix_step,script,log,variables)
define fix_step
cd $(FIX_LAYOUT) && $(3) $(PNR_EXE) $(PNR_ARGS) $(FIX_SCRIPTS)/$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# patch: the cut points found from register names, each new gate on the
# nearest free spare; the changed nets lose their wires
$(FIX_LAYOUT)/patched.def: $(BUILD)/stamps/$(FIX_TAG)-patch.sha
	mkdir -p $(@D)
	$(call fix_step,patch.tcl,patch.log,FIX_LIBERTY=$(call fix_cells,slow_1p08V_125C) FIX_START=$(FIX_START_ODB) \
		FIX_DIODES=diode_nets.txt FIX_CHANGED=changed_nets.txt FIX_PINS=pins.txt FIX_MOVED=moved_pins.txt \
		FIX_USED=used_spares.txt FIX_TABLE=patch.txt \
		FIX_PATCHED_ODB=patched.odb FIX_PATCHED_DEF=patched.def)
	cat $(@D)/patch.txt

$(addprefix $(FIX_LAYOUT)/,changed_nets.txt pins.txt moved_pins.txt used_spares.txt patch.txt): $(FIX_LAYOUT)/patched.def

# trim: a changed net with wire above the route's layers keeps what still
# serves its pins, and hands what led only to the pins that it lost to the
# net that took them; the route holds such a branch as it is and joins the
# new driver to it where it was cut
$(FIX_LAYOUT)/trimmed.def: $(BUILD)/stamps/$(FIX_TAG)-trim.sha
	python3 $(FIX_SCRIPTS)/trim.py --def $(@D)/patched.def --pins $(@D)/pins.txt --tech-lef $(FIX_KIT)/sg13g2_tech.lef \
		--top-layer $(FIX_TOP_LAYER) --out $@.tmp --kept $(@D)/kept_nets.txt --held $(@D)/held_branches.txt
	mv $@.tmp $@

$(FIX_LAYOUT)/kept_nets.txt $(FIX_LAYOUT)/held_branches.txt: $(FIX_LAYOUT)/trimmed.def

# route: the changed nets alone, every other net held as special wiring
$(FIX_LAYOUT)/routed.def: $(BUILD)/stamps/$(FIX_TAG)-route.sha
	$(call fix_step,route.tcl,route.log,FIX_LEFS="$(FIX_LEFS)" FIX_PATCHED_DEF=trimmed.def FIX_CHANGED=changed_nets.txt \
		FIX_KEPT=kept_nets.txt FIX_HELD=held_branches.txt \
		FIX_THREADS=$(FIX_THREADS) FIX_BOTTOM_LAYER=$(FIX_BOTTOM_LAYER) FIX_TOP_LAYER=$(FIX_TOP_LAYER) \
		FIX_HELD_TOP_LAYER=$(FIX_HELD_TOP_LAYER) FIX_ROUTE_HOOK=$(FIX_ROUTE_HOOK) \
		FIX_DRC=route_drc.rpt FIX_ROUTED_DEF=routed.def)
	grep "^routed " $(FIX_LAYOUT)/route.log

# splice: the changed nets' new wiring into the trimmed DEF
$(FIX_LAYOUT)/spliced.def: $(BUILD)/stamps/$(FIX_TAG)-splice.sha
	python3 $(FIX_SCRIPTS)/splice.py --patched $(@D)/trimmed.def --routed $(@D)/routed.def \
		--changed $(@D)/changed_nets.txt --kept $(@D)/kept_nets.txt --held $(@D)/held_branches.txt --tech-lef $(FIX_KIT)/sg13g2_tech.lef \
		--layers Metal1 $(FIX_BOTTOM_LAYER) Metal3 $(FIX_TOP_LAYER) --out $@.tmp
	mv $@.tmp $@

# load: the spliced layout as the filled database of the flow variant fix
$(FIX_RESULTS)/6_1_fill.odb: $(BUILD)/stamps/$(FIX_TAG)-load.sha
	mkdir -p $(@D)
	$(call fix_step,load.tcl,load.log,FIX_LEFS="$(FIX_LEFS)" FIX_SPLICED_DEF=spliced.def FIX_CHECK_DRC=spliced_drc.rpt \
		FIX_CHECK_HOOK=$(FIX_CHECK_HOOK) FIX_FILL_ODB=$@)
	cp $(FIX_START)6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	cp $(FIX_START)6_final.sdc $(FIX_RESULTS)/6_final.sdc

# the stock flow's final report, extraction and GDS merge, as in the ECO
fix_flow_libs = $(ECO_CELLS_$(1)) $(ECO_BANK_$(1)) $(ECO_TABLE_$(1)) $(FIX_QUADRANT)/quadrant_$(1).lib
fix_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(FIX_THREADS) \
	DESIGN_CONFIG=$(abspath flow/spike_router/config.mk) \
	WORK_HOME=$(FIX_LAYOUT)/orfs \
	FLOW_BUILD=$(BUILD) \
	FLOW_VARIANT=fix \
	SYNTH_NETLIST_FILES=$(BUILD)/spike_router/synth.v \
	SDC_FILE=$(BUILD)/spike_router/synth.sdc \
	VIEWS=$(FIX_QUADRANT) \
	RCX_RULES=$(FIX_KIT)/IHP_rcx_patterns.rules \
	SLOW_LIB_FILES="$(call fix_flow_libs,slow)" \
	FAST_LIB_FILES="$(call fix_flow_libs,fast)" \
	TYP_LIB_FILES="$(call fix_flow_libs,typ)" \
	LIB_FILES="$(call fix_flow_libs,typ)"

$(FIX_RESULTS)/6_final.odb: $(FIX_RESULTS)/6_1_fill.odb
	$(fix_orfs) do-6_report > $(FIX_LAYOUT)/finish.log 2>&1 || { tail -n 30 $(FIX_LAYOUT)/finish.log; exit 1; }

$(FIX_RESULTS)/6_final.gds: $(FIX_RESULTS)/6_final.odb
	$(fix_orfs) do-gds > $(FIX_LAYOUT)/gds.log 2>&1 || { tail -n 30 $(FIX_LAYOUT)/gds.log; exit 1; }

.PRECIOUS: $(FIX_RESULTS)/6_final_%.spef
$(FIX_RESULTS)/6_final_%.spef: $(FIX_RESULTS)/6_final.odb $(FLOW_DIR)/spef_corner.py
	python3 $(FLOW_DIR)/spef_corner.py $(FIX_RESULTS)/6_final.spef $(RC_$*) $@

$(FIX_LAYOUT)/final.def: $(FIX_RESULTS)/6_final.odb
	cp $(FIX_RESULTS)/6_final.def $@

$(FIX_LAYOUT)/final.v: $(FIX_RESULTS)/6_final.odb
	cp $(FIX_RESULTS)/6_final.v $@

$(FIX_LAYOUT)/final.gds: $(FIX_RESULTS)/6_final.gds
	cp $< $@

# timing before and after the fix, touched paths and every endpoint, in
# both modes at both corners
FIX_TIMING_INPUTS = $(FIX_SCRIPTS)/timing.tcl $(addprefix $(FIX_LAYOUT)/,changed_nets.txt moved_pins.txt) constraints/spike_router.sdc \
	$(FIX_TIMING_LIBS_slow) $(FIX_TIMING_LIBS_fast)
STAMP_INPUTS_$(FIX_TAG)-timing-before = $(FIX_START_ODB) $(FIX_START)6_final_slow.spef $(FIX_START)6_final_fast.spef $(FIX_TIMING_INPUTS)
STAMP_INPUTS_$(FIX_TAG)-timing-after = $(FIX_RESULTS)/6_final.odb $(FIX_RESULTS)/6_final_slow.spef $(FIX_RESULTS)/6_final_fast.spef \
	$(FIX_TIMING_INPUTS)
$(BUILD)/stamps/$(FIX_TAG)-timing-before.sha: $(FIX_LAYOUT)/changed_nets.txt
$(BUILD)/stamps/$(FIX_TAG)-timing-after.sha: $(FIX_RESULTS)/6_final_slow.spef $(FIX_RESULTS)/6_final_fast.spef

# $(call fix_timing,database,parasitics prefix,mode,report)
fix_timing = cd $(FIX_LAYOUT) && SIGNOFF_MODE=$(3) FIX_ODB=$(1) FIX_SPEF_slow=$(2)_slow.spef FIX_SPEF_fast=$(2)_fast.spef \
	FIX_LIBS_slow="$(FIX_TIMING_LIBS_slow)" FIX_LIBS_fast="$(FIX_TIMING_LIBS_fast)" FIX_SDC=$(abspath constraints/spike_router.sdc) \
	FIX_CHANGED=changed_nets.txt FIX_MOVED=moved_pins.txt FIX_REPORT=$(4) $(PNR_EXE) $(PNR_ARGS) $(FIX_SCRIPTS)/timing.tcl > $(4).log 2>&1 \
	|| { tail -n 30 $(4).log; exit 1; }

$(FIX_LAYOUT)/timing_before_%.txt: $(BUILD)/stamps/$(FIX_TAG)-timing-before.sha
	$(call fix_timing,$(FIX_START_ODB),$(FIX_START)6_final,$*,$@)

$(FIX_LAYOUT)/timing_after_%.txt: $(BUILD)/stamps/$(FIX_TAG)-timing-after.sha
	$(call fix_timing,$(FIX_RESULTS)/6_final.odb,$(FIX_RESULTS)/6_final,$*,$@)

FIX_TIMING_REPORTS = $(foreach mode,func shift,$(FIX_LAYOUT)/timing_before_$(mode).txt $(FIX_LAYOUT)/timing_after_$(mode).txt)
$(FIX_TIMING_REPORTS): NUM_CORES = $(FIX_THREADS)

$(FIX_LAYOUT)/timing.txt: $(FIX_TIMING_REPORTS) $(FIX_SCRIPTS)/timing_table.py
	python3 $(FIX_SCRIPTS)/timing_table.py $(foreach mode,func shift,$(mode) $(@D)/timing_before_$(mode).txt \
		$(@D)/timing_after_$(mode).txt) > $@.tmp
	mv $@.tmp $@

.PHONY: fix fix-report fix-timing fix-layout-equivalence
fix: $(addprefix $(FIX_LAYOUT)/,final.def final.gds final.v) \
	$(foreach corner,slow typ fast,$(FIX_RESULTS)/6_final_$(corner).spef)

fix-timing: $(FIX_LAYOUT)/timing.txt

fix-report: fix fix-timing
	@cat $(FIX_LAYOUT)/patch.txt
	@echo
	@grep "^routed " $(FIX_LAYOUT)/route.log
	@echo
	@cat $(FIX_LAYOUT)/timing.txt

# the fixed layout's netlist against the changed RTL, with the updated kit's
# cells and every x of the reference shown unobservable
fix-layout-equivalence: $(FIX_LAYOUT)/final.v $(FIX_RTL)
	$(MAKE) --no-print-directory layout-equivalence-spike_router_fix

# the splice refuses a changed net routed on Metal5, a held net that comes
# back with wiring, a kept wire that the route lost, and a held branch that
# the new driver was not routed to
FIX_BAD = $(FIX_LAYOUT)/bad
FIX_SPLICE_INPUTS = $(addprefix $(FIX_LAYOUT)/,trimmed.def routed.def changed_nets.txt kept_nets.txt held_branches.txt)
.PHONY: fix-splice-bad
fix-splice-bad: $(FIX_SPLICE_INPUTS)
	rm -rf $(FIX_BAD)
	mkdir -p $(FIX_BAD)
	python3 tests/cases/fix/splice_bad.py $(FIX_SPLICE_INPUTS) $(FIX_BAD)
	for case in upper held kept branch; do \
		if python3 $(FIX_SCRIPTS)/splice.py --patched $(FIX_BAD)/$$case.patched.def --routed $(FIX_BAD)/$$case.routed.def \
			--changed $(FIX_LAYOUT)/changed_nets.txt --kept $(FIX_BAD)/$$case.kept.txt --held $(FIX_BAD)/$$case.held.txt \
			--tech-lef $(FIX_KIT)/sg13g2_tech.lef --layers Metal1 $(FIX_BOTTOM_LAYER) Metal3 $(FIX_TOP_LAYER) \
			--out $(FIX_BAD)/$$case.spliced.def 2> $(FIX_BAD)/$$case.txt; then \
			echo "the splice took the $$case case"; exit 1; fi; \
	done
	grep -q "is routed on Metal5" $(FIX_BAD)/upper.txt
	grep -q "^splice: held net .* has wiring in the routed DEF" $(FIX_BAD)/held.txt
	grep -q "lost 1 of its kept wires above" $(FIX_BAD)/kept.txt
	grep -q "changed net .* has no wiring in the routed DEF" $(FIX_BAD)/branch.txt
	@echo "the splice refuses a changed net on Metal5, a held net with wiring, a lost kept wire and a held branch left unjoined"

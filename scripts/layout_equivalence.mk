LAYOUT_EQUIVALENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LAYOUT_EQUIVALENCE_ROOT)/tools/layout_equivalence_tools.mk

LEQ_BUILD = $(LAYOUT_EQUIVALENCE_ROOT)/build/equivalence
LEQ_NETLISTS = quadrant_base spike_router_base
LEQ_RESULTS = $(LAYOUT_EQUIVALENCE_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
LEQ_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
LEQ_CELL_LEF = $(LEQ_PLATFORM)/lef/sg13g2_stdcell.lef
LEQ_SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(LEQ_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# each netlist: its level, layout, cell and macro Liberty, RTL, synthesis
# stages for hints and the views of the macros that it places; the cells are
# the updated kit's
leq_level = $(subst _base,,$(1))

LEQ_NETLIST_quadrant_base = $(call LEQ_RESULTS,quadrant)/6_final.v
LEQ_DEF_quadrant_base = $(LAYOUT_EQUIVALENCE_ROOT)/build/quadrant/final.def
LEQ_CELLS_quadrant_base = $(CELL_SLOW_LIBERTY)
LEQ_MACROS_quadrant_base = $(MACRO_LIBERTY_quadrant)
LEQ_RTL_quadrant_base = $(RTL)
LEQ_STAGES_quadrant_base = $(BUILD)/synth/quadrant/stages
LEQ_VIEWS_quadrant_base = $(LEQ_SRAM_LEFS)

LEQ_NETLIST_spike_router_base = $(call LEQ_RESULTS,spike_router)/6_final.v
LEQ_DEF_spike_router_base = $(LAYOUT_EQUIVALENCE_ROOT)/build/spike_router/final.def
LEQ_CELLS_spike_router_base = $(CELL_SLOW_LIBERTY)
LEQ_MACROS_spike_router_base = $(MACRO_LIBERTY_spike_router)
LEQ_RTL_spike_router_base = $(RTL)
LEQ_STAGES_spike_router_base = $(BUILD)/synth/spike_router/stages
LEQ_VIEWS_spike_router_base = $(LEQ_SRAM_LEFS) $(LAYOUT_EQUIVALENCE_ROOT)/build/quadrant/quadrant.lef

# $(call leq_prove,netlist name,netlist,work): the proof against the RTL in
# work/rtl and the proof against the reference with each x resolved on a
# free input in work/resolved, each summed up in work/rtl.txt and
# work/resolved.txt
define leq_prove
status=0; $(MAKE) --no-print-directory equivalence-$(call leq_level,$(1)) NETLIST=$(2) RTL="$(LEQ_RTL_$(1))" \
	CELL_SLOW_LIBERTY=$(LEQ_CELLS_$(1)) MACRO_LIBERTY_$(call leq_level,$(1))="$(LEQ_MACROS_$(1))" \
	EQUIVALENCE_STAGES=$(LEQ_STAGES_$(1)) EQUIVALENCE_WORK=$(3)/rtl > $(3)/rtl.log 2>&1 || status=$$?; \
	{ echo "exit status $$status"; $(EQUIVALENCE_SUMMARY) $(3)/rtl/report.json; } > $(3)/rtl.txt
python3 $(LAYOUT_EQUIVALENCE_ROOT)/scripts/reference_x.py $(3)/rtl/in/ref.v $(3)/rtl/in/ref.findings \
	--free $(3)/resolved.v --netlist $(3)/rtl/in/net.v --netlist-out $(3)/resolved_net.v > $(3)/x.txt \
	|| { cat $(3)/x.txt; exit 1; }
cp $(3)/rtl/in/ref.v.boxes $(3)/resolved.v.boxes
status=0; $(MAKE) --no-print-directory equivalence-$(call leq_level,$(1)) NETLIST=$(3)/resolved_net.v \
	EQUIVALENCE_REFERENCE=$(3)/resolved.v CELL_SLOW_LIBERTY=$(LEQ_CELLS_$(1)) MACRO_LIBERTY_$(call leq_level,$(1))="$(LEQ_MACROS_$(1))" \
	EQUIVALENCE_STAGES=$(LEQ_STAGES_$(1)) EQUIVALENCE_WORK=$(3)/resolved > $(3)/resolved.log 2>&1 || status=$$?; \
	{ echo "exit status $$status"; $(EQUIVALENCE_SUMMARY) $(3)/resolved/report.json; } > $(3)/resolved.txt
endef

# every shipped routed netlist against its RTL: the spares and decap shown
# to drive nothing, the proof with scan held off and the quadrant a black box
# at the top, and the x of the reference listed and shown unobservable by a
# second proof in which each x is a free input that the netlist does not read
LEQ_PASS = ^verdict equal exit 0 points [0-9]* one_sided 0 open 0 broken 0
.PHONY: layout-equivalence layout-equivalence-bad $(addprefix layout-equivalence-,$(LEQ_NETLISTS))
layout-equivalence: $(addprefix layout-equivalence-,$(LEQ_NETLISTS))

$(addprefix layout-equivalence-,$(LEQ_NETLISTS)): layout-equivalence-%:
	rm -rf $(LEQ_BUILD)/$*
	mkdir -p $(LEQ_BUILD)/$*
	python3 $(LAYOUT_EQUIVALENCE_ROOT)/scripts/layout_cells.py --netlist $(LEQ_NETLIST_$*) --def $(LEQ_DEF_$*) \
		--lef $(LEQ_CELL_LEF) $(LEQ_VIEWS_$*) > $(LEQ_BUILD)/$*/cells.txt || { cat $(LEQ_BUILD)/$*/cells.txt; exit 1; }
	$(call leq_prove,$*,$(LEQ_NETLIST_$*),$(LEQ_BUILD)/$*)
	{ cat $(LEQ_BUILD)/$*/cells.txt; sed 's/^/proof: /' $(LEQ_BUILD)/$*/rtl.txt; cat $(LEQ_BUILD)/$*/x.txt; \
		sed 's/^/resolved proof: /' $(LEQ_BUILD)/$*/resolved.txt; } > $(LEQ_BUILD)/$*/summary.txt
	cat $(LEQ_BUILD)/$*/summary.txt
	grep -qx "exit status 0" $(LEQ_BUILD)/$*/rtl.txt && grep -q "$(LEQ_PASS)" $(LEQ_BUILD)/$*/rtl.txt \
		|| { echo "$*: the netlist was not proved equal to the RTL"; tail -n 5 $(LEQ_BUILD)/$*/rtl.log; exit 1; }
	grep -qx "exit status 0" $(LEQ_BUILD)/$*/resolved.txt && grep -q "$(LEQ_PASS)" $(LEQ_BUILD)/$*/resolved.txt \
		|| { echo "$*: an x of the reference was not shown unobservable"; tail -n 5 $(LEQ_BUILD)/$*/resolved.log; exit 1; }
	@echo "$*: the routed netlist is equal to the RTL, and no x of the reference reaches a compare point"

# $(call leq_named,change,summary,prefix): the changed gate's compare point
# is the one point that the proof found different, since the gate drives
# nothing else
define leq_named
test "$$(grep '^differs ' $(2))" = "differs $$(sed -n 's/^changed .* before //p' $(1))" \
	|| { echo "$(3)the proof did not name the changed gate's compare point alone"; exit 1; }
endef

# the quadrant with a spare's output on a logic net, which the
# cell check must refuse, with one gate before a compare point (an output or
# a macro pin) replaced by its complement, which the proof must find at that
# compare point, and its resolved reference with one x made visible, which
# the second proof must refuse
LEQ_BAD = $(LEQ_BUILD)/bad
layout-equivalence-bad: $(addprefix layout-equivalence-bad-gate-,$(filter-out quadrant_base,$(LEQ_NETLISTS)))
	rm -rf $(LEQ_BAD)
	mkdir -p $(LEQ_BAD)
	python3 $(LAYOUT_EQUIVALENCE_ROOT)/tests/cases/layout_equivalence/load_spare.py $(LEQ_NETLIST_quadrant_base) \
		$(LEQ_BAD)/spare.v > $(LEQ_BAD)/spare_change.txt
	cat $(LEQ_BAD)/spare_change.txt
	! python3 $(LAYOUT_EQUIVALENCE_ROOT)/scripts/layout_cells.py --netlist $(LEQ_BAD)/spare.v --def $(LEQ_DEF_quadrant_base) \
		--lef $(LEQ_CELL_LEF) $(LEQ_VIEWS_quadrant_base) > $(LEQ_BAD)/spare_cells.txt
	grep "^FAIL" $(LEQ_BAD)/spare_cells.txt
	grep -q "^FAIL  spare outputs: .*$$(cut -d' ' -f1 $(LEQ_BAD)/spare_change.txt) to " $(LEQ_BAD)/spare_cells.txt \
		|| { echo "the cell check did not name the loaded spare"; exit 1; }
	python3 $(LAYOUT_EQUIVALENCE_ROOT)/tests/cases/layout_equivalence/change_gate.py $(LEQ_NETLIST_quadrant_base) $(LEQ_BAD)/net.v \
		> $(LEQ_BAD)/change.txt
	cat $(LEQ_BAD)/change.txt
	status=0; $(MAKE) --no-print-directory equivalence-quadrant NETLIST=$(LEQ_BAD)/net.v \
		EQUIVALENCE_STAGES=$(LEQ_STAGES_quadrant_base) EQUIVALENCE_WORK=$(LEQ_BAD)/rtl > $(LEQ_BAD)/rtl.log 2>&1 || status=$$?; \
		{ echo "exit status $$status"; $(EQUIVALENCE_SUMMARY) $(LEQ_BAD)/rtl/report.json; } > $(LEQ_BAD)/rtl.txt
	cat $(LEQ_BAD)/rtl.txt
	grep -q "^verdict different exit 1 " $(LEQ_BAD)/rtl.txt || { echo "the changed gate was not found different"; exit 1; }
	$(call leq_named,$(LEQ_BAD)/change.txt,$(LEQ_BAD)/rtl.txt,)
	$(MAKE) --no-print-directory layout-equivalence-quadrant_base LEQ_BUILD=$(LEQ_BAD)/good > $(LEQ_BAD)/good.log 2>&1 \
		|| { tail -n 20 $(LEQ_BAD)/good.log; exit 1; }
	python3 $(LAYOUT_EQUIVALENCE_ROOT)/tests/cases/layout_equivalence/expose_x.py $(LEQ_BAD)/good/quadrant_base/resolved.v \
		$(LEQ_BAD)/exposed.v > $(LEQ_BAD)/exposed_change.txt
	cat $(LEQ_BAD)/exposed_change.txt
	cp $(LEQ_BAD)/good/quadrant_base/resolved.v.boxes $(LEQ_BAD)/exposed.v.boxes
	status=0; $(MAKE) --no-print-directory equivalence-quadrant NETLIST=$(LEQ_BAD)/good/quadrant_base/resolved_net.v \
		EQUIVALENCE_REFERENCE=$(LEQ_BAD)/exposed.v EQUIVALENCE_STAGES=$(LEQ_STAGES_quadrant_base) \
		EQUIVALENCE_WORK=$(LEQ_BAD)/exposed > $(LEQ_BAD)/exposed.log 2>&1 || status=$$?; \
		{ echo "exit status $$status"; $(EQUIVALENCE_SUMMARY) $(LEQ_BAD)/exposed/report.json; } > $(LEQ_BAD)/exposed.txt
	cat $(LEQ_BAD)/exposed.txt
	grep -q "^verdict different exit 1 " $(LEQ_BAD)/exposed.txt || { echo "the visible x was not found"; exit 1; }
	@echo "the cell check refuses the loaded spare, and the proofs find the changed gate and the visible x, as expected"

# the same changed gate in the top's netlist, proved with that
# netlist's own settings
$(addprefix layout-equivalence-bad-gate-,$(LEQ_NETLISTS)): layout-equivalence-bad-gate-%:
	rm -rf $(LEQ_BUILD)/bad_gate/$*
	mkdir -p $(LEQ_BUILD)/bad_gate/$*
	python3 $(LAYOUT_EQUIVALENCE_ROOT)/tests/cases/layout_equivalence/change_gate.py $(LEQ_NETLIST_$*) \
		$(LEQ_BUILD)/bad_gate/$*/net.v > $(LEQ_BUILD)/bad_gate/$*/change.txt
	cat $(LEQ_BUILD)/bad_gate/$*/change.txt
	status=0; $(MAKE) --no-print-directory equivalence-$(call leq_level,$*) NETLIST=$(LEQ_BUILD)/bad_gate/$*/net.v \
		RTL="$(LEQ_RTL_$*)" CELL_SLOW_LIBERTY=$(LEQ_CELLS_$*) MACRO_LIBERTY_$(call leq_level,$*)="$(LEQ_MACROS_$*)" \
		EQUIVALENCE_STAGES=$(LEQ_STAGES_$*) EQUIVALENCE_WORK=$(LEQ_BUILD)/bad_gate/$*/rtl > $(LEQ_BUILD)/bad_gate/$*/rtl.log 2>&1 \
		|| status=$$?; { echo "exit status $$status"; $(EQUIVALENCE_SUMMARY) $(LEQ_BUILD)/bad_gate/$*/rtl/report.json; } \
		> $(LEQ_BUILD)/bad_gate/$*/rtl.txt
	cat $(LEQ_BUILD)/bad_gate/$*/rtl.txt
	grep -q "^verdict different exit 1 " $(LEQ_BUILD)/bad_gate/$*/rtl.txt || { echo "$*: the changed gate was not found different"; exit 1; }
	$(call leq_named,$(LEQ_BUILD)/bad_gate/$*/change.txt,$(LEQ_BUILD)/bad_gate/$*/rtl.txt,$*: )
	@echo "$*: the proof finds the changed gate at its compare point, as expected"

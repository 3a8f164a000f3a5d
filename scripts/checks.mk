CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
include $(CHECKS_ROOT)/tools/checks_tools.mk

# the flow's run-time platform, with the updated kit's technology LEF (make kit-update)
CHECK_PLATFORM = $(CHECKS_ROOT)/build/kit/ihp-sg13g2
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_CASES = $(CHECKS_ROOT)/tests/cases/floorplan

# floorplan and scan targets of a placed level
# $(call floorplan_check,placed def,floorplan def,settings,report)
define floorplan_check
python3 $(CHECKS_ROOT)/scripts/floorplan_check.py --def $(1) --floorplan-def $(2) --config $(3) \
	--platform-dir $(CHECK_PLATFORM) --lef $(CHECK_LEFS) > $(4); status=$$?; cat $(4); exit $$status
endef

# the placed design and the floorplan database are read as the flow last left
# them, so that a check never starts the flow
check_results = $(CHECKS_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

define FLOORPLAN_CHECK_LEVEL
.PHONY: floorplan-check-$(1)
floorplan-check-$(1):
	$$(call write_layout_def,$$(call check_results,$(1))/2_floorplan.odb,$$(CHECKS_BUILD)/$(1)/floorplan.def)
	$$(call floorplan_check,$$(CHECKS_ROOT)/build/$(1)/placed.def,$$(CHECKS_BUILD)/$(1)/floorplan.def,$$(CHECKS_ROOT)/flow/$(1)/config.mk,$$(CHECKS_BUILD)/$(1)/floorplan_check.txt)
endef

$(eval $(call FLOORPLAN_CHECK_LEVEL,quadrant))
$(eval $(call FLOORPLAN_CHECK_LEVEL,spike_router))

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: floorplan-check-quadrant floorplan-check-spike_router

# the placed quadrant with a turned pool bank, a cell in its keep-out, a core
# port on the west edge and chain 0 cut, under settings that route on TopMetal1;
# passes when the check fails on exactly the items that these break
floorplan-check-bad:
	$(call write_layout_def,$(call check_results,quadrant)/2_floorplan.odb,$(CHECKS_BUILD)/floorplan_bad/floorplan.def)
	python3 $(CHECK_CASES)/break_def.py $(CHECKS_ROOT)/build/quadrant/placed.def $(CHECKS_BUILD)/floorplan_bad/quadrant.def
	! ( $(call floorplan_check,$(CHECKS_BUILD)/floorplan_bad/quadrant.def,$(CHECKS_BUILD)/floorplan_bad/floorplan.def,$(CHECK_CASES)/quadrant_config.mk,$(CHECKS_BUILD)/floorplan_bad/floorplan_check.txt) )
	grep "^FAIL" $(CHECKS_BUILD)/floorplan_bad/floorplan_check.txt | cut -d: -f1 | diff - $(CHECK_CASES)/quadrant_failures.txt
	@echo "floorplan check fails on the broken quadrant as expected"

# no control output unknown after reset, in four states
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck
XCHECK_RTL = $(or $(RTL),rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(wildcard rtl/*.sv)))
XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_NETLISTS = $(CHECKS_ROOT)/build/spike_router/synth.v $(CHECKS_ROOT)/build/quadrant/synth.v
XCHECK_BENCH = $(CHECKS_ROOT)/tb/xcheck/xcheck_tb.sv

.PHONY: xcheck-rtl xcheck-netlist xcheck-bad
xcheck-rtl: $(addprefix $(CHECKS_ROOT)/,$(XCHECK_RTL)) $(XCHECK_BENCH)
	mkdir -p $(XCHECK_BUILD)
	printf "%s\n" $^ $(XCHECK_MODELS) > $(XCHECK_BUILD)/rtl.f
	$(call xcheck_simulate,$(XCHECK_BUILD)/rtl.f,$(XCHECK_BUILD)/rtl.log)

xcheck-netlist: $(CHECKS_ROOT)/rtl/router_pkg.sv $(XCHECK_BENCH)
	mkdir -p $(XCHECK_BUILD)
	printf "%s\n" $(XCHECK_NETLISTS) $^ $(XCHECK_MODELS) > $(XCHECK_BUILD)/netlist.f
	$(call xcheck_simulate,$(XCHECK_BUILD)/netlist.f,$(XCHECK_BUILD)/netlist.log)

# the RTL with the reset taken off reg_ack; passes when the bench reports
# reg_ack unknown there and not on the RTL as it stands
xcheck-bad: $(addprefix $(CHECKS_ROOT)/,$(XCHECK_RTL)) $(XCHECK_BENCH) $(CHECK_CASES)/xcheck_reg_ack_reset.patch
	rm -rf $(XCHECK_BUILD)/bad
	mkdir -p $(XCHECK_BUILD)/bad
	cp -r $(CHECKS_ROOT)/rtl $(XCHECK_BUILD)/bad/
	patch --quiet --forward -p1 -d $(XCHECK_BUILD)/bad < $(CHECK_CASES)/xcheck_reg_ack_reset.patch
	printf "%s\n" $(addprefix $(XCHECK_BUILD)/bad/,$(XCHECK_RTL)) $(XCHECK_BENCH) $(XCHECK_MODELS) > $(XCHECK_BUILD)/bad/bad.f
	printf "%s\n" $(addprefix $(CHECKS_ROOT)/,$(XCHECK_RTL)) $(XCHECK_BENCH) $(XCHECK_MODELS) > $(XCHECK_BUILD)/bad/good.f
	! ( $(call xcheck_simulate,$(XCHECK_BUILD)/bad/bad.f,$(XCHECK_BUILD)/bad/bad.log) )
	-( $(call xcheck_simulate,$(XCHECK_BUILD)/bad/good.f,$(XCHECK_BUILD)/bad/good.log) ) > /dev/null
	grep -q "XCHECK" $(XCHECK_BUILD)/bad/good.log
	! grep -q "reg_ack is unknown" $(XCHECK_BUILD)/bad/good.log
	grep -q "reg_ack is unknown" $(XCHECK_BUILD)/bad/bad.log
	@echo "x-check fails on the RTL without the reg_ack reset as expected"

.PHONY: checks-bad
checks-bad: floorplan-check-bad xcheck-bad legal-bad scan-shift-bad measure-bad flat-timing-bad kit-check-bad placement-reader-case-bad \
	antenna-strict-bad handoff-check-bad handoff-readback-bad handoff-ports-bad quadrant-bench-bad mutant-proofs-bad \
	unit-properties-tick-bad unit-properties-store-bad spare-check-bad layout-equivalence-bad bench-parts-bad unit-dma-bad unit-port-bad \
	power-bad quadrant-route-hold-bad gating-proofs-bad

# Placement legality of a routed level's DEF, read by the router. This stands
# in for the sign-off placement check at the top, whose reader stops on rows
# that the quadrants interrupt.
LEGAL_LEFS = $(CHECK_LEFS) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(CHECK_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(CHECKS_ROOT)/build/quadrant/quadrant.lef

# $(call legal_check,def,log)
define legal_check
LEGAL_LEFS="$(LEGAL_LEFS)" LEGAL_DEF=$(1) $(CHECK_LAYOUT) $(CHECK_LAYOUT_ARGS) $(CHECKS_ROOT)/flow/common/legal.tcl \
	> $(2) 2>&1; status=$$?; grep "^LEGAL" $(2) || echo "LEGAL FAIL no verdict in $(2)"; \
	grep -q "^LEGAL PASS" $(2) && exit $$status || exit 1
endef

.PHONY: legal-spike_router legal-bad
legal-spike_router:
	mkdir -p $(CHECKS_BUILD)/legal
	$(call legal_check,$(CHECKS_ROOT)/build/spike_router/final.def,$(CHECKS_BUILD)/legal/spike_router.log)

# the top's DEF with one cell moved half a row up; passes when the check fails
legal-bad:
	mkdir -p $(CHECKS_BUILD)/legal
	python3 $(CHECKS_ROOT)/tests/cases/legal/shift_cell.py $(CHECKS_ROOT)/build/spike_router/final.def $(CHECKS_BUILD)/legal/bad.def
	! ( $(call legal_check,$(CHECKS_BUILD)/legal/bad.def,$(CHECKS_BUILD)/legal/bad.log) )
	@echo "legality check fails on the moved cell as expected"

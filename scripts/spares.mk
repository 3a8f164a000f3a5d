SPARE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARE_BUILD = $(SPARE_ROOT)/build/spares
SPARE_CASES = $(SPARE_ROOT)/tests/cases/spares
SPARE_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_LIMIT = 150
SPARE_MACROS_quadrant = RM_IHPSG13_1P_512x32_c2_bm_bist
SPARE_MACROS_spike_router = quadrant RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
spare_results = $(SPARE_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# the ports that the flow gives the spare flops, from each level's settings
spare_setting = $(shell sed -n 's/^export $(2) *= *//p' $(SPARE_ROOT)/flow/$(1)/config.mk)
spare_ports = --clock $(call spare_setting,$(1),SPARE_CLOCK) --scan-enable $(call spare_setting,$(1),SCAN_ENABLE_PORT) \
	$(if $(call spare_setting,$(1),SPARE_STRIPS),--strip-rows $(wordlist 1,$(words $(call spare_setting,$(1),SPARE_STRIPS)),90 91 92 93) \
	--strip-kinds $(call spare_setting,$(1),SPARE_STRIP_KINDS))

# $(call spare_check,level,def,netlist,report)
define spare_check
mkdir -p $(dir $(4)) && python3 $(SPARE_ROOT)/scripts/spare_check.py --def $(2) --netlist $(3) --lef $(SPARE_LEF) \
	--macros $(SPARE_MACROS_$(1)) $(call spare_ports,$(1)) --limit $(SPARE_LIMIT) > $(4); status=$$?; cat $(4); exit $$status
endef

.PHONY: spare-check spare-check-quadrant spare-check-spike_router spare-check-bad
spare-check: spare-check-quadrant spare-check-spike_router

spare-check-quadrant spare-check-spike_router: spare-check-%:
	$(call spare_check,$*,$(SPARE_ROOT)/build/$*/final.def,$(call spare_results,$*)/6_final.v,$(SPARE_BUILD)/$*.txt)

# the quadrant with one spare input on a logic net, one spare output loaded,
# one group removed and one flop's D left open; passes when the check fails
# on exactly the items in expected_failures.txt
spare-check-bad:
	mkdir -p $(SPARE_BUILD)/bad
	python3 $(SPARE_CASES)/break_spares.py $(SPARE_ROOT)/build/quadrant/final.def $(call spare_results,quadrant)/6_final.v \
		$(SPARE_BUILD)/bad/quadrant.def $(SPARE_BUILD)/bad/quadrant.v
	! ( $(call spare_check,quadrant,$(SPARE_BUILD)/bad/quadrant.def,$(SPARE_BUILD)/bad/quadrant.v,$(SPARE_BUILD)/bad/check.txt) )
	grep "^FAIL" $(SPARE_BUILD)/bad/check.txt | cut -d' ' -f3 | tr -d : | diff - $(SPARE_CASES)/expected_failures.txt
	@echo "spare check fails on the broken quadrant as expected"

SCAN_SHIFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_SHIFT_BUILD = $(SCAN_SHIFT_ROOT)/build/scan_shift
include $(SCAN_SHIFT_ROOT)/tools/scan_shift_tools.mk

SCAN_SHIFT_SCRIPT = $(SCAN_SHIFT_ROOT)/scripts/scan_shift.py
SCAN_SHIFT_CASES = $(SCAN_SHIFT_ROOT)/tests/cases/scan_shift
scan_shift_results = $(SCAN_SHIFT_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
SCAN_SHIFT_QUADRANT = $(call scan_shift_results,quadrant)
SCAN_SHIFT_TOP = $(call scan_shift_results,spike_router)

SCAN_SHIFT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SHIFT_CELLS = $(SCAN_SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SCAN_SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_SHIFT_SRAMS = $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call scan_shift_bench,level,netlist files,work folder,more options)
define scan_shift_bench
python3 $(SCAN_SHIFT_SCRIPT) bench --level $(1) --top $(1) --netlist $(firstword $(2)) --netlist-files $(2) \
	--models $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_SRAMS) --chains $(call scan_shift_results,$(1))/scan_chains.txt \
	--out $(3) $(4)
endef

# $(call scan_shift_check,work folder)
define scan_shift_check
python3 $(SCAN_SHIFT_SCRIPT) check --dir $(1) --log $(1)/sim.log > $(1)/report.txt; status=$$?; \
	cat $(1)/report.txt; exit $$status
endef

# the routed netlists as the flow last wrote them; neither target starts the flow
.PHONY: scan-shift scan-shift-quadrant scan-shift-spike_router scan-shift-bad
scan-shift: scan-shift-quadrant scan-shift-spike_router

scan-shift-quadrant:
	rm -rf $(SCAN_SHIFT_BUILD)/quadrant
	$(call scan_shift_bench,quadrant,$(SCAN_SHIFT_QUADRANT)/6_final.v,$(SCAN_SHIFT_BUILD)/quadrant)
	$(call scan_shift_simulate,$(SCAN_SHIFT_BUILD)/quadrant/files.f,$(SCAN_SHIFT_BUILD)/quadrant/sim.log)
	$(call scan_shift_check,$(SCAN_SHIFT_BUILD)/quadrant)

scan-shift-spike_router:
	rm -rf $(SCAN_SHIFT_BUILD)/spike_router
	$(call scan_shift_bench,spike_router,$(SCAN_SHIFT_TOP)/6_final.v $(SCAN_SHIFT_QUADRANT)/6_final.v,$(SCAN_SHIFT_BUILD)/spike_router,\
		--quadrant-chains $(SCAN_SHIFT_QUADRANT)/scan_chains.txt \
		--rtl $(SCAN_SHIFT_ROOT)/rtl/spike_router.sv --package $(SCAN_SHIFT_ROOT)/rtl/router_pkg.sv)
	$(call scan_shift_simulate,$(SCAN_SHIFT_BUILD)/spike_router/files.f,$(SCAN_SHIFT_BUILD)/spike_router/sim.log)
	$(call scan_shift_check,$(SCAN_SHIFT_BUILD)/spike_router)

# a copy of the routed quadrant with two scan inputs of chain 7 swapped;
# passes when the check fails on that chain alone
scan-shift-bad:
	rm -rf $(SCAN_SHIFT_BUILD)/bad
	python3 $(SCAN_SHIFT_CASES)/break_netlist.py $(SCAN_SHIFT_QUADRANT)/6_final.v $(SCAN_SHIFT_QUADRANT)/scan_chains.txt \
		$(SCAN_SHIFT_BUILD)/bad/quadrant.v
	$(call scan_shift_bench,quadrant,$(SCAN_SHIFT_BUILD)/bad/quadrant.v,$(SCAN_SHIFT_BUILD)/bad)
	$(call scan_shift_simulate,$(SCAN_SHIFT_BUILD)/bad/files.f,$(SCAN_SHIFT_BUILD)/bad/sim.log)
	! ( $(call scan_shift_check,$(SCAN_SHIFT_BUILD)/bad) )
	grep "^FAIL" $(SCAN_SHIFT_BUILD)/bad/report.txt | cut -d: -f1 | diff - $(SCAN_SHIFT_CASES)/quadrant_failures.txt
	@echo "scan-shift check fails on chain 7 of the broken quadrant as expected"

SCAN_SHIFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SCAN_SHIFT_ROOT)/tools/scan_shift_tools.mk

SCAN_SHIFT_SCRIPT = $(SCAN_SHIFT_ROOT)/scripts/scan_shift.py
SCAN_SHIFT_CASES = $(SCAN_SHIFT_ROOT)/tests/cases/scan_shift
scan_shift_results = $(SCAN_SHIFT_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# the routed netlists as the flow last wrote them; give others, such as an
# ECO's, on the command line with a folder of their own under build/
SCAN_SHIFT_QUADRANT_NETLIST ?= $(call scan_shift_results,quadrant)/6_final.v
SCAN_SHIFT_QUADRANT_CHAINS ?= $(call scan_shift_results,quadrant)/scan_chains.txt
SCAN_SHIFT_TOP_NETLIST ?= $(call scan_shift_results,spike_router)/6_final.v
SCAN_SHIFT_TOP_CHAINS ?= $(call scan_shift_results,spike_router)/scan_chains.txt
SCAN_SHIFT_OUT ?= scan_shift
SCAN_SHIFT_BUILD = $(SCAN_SHIFT_ROOT)/build/$(SCAN_SHIFT_OUT)

SCAN_SHIFT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SHIFT_CELLS = $(SCAN_SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SCAN_SHIFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_SHIFT_SRAMS = $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call scan_shift_bench,level,netlist files,chains,work folder,more options)
define scan_shift_bench
python3 $(SCAN_SHIFT_SCRIPT) bench --level $(1) --top $(1) --netlist $(firstword $(2)) --netlist-files $(2) \
	--models $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_SRAMS) --chains $(3) --out $(4) $(5)
endef

# $(call scan_shift_check,work folder)
define scan_shift_check
python3 $(SCAN_SHIFT_SCRIPT) check --dir $(1) --log $(1)/sim.log > $(1)/report.txt; status=$$?; \
	cat $(1)/report.txt; exit $$status
endef

# neither target starts the flow
.PHONY: scan-shift scan-shift-quadrant scan-shift-spike_router scan-shift-bad scan-shift-bad-order scan-shift-bad-loop
scan-shift: scan-shift-quadrant scan-shift-spike_router

scan-shift-quadrant:
	rm -rf $(SCAN_SHIFT_BUILD)/quadrant
	$(call scan_shift_bench,quadrant,$(SCAN_SHIFT_QUADRANT_NETLIST),$(SCAN_SHIFT_QUADRANT_CHAINS),$(SCAN_SHIFT_BUILD)/quadrant)
	$(call scan_shift_simulate,$(SCAN_SHIFT_BUILD)/quadrant/files.f,$(SCAN_SHIFT_BUILD)/quadrant/sim.log)
	$(call scan_shift_check,$(SCAN_SHIFT_BUILD)/quadrant)

scan-shift-spike_router:
	rm -rf $(SCAN_SHIFT_BUILD)/spike_router
	$(call scan_shift_bench,spike_router,$(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_QUADRANT_NETLIST),$(SCAN_SHIFT_TOP_CHAINS),\
		$(SCAN_SHIFT_BUILD)/spike_router,--quadrant-chains $(SCAN_SHIFT_QUADRANT_CHAINS) \
		--rtl $(SCAN_SHIFT_ROOT)/rtl/spike_router.sv --package $(SCAN_SHIFT_ROOT)/rtl/router_pkg.sv)
	$(call scan_shift_simulate,$(SCAN_SHIFT_BUILD)/spike_router/files.f,$(SCAN_SHIFT_BUILD)/spike_router/sim.log)
	$(call scan_shift_check,$(SCAN_SHIFT_BUILD)/spike_router)

# each bad case passes when the check fails on exactly the items listed
scan-shift-bad: scan-shift-bad-order scan-shift-bad-loop

# $(call scan_shift_bad,case,netlist script,expected failures)
define scan_shift_bad
rm -rf $(SCAN_SHIFT_BUILD)/$(1)
python3 $(SCAN_SHIFT_CASES)/$(2) $(SCAN_SHIFT_QUADRANT_NETLIST) $(SCAN_SHIFT_QUADRANT_CHAINS) $(SCAN_SHIFT_BUILD)/$(1)/quadrant.v
$(call scan_shift_bench,quadrant,$(SCAN_SHIFT_BUILD)/$(1)/quadrant.v,$(SCAN_SHIFT_QUADRANT_CHAINS),$(SCAN_SHIFT_BUILD)/$(1))
$(call scan_shift_simulate,$(SCAN_SHIFT_BUILD)/$(1)/files.f,$(SCAN_SHIFT_BUILD)/$(1)/sim.log)
! ( $(call scan_shift_check,$(SCAN_SHIFT_BUILD)/$(1)) )
grep "^FAIL" $(SCAN_SHIFT_BUILD)/$(1)/report.txt | cut -d: -f1 | diff - $(SCAN_SHIFT_CASES)/$(3)
endef

# two flops of quadrant chain 7 trade places, so the chain keeps its length
scan-shift-bad-order:
	$(call scan_shift_bad,bad_order,swap_flops.py,order_failures.txt)
	@echo "scan-shift check fails on the order of chain 7 of the reordered quadrant as expected"

# two scan inputs of quadrant chain 7 swapped, which closes ten flops in a loop
scan-shift-bad-loop:
	$(call scan_shift_bad,bad_loop,break_netlist.py,loop_failures.txt)
	@echo "scan-shift check fails on chain 7 of the broken quadrant as expected"

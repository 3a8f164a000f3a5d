MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_BUILD ?= $(MEASURE_ROOT)/build/measure
include $(MEASURE_ROOT)/tools/measure_tools.mk

MEASURE_PLATFORM = $(MEASURE_ROOT)/build/kit/ihp-sg13g2
MEASURE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEASURE_CASES = $(MEASURE_ROOT)/tests/cases/measure
measure_base = $(MEASURE_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# the updated kit's cells, as the flow reads them (make kit-update); another
# layout of the same floorplan and chains is measured by giving its flow
# variant, its cell libraries and the quadrant views it uses
MEASURE_VARIANT ?= base
MEASURE_CELL_DIR ?= $(MEASURE_ROOT)/build/kit
MEASURE_QUADRANT_VIEWS ?= $(MEASURE_ROOT)/build/quadrant
MEASURE_DEF_DIR ?= $(MEASURE_ROOT)/build
measure_results = $(MEASURE_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/$(MEASURE_VARIANT)

# libraries of each corner, loaded one corner a session
MEASURE_CELLS_slow = $(MEASURE_CELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
MEASURE_CELLS_fast = $(MEASURE_CELL_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
MEASURE_CELLS_typ = $(MEASURE_CELL_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
MEASURE_BANK_slow = $(MEASURE_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
MEASURE_BANK_fast = $(MEASURE_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
MEASURE_TABLE_slow = $(MEASURE_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
MEASURE_TABLE_fast = $(MEASURE_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
measure_libs_quadrant = $(MEASURE_CELLS_$(1)) $(MEASURE_BANK_$(1))
measure_libs_spike_router = $(MEASURE_CELLS_$(1)) $(MEASURE_BANK_$(1)) $(MEASURE_TABLE_$(1)) \
	$(MEASURE_QUADRANT_VIEWS)/quadrant_$(1).lib

MEASURE_PARTITIONS_spike_router = quadrant
MEASURE_ARGS_quadrant = --utilization 53 --frozen-core 738043 --clocks clk
MEASURE_ARGS_spike_router = --utilization 52 --frozen-core 1410660 --clocks "clk dma_clk reg_clk" --synchronizers

# the decap of the DEF that ships, with its leakage at the typical corner
measure_decap = --def $(2) --liberty $(MEASURE_CELLS_typ) --decap-cells "$(DECAP_CELLS)"

# $(call measure_part,part,level,output,environment)
define measure_part
MEASURE_PART=$(1) MEASURE_OUT=$(3) MEASURE_PARTITIONS="$(MEASURE_PARTITIONS_$(2))" $(4) \
	$(MEASURE_ROUTER) $(MEASURE_ROUTER_ARGS) $(MEASURE_ROOT)/flow/common/measure.tcl > $(3).log 2>&1 \
	|| { tail -n 20 $(3).log; exit 1; }
endef

# $(call measure_timing,level,corner,output)
define measure_timing
$(call measure_part,timing,$(1),$(3),SIGNOFF_MODE=func MEASURE_CORNER=$(2) \
	MEASURE_ODB=$(call measure_results,$(1))/6_final.odb MEASURE_SPEF=$(call measure_results,$(1))/6_final_$(2).spef \
	MEASURE_SDC=$(MEASURE_ROOT)/constraints/$(1).sdc MEASURE_LIBS="$(call measure_libs_$(1),$(2))")
endef

# The databases are read as the flow last left them, and the report is made
# afresh on every call, so that a measurement never starts the flow.
define MEASURE_LEVEL
MEASURE_INPUTS_$(1) = $$(addprefix $$(call measure_base,$(1))/,2_floorplan.odb scan_chains.txt) \
	$$(addprefix $$(call measure_results,$(1))/,6_final.odb 6_final_slow.spef 6_final_fast.spef) \
	$$(sort $$(call measure_libs_$(1),slow) $$(call measure_libs_$(1),fast)) $$(MEASURE_ROOT)/constraints/$(1).sdc \
	$$(MEASURE_DEF_DIR)/$(1)/final.def $$(MEASURE_CELLS_typ)

.PHONY: measure-report-$(1) measure-$(1)
measure-report-$(1):
	rm -rf $$(MEASURE_BUILD)/$(1)
	mkdir -p $$(MEASURE_BUILD)/$(1)
	ls $$(MEASURE_INPUTS_$(1)) > /dev/null
	$$(call measure_part,floorplan,$(1),$$(MEASURE_BUILD)/$(1)/floorplan.txt,MEASURE_ODB=$$(call measure_base,$(1))/2_floorplan.odb)
	$$(call measure_part,final,$(1),$$(MEASURE_BUILD)/$(1)/final.txt,MEASURE_ODB=$$(call measure_results,$(1))/6_final.odb \
		MEASURE_CHAINS=$$(call measure_base,$(1))/scan_chains.txt)
	$$(call measure_timing,$(1),slow,$$(MEASURE_BUILD)/$(1)/slow.txt)
	$$(call measure_timing,$(1),fast,$$(MEASURE_BUILD)/$(1)/fast.txt)
	{ echo "level $(1)"; \
	  echo "commit $$$$(git -C $$(MEASURE_ROOT) log -1 --format=%h)$$$$(git -C $$(MEASURE_ROOT) diff --quiet HEAD -- flow constraints || echo +modified)"; \
	  echo; echo "section inputs"; echo "file modified"; \
	  for file in $$(MEASURE_INPUTS_$(1)); do echo "$$$$file $$$$(date -u -r $$$$file +%Y-%m-%dT%H:%M:%S)"; done; \
	  echo; } > $$(MEASURE_BUILD)/$(1)/header.txt
	cat $$(addprefix $$(MEASURE_BUILD)/$(1)/,header.txt floorplan.txt final.txt slow.txt fast.txt) > $$(MEASURE_BUILD)/$(1)/measure.rpt

measure-$(1): measure-report-$(1)
	cat $$(MEASURE_BUILD)/$(1)/measure.rpt
	python3 $$(MEASURE_ROOT)/scripts/measure.py --level $(1) $$(MEASURE_ARGS_$(1)) \
		$$(call measure_decap,$(1),$$(MEASURE_DEF_DIR)/$(1)/final.def) $$(MEASURE_BUILD)/$(1)/measure.rpt \
		> $$(MEASURE_BUILD)/$(1)/measure.txt; status=$$$$?; cat $$(MEASURE_BUILD)/$(1)/measure.txt; exit $$$$status
endef

$(eval $(call MEASURE_LEVEL,quadrant))
$(eval $(call MEASURE_LEVEL,spike_router))

.PHONY: measure measure-bad measure-bad-report measure-bad-chain
measure: measure-quadrant measure-spike_router

# the quadrant's report with its floorplan utilization, hold share and spare
# share raised, chain 3 at 257 flops and a stray line, and its DEF without
# decap, judged against another frozen outline than its own; the checker must
# fail on exactly the items in report_failures.txt
measure-bad-report: measure-report-quadrant
	mkdir -p $(MEASURE_BUILD)/bad
	python3 $(MEASURE_CASES)/break_report.py $(MEASURE_BUILD)/quadrant/measure.rpt $(MEASURE_BUILD)/bad/report.rpt \
		$(MEASURE_DEF_DIR)/quadrant/final.def $(MEASURE_BUILD)/bad/quadrant.def
	! python3 $(MEASURE_ROOT)/scripts/measure.py --level quadrant $(subst --frozen-core 738043,--frozen-core 700000,$(MEASURE_ARGS_quadrant)) \
		$(call measure_decap,quadrant,$(MEASURE_BUILD)/bad/quadrant.def) \
		$(MEASURE_BUILD)/bad/report.rpt > $(MEASURE_BUILD)/bad/report.txt
	grep "^FAIL" $(MEASURE_BUILD)/bad/report.txt | awk '{print $$2}' | diff - $(MEASURE_CASES)/report_failures.txt
	@echo "measurement checker fails on the broken quadrant report as expected"

# a copy of the top's database whose chain ends on a synchronizer's first
# stage; the checker must fail on exactly the items in chain_failures.txt
measure-bad-chain: measure-report-spike_router
	mkdir -p $(MEASURE_BUILD)/bad
	MEASURE_GOOD=$(call measure_results,spike_router)/6_final.odb MEASURE_BAD=$(MEASURE_BUILD)/bad/chain.odb \
		MEASURE_CHAINS=$(call measure_base,spike_router)/scan_chains.txt \
		$(MEASURE_ROUTER) $(MEASURE_ROUTER_ARGS) $(MEASURE_CASES)/break_chain.tcl > $(MEASURE_BUILD)/bad/break_chain.log 2>&1 \
		|| { tail -n 20 $(MEASURE_BUILD)/bad/break_chain.log; exit 1; }
	$(call measure_part,final,spike_router,$(MEASURE_BUILD)/bad/chain_final.txt,MEASURE_ODB=$(MEASURE_BUILD)/bad/chain.odb \
		MEASURE_CHAINS=$(call measure_base,spike_router)/scan_chains.txt)
	cat $(addprefix $(MEASURE_BUILD)/spike_router/,header.txt floorplan.txt) $(MEASURE_BUILD)/bad/chain_final.txt \
		$(addprefix $(MEASURE_BUILD)/spike_router/,slow.txt fast.txt) > $(MEASURE_BUILD)/bad/chain.rpt
	! python3 $(MEASURE_ROOT)/scripts/measure.py --level spike_router $(MEASURE_ARGS_spike_router) \
		$(call measure_decap,spike_router,$(MEASURE_DEF_DIR)/spike_router/final.def) \
		$(MEASURE_BUILD)/bad/chain.rpt > $(MEASURE_BUILD)/bad/chain.txt
	grep "^FAIL" $(MEASURE_BUILD)/bad/chain.txt | awk '{print $$2}' | diff - $(MEASURE_CASES)/chain_failures.txt
	@echo "measurement checker fails on the top with a chain ending on a synchronizer as expected"

measure-bad: measure-bad-report measure-bad-chain

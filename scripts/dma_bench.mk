# the DMA unit bench on bad copies of the pass-through
# Each copy runs through the unit rule of tools/tools.mk, in a folder of its
# own whose tb/unit/ holds a file list with the copy in place of the RTL.
DMA_BAD_BUILD = $(BUILD)/unit_dma_bad
DMA_BAD_CASES = eastbound_entry_late westbound_entry_late eastbound_exit_late \
	eastbound_compare_0 eastbound_compare_67 eastbound_compare_135 westbound_compare_0 westbound_compare_19 westbound_compare_39

# the first miss that each copy must give, and for the late enables a miss
# after a quiet spell as well, far from any reset
DMA_BAD_MISS_eastbound_entry_late = case power-up reset parked at nonzero: eastbound_out
DMA_BAD_MISS_westbound_entry_late = case power-up reset parked at nonzero: westbound_out
DMA_BAD_MISS_eastbound_exit_late = case power-up reset parked at nonzero: eastbound_out
DMA_BAD_QUIET_eastbound_entry_late = case parked at nonzero for 3 edges, then EAST_ONLY data: eastbound_out
DMA_BAD_QUIET_westbound_entry_late = case parked at nonzero for 3 edges, then WEST_ONLY data: westbound_out
DMA_BAD_QUIET_eastbound_exit_late = case parked at nonzero for 3 edges, then EAST_ONLY data: eastbound_out
$(foreach bit,0 67 135,$(eval DMA_BAD_MISS_eastbound_compare_$(bit) = case walking one east bit $(bit): eastbound_out))
$(foreach bit,0 19 39,$(eval DMA_BAD_MISS_westbound_compare_$(bit) = case walking one west bit $(bit): westbound_out))

# $(call dma_bench_list,run folder,rtl copy)
dma_bench_list = rm -rf $(1)/tb $(1)/unit && mkdir -p $(1)/tb/unit \
	&& sed -e 's|^rtl/dma_passthrough.sv$$|$(2)|' -e 's|^rtl/|$(CURDIR)/rtl/|' -e 's|^tb/|$(CURDIR)/tb/|' \
		tb/unit/dma_passthrough_tb.f > $(1)/tb/unit/dma_passthrough_tb.f \
	&& grep -qx "$(2)" $(1)/tb/unit/dma_passthrough_tb.f

# $(call dma_bench,run folder): must end on BENCH PASS
dma_bench = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/tools.mk BUILD=$(1) unit-dma_passthrough_tb

.PHONY: unit-dma-bad unit-dma-bad-control $(addprefix unit-dma-bad-,$(DMA_BAD_CASES))
unit-dma-bad: unit-dma-bad-control $(addprefix unit-dma-bad-,$(DMA_BAD_CASES))
	@echo "the DMA unit bench fails on every bad copy as expected"

# the same harness on an unedited copy, which must pass
unit-dma-bad-control:
	python3 scripts/dma_bad_copies.py rtl/dma_passthrough.sv $(DMA_BAD_BUILD)/control/dma_passthrough.sv
	$(call dma_bench_list,$(DMA_BAD_BUILD)/control,$(DMA_BAD_BUILD)/control/dma_passthrough.sv)
	$(call dma_bench,$(DMA_BAD_BUILD)/control)

$(addprefix unit-dma-bad-,$(DMA_BAD_CASES)): unit-dma-bad-%:
	python3 scripts/dma_bad_copies.py --edit $* rtl/dma_passthrough.sv $(DMA_BAD_BUILD)/$*/dma_passthrough.sv
	! cmp -s rtl/dma_passthrough.sv $(DMA_BAD_BUILD)/$*/dma_passthrough.sv
	$(call dma_bench_list,$(DMA_BAD_BUILD)/$*,$(DMA_BAD_BUILD)/$*/dma_passthrough.sv)
	! $(call dma_bench,$(DMA_BAD_BUILD)/$*) > $(DMA_BAD_BUILD)/$*/make.log 2>&1
	grep -q "^BENCH FAIL" $(DMA_BAD_BUILD)/$*/unit/dma_passthrough_tb.log
	! grep -q "^BENCH PASS" $(DMA_BAD_BUILD)/$*/unit/dma_passthrough_tb.log
	grep -m 1 "miss: " $(DMA_BAD_BUILD)/$*/unit/dma_passthrough_tb.log | grep -F "$(DMA_BAD_MISS_$*)"
	$(if $(DMA_BAD_QUIET_$*),grep -m 1 -F "$(DMA_BAD_QUIET_$*)" $(DMA_BAD_BUILD)/$*/unit/dma_passthrough_tb.log)

# the DMA unit bench on bad copies of the pass-through
# Each copy runs through the unit rule of tools/tools.mk, in a folder of its
# own whose tb/unit/ holds a file list with the copy in place of the RTL.
DMA_BAD_BUILD = $(BUILD)/unit_dma_bad
DMA_BAD_CASES = enable_late compare_bit_0 compare_bit_67 compare_bit_135

# the first miss that each copy must give
DMA_BAD_MISS_enable_late = case random words: eastbound_out
DMA_BAD_MISS_compare_bit_0 = case walking one east bit 0: eastbound_out
DMA_BAD_MISS_compare_bit_67 = case walking one east bit 67: eastbound_out
DMA_BAD_MISS_compare_bit_135 = case walking one east bit 135: eastbound_out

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

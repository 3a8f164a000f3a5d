BENCH_PARTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_PARTS_BUILD = $(BENCH_PARTS_ROOT)/build/bench_parts
BENCH_PARTS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_PARTS_MODELS = $(BENCH_PARTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BENCH_PARTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_PARTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_PARTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(BENCH_PARTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# each part of the delay-0 change undone alone on a copy of rtl/, with the
# error that the top testbench's delay_zero run must fail on
BENCH_PARTS = keep stored_delay counter identity
BENCH_PART_EDIT_keep = s/assign delay_in_range = 32'(delay) < 32'(SLOT_COUNT);/assign delay_in_range = !delay_zero \&\& 32'(delay) < 32'(SLOT_COUNT);/
BENCH_PART_EDIT_stored_delay = s/assign stored_delay = delay_zero ? DELAY_BITS'(1) : delay;/assign stored_delay = delay;/
BENCH_PART_EDIT_counter = s/check_good \&\& (delay_zero || !delay_in_range)/check_good \&\& !delay_in_range/
BENCH_PART_EDIT_identity = s/ID_VALUE = 32'h5352_0002;/ID_VALUE = 32'h5352_0001;/
BENCH_PART_ERROR_keep = events of quadrant [0-3] not delivered
BENCH_PART_ERROR_stored_delay = no tick advance
BENCH_PART_ERROR_counter = DELAY_DROPS (100a) reads 0
BENCH_PART_ERROR_identity = ID reads 53520001

# Each run goes through the unit rule of the simulator, in a folder of its own
# whose tb/unit/ holds the run's file list; the plusargs end the list.
.PHONY: bench-parts-bad $(addprefix bench-part-bad-,$(BENCH_PARTS))
bench-parts-bad: $(addprefix bench-part-bad-,$(BENCH_PARTS))
	@echo "the delay_zero run fails on each part of the delay-0 change undone alone, as expected"

$(addprefix bench-part-bad-,$(BENCH_PARTS)): bench-part-bad-%:
	rm -rf $(BENCH_PARTS_BUILD)/$*
	mkdir -p $(BENCH_PARTS_BUILD)/$*/rtl $(BENCH_PARTS_BUILD)/$*/run/tb/unit
	cp $(BENCH_PARTS_ROOT)/rtl/*.sv $(BENCH_PARTS_BUILD)/$*/rtl/
	sed -i "$(BENCH_PART_EDIT_$*)" $(BENCH_PARTS_BUILD)/$*/rtl/fanout_lookup.sv $(BENCH_PARTS_BUILD)/$*/rtl/register_port.sv
	! diff -q $(BENCH_PARTS_ROOT)/rtl $(BENCH_PARTS_BUILD)/$*/rtl > /dev/null
	printf "%s\n" -DFUNCTIONAL $(BENCH_PARTS_MODELS) $(addprefix $(BENCH_PARTS_BUILD)/$*/rtl/,$(notdir $(RTL))) \
		$(BENCH_PARTS_ROOT)/tb/spike_router_tb.sv +test=delay_zero +seed=8 +cases=$(BENCH_PARTS_ROOT)/tests/cases \
		> $(BENCH_PARTS_BUILD)/$*/run/tb/unit/spike_router_tb.f
	! $(MAKE) --no-print-directory -C $(BENCH_PARTS_BUILD)/$*/run -f $(BENCH_PARTS_ROOT)/tools/tools.mk \
		BUILD=$(BENCH_PARTS_BUILD)/$*/run unit-spike_router_tb > $(BENCH_PARTS_BUILD)/$*/run/make.log 2>&1
	grep -q "^BENCH FAIL" $(BENCH_PARTS_BUILD)/$*/run/unit/spike_router_tb.log
	! grep -q "^BENCH PASS" $(BENCH_PARTS_BUILD)/$*/run/unit/spike_router_tb.log
	grep -m 1 "$(BENCH_PART_ERROR_$*)" $(BENCH_PARTS_BUILD)/$*/run/unit/spike_router_tb.log

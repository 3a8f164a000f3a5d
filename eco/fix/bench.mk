# the testbenches of the fixed top, a patch on a copy of tb/
FIX_TB = $(BUILD)/fix/tb
FIX_TB_PATCHED = $(addprefix $(FIX_TB)/,README.rst spike_router_tb.sv unit/lookup_pipeline_tb.sv unit/register_port_tb.sv)

STAMP_INPUTS_fix-tb = $(shell find tb -type f | LC_ALL=C sort) eco/fix/tb.patch

.PHONY: fix-tb fix-tb-bad fix-unit fix-bench fix-bench-bad
fix-tb: $(FIX_TB_PATCHED)

# $(call fix_tb_patch,patch,folder): folder/tb, a copy of tb/ with the patch
# A hunk that lands at an offset fails like one that needs fuzz, so the patch
# must apply exactly as written.
fix_tb_patch = rm -rf $(2)/tb.new && mkdir -p $(2)/tb.new && cp -r tb $(2)/tb.new/ \
	&& { patch -d $(2)/tb.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(1)) \
		> $(2)/tb.new/patch.log 2>&1 || { cat $(2)/tb.new/patch.log; exit 1; }; } \
	&& { ! grep -Ei "offset|fuzz|reject" $(2)/tb.new/patch.log || { echo "$(1) does not apply exactly"; exit 1; }; } \
	&& rm -rf $(2)/tb && mv $(2)/tb.new/tb $(2)/tb && rm -rf $(2)/tb.new

$(FIX_TB_PATCHED) &: $(BUILD)/stamps/fix-tb.sha
	$(call fix_tb_patch,eco/fix/tb.patch,$(BUILD)/fix)

# a hunk moved by three lines must fail
fix-tb-bad:
	if ( $(call fix_tb_patch,tests/cases/fix_bench/offset.patch,$(BUILD)/checks/fix_tb_bad) ); then \
		echo "a patch at an offset applied"; exit 1; fi
	test ! -e $(BUILD)/checks/fix_tb_bad/tb

# simulator runs
# Each run goes through the unit rule of tools/tools.mk, in a folder of its own
# whose tb/unit/ holds the run's file list. A list may end in plusargs, and
# those of the list come before the rule's own.
FIX_BENCH_BUILD = $(BUILD)/fix/bench
FIX_BENCH_CASES = $(CURDIR)/tests/cases
FIX_BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FIX_BENCH_MODELS = $(FIX_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(FIX_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(FIX_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(FIX_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(FIX_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# $(call fix_unit_list,bench,rtl folder,run folder)
fix_unit_list = rm -rf $(3) && mkdir -p $(3)/tb/unit \
	&& sed -e 's|^rtl/|$(2)/|' -e 's|^tb/|$(FIX_TB)/|' tb/unit/$(1).f > $(3)/tb/unit/$(1).f

# $(call fix_top_list,rtl folder,run folder,plusargs)
fix_top_list = rm -rf $(2) && mkdir -p $(2)/tb/unit \
	&& printf "%s\n" -DFUNCTIONAL $(FIX_BENCH_MODELS) $(addprefix $(1)/,$(notdir $(RTL))) $(FIX_TB)/spike_router_tb.sv \
		$(3) +cases=$(FIX_BENCH_CASES) > $(2)/tb/unit/spike_router_tb.f

# $(call fix_simulate,run folder,bench): must end on BENCH PASS
fix_simulate = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/tools.mk BUILD=$(1) unit-$(2)

# $(call fix_fails,run folder,bench,error): must end on BENCH FAIL, with the error among the reasons
fix_fails = ! $(call fix_simulate,$(1),$(2)) > $(1)/make.log 2>&1 \
	&& grep -q "^BENCH FAIL" $(1)/unit/$(2).log \
	&& ! grep -q "^BENCH PASS" $(1)/unit/$(2).log \
	&& grep -m 1 "$(3)" $(1)/unit/$(2).log

# both changed unit benches on the changed RTL, and the lookup again with 16
# slots, where delays of 16 to 31 must still be dropped
fix-unit: fix-tb fix-rtl
	$(call fix_unit_list,lookup_pipeline_tb,$(BUILD)/fix/rtl,$(FIX_BENCH_BUILD)/lookup_pipeline)
	$(call fix_simulate,$(FIX_BENCH_BUILD)/lookup_pipeline,lookup_pipeline_tb)
	$(call fix_unit_list,register_port_tb,$(BUILD)/fix/rtl,$(FIX_BENCH_BUILD)/register_port)
	$(call fix_simulate,$(FIX_BENCH_BUILD)/register_port,register_port_tb)
	$(call fix_unit_list,lookup_pipeline_tb,$(BUILD)/fix/rtl,$(FIX_BENCH_BUILD)/lookup_slots16)
	sed 's/SLOT_COUNT = [0-9]*;/SLOT_COUNT = 16;/' $(BUILD)/fix/rtl/router_pkg.sv > $(FIX_BENCH_BUILD)/lookup_slots16/router_pkg.sv
	sed -i 's|^$(BUILD)/fix/rtl/router_pkg.sv$$|$(FIX_BENCH_BUILD)/lookup_slots16/router_pkg.sv|' $(FIX_BENCH_BUILD)/lookup_slots16/tb/unit/lookup_pipeline_tb.f
	grep -qx "$(FIX_BENCH_BUILD)/lookup_slots16/router_pkg.sv" $(FIX_BENCH_BUILD)/lookup_slots16/tb/unit/lookup_pipeline_tb.f
	$(call fix_simulate,$(FIX_BENCH_BUILD)/lookup_slots16,lookup_pipeline_tb)
	grep -h "delay-0" $(FIX_BENCH_BUILD)/*/unit/lookup_pipeline_tb.log

# the top testbench's new run and basics on the changed RTL; the sign-off runs
# every run
fix-bench: fix-tb fix-rtl
	$(call fix_top_list,$(BUILD)/fix/rtl,$(FIX_BENCH_BUILD)/delay_zero,+test=delay_zero +seed=8)
	$(call fix_simulate,$(FIX_BENCH_BUILD)/delay_zero,spike_router_tb)
	grep "^delay_zero:" $(FIX_BENCH_BUILD)/delay_zero/unit/spike_router_tb.log
	$(call fix_top_list,$(BUILD)/fix/rtl,$(FIX_BENCH_BUILD)/basics,+test=basics)
	$(call fix_simulate,$(FIX_BENCH_BUILD)/basics,spike_router_tb)

# the changed benches on the base RTL, where each must fail on the change
fix-bench-bad: fix-tb
	$(call fix_unit_list,lookup_pipeline_tb,$(CURDIR)/rtl,$(FIX_BENCH_BUILD)/bad_lookup_pipeline)
	$(call fix_fails,$(FIX_BENCH_BUILD)/bad_lookup_pipeline,lookup_pipeline_tb,on downlink [0-3] overtakes)
	$(call fix_unit_list,register_port_tb,$(CURDIR)/rtl,$(FIX_BENCH_BUILD)/bad_register_port)
	$(call fix_fails,$(FIX_BENCH_BUILD)/bad_register_port,register_port_tb,ID: read 53520001)
	$(call fix_top_list,$(CURDIR)/rtl,$(FIX_BENCH_BUILD)/bad_delay_zero,+test=delay_zero +seed=8)
	$(call fix_fails,$(FIX_BENCH_BUILD)/bad_delay_zero,spike_router_tb,ID reads 53520001)
	grep -m 1 "events of quadrant [0-3] not delivered" $(FIX_BENCH_BUILD)/bad_delay_zero/unit/spike_router_tb.log
	$(call fix_top_list,$(CURDIR)/rtl,$(FIX_BENCH_BUILD)/bad_basics,+test=basics)
	$(call fix_fails,$(FIX_BENCH_BUILD)/bad_basics,spike_router_tb,1000 reads 53520001)
	grep -m 1 "events of quadrant [0-3] not delivered" $(FIX_BENCH_BUILD)/bad_basics/unit/spike_router_tb.log
	@echo "the changed testbenches fail on the base RTL as expected"

# each part of the change undone alone on a copy of the changed RTL, where the
# delay_zero run must fail on that part
FIX_PARTS = keep stored_delay counter identity
FIX_PART_EDIT_keep = s/assign delay_in_range = 32'(delay) < 32'(SLOT_COUNT);/assign delay_in_range = !delay_zero \&\& 32'(delay) < 32'(SLOT_COUNT);/
FIX_PART_EDIT_stored_delay = s/assign stored_delay = delay_zero ? DELAY_BITS'(1) : delay;/assign stored_delay = delay;/
FIX_PART_EDIT_counter = s/check_good \&\& (delay_zero || !delay_in_range)/check_good \&\& !delay_in_range/
FIX_PART_EDIT_identity = s/ID_VALUE = 32'h5352_0002;/ID_VALUE = 32'h5352_0001;/
FIX_PART_ERROR_keep = events of quadrant [0-3] not delivered
FIX_PART_ERROR_stored_delay = no tick advance
FIX_PART_ERROR_counter = DELAY_DROPS (100a) reads 0
FIX_PART_ERROR_identity = ID reads 53520001

.PHONY: fix-bench-parts-bad $(addprefix fix-bench-part-,$(FIX_PARTS))
fix-bench-parts-bad: $(addprefix fix-bench-part-,$(FIX_PARTS))
	@echo "the delay_zero run fails on each part of the change undone alone, as expected"

$(addprefix fix-bench-part-,$(FIX_PARTS)): fix-bench-part-%: fix-tb fix-rtl
	rm -rf $(FIX_BENCH_BUILD)/part_$*/rtl && mkdir -p $(FIX_BENCH_BUILD)/part_$*/rtl
	cp $(BUILD)/fix/rtl/*.sv $(FIX_BENCH_BUILD)/part_$*/rtl/
	sed -i "$(FIX_PART_EDIT_$*)" $(FIX_BENCH_BUILD)/part_$*/rtl/fanout_lookup.sv $(FIX_BENCH_BUILD)/part_$*/rtl/register_port.sv
	! diff -q $(BUILD)/fix/rtl $(FIX_BENCH_BUILD)/part_$*/rtl > /dev/null
	$(call fix_top_list,$(FIX_BENCH_BUILD)/part_$*/rtl,$(FIX_BENCH_BUILD)/part_$*/run,+test=delay_zero +seed=8)
	$(call fix_fails,$(FIX_BENCH_BUILD)/part_$*/run,spike_router_tb,$(FIX_PART_ERROR_$*))

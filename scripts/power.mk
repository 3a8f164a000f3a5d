POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(POWER_ROOT)/tools/power_tools.mk

POWER_BUILD ?= $(POWER_ROOT)/build/power
POWER_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
POWER_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_KIT = $(POWER_ROOT)/build/kit
POWER_CASES = $(POWER_ROOT)/tests/cases/power
POWER_TIMEOUT = 3600

# the layouts that ship, both levels laid out on the updated kit
POWER_TOP_RESULTS = $(POWER_ROOT)/build/spike_router/orfs/results/ihp-sg13g2/spike_router/base
POWER_QUADRANT_RESULTS = $(POWER_ROOT)/build/quadrant/orfs/results/ihp-sg13g2/quadrant/base
POWER_QUADRANTS = u_quadrant_sw u_quadrant_se u_quadrant_nw u_quadrant_ne
POWER_CORNERS = typ slow fast

# cells and SRAMs of each corner; the kit's SRAM Liberty stops at -55 C at
# the fast corner
POWER_LIBS_typ = $(POWER_KIT)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(POWER_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(POWER_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_LIBS_slow = $(POWER_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(POWER_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(POWER_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
POWER_LIBS_fast = $(POWER_KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(POWER_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(POWER_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
POWER_LEFS = $(POWER_KIT)/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(POWER_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(POWER_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
POWER_MODELS = $(POWER_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_SRAM)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(POWER_PLATFORM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# operating points of the Plan chapter: tick length in clk cycles, warm-up
# and window in ticks, spikes per core and tick, DMA bus active
POWER_BENCH_POINTS = idle tick_rate sparse_low sparse_high dma
POWER_POINTS = full_rate $(POWER_BENCH_POINTS)
POWER_TICK = 115000
POWER_SETTINGS_idle = $(POWER_TICK) 1 1 0 0
POWER_SETTINGS_tick_rate = 1150 1 20 0 0
POWER_SETTINGS_sparse_low = $(POWER_TICK) 5 1 2 0
POWER_SETTINGS_sparse_high = $(POWER_TICK) 5 1 20 0
POWER_SETTINGS_dma = $(POWER_TICK) 1 1 0 1
power_setting = $(word $(2),$(POWER_SETTINGS_$(1)))
power_plusargs = +tick_cycles=$(call power_setting,$(1),1) +warmup_ticks=$(call power_setting,$(1),2) \
	+window_ticks=$(call power_setting,$(1),3) +spikes_per_core=$(call power_setting,$(1),4) \
	+dma_active=$(call power_setting,$(1),5)

# The layouts and the updated kit are read as the build left them and are no
# prerequisites, so that the analysis never starts the flow. A stamp of the
# routed databases and extractions redoes the netlists and parasitics when a
# layout changes, and fails when one is missing.
STAMP_INPUTS_power-layouts = $(foreach results,$(POWER_TOP_RESULTS) $(POWER_QUADRANT_RESULTS),$(results)/6_final.odb $(results)/6_final.spef)
POWER_LAYOUTS = $(POWER_ROOT)/build/stamps/power-layouts.sha

POWER_NETLISTS = $(POWER_BUILD)/netlists/quadrant.v $(POWER_BUILD)/netlists/spike_router.v
POWER_CELLS = $(POWER_BUILD)/cells.v

# netlists with decap and antenna diodes, read from the routed databases
POWER_ODB_spike_router = $(POWER_TOP_RESULTS)/6_final.odb
POWER_ODB_quadrant = $(POWER_QUADRANT_RESULTS)/6_final.odb
$(POWER_NETLISTS): $(POWER_BUILD)/netlists/%.v: $(POWER_ROOT)/flow/common/power_netlist.tcl $(POWER_LAYOUTS)
	mkdir -p $(@D)
	ls $(POWER_ODB_$*) > /dev/null
	POWER_ODB=$(POWER_ODB_$*) POWER_NETLIST=$@.tmp $(POWER_ROUTER) $(POWER_ROUTER_ARGS) $(POWER_ROOT)/flow/common/power_netlist.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	mv $@.tmp $@

# parasitics of each corner from the routed level's extraction, as the flow
# scales them: maximum RC at the slow corner, minimum at the fast
POWER_RC_slow = max
POWER_RC_typ = nom
POWER_RC_fast = min
POWER_RESULTS_spike_router = $(POWER_TOP_RESULTS)
POWER_RESULTS_quadrant = $(POWER_QUADRANT_RESULTS)
power_spef = $(POWER_BUILD)/spef/$(1)_$(2).spef
define POWER_SPEF_RULE
$$(call power_spef,$(1),$(2)): $$(POWER_ROOT)/flow/spef_corner.py $$(POWER_LAYOUTS)
	mkdir -p $$(@D)
	python3 $$< $$(POWER_RESULTS_$(1))/6_final.spef $$(POWER_RC_$(2)) $$@
endef
$(foreach level,quadrant spike_router,$(foreach corner,$(POWER_CORNERS),$(eval $(call POWER_SPEF_RULE,$(level),$(corner)))))
POWER_SPEFS = $(foreach level,quadrant spike_router,$(foreach corner,$(POWER_CORNERS),$(call power_spef,$(level),$(corner))))

# two-state cell models from the updated kit's Liberty
$(POWER_CELLS): $(POWER_NETLISTS) $(POWER_ROOT)/scripts/power_cells.py
	python3 $(POWER_ROOT)/scripts/power_cells.py --liberty $(POWER_KIT)/sg13g2_stdcell_typ_1p20V_25C.lib \
		--netlists $(POWER_NETLISTS) --output $@

# the power bench, and the sign-off bench's workload run with the window's
# counts; both on the netlists of the layouts that ship
POWER_SOURCES = $(POWER_CELLS) $(POWER_MODELS) $(POWER_NETLISTS)
$(POWER_BUILD)/bench/obj/bench: $(POWER_CELLS) $(POWER_NETLISTS) $(POWER_ROOT)/tb/power_tb.sv $(POWER_ROOT)/tb/power_tb.f
	$(call power_compile,power_tb,$(POWER_BUILD)/bench,$(POWER_CELLS) $(POWER_NETLISTS) -f $(POWER_ROOT)/tb/power_tb.f)

POWER_WORKLOAD_BENCH = $(POWER_ROOT)/tb/spike_router_tb.sv
$(POWER_BUILD)/workload/obj/bench: $(POWER_SOURCES) $(POWER_WORKLOAD_BENCH) $(POWER_ROOT)/tb/power_window.sv
	$(call power_compile,spike_router_tb,$(POWER_BUILD)/workload,$(POWER_SOURCES) $(POWER_WORKLOAD_BENCH) $(POWER_ROOT)/tb/power_window.sv)

# $(call power_run,bench,log,arguments): a run passes on BENCH PASS alone
define power_run
cd $(dir $(2)) && timeout $(POWER_TIMEOUT) $(1) $(POWER_RUN_ARGS) $(3) > $(2) 2>&1 \
	|| { tail -n 20 $(2); exit 1; }
grep -qx "BENCH PASS" $(2) || { grep "BENCH FAIL" $(2) | head -n 20; exit 1; }
endef

POWER_POINT_DIR = $(POWER_BUILD)/points

# counts from the window's start and from its end, in two runs of the same
# seed; their difference is the window
define POWER_POINT_RULE
$$(POWER_POINT_DIR)/$(1)/from.log: $$(POWER_BUILD)/bench/obj/bench
	mkdir -p $$(@D)
	$$(call power_run,$$<,$$@,$$(call power_plusargs,$(1)) +dump=start +dump_file=from.saif)

$$(POWER_POINT_DIR)/$(1)/to.log: $$(POWER_BUILD)/bench/obj/bench
	mkdir -p $$(@D)
	$$(call power_run,$$<,$$@,$$(call power_plusargs,$(1)) +dump=end +dump_file=to.saif)

$$(POWER_POINT_DIR)/$(1)/activity.txt: $$(POWER_POINT_DIR)/$(1)/from.log $$(POWER_POINT_DIR)/$(1)/to.log $$(POWER_ROOT)/scripts/power_activity.py
	python3 $$(POWER_ROOT)/scripts/power_activity.py --point $(1) --scope power_tb/dut \
		--from-saif $$(@D)/from.saif --from-log $$(@D)/from.log --to-saif $$(@D)/to.saif --to-log $$(@D)/to.log \
		--tick-cycles $$(call power_setting,$(1),1) --window-ticks $$(call power_setting,$(1),3) --output $$@
endef
$(foreach point,$(POWER_BENCH_POINTS),$(eval $(call POWER_POINT_RULE,$(point))))

# the workload's window comes from a first run
POWER_WORKLOAD_RUN = +test=workload +period_ns=8.696
power_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" {print $$3}' $(1))

$(POWER_POINT_DIR)/full_rate/window.log: $(POWER_BUILD)/workload/obj/bench
	mkdir -p $(@D)
	$(call power_run,$<,$@,$(POWER_WORKLOAD_RUN))

$(POWER_POINT_DIR)/full_rate/from.log $(POWER_POINT_DIR)/full_rate/to.log: $(POWER_POINT_DIR)/full_rate/%.log: $(POWER_POINT_DIR)/full_rate/window.log
	$(call power_run,$(POWER_BUILD)/workload/obj/bench,$@,$(POWER_WORKLOAD_RUN) +dump_file=$*.saif \
		+dump_from_ns=$(call power_figure,$<,$(if $(filter from,$*),window_start_ns,window_end_ns)))

$(POWER_POINT_DIR)/full_rate/activity.txt: $(POWER_POINT_DIR)/full_rate/from.log $(POWER_POINT_DIR)/full_rate/to.log $(POWER_ROOT)/scripts/power_activity.py
	python3 $(POWER_ROOT)/scripts/power_activity.py --point full_rate --scope spike_router_tb/dut \
		--from-saif $(@D)/from.saif --from-log $(@D)/from.log --to-saif $(@D)/to.saif --to-log $(@D)/to.log --output $@

# the whole workload run, as the sign-off's power item counts it
$(POWER_POINT_DIR)/full_run/from.log: $(POWER_BUILD)/workload/obj/bench
	mkdir -p $(@D)
	$(call power_run,$<,$@,$(POWER_WORKLOAD_RUN) +dump_file=from.saif +dump_from_ns=0)

$(POWER_POINT_DIR)/full_run/activity.txt: $(POWER_POINT_DIR)/full_run/from.log $(POWER_ROOT)/scripts/power_activity.py
	python3 $(POWER_ROOT)/scripts/power_activity.py --point full_run --scope spike_router_tb/dut --whole-run \
		--from-saif $(@D)/from.saif --from-log $(@D)/from.log --output $@

# one session a point and corner: every instance's power, and at the typical
# corner again with the register clock pins held still. The sessions run in
# OpenROAD, as the sign-off's power item does: for the same netlist,
# parasitics and activity the router's power engine gives a register's clock
# pin about a quarter less internal power, and the whole workload run 53.1 mW
# against OpenROAD's 63.6 mW and the sign-off's 64.04 mW. A session is
# single-threaded, so four run side by side.
POWER_ANALYZER = openroad
POWER_ANALYZER_ARGS = -exit -no_init -no_splash -threads 1

# $(call power_session,activity,corner,output folder,netlists,clock pins)
define power_session
mkdir -p $(3)
POWER_OUT=$(3) POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS_$(2))" POWER_NETLISTS="$(4)" POWER_BLOCKS="$(POWER_QUADRANTS)" \
	POWER_BLOCK_SPEF=$(call power_spef,quadrant,$(2)) POWER_SPEF=$(call power_spef,spike_router,$(2)) \
	POWER_ACTIVITY=$(1) POWER_CLOCK_PINS=$(5) \
	timeout $(POWER_TIMEOUT) $(POWER_ANALYZER) $(POWER_ANALYZER_ARGS) $(POWER_ROOT)/flow/common/power.tcl > $(3)/session.log 2>&1 \
	|| { tail -n 20 $(3)/session.log; exit 1; }
grep -q "^power: done" $(3)/session.log
endef

POWER_ALL_POINTS = $(POWER_POINTS) full_run
POWER_SESSIONS = $(foreach point,$(POWER_ALL_POINTS),$(foreach corner,$(POWER_CORNERS),$(POWER_POINT_DIR)/$(point)/$(corner)/instances.tsv))
$(POWER_SESSIONS): $(POWER_POINT_DIR)/%/instances.tsv: $(POWER_ROOT)/flow/common/power.tcl $(POWER_NETLISTS) $(POWER_SPEFS)
	$(call power_session,$(POWER_POINT_DIR)/$(firstword $(subst /, ,$*))/activity.txt,$(lastword $(subst /, ,$*)),$(@D),$(POWER_NETLISTS),$(if $(filter typ,$(lastword $(subst /, ,$*))),1,0))
$(foreach point,$(POWER_ALL_POINTS),$(foreach corner,$(POWER_CORNERS),$(eval $(POWER_POINT_DIR)/$(point)/$(corner)/instances.tsv: $(POWER_POINT_DIR)/$(point)/activity.txt)))

# hold buffers of the layouts that ship, by the flow's own hold report, at
# the fast corner with minimum RC
POWER_HOLD_ODB_spike_router = $(POWER_TOP_RESULTS)
POWER_HOLD_ODB_quadrant = $(POWER_QUADRANT_RESULTS)
POWER_HOLD_LIBS_spike_router = $(POWER_LIBS_fast) $(POWER_ROOT)/build/quadrant/quadrant_fast.lib
POWER_HOLD_LIBS_quadrant = $(POWER_LIBS_fast)
$(POWER_BUILD)/hold/%.tsv: $(POWER_ROOT)/flow/common/hold_report.tcl $(POWER_SPEFS)
	mkdir -p $(@D)
	HOLD_ODB=$(POWER_HOLD_ODB_$*)/6_final.odb HOLD_SPEF=$(call power_spef,$*,fast) \
		HOLD_SDC=$(POWER_ROOT)/constraints/$*.sdc HOLD_LIBS="$(POWER_HOLD_LIBS_$*)" HOLD_REPORT=$@.tmp \
		timeout $(POWER_TIMEOUT) $(POWER_ROUTER) $(POWER_ROUTER_ARGS) $(POWER_ROOT)/flow/common/hold_report.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	mv $@.tmp $@

# setup slack of the larger logic cells at the slow corner, whole design
$(POWER_BUILD)/slack.tsv: $(POWER_ROOT)/flow/common/power_slack.tcl $(POWER_NETLISTS) $(POWER_SPEFS)
	SLACK_LIBS="$(POWER_LIBS_slow)" SLACK_NETLISTS="$(POWER_NETLISTS)" SLACK_BLOCKS="$(POWER_QUADRANTS)" \
		SLACK_BLOCK_SPEF=$(call power_spef,quadrant,slow) SLACK_SPEF=$(call power_spef,spike_router,slow) \
		SLACK_SDC=$(POWER_ROOT)/constraints/spike_router.sdc SLACK_REPORT=$@.tmp \
		timeout $(POWER_TIMEOUT) $(POWER_ROUTER) $(POWER_ROUTER_ARGS) $(POWER_ROOT)/flow/common/power_slack.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	tail -n 1 $@.tmp | grep -qx end
	mv $@.tmp $@

# the same netlists with the larger logic cells that have at least
# POWER_SIZE_SLACK ns of setup slack at drive 1, with the typical corner's
# session at every point
POWER_SIZE_SLACK = 1.0
$(POWER_BUILD)/whatif/downsize/keep.txt: $(POWER_BUILD)/slack.tsv $(POWER_ROOT)/scripts/power_whatif.py
	mkdir -p $(@D)
	python3 $(POWER_ROOT)/scripts/power_whatif.py --keep-list --slack $< --min-slack $(POWER_SIZE_SLACK) \
		--netlists $(POWER_NETLISTS) --quadrants $(POWER_QUADRANTS) --output $@

$(POWER_BUILD)/whatif/downsize/spike_router.v: $(POWER_BUILD)/whatif/downsize/keep.txt $(POWER_NETLISTS) $(POWER_ROOT)/scripts/power_whatif.py
	python3 $(POWER_ROOT)/scripts/power_whatif.py --netlists $(POWER_NETLISTS) --keep $< --output $(@D)

$(foreach point,$(POWER_POINTS),$(POWER_BUILD)/whatif/downsize/$(point)/instances.tsv): $(POWER_BUILD)/whatif/downsize/%/instances.tsv: \
		$(POWER_BUILD)/whatif/downsize/spike_router.v $(POWER_POINT_DIR)/%/activity.txt $(POWER_ROOT)/flow/common/power.tcl $(POWER_SPEFS)
	$(call power_session,$(POWER_POINT_DIR)/$*/activity.txt,typ,$(@D),$(addprefix $(POWER_BUILD)/whatif/downsize/,quadrant.v spike_router.v),0)
POWER_WHATIFS = $(foreach point,$(POWER_POINTS),$(POWER_BUILD)/whatif/downsize/$(point)/instances.tsv)

# targets of release 1.3: the highest whole-block power of each point at the
# typical corner (mW; full rate no higher than release 1.2's), and the lowest
# share of register clock pins behind a gate at each level (%)
POWER_TARGETS = idle=12 sparse_low=12 sparse_high=12 dma=21 full_rate=85.87
POWER_COVERAGE = 95

# registers left ungated with their reasons, checks that stay listed misses,
# and the figures of earlier runs that each point is compared with
POWER_UNGATED = $(POWER_CASES)/ungated.txt
POWER_MISSES = $(POWER_CASES)/misses.txt
POWER_COMPARE = $(POWER_ROOT)/runs/power-1.tsv $(POWER_ROOT)/runs/power-2.tsv
POWER_LABEL = this run

POWER_REPORT_ARGS = --points $(POWER_POINTS) --reference full_run --corners $(POWER_CORNERS) \
	--netlists $(POWER_NETLISTS) --quadrants $(POWER_QUADRANTS) --tick-cycles $(POWER_TICK) \
	--signoff $(POWER_ROOT)/runs/signoff.csv --what-if $(POWER_BUILD)/whatif/downsize \
	--hold $(POWER_BUILD)/hold/spike_router.tsv $(POWER_BUILD)/hold/quadrant.tsv --slack $(POWER_BUILD)/slack.tsv \
	--size-slack $(POWER_SIZE_SLACK) --liberty $(POWER_KIT)/sg13g2_stdcell_typ_1p20V_25C.lib \
	--misses $(POWER_MISSES) --compare $(POWER_COMPARE) --label "$(POWER_LABEL)"
POWER_CHECK_ARGS = --targets $(POWER_TARGETS) --coverage $(POWER_COVERAGE)

# every simulation and session runs on one thread, four side by side
POWER_JOBS = 4

.PHONY: power power-report power-bad power-bad-activity power-bad-window power-bad-target power-bad-ungated \
	power-bad-gate power-bad-gate-quadrant power-bad-gate-spike_router power-sims power-runs power-reference
power-sims: $(foreach point,$(POWER_ALL_POINTS),$(POWER_POINT_DIR)/$(point)/activity.txt)

# every simulation and session of the report
POWER_RUNS = $(POWER_SESSIONS) $(POWER_WHATIFS) $(POWER_BUILD)/hold/spike_router.tsv $(POWER_BUILD)/hold/quadrant.tsv
power-runs: $(POWER_RUNS)

power:
	$(MAKE) --no-print-directory -j$(POWER_JOBS) power-report

# the report, this run's figures (figures.tsv) and its lists of gates,
# ungated registers and registers clocked in every cycle at idle
power-report: $(POWER_RUNS)
	python3 $(POWER_ROOT)/scripts/power.py --folder $(POWER_POINT_DIR) $(POWER_REPORT_ARGS) $(POWER_CHECK_ARGS) \
		--ungated $(POWER_UNGATED) --write $(POWER_BUILD) > $(POWER_BUILD)/power.txt; \
		status=$$?; cat $(POWER_BUILD)/power.txt; exit $$status

# release 1.2's figures, from record power-1 and the Power chapter as
# committed with it
POWER_RECORD_COMMIT = dcc392c
power-reference:
	cd $(POWER_ROOT) && python3 scripts/power_reference.py --commit $(POWER_RECORD_COMMIT) --output runs/power-1.tsv

POWER_BAD = $(POWER_BUILD)/bad
power-bad:
	$(MAKE) --no-print-directory -j$(POWER_JOBS) power-bad-activity power-bad-window power-bad-target power-bad-ungated \
		power-bad-gate

# the full-rate activity cut short: the analysis must fail on the pins that
# it leaves without activity
power-bad-activity: $(POWER_POINT_DIR)/full_rate/activity.txt $(POWER_NETLISTS) $(POWER_SPEFS)
	rm -rf $(POWER_BAD)/full_rate
	mkdir -p $(POWER_BAD)/full_rate/typ
	python3 $(POWER_CASES)/truncate.py $< $(POWER_BAD)/full_rate/activity.txt
	$(call power_session,$(POWER_BAD)/full_rate/activity.txt,typ,$(POWER_BAD)/full_rate/typ,$(POWER_NETLISTS),0)
	! python3 $(POWER_ROOT)/scripts/power.py --folder $(POWER_BAD) --points full_rate --corners typ \
		--netlists $(POWER_NETLISTS) --quadrants $(POWER_QUADRANTS) --tick-cycles $(POWER_TICK) > $(POWER_BAD)/power.txt
	grep "^FAIL" $(POWER_BAD)/power.txt | cut -d: -f1 | diff - $(POWER_CASES)/expected_failures.txt
	grep -q "pins of the netlist have no activity from the simulation" $(POWER_BAD)/power.txt
	@echo "the power analysis fails on the truncated activity file as expected"

# the idle point's counts taken for a window of two ticks: the activity
# must be refused as another point's
power-bad-window: $(POWER_POINT_DIR)/idle/activity.txt
	mkdir -p $(POWER_BAD)/window
	! python3 $(POWER_ROOT)/scripts/power_activity.py --point idle --scope power_tb/dut \
		--from-saif $(POWER_POINT_DIR)/idle/from.saif --from-log $(POWER_POINT_DIR)/idle/from.log \
		--to-saif $(POWER_POINT_DIR)/idle/to.saif --to-log $(POWER_POINT_DIR)/idle/to.log \
		--tick-cycles $(call power_setting,idle,1) --window-ticks 2 --output $(POWER_BAD)/window/activity.txt \
		> $(POWER_BAD)/window/activity.log
	grep -q "^FAIL activity idle: window of 115000 cycles and 1 ticks, the point asks for 2 ticks of 115000 cycles" \
		$(POWER_BAD)/window/activity.log
	test ! -e $(POWER_BAD)/window/activity.txt
	@echo "the activity of one tick is refused for a window of two as expected"

# the report with every target out of reach and no coverage bound, against
# which each case below must add exactly one failure
POWER_LOOSE = --targets $(foreach target,$(POWER_TARGETS),$(firstword $(subst =, ,$(target)))=1e9) --coverage 0
$(POWER_BAD)/loose/power.txt: $(POWER_RUNS)
	mkdir -p $(@D)
	python3 $(POWER_ROOT)/scripts/power.py --folder $(POWER_POINT_DIR) $(POWER_REPORT_ARGS) $(POWER_LOOSE) \
		--ungated $(POWER_UNGATED) > $@.tmp || true
	grep -q "^PASS target/idle" $@.tmp
	grep "^FAIL" $@.tmp | cut -d: -f1 | sort > $(@D)/failures.txt
	mv $@.tmp $@

# $(call power_one_more,report,expected failure): the report's failures are
# the loose report's and the one expected
define power_one_more
grep "^FAIL" $(1) | cut -d: -f1 | sort > $(dir $(1))failures.txt && \
	{ cat $(POWER_BAD)/loose/failures.txt; echo "FAIL $(2)"; } | sort | diff - $(dir $(1))failures.txt
endef

# the idle target tightened to 1 mW: the report must fail on it alone
power-bad-target: $(POWER_BAD)/loose/power.txt
	mkdir -p $(POWER_BAD)/target
	! python3 $(POWER_ROOT)/scripts/power.py --folder $(POWER_POINT_DIR) $(POWER_REPORT_ARGS) $(POWER_LOOSE) \
		--targets $(patsubst idle=%,idle=1,$(filter-out --targets --coverage 0,$(POWER_LOOSE))) \
		--ungated $(POWER_UNGATED) > $(POWER_BAD)/target/power.txt
	$(call power_one_more,$(POWER_BAD)/target/power.txt,target/idle)
	grep -q "^FAIL target/idle: .* mW, at most 1 mW$$" $(POWER_BAD)/target/power.txt
	@echo "the power report fails on the idle target of 1 mW alone as expected"

# the ungated list without its first entry: the coverage check must fail on
# the registers that the entry gave a reason for
power-bad-ungated: $(POWER_BAD)/loose/power.txt $(POWER_UNGATED)
	mkdir -p $(POWER_BAD)/ungated
	awk 'dropped || /^#/ || !NF {print; next} {dropped = 1; print > "$(POWER_BAD)/ungated/dropped.txt"}' \
		$(POWER_UNGATED) > $(POWER_BAD)/ungated/ungated.txt
	! python3 $(POWER_ROOT)/scripts/power.py --folder $(POWER_POINT_DIR) $(POWER_REPORT_ARGS) $(POWER_LOOSE) \
		--ungated $(POWER_BAD)/ungated/ungated.txt > $(POWER_BAD)/ungated/power.txt
	level=$$(cut -d" " -f1 $(POWER_BAD)/ungated/dropped.txt); \
	$(call power_one_more,$(POWER_BAD)/ungated/power.txt,coverage/$$level/reasons) && \
	grep -q "^FAIL coverage/$$level/reasons: [0-9]* ungated registers without a reason" $(POWER_BAD)/ungated/power.txt
	@echo "the coverage check fails on the registers of the dropped entry as expected"

# one gated register of each level clocked from above its highest gate, in a
# copy of that level's netlist: the coverage check must fail on that register
# alone, in a unit that keeps other registers ungated with their reasons
POWER_UNGATE_quadrant = u_quadrant_barrier.*
POWER_UNGATE_spike_router = u_ingress_arbiter.*
POWER_LEVEL_quadrant = quadrant
POWER_LEVEL_spike_router = top
power_gate_netlists = $(if $(filter quadrant,$(1)),$(2) $(lastword $(POWER_NETLISTS)),$(firstword $(POWER_NETLISTS)) $(2))
power-bad-gate: power-bad-gate-quadrant power-bad-gate-spike_router

power-bad-gate-quadrant power-bad-gate-spike_router: power-bad-gate-%: $(POWER_BAD)/loose/power.txt $(POWER_NETLISTS)
	rm -rf $(POWER_BAD)/gate-$*
	mkdir -p $(POWER_BAD)/gate-$*
	python3 $(POWER_CASES)/ungate.py $(POWER_BUILD)/netlists/$*.v $* '$(POWER_UNGATE_$*)' $(POWER_BAD)/gate-$*/$*.v \
		> $(POWER_BAD)/gate-$*/ungate.log
	! python3 $(POWER_ROOT)/scripts/power.py --folder $(POWER_POINT_DIR) $(POWER_REPORT_ARGS) $(POWER_LOOSE) \
		--netlists $(call power_gate_netlists,$*,$(POWER_BAD)/gate-$*/$*.v) \
		--ungated $(POWER_UNGATED) > $(POWER_BAD)/gate-$*/power.txt
	$(call power_one_more,$(POWER_BAD)/gate-$*/power.txt,coverage/$(POWER_LEVEL_$*)/reasons)
	register=$$(cut -d" " -f2 $(POWER_BAD)/gate-$*/ungate.log); \
	grep -qF "FAIL coverage/$(POWER_LEVEL_$*)/reasons: 1 ungated registers without a reason (first $$register)" \
		$(POWER_BAD)/gate-$*/power.txt
	@echo "the coverage check fails on the $(POWER_LEVEL_$*)'s register taken from behind its gate as expected"

# record power-3 from this run's report and figures, beside release 1.2's and
# the direct base's, and the gated design's sign-off figures of gating-1;
# POWER_RECORD_ARGS may add --wall and --note
POWER_RECORD_ARGS ?=
.PHONY: power-record
power-record:
	cd $(POWER_ROOT) && python3 scripts/power_record.py --earlier $(POWER_COMPARE) --figures $(POWER_BUILD)/figures.tsv \
		--report $(POWER_BUILD)/power.txt --ungated $(POWER_BUILD)/ungated.tsv --reasons $(POWER_UNGATED) \
		--signoff runs/signoff.csv --targets $(POWER_TARGETS) --coverage $(POWER_COVERAGE) \
		--commit $$(git rev-parse --short HEAD) $(POWER_RECORD_ARGS) --tsv runs/power-3.tsv --rst runs/power-3.rst

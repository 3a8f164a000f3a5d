FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLAT_ROOT)/tools/flat_timing_tools.mk

FLAT_BUILD ?= $(FLAT_ROOT)/build/flat_timing
FLAT_PLATFORM = $(FLAT_ROOT)/build/kit/ihp-sg13g2
FLAT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
flat_results = $(FLAT_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# the routed databases, their parasitics of each corner, the quadrant's views
# and the updated kit's cells (make kit-update); another layout is timed by
# giving these and FLAT_BUILD
FLAT_SOURCE_quadrant ?= $(call flat_results,quadrant)
FLAT_SOURCE_spike_router ?= $(call flat_results,spike_router)
FLAT_QUADRANT_VIEWS ?= $(FLAT_ROOT)/build/quadrant
FLAT_CELL_LIBS ?= $(FLAT_ROOT)/build/kit

FLAT_QUADRANTS = u_quadrant_sw u_quadrant_se u_quadrant_nw u_quadrant_ne
FLAT_VIEWS = flat top quadrant
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_TIMEOUT = 900

# cells and SRAMs of each corner
FLAT_LIBS_slow = $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLAT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(FLAT_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FLAT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(FLAT_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# a copy of the routed databases, parasitics and quadrant views, taken in one
# step, so that a flow run in progress cannot mix two layouts in one check;
# each corner has its own parasitics, maximum RC at the slow corner and
# minimum at the fast
FLAT_INPUTS = $(FLAT_BUILD)/inputs
FLAT_COPIES = quadrant.odb spike_router.odb \
	$(foreach corner,$(FLAT_CORNERS),quadrant_$(corner).spef spike_router_$(corner).spef quadrant_$(corner).lib)

.PHONY: flat-force
$(FLAT_INPUTS)/inputs.txt: flat-force
	mkdir -p $(@D)
	$(foreach level,quadrant spike_router,cp -p $(FLAT_SOURCE_$(level))/6_final.odb $(@D)/$(level).odb;)
	$(foreach level,quadrant spike_router,$(foreach corner,$(FLAT_CORNERS),\
		cp -p $(FLAT_SOURCE_$(level))/6_final_$(corner).spef $(@D)/$(level)_$(corner).spef;))
	cp -p $(foreach corner,$(FLAT_CORNERS),$(FLAT_QUADRANT_VIEWS)/quadrant_$(corner).lib) $(@D)/
	cd $(@D) && ls -l --time-style=+%Y-%m-%dT%H:%M $(FLAT_COPIES) | awk '{print $$7, $$6, $$5}' > $@.tmp
	git -C $(FLAT_ROOT) log -1 --format="checkout %h" >> $@.tmp
	mv $@.tmp $@

# routed netlists, antenna diodes kept
FLAT_NETLIST_quadrant = $(FLAT_BUILD)/netlists/quadrant.v
FLAT_NETLIST_spike_router = $(FLAT_BUILD)/netlists/spike_router.v

define FLAT_NETLIST_RULE
$$(FLAT_NETLIST_$(1)): $$(FLAT_INPUTS)/inputs.txt $$(FLAT_ROOT)/flow/common/flat_timing.tcl
	mkdir -p $$(@D)
	FLAT_ODB=$$(FLAT_INPUTS)/$(1).odb FLAT_NETLIST=$$@.tmp $$(FLAT_TIMER) $$(FLAT_TIMER_ARGS) $$(FLAT_ROOT)/flow/common/flat_timing.tcl > $$@.log 2>&1 \
		|| { tail -n 20 $$@.log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach level,quadrant spike_router,$(eval $(call FLAT_NETLIST_RULE,$(level))))

# what each view reads: the whole hierarchy, the top with the quadrant's
# Liberty views, and the quadrant alone
FLAT_TOP_flat = spike_router
FLAT_TOP_top = spike_router
FLAT_TOP_quadrant = quadrant
FLAT_NETLISTS_flat = $(FLAT_NETLIST_spike_router) $(FLAT_NETLIST_quadrant)
FLAT_NETLISTS_top = $(FLAT_NETLIST_spike_router)
FLAT_NETLISTS_quadrant = $(FLAT_NETLIST_quadrant)
FLAT_SPEF_flat = $(FLAT_INPUTS)/spike_router_$(1).spef
FLAT_SPEF_top = $(FLAT_SPEF_flat)
FLAT_SPEF_quadrant = $(FLAT_INPUTS)/quadrant_$(1).spef
FLAT_VIEW_LIBS_top = $(FLAT_INPUTS)/quadrant_$(1).lib

# constraints of each set of runs
FLAT_SDC_good = $(FLAT_ROOT)/constraints/spike_router.sdc
FLAT_SDC_bad = $(FLAT_BUILD)/bad/spike_router.sdc
flat_sdc = $(if $(filter quadrant,$(2)),$(FLAT_ROOT)/constraints/quadrant.sdc,$(FLAT_SDC_$(1)))

# one session a view, mode and corner, named SET_VIEW_MODE_CORNER; it always
# completes, and the judgement reads its exit status from the last line of the log
flat_word = $(word $(1),$(subst _, ,$(2)))
$(FLAT_BUILD)/runs/%.txt: flat-force $(FLAT_NETLIST_quadrant) $(FLAT_NETLIST_spike_router)
	mkdir -p $(@D)
	rm -f $@
	FLAT_VIEW=$(call flat_word,2,$*) FLAT_MODE=$(call flat_word,3,$*) FLAT_CORNER=$(call flat_word,4,$*) \
	FLAT_LIBS="$(FLAT_LIBS_$(call flat_word,4,$*)) $(call FLAT_VIEW_LIBS_$(call flat_word,2,$*),$(call flat_word,4,$*))" \
	FLAT_NETLISTS="$(FLAT_NETLISTS_$(call flat_word,2,$*))" FLAT_TOP=$(FLAT_TOP_$(call flat_word,2,$*)) \
	FLAT_SPEF=$(call FLAT_SPEF_$(call flat_word,2,$*),$(call flat_word,4,$*)) \
	FLAT_BLOCK_SPEF=$(call FLAT_SPEF_quadrant,$(call flat_word,4,$*)) FLAT_BLOCKS="$(FLAT_QUADRANTS)" \
	FLAT_SDC=$(call flat_sdc,$(call flat_word,1,$*),$(call flat_word,2,$*)) FLAT_REPORT=$@ \
	timeout $(FLAT_TIMEOUT) $(FLAT_TIMER) $(FLAT_TIMER_ARGS) $(FLAT_ROOT)/flow/common/flat_timing.tcl > $(@:.txt=.log) 2>&1; \
	echo "exit $$?" >> $(@:.txt=.log)

flat_runs = $(foreach view,$(FLAT_VIEWS),$(foreach mode,$(2),$(foreach corner,$(3),$(FLAT_BUILD)/runs/$(1)_$(view)_$(mode)_$(corner).txt)))

# $(call flat_judge,set,modes,corners,report)
define flat_judge
python3 $(FLAT_ROOT)/scripts/flat_timing.py --runs $(FLAT_BUILD)/runs --set $(1) --modes $(2) --corners $(3) \
	--limits $(FLAT_ROOT)/signoff/spike_router.limits.toml --inputs $(FLAT_INPUTS)/inputs.txt --blocks $(FLAT_QUADRANTS) > $(4); status=$$?; cat $(4); exit $$status
endef

.PHONY: flat-timing flat-timing-bad
flat-timing: $(call flat_runs,good,$(FLAT_MODES),$(FLAT_CORNERS))
	$(call flat_judge,good,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_BUILD)/flat_timing.txt)

# the top's constraints with clk cut to 6 ns in functional mode; passes when
# the judgement fails on exactly the expected items
FLAT_BAD_CASES = $(FLAT_ROOT)/tests/cases/flat_timing
$(FLAT_SDC_bad): $(FLAT_SDC_good)
	mkdir -p $(@D)
	sed 's/^set clk_period 8\.696$$/set clk_period 6.0/' $< > $@
	grep -qx "set clk_period 6.0" $@

$(call flat_runs,bad,func,$(FLAT_CORNERS)): $(FLAT_SDC_bad)

flat-timing-bad: $(call flat_runs,bad,func,$(FLAT_CORNERS))
	! ( $(call flat_judge,bad,func,$(FLAT_CORNERS),$(FLAT_BUILD)/bad/flat_timing.txt) ) > /dev/null
	grep "^FAIL" $(FLAT_BUILD)/bad/flat_timing.txt | cut -d' ' -f3 | tr -d : | diff - $(FLAT_BAD_CASES)/expected_failures.txt
	@echo "flat timing fails on the top with clk at 6 ns as expected"

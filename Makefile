BUILD := $(abspath build)
RTL := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(wildcard rtl/*.sv))

include tools/tools.mk

.PHONY: synth synth-quadrant synth-spike_router
synth: synth-quadrant synth-spike_router
synth-quadrant: $(BUILD)/quadrant/synth.v $(BUILD)/quadrant/synth.sdc
synth-spike_router: $(BUILD)/spike_router/synth.v $(BUILD)/spike_router/synth.sdc

# a stamp whose date moves only when the content of its inputs changes, so
# that a fresh checkout over a kept build folder redoes nothing
.PHONY: always
.PRECIOUS: $(BUILD)/stamps/%.sha
$(BUILD)/stamps/%.sha: always
	mkdir -p $(@D)
	sha256sum $(STAMP_INPUTS_$*) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

STAMP_INPUTS_synth-quadrant = $(RTL) constraints/quadrant.sdc tools/synth.tcl tools/tools.mk
STAMP_INPUTS_synth-spike_router = $(RTL) constraints/spike_router.sdc tools/synth.tcl tools/tools.mk
STAMP_INPUTS_sdc-quadrant = constraints/quadrant.sdc
STAMP_INPUTS_sdc-spike_router = constraints/spike_router.sdc

$(BUILD)/%/synth.v: $(BUILD)/stamps/synth-%.sha
	$(call synthesize,$*,$@,$(BUILD)/synth/$*,rtl/router_pkg.sv)

$(BUILD)/%/synth.sdc: $(BUILD)/stamps/sdc-%.sha
	mkdir -p $(@D)
	cp constraints/$*.sdc $@

# both levels with another slot count, on a copy of the package
$(BUILD)/synth/slots-%/router_pkg.sv: rtl/router_pkg.sv
	mkdir -p $(@D)
	sed 's/SLOT_COUNT = [0-9]*;/SLOT_COUNT = $*;/' $< > $@

synth-slots-%: $(BUILD)/synth/slots-%/router_pkg.sv
	$(call synthesize,quadrant,$(BUILD)/synth/slots-$*/quadrant.v,$(BUILD)/synth/slots-$*/quadrant,$<)
	$(call synthesize,spike_router,$(BUILD)/synth/slots-$*/spike_router.v,$(BUILD)/synth/slots-$*/spike_router,$<)

include flow/flow.mk
include scripts/checks.mk
include scripts/scan_shift.mk scripts/measure.mk scripts/flat_timing.mk
include eco/kit.mk eco/eco.mk
include scripts/placement_case.mk scripts/antenna.mk scripts/handoff.mk scripts/mutant_proofs.mk
include scripts/unit_properties_store.mk
include scripts/layout_equivalence.mk
include scripts/layouts_kept.mk
include scripts/unit_properties_tick.mk
include scripts/power.mk
include scripts/gating_proofs.mk
include $(wildcard scripts/spares.mk) $(sort $(wildcard eco/fix/*.mk))

# protocol models, run outside CI
MODEL_BUILD = $(BUILD)/model
MODEL_C_FLAGS = -O2 -mcx16

.PHONY: model model-tick_barrier model-slot_store
model: model-tick_barrier model-slot_store

model-tick_barrier: models/tick_barrier.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 $< -o $(MODEL_BUILD)/tick_barrier.c
	cc $(MODEL_C_FLAGS) -o $(MODEL_BUILD)/tick_barrier $(MODEL_BUILD)/tick_barrier.c -lpthread
	$(MODEL_BUILD)/tick_barrier

# deadlock is checked inside the model as two bounded waits
model-slot_store: models/slot_store.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --deadlock-detection off --pack-state off $< -o $(MODEL_BUILD)/slot_store.c
	cc $(MODEL_C_FLAGS) -o $(MODEL_BUILD)/slot_store $(MODEL_BUILD)/slot_store.c -lpthread
	$(MODEL_BUILD)/slot_store

# the checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# every level from its netlist to GDS, its views, the kit-update ECO of each,
# the hand-off views before and after it,
# the whole sign-off of each level in both modes before and after the ECO,
# quadrant first, and the project's own layout checks with their bad cases;
# each sign-off run keeps its reports in a folder of its own
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS = quadrant spike_router quadrant_eco spike_router_eco spike_router_fix
.PHONY: signoff layouts own-checks
layouts: quadrant-place spike_router-place quadrant-final quadrant-routed-report quadrant-views spike_router-final spike_router-routed-report \
	spike_router-routed-picture eco fix-synth fix-tb fix handoff

own-checks: layouts
	$(MAKE) --no-print-directory -k legal-spike_router legal-eco-spike_router legal-fix placement-reader-case scan-shift measure flat-timing antenna-strict kit-check eco-own-checks handoff-check \
		quadrant-bench mutant-proofs unit-properties-tick unit-properties-store unit-properties-store-free spare-check fix-registers fix-equivalence fix-unit fix-bench fix-report \
		layouts-kept layout-equivalence

signoff: layouts
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory -k checks-bad || status=1; \
	exit $$status

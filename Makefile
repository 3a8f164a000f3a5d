BUILD := $(abspath build)
RTL := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(wildcard rtl/*.sv))

include tools/tools.mk
include kit/kit.mk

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

# synthesis reads the updated kit's Liberty and technology LEF
SYNTH_KIT_FILES = $(CELL_SLOW_LIBERTY) $(BUILD)/kit/sg13g2_tech.lef kit/banned_cells.txt
STAMP_INPUTS_synth-quadrant = $(RTL) constraints/quadrant.sdc tools/synth.tcl tools/tools.mk $(SYNTH_KIT_FILES)
STAMP_INPUTS_synth-spike_router = $(RTL) constraints/spike_router.sdc tools/synth.tcl tools/tools.mk $(SYNTH_KIT_FILES)
$(BUILD)/stamps/synth-quadrant.sha $(BUILD)/stamps/synth-spike_router.sha: $(KIT_FILES)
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
include scripts/placement_case.mk scripts/antenna.mk scripts/handoff.mk scripts/mutant_proofs.mk
include scripts/unit_properties_store.mk
include scripts/layout_equivalence.mk
include scripts/unit_properties_tick.mk
include scripts/power.mk
include scripts/spares.mk scripts/bench_parts.mk
include scripts/dma_bench.mk scripts/register_port_bench.mk
include scripts/gating_proofs.mk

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

# every level from its netlist to GDS on the updated kit, with its views and
# hand-off, the whole sign-off of each level in both modes, quadrant first,
# and the project's own layout checks with their bad cases; each sign-off run
# keeps its reports in a folder of its own
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS = quadrant spike_router
.PHONY: signoff layouts own-checks
layouts: quadrant-place spike_router-place quadrant-final quadrant-routed-report quadrant-views spike_router-final spike_router-routed-report \
	spike_router-routed-picture handoff

own-checks: layouts
	$(MAKE) --no-print-directory -k legal-spike_router placement-reader-case scan-shift measure flat-timing antenna-strict kit-check handoff-check \
		quadrant-bench mutant-proofs unit-properties-tick unit-properties-store unit-properties-store-free mutant-proof-misses spare-check gating-proofs \
		layout-equivalence power

signoff: layouts
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory -k checks-bad || status=1; \
	exit $$status

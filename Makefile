BUILD := $(abspath build)
RTL := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(wildcard rtl/*.sv))

include tools/tools.mk

.PHONY: synth synth-quadrant synth-spike_router
synth: synth-quadrant synth-spike_router
synth-quadrant: $(BUILD)/quadrant/synth.v $(BUILD)/quadrant/synth.sdc
synth-spike_router: $(BUILD)/spike_router/synth.v $(BUILD)/spike_router/synth.sdc

$(BUILD)/%/synth.v: $(RTL) constraints/%.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,$@,$(BUILD)/synth/$*,rtl/router_pkg.sv)

$(BUILD)/%/synth.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# both levels with another slot count, on a copy of the package
$(BUILD)/synth/slots-%/router_pkg.sv: rtl/router_pkg.sv
	mkdir -p $(@D)
	sed 's/SLOT_COUNT = [0-9]*;/SLOT_COUNT = $*;/' $< > $@

synth-slots-%: $(BUILD)/synth/slots-%/router_pkg.sv
	$(call synthesize,quadrant,$(BUILD)/synth/slots-$*/quadrant.v,$(BUILD)/synth/slots-$*/quadrant,$<)
	$(call synthesize,spike_router,$(BUILD)/synth/slots-$*/spike_router.v,$(BUILD)/synth/slots-$*/spike_router,$<)

-include flow/flow.mk

# unit properties of the uplink merge, the row sequencer and the quadrant's
# tick state; each proof is complete or fails
UNIT_BUILD = $(PROOFS_BUILD)/units
INGRESS_MODULES = router_pkg clock_gate spike_ingress
BARRIER_MODULES = router_pkg quadrant_barrier
INGRESS_EDITS = ingress_old_left_inverted ingress_old_first_stuck ingress_pin_old_stuck ingress_pin_old_stuck_core_0

.PHONY: unit-properties-tick unit-properties-tick-bad unit-property-spike_ingress \
	unit-property-row_sequencer unit-property-quadrant_barrier $(addprefix unit-property-bad-,$(INGRESS_EDITS)) \
	unit-property-bad-row_flush_stuck unit-property-bad-slot_index_reset
unit-properties-tick: unit-property-spike_ingress unit-property-quadrant_barrier
unit-properties-tick-bad: $(addprefix unit-property-bad-,$(INGRESS_EDITS)) unit-property-bad-row_flush_stuck \
	unit-property-bad-slot_index_reset
	@echo "every unit property fails on its broken copy as expected"

# the merge with the kit's clock-gate cells, a gate's latch passing the
# enable of its cycle
unit-property-spike_ingress:
	$(call prove,$(UNIT_BUILD)/spike_ingress,spike_ingress.sby,rtl_copies.py,$(INGRESS_MODULES))

# the row sequencer and the tick state
unit-property-row_sequencer:
	$(call prove,$(UNIT_BUILD)/row_sequencer,row_sequencer.sby,rtl_copies.py,row_sequencer)

unit-property-quadrant_barrier:
	$(call prove,$(UNIT_BUILD)/quadrant_barrier,quadrant_barrier.sby,rtl_copies.py,$(BARRIER_MODULES))

# each bad case carries a survivor's edit and passes only when the proof
# fails on the assertion of the rule that the edit breaks; the merge's cases
# search with every assertion kept after its first failure, because old_left
# inverted breaks the old-parity rule in the same cycle as its own
INGRESS_LABEL_ingress_old_left_inverted = marker_with_spike
INGRESS_LABEL_ingress_old_first_stuck = old_first
INGRESS_LABEL_ingress_pin_old_stuck = marker_prompt
INGRESS_LABEL_ingress_pin_old_stuck_core_0 = marker_prompt

$(addprefix unit-property-bad-,$(INGRESS_EDITS)): unit-property-bad-%:
	$(call expect_failure,$(UNIT_BUILD)/bad_$*,$(call prove,$(UNIT_BUILD)/bad_$*,spike_ingress_bad.sby,rtl_copies.py,--edit $* $(INGRESS_MODULES)),spike_ingress_property.$(INGRESS_LABEL_$*) at)

unit-property-bad-row_flush_stuck:
	$(call expect_failure,$(UNIT_BUILD)/bad_row_flush_stuck,$(call prove,$(UNIT_BUILD)/bad_row_flush_stuck,row_sequencer_bad.sby,rtl_copies.py,--edit row_flush_stuck row_sequencer),row_sequencer_property.item_not_empty at)

unit-property-bad-slot_index_reset:
	$(call expect_failure,$(UNIT_BUILD)/bad_slot_index_reset,$(call prove,$(UNIT_BUILD)/bad_slot_index_reset,quadrant_barrier.sby,rtl_copies.py,--edit slot_index_reset $(BARRIER_MODULES)),quadrant_barrier_property.slot_reset at)

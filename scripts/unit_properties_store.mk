# rules of the slot store's bank choice, egress turns, walk reads and egress
# pushes, each proved on the slot store with free inputs, and the egress fifo's
# room proved on the slot store with the event egress
STORE_PROPERTIES = toggle turns walk_reads push_gap egress_room
STORE_PROPERTY_MODULES = router_pkg pool_bank sram_512x32 slot_store event_egress
STORE_PROPERTY_BUILD = $(PROOFS_BUILD)/store

.PHONY: unit-properties-store unit-properties-store-bad unit-properties-store-free \
	$(addprefix unit-property-store_,$(STORE_PROPERTIES))
unit-properties-store: $(addprefix unit-property-store_,$(STORE_PROPERTIES))

$(addprefix unit-property-store_,$(STORE_PROPERTIES)): unit-property-store_%:
	$(call prove,$(STORE_PROPERTY_BUILD)/$*,slot_store_$*.sby,rtl_copies.py,$(STORE_PROPERTY_MODULES))

# each edit, with the proof that must fail on it and the failing assertion
STORE_BAD_CASES = toggle_without_reset prefer_b_low prefer_b_inverted start_allowed_high push_valid_low \
	push_core_match_low push_core_match_low_a push_core_match_low_b room_one_over
STORE_BAD_toggle_without_reset = toggle slot_store_property.*toggle_points_next
STORE_BAD_prefer_b_low = turns_bad slot_store_property.*turns_taken
STORE_BAD_prefer_b_inverted = turns_bad slot_store_property.*turns_taken
STORE_BAD_start_allowed_high = walk_reads slot_store_property.*walk_starts_a
STORE_BAD_push_valid_low = push_gap_bad slot_store_property.*core_skips_cycle
STORE_BAD_push_core_match_low = push_gap_bad slot_store_property.*core_skips_cycle
STORE_BAD_push_core_match_low_a = push_gap_bad slot_store_property.*core_skips_cycle
STORE_BAD_push_core_match_low_b = push_gap_bad slot_store_property.*core_skips_cycle
# pdr does not reach the overflow, 19 steps deep, within the wall time, so the
# egress case runs a bounded check of the same assertion
STORE_BAD_room_one_over = egress_room_bad store_egress_property.*push_finds_room

.PHONY: $(addprefix unit-property-store-bad-,$(STORE_BAD_CASES))
unit-properties-store-bad: $(addprefix unit-property-store-bad-,$(STORE_BAD_CASES))
	@echo "every slot store property fails on its edit as expected"

$(addprefix unit-property-store-bad-,$(STORE_BAD_CASES)): unit-property-store-bad-%:
	$(call expect_failure,$(STORE_PROPERTY_BUILD)/bad_$*,$(call prove,$(STORE_PROPERTY_BUILD)/bad_$*,slot_store_$(word 1,$(STORE_BAD_$*)).sby,rtl_copies.py,--edit $* $(STORE_PROPERTY_MODULES)),$(word 2,$(STORE_BAD_$*)) at)

# The copies with the push_valid and push_core survivors must still pass the
# egress room proof, which shows that these edits leave the egress fifo safe.
# They are kept apart from the design's proofs.
STORE_FREE_CASES = push_valid_low push_core_match_low

.PHONY: $(addprefix unit-property-store_egress_room-,$(STORE_FREE_CASES))
unit-properties-store-free: $(addprefix unit-property-store_egress_room-,$(STORE_FREE_CASES))

$(addprefix unit-property-store_egress_room-,$(STORE_FREE_CASES)): unit-property-store_egress_room-%:
	$(call prove,$(STORE_PROPERTY_BUILD)/egress_room_$*,slot_store_egress_room.sby,rtl_copies.py,--edit $* $(STORE_PROPERTY_MODULES))

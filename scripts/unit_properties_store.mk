# rules of the slot store's bank choice, egress turns, walk reads and egress
# pushes, each proved on the slot store with free inputs
STORE_PROPERTIES = toggle turns walk_reads push_gap
STORE_PROPERTY_MODULES = router_pkg pool_bank sram_512x32 slot_store
STORE_PROPERTY_BUILD = $(PROOFS_BUILD)/store

.PHONY: unit-properties-store unit-properties-store-bad $(addprefix unit-property-store_,$(STORE_PROPERTIES))
unit-properties-store: $(addprefix unit-property-store_,$(STORE_PROPERTIES))

$(addprefix unit-property-store_,$(STORE_PROPERTIES)): unit-property-store_%:
	$(call prove,$(STORE_PROPERTY_BUILD)/$*,slot_store_$*.sby,rtl_copies.py,$(STORE_PROPERTY_MODULES))

# each survivor's edit, with the proof that must fail on it and the label of
# the failing assertion
STORE_BAD_CASES = toggle_without_reset prefer_b_low prefer_b_inverted start_allowed_high push_valid_low \
	push_core_match_low push_core_match_low_a push_core_match_low_b
STORE_BAD_toggle_without_reset = toggle toggle_points_next
STORE_BAD_prefer_b_low = turns turns_taken
STORE_BAD_prefer_b_inverted = turns turns_taken
STORE_BAD_start_allowed_high = walk_reads walk_starts_a
STORE_BAD_push_valid_low = push_gap core_skips_cycle
STORE_BAD_push_core_match_low = push_gap core_skips_cycle
STORE_BAD_push_core_match_low_a = push_gap core_skips_cycle
STORE_BAD_push_core_match_low_b = push_gap core_skips_cycle

.PHONY: $(addprefix unit-property-store-bad-,$(STORE_BAD_CASES))
unit-properties-store-bad: $(addprefix unit-property-store-bad-,$(STORE_BAD_CASES))
	@echo "every slot store property fails on its survivor's edit as expected"

$(addprefix unit-property-store-bad-,$(STORE_BAD_CASES)): unit-property-store-bad-%:
	$(call expect_failure,$(STORE_PROPERTY_BUILD)/bad_$*,$(call prove,$(STORE_PROPERTY_BUILD)/bad_$*,slot_store_$(word 1,$(STORE_BAD_$*)).sby,rtl_copies.py,--edit $* $(STORE_PROPERTY_MODULES)),slot_store_property.*$(word 2,$(STORE_BAD_$*)) at)

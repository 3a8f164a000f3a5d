KIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_BUILD ?= $(KIT_ROOT)/build/kit
KIT_BAD = $(KIT_BUILD)_bad
KIT_SCRIPTS = $(KIT_ROOT)/eco/kit
KIT_CASES = $(KIT_ROOT)/tests/cases/kit

.PHONY: kit-update kit-lists kit-check kit-check-bad

# updated Liberty, routing RC, technology LEF and extraction rules
kit-update:
	python3 $(KIT_SCRIPTS)/kit_update.py views --out $(KIT_BUILD)

# the committed banned list and replacement table, derived anew
kit-lists:
	python3 $(KIT_SCRIPTS)/kit_update.py lists --out $(KIT_SCRIPTS)

# $(call kit_check,views folder,report)
define kit_check
python3 $(KIT_SCRIPTS)/kit_check.py --built $(1) --lists $(KIT_SCRIPTS) > $(2); status=$$?; cat $(2); exit $$status
endef

kit-check: kit-update
	$(call kit_check,$(KIT_BUILD),$(KIT_BUILD)/kit_check.txt)

# a copy with one coupling value of Metal3 scaled by 1.10 and sg13g2_buf_1
# marked dont_use at the typical corner, which also takes the delay cells'
# replacement away; passes when the check fails on exactly the items in
# expected_failures.txt
kit-check-bad: kit-update
	rm -rf $(KIT_BAD)
	python3 $(KIT_CASES)/break_kit.py $(KIT_BUILD) $(KIT_BAD)
	! ( $(call kit_check,$(KIT_BAD),$(KIT_BAD)/kit_check.txt) ) > /dev/null
	grep "^FAIL" $(KIT_BAD)/kit_check.txt
	grep "^FAIL" $(KIT_BAD)/kit_check.txt | awk '{print $$2}' | LC_ALL=C sort | diff - $(KIT_CASES)/expected_failures.txt
	@echo "kit check fails on the broken copy as expected"

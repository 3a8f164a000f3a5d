KIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_BUILD ?= $(KIT_ROOT)/build/kit
KIT_BAD = $(KIT_BUILD)_bad
KIT_SCRIPTS = $(KIT_ROOT)/kit
KIT_CASES = $(KIT_ROOT)/tests/cases/kit

.PHONY: kit-update kit-lists kit-check kit-check-bad

# updated Liberty, routing RC, technology LEF and extraction rules, and a
# run-time copy of the flow's platform that reads them
# The platform copy holds only links, which make dates by the stock files
# they point to, so the update's own report stands for it. A link in the list
# would date the update before its script and start it on every call.
KIT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_FILES = $(foreach corner,$(KIT_CORNERS),$(KIT_BUILD)/sg13g2_stdcell_$(corner).lib $(KIT_BUILD)/platform/sg13g2_stdcell_$(corner).lib) \
	$(KIT_BUILD)/setRC.tcl $(KIT_BUILD)/IHP_rcx_patterns.rules $(KIT_BUILD)/sg13g2_tech.lef $(KIT_BUILD)/update.txt
KIT_PLATFORM = $(KIT_BUILD)/ihp-sg13g2

# $(call kit_update): the views and the update's report
define kit_update
mkdir -p $(KIT_BUILD)
python3 $(KIT_SCRIPTS)/kit_update.py views --out $(KIT_BUILD) > $(KIT_BUILD)/update.txt.tmp
mv $(KIT_BUILD)/update.txt.tmp $(KIT_BUILD)/update.txt
cat $(KIT_BUILD)/update.txt
endef

kit-update:
	$(kit_update)

$(KIT_FILES) &: $(KIT_SCRIPTS)/kit_update.py
	$(kit_update)

# the committed banned list and replacement table, derived anew
kit-lists:
	python3 $(KIT_SCRIPTS)/kit_update.py lists --out $(KIT_SCRIPTS)

# $(call kit_check,views folder,report)
define kit_check
python3 $(KIT_SCRIPTS)/kit_check.py --built $(1) --lists $(KIT_SCRIPTS) > $(2); status=$$?; cat $(2); exit $$status
endef

kit-check: $(KIT_FILES)
	$(call kit_check,$(KIT_BUILD),$(KIT_BUILD)/kit_check.txt)

# a copy with one coupling value of Metal3 scaled by 1.10 and sg13g2_buf_1
# marked dont_use at the typical corner, which also takes the delay cells'
# replacement away; passes when the check fails on exactly the items in
# expected_failures.txt
kit-check-bad: $(KIT_FILES)
	rm -rf $(KIT_BAD)
	python3 $(KIT_CASES)/break_kit.py $(KIT_BUILD) $(KIT_BAD)
	! ( $(call kit_check,$(KIT_BAD),$(KIT_BAD)/kit_check.txt) ) > /dev/null
	grep "^FAIL" $(KIT_BAD)/kit_check.txt
	grep "^FAIL" $(KIT_BAD)/kit_check.txt | awk '{print $$2}' | LC_ALL=C sort | diff - $(KIT_CASES)/expected_failures.txt
	@echo "kit check fails on the broken copy as expected"

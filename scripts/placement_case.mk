PLACEMENT_CASE_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PLACEMENT_CASE_ROOT := $(abspath $(dir $(PLACEMENT_CASE_MAKEFILE))/..)
include $(PLACEMENT_CASE_ROOT)/tools/placement_case_tools.mk

PLACEMENT_CASE = $(PLACEMENT_CASE_ROOT)/tests/cases/placement_rows
PLACEMENT_CASE_BUILD = $(PLACEMENT_CASE_ROOT)/build/placement_case
PLACEMENT_CASE_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
PLACEMENT_CASE_LEFS = $(PLACEMENT_CASE_PLATFORM)/lef/sg13g2_tech.lef $(PLACEMENT_CASE_PLATFORM)/lef/sg13g2_stdcell.lef

# variants: band, rows below, rows in the band, rows above, region
PLACEMENT_CASE_gap = removed 2 3 2 above
PLACEMENT_CASE_rows = full 2 3 2 above
PLACEMENT_CASE_no_region = removed 2 3 2 none
PLACEMENT_CASE_region_below = removed 2 3 2 below
PLACEMENT_CASE_band_1 = removed 2 1 2 above
PLACEMENT_CASE_band_2 = removed 2 2 2 above
PLACEMENT_CASE_band_8 = removed 2 8 2 above
PLACEMENT_CASE_band_30 = removed 2 30 2 above
PLACEMENT_CASE_one_row_each = removed 1 3 1 above
PLACEMENT_CASE_six_below = removed 6 3 2 above
PLACEMENT_CASE_six_above = removed 2 3 6 above
PLACEMENT_CASE_blocked = blocked 2 3 2 above
PLACEMENT_CASE_blocked_west = west 2 3 2 above
PLACEMENT_CASE_blocked_middle = middle 2 3 2 above
PLACEMENT_CASE_VARIANTS = gap rows no_region region_below band_1 band_2 band_8 band_30 \
	one_row_each six_below six_above blocked blocked_west blocked_middle

placement_case_def = $(PLACEMENT_CASE_BUILD)/cases/$(1)/placement_rows.def

# $(call placement_case_build,variant)
define placement_case_build
mkdir -p $(PLACEMENT_CASE_BUILD)/cases/$(1)
CASE_PLATFORM=$(PLACEMENT_CASE_PLATFORM) CASE_LEFS="$(PLACEMENT_CASE_LEFS)" \
	CASE_NETLIST=$(PLACEMENT_CASE)/placement_rows.v \
	CASE_BAND=$(word 1,$(PLACEMENT_CASE_$(1))) CASE_ROWS_BELOW=$(word 2,$(PLACEMENT_CASE_$(1))) \
	CASE_BAND_ROWS=$(word 3,$(PLACEMENT_CASE_$(1))) CASE_ROWS_ABOVE=$(word 4,$(PLACEMENT_CASE_$(1))) \
	CASE_REGION=$(word 5,$(PLACEMENT_CASE_$(1))) CASE_DEF=$(call placement_case_def,$(1)) \
	$(CASE_ROUTER) $(CASE_ROUTER_ARGS) $(PLACEMENT_CASE)/make_case.tcl \
	> $(PLACEMENT_CASE_BUILD)/cases/$(1)/case.log 2>&1 \
	|| { tail -n 20 $(PLACEMENT_CASE_BUILD)/cases/$(1)/case.log; exit 1; }
grep "^CASE" $(PLACEMENT_CASE_BUILD)/cases/$(1)/case.log
endef

# the router's check_placement on a DEF of the case
# $(call placement_case_legal,def,log)
define placement_case_legal
LEGAL_LEFS="$(PLACEMENT_CASE_LEFS)" LEGAL_DEF=$(1) $(CASE_ROUTER) $(CASE_ROUTER_ARGS) \
	$(PLACEMENT_CASE_ROOT)/flow/common/legal.tcl > $(2) 2>&1; status=$$?; \
	grep "^LEGAL" $(2) || echo "LEGAL FAIL no verdict in $(2)"; \
	grep -q "^LEGAL PASS" $(2) && exit $$status || exit 1
endef

# the sign-off's placement item on one variant, with the verdict lines and the
# reader's own result; what it says is recorded, not judged
# $(call placement_case_signoff,configuration,variant,output folder)
define placement_case_signoff
mkdir -p $(dir $(3))
cd $(PLACEMENT_CASE_ROOT) && signoff run $(1) -D variant=$(2) --only placement --out $(3) -j 1 > $(3).txt 2>&1; \
	grep -E "^[A-Z/]+ +placement|^ +error|^SIGNOFF" $(3).txt | sed "s/; not run:.*//"; \
	grep -hE "^RESULT|Region placement" $(3)/placement/legal.log 2>/dev/null | sed "s/^/  reader: /"; \
	grep -q "^SIGNOFF" $(3).txt
endef

define PLACEMENT_CASE_VARIANT
.PHONY: placement-case-$(1) placement-signoff-$(1)
placement-case-$(1):
	$$(call placement_case_build,$(1))
	$$(call placement_case_legal,$$(call placement_case_def,$(1)),$(PLACEMENT_CASE_BUILD)/cases/$(1)/legal.log)

placement-signoff-$(1):
	@echo "variant $(1): $(PLACEMENT_CASE_$(1))"
	@$$(call placement_case_signoff,tests/cases/placement_rows/placement_rows.toml,$(1),$(PLACEMENT_CASE_BUILD)/signoff/$(1))
endef

$(foreach variant,$(PLACEMENT_CASE_VARIANTS),$(eval $(call PLACEMENT_CASE_VARIANT,$(variant))))

.PHONY: placement-reader-case placement-reader-signoff placement-reader-sweep placement-reader-case-bad
placement-reader-case: placement-case-gap placement-case-rows

placement-reader-signoff: placement-signoff-gap placement-signoff-rows

# every variant built, checked by the router and run through the sign-off's
# placement item, one after another
placement-reader-sweep:
	$(foreach variant,$(PLACEMENT_CASE_VARIANTS),$(MAKE) --no-print-directory -j 1 -f $(PLACEMENT_CASE_MAKEFILE) \
		placement-case-$(variant) placement-signoff-$(variant) &&) true

# the case with one cell moved half a row up; passes when the router finds it
# illegal
placement-reader-case-bad:
	$(call placement_case_build,gap)
	python3 $(PLACEMENT_CASE_ROOT)/tests/cases/legal/shift_cell.py $(call placement_case_def,gap) $(PLACEMENT_CASE_BUILD)/cases/gap/bad.def
	! ( $(call placement_case_legal,$(PLACEMENT_CASE_BUILD)/cases/gap/bad.def,$(PLACEMENT_CASE_BUILD)/cases/gap/bad.log) )
	@echo "the router finds the moved cell of the row case illegal as expected"

# copies of the routed top without its regions, or with full-width rows added
# over row numbers 3 to 155 (south band), 284 to 436 (north band) or all of
# them, each run through the sign-off's placement item
PLACEMENT_TOP_DEF = $(PLACEMENT_CASE_ROOT)/build/spike_router/final.def
PLACEMENT_TOP_COPIES = $(PLACEMENT_CASE_BUILD)/top_copies
PLACEMENT_TOP_no_regions = no-regions
PLACEMENT_TOP_south_rows = rows 3 155
PLACEMENT_TOP_north_rows = rows 284 436
PLACEMENT_TOP_all_rows = rows 0 439

define PLACEMENT_TOP_COPY
.PHONY: placement-top-$(1)
placement-top-$(1):
	mkdir -p $(PLACEMENT_TOP_COPIES)
	$$(if $$(PLACEMENT_TOP_$(1)),python3 $(PLACEMENT_CASE)/top_copy.py $(PLACEMENT_TOP_DEF) $(PLACEMENT_TOP_COPIES)/$(1).def $$(PLACEMENT_TOP_$(1)),cp $(PLACEMENT_TOP_DEF) $(PLACEMENT_TOP_COPIES)/$(1).def)
	@echo "copy $(1)"
	@$$(call placement_case_signoff,tests/cases/placement_rows/top_copy.toml,$(1),$(PLACEMENT_CASE_BUILD)/signoff/top_$(1))
endef

PLACEMENT_TOP_VARIANTS = as_routed no_regions south_rows north_rows all_rows
$(foreach copy,$(PLACEMENT_TOP_VARIANTS),$(eval $(call PLACEMENT_TOP_COPY,$(copy))))

.PHONY: placement-reader-top-copies
placement-reader-top-copies:
	$(foreach copy,$(PLACEMENT_TOP_VARIANTS),$(MAKE) --no-print-directory -j 1 -f $(PLACEMENT_CASE_MAKEFILE) \
		placement-top-$(copy) &&) true

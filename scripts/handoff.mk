HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(HANDOFF_ROOT)/tools/handoff_tools.mk
HANDOFF = $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_ROOT)/build/handoff_work
HANDOFF_SCRIPT = $(HANDOFF_ROOT)/scripts/handoff.py
HANDOFF_TCL = $(HANDOFF_ROOT)/flow/common/handoff.tcl
HANDOFF_CASES = $(HANDOFF_ROOT)/tests/cases/handoff

# one thread a session; the sessions are short and mostly serial
HANDOFF_THREADS = 1
HANDOFF_SESSION = $(PNR_EXE) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

HANDOFF_LEVELS = quadrant spike_router
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# one stage, the base layout of each level on the updated kit
HANDOFF_STAGES_quadrant = base
HANDOFF_STAGES_spike_router = base

# where the views come from
HANDOFF_DB_base = $(HANDOFF_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
HANDOFF_GDS_base = $(HANDOFF_ROOT)/build/$(1)/final.gds
HANDOFF_DEF_base = $(HANDOFF_ROOT)/build/$(1)/final.def
HANDOFF_VIEWS_base = $(HANDOFF_ROOT)/build/quadrant

# the slow corner's cells and SRAMs, in which every SDC is written and read
# back: the updated kit's cells, as the layouts read them
HANDOFF_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
HANDOFF_CELLS_base = $(HANDOFF_ROOT)/build/kit/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_BLOCKS_quadrant =
HANDOFF_BLOCKS_spike_router = $(HANDOFF)/$(1)/quadrant/quadrant_slow.lib

# $(call HANDOFF_LEVEL,stage,level)
define HANDOFF_LEVEL
$(1)_$(2)_DB = $$(call HANDOFF_DB_$(1),$(2))
$(1)_$(2)_OUT = $$(HANDOFF)/$(1)/$(2)
$(1)_$(2)_WORK = $$(HANDOFF_WORK)/$(1)/$(2)
$(1)_$(2)_LIBS = $$(HANDOFF_CELLS_$(1)) $$(HANDOFF_SRAMS) $$(call HANDOFF_BLOCKS_$(2),$(1))

$$($(1)_$(2)_OUT)/$(2).gds: $$(call HANDOFF_GDS_$(1),$(2))
	mkdir -p $$(@D)
	cp $$< $$@.tmp
	test -s $$@.tmp
	mv $$@.tmp $$@

$$($(1)_$(2)_OUT)/$(2).v: $$($(1)_$(2)_DB)/6_final.odb $$(HANDOFF_TCL)
	mkdir -p $$(@D) $$($(1)_$(2)_WORK)
	HANDOFF_TASK=netlist HANDOFF_ODB=$$< HANDOFF_NETLIST=$$@.tmp \
		$$(HANDOFF_SESSION) $$(HANDOFF_TCL) > $$($(1)_$(2)_WORK)/netlist.log 2>&1 \
		|| { tail -n 20 $$($(1)_$(2)_WORK)/netlist.log; exit 1; }
	test -s $$@.tmp
	mv $$@.tmp $$@

$$($(1)_$(2)_OUT)/$(2)_%.sdc: $$($(1)_$(2)_DB)/6_final.odb $$($(1)_$(2)_DB)/6_final_slow.spef \
		$$(HANDOFF_ROOT)/constraints/$(2).sdc $$(HANDOFF_TCL) $$($(1)_$(2)_LIBS)
	mkdir -p $$(@D) $$($(1)_$(2)_WORK)
	HANDOFF_TASK=sdc HANDOFF_LIBS="$$($(1)_$(2)_LIBS)" HANDOFF_ODB=$$< HANDOFF_SPEF=$$($(1)_$(2)_DB)/6_final_slow.spef \
		HANDOFF_CONSTRAINTS=$$(HANDOFF_ROOT)/constraints/$(2).sdc HANDOFF_MODE=$$* HANDOFF_SDC=$$@.tmp \
		$$(HANDOFF_SESSION) $$(HANDOFF_TCL) > $$($(1)_$(2)_WORK)/sdc_$$*.log 2>&1 \
		|| { tail -n 20 $$($(1)_$(2)_WORK)/sdc_$$*.log; exit 1; }
	test -s $$@.tmp
	mv $$@.tmp $$@

# the written SDC with the delivered netlist and parasitics in a fresh session
$$($(1)_$(2)_WORK)/readback_%.txt: $$($(1)_$(2)_OUT)/$(2)_%.sdc $$($(1)_$(2)_OUT)/$(2).v $$($(1)_$(2)_OUT)/$(2)_slow.spef \
		$$(HANDOFF_SCRIPT) $$(HANDOFF_TCL) $$($(1)_$(2)_LIBS)
	HANDOFF_TASK=readback HANDOFF_LIBS="$$($(1)_$(2)_LIBS)" HANDOFF_NETLIST=$$($(1)_$(2)_OUT)/$(2).v HANDOFF_TOP=$(2) \
		HANDOFF_SPEF=$$($(1)_$(2)_OUT)/$(2)_slow.spef HANDOFF_SDC=$$< \
		$$(HANDOFF_SESSION) $$(HANDOFF_TCL) > $$(@:.txt=.log) 2>&1 || true
	python3 $$(HANDOFF_SCRIPT) readback --allow $$(HANDOFF_ALLOWED_WARNINGS) -- $$(@:.txt=.log) > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

HANDOFF_FILES += $$(foreach view,$(2).gds $(2).lef $(2).v $$(foreach corner,$$(HANDOFF_CORNERS),$(2)_$$(corner).spef) \
	$$(foreach mode,$$(HANDOFF_MODES),$(2)_$$(mode).sdc),$$($(1)_$(2)_OUT)/$$(view))
HANDOFF_READBACK += $$(foreach mode,$$(HANDOFF_MODES),$$($(1)_$(2)_WORK)/readback_$$(mode).txt)
HANDOFF_ENTRIES += $(1)|$(2)|gds|-|$$(call HANDOFF_GDS_$(1),$(2)) $(1)|$(2)|netlist|-|$$($(1)_$(2)_DB)/6_final.odb \
	$$(foreach mode,$$(HANDOFF_MODES),$(1)|$(2)|sdc|$$(mode)|$$($(1)_$(2)_DB)/6_final.odb)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach stage,$(HANDOFF_STAGES_$(level)),$(eval $(call HANDOFF_LEVEL,$(stage),$(level)))))

# the quadrant's abstract and timing views as the top reads them
define HANDOFF_QUADRANT
$$(HANDOFF)/$(1)/quadrant/quadrant.lef: $$(HANDOFF_VIEWS_$(1))/quadrant.lef
	mkdir -p $$(@D)
	cp $$< $$@.tmp
	test -s $$@.tmp
	mv $$@.tmp $$@

$$(HANDOFF)/$(1)/quadrant/quadrant_%.lib: $$(HANDOFF_VIEWS_$(1))/quadrant_%.lib
	mkdir -p $$(@D)
	cp $$< $$@.tmp
	test -s $$@.tmp
	mv $$@.tmp $$@

HANDOFF_FILES += $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF)/$(1)/quadrant/quadrant_$$(corner).lib)
HANDOFF_ENTRIES += $(1)|quadrant|lef|-|$$(HANDOFF_VIEWS_$(1))/quadrant.lef \
	$$(foreach corner,$$(HANDOFF_CORNERS),$(1)|quadrant|liberty|$$(corner)|$$(HANDOFF_VIEWS_$(1))/quadrant_$$(corner).lib)
endef

$(foreach stage,$(HANDOFF_STAGES_quadrant),$(eval $(call HANDOFF_QUADRANT,$(stage))))

# the top's abstract, written from its routed database
define HANDOFF_TOP_LEF
$$(HANDOFF)/$(1)/spike_router/spike_router.lef: $$(call HANDOFF_DB_$(1),spike_router)/6_final.odb $$(HANDOFF_TCL)
	mkdir -p $$(@D) $$(HANDOFF_WORK)/$(1)/spike_router
	HANDOFF_TASK=abstract HANDOFF_ODB=$$< HANDOFF_LEF=$$@.tmp \
		$$(HANDOFF_SESSION) $$(HANDOFF_TCL) > $$(HANDOFF_WORK)/$(1)/spike_router/abstract.log 2>&1 \
		|| { tail -n 20 $$(HANDOFF_WORK)/$(1)/spike_router/abstract.log; exit 1; }
	test -s $$@.tmp
	mv $$@.tmp $$@

HANDOFF_ENTRIES += $(1)|spike_router|lef|-|$$(call HANDOFF_DB_$(1),spike_router)/6_final.odb
endef

$(foreach stage,$(HANDOFF_STAGES_spike_router),$(eval $(call HANDOFF_TOP_LEF,$(stage))))

# Parasitics of each corner. The flow leaves no typical file, so that one is
# scaled here from the nominal extraction by the flow's own script, and the
# flow's results stay as they are.
define HANDOFF_SPEF
$$(HANDOFF)/$(1)/$(2)/$(2)_typ.spef: $$(call HANDOFF_DB_$(1),$(2))/6_final.odb $$(HANDOFF_ROOT)/flow/spef_corner.py
	mkdir -p $$(@D)
	python3 $$(HANDOFF_ROOT)/flow/spef_corner.py $$(call HANDOFF_DB_$(1),$(2))/6_final.spef nom $$@.tmp
	test -s $$@.tmp
	mv $$@.tmp $$@

$$(HANDOFF)/$(1)/$(2)/$(2)_slow.spef $$(HANDOFF)/$(1)/$(2)/$(2)_fast.spef: $$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: \
		$$(call HANDOFF_DB_$(1),$(2))/6_final_%.spef
	mkdir -p $$(@D)
	cp $$< $$@.tmp
	test -s $$@.tmp
	mv $$@.tmp $$@

HANDOFF_ENTRIES += $(1)|$(2)|spef|slow|$$(call HANDOFF_DB_$(1),$(2))/6_final_slow.spef \
	$(1)|$(2)|spef|typ|$$(call HANDOFF_DB_$(1),$(2))/6_final.spef \
	$(1)|$(2)|spef|fast|$$(call HANDOFF_DB_$(1),$(2))/6_final_fast.spef
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach stage,$(HANDOFF_STAGES_$(level)),$(eval $(call HANDOFF_SPEF,$(stage),$(level)))))

# Ports by edge and layer from the DEF, every pin and the outline of the
# delivered abstract against release 1.2's, and the banned cells in the
# netlist. The pin table was written from release 1.2.2's hand-off abstracts,
# whose three stages gave the same pins (make handoff-pin-table).
HANDOFF_PIN_TABLE = $(HANDOFF_CASES)/pins-1.2.tsv
HANDOFF_PINS = $(HANDOFF_ROOT)/scripts/pin_table.py

define HANDOFF_REPORT
$$(HANDOFF_WORK)/ports_$(1).txt: $(call HANDOFF_DEF_base,$(1)) $$(HANDOFF)/base/$(1)/$(1).lef $$(HANDOFF_PIN_TABLE) $$(HANDOFF_SCRIPT) $$(HANDOFF_PINS)
	mkdir -p $$(@D)
	python3 $$(HANDOFF_SCRIPT) ports $(call HANDOFF_DEF_base,$(1)) > $$@.tmp || { cat $$@.tmp; exit 1; }
	python3 $$(HANDOFF_PINS) compare --table $$(HANDOFF_PIN_TABLE) $$(HANDOFF)/base/$(1)/$(1).lef >> $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$$(HANDOFF_WORK)/cells_$(1).txt: $$(HANDOFF)/base/$(1)/$(1).v $$(HANDOFF_ROOT)/kit/banned_cells.txt $$(HANDOFF_SCRIPT)
	mkdir -p $$(@D)
	python3 $$(HANDOFF_SCRIPT) cells --banned $$(HANDOFF_ROOT)/kit/banned_cells.txt $$(filter %.v,$$^) > $$@.tmp
	mv $$@.tmp $$@

HANDOFF_REPORTS += $$(HANDOFF_WORK)/ports_$(1).txt $$(HANDOFF_WORK)/cells_$(1).txt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_REPORT,$(level))))

# The manifest is written only after every SDC has read back cleanly.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_READBACK) $(HANDOFF_SCRIPT)
	mkdir -p $(HANDOFF_WORK)
	@printf '%s\n' $(foreach entry,$(HANDOFF_ENTRIES),'$(entry)') | tr '|' ' ' > $(HANDOFF_WORK)/entries.txt
	python3 $(HANDOFF_SCRIPT) manifest --root $(HANDOFF) --entries $(HANDOFF_WORK)/entries.txt \
		--repo $(HANDOFF_ROOT) --out $@.tmp
	mv $@.tmp $@

.PHONY: handoff handoff-check handoff-check-bad handoff-readback-bad
handoff: $(HANDOFF)/manifest.txt $(HANDOFF_REPORTS)

handoff-check:
	python3 $(HANDOFF_SCRIPT) check --root $(HANDOFF)

# one view taken out of a linked copy of the folder; passes when the check
# fails on exactly that view
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/handoff
	cp -al $(HANDOFF)/. $(HANDOFF_BAD)/handoff/
	rm $(HANDOFF_BAD)/handoff/$$(cat $(HANDOFF_CASES)/removed.txt)
	! python3 $(HANDOFF_SCRIPT) check --root $(HANDOFF_BAD)/handoff > $(HANDOFF_BAD)/check.txt
	grep "^FAIL" $(HANDOFF_BAD)/check.txt | diff - $(HANDOFF_CASES)/expected_failures.txt
	@echo "hand-off check fails on the removed view alone, as expected"

HANDOFF_READBACK_BAD = $(HANDOFF_WORK)/readback_bad

# the quadrant's written SDC with a port and a pin that the netlist lacks;
# passes when the readback fails on exactly those two names
handoff-readback-bad: $(base_quadrant_OUT)/quadrant_func.sdc $(base_quadrant_OUT)/quadrant.v \
		$(base_quadrant_OUT)/quadrant_slow.spef
	mkdir -p $(HANDOFF_READBACK_BAD)
	cat $< $(HANDOFF_CASES)/unmatched.sdc > $(HANDOFF_READBACK_BAD)/quadrant_func.sdc
	HANDOFF_TASK=readback HANDOFF_LIBS="$(base_quadrant_LIBS)" HANDOFF_NETLIST=$(base_quadrant_OUT)/quadrant.v \
		HANDOFF_TOP=quadrant HANDOFF_SPEF=$(base_quadrant_OUT)/quadrant_slow.spef HANDOFF_SDC=$(HANDOFF_READBACK_BAD)/quadrant_func.sdc \
		$(HANDOFF_SESSION) $(HANDOFF_TCL) > $(HANDOFF_READBACK_BAD)/readback.log 2>&1 || true
	! python3 $(HANDOFF_SCRIPT) readback --allow $(HANDOFF_ALLOWED_WARNINGS) -- $(HANDOFF_READBACK_BAD)/readback.log > $(HANDOFF_READBACK_BAD)/readback.txt
	grep "^FAIL unmatched" $(HANDOFF_READBACK_BAD)/readback.txt | diff - $(HANDOFF_CASES)/expected_readback.txt
	@echo "readback fails on the two unmatched names, as expected"

# the top's delivered abstract with one pin moved along its edge and another
# put on another layer; passes when the pin check fails on exactly those two
HANDOFF_PORTS_BAD = $(HANDOFF_WORK)/ports_bad
.PHONY: handoff-ports-bad handoff-pin-table
handoff-ports-bad:
	mkdir -p $(HANDOFF_PORTS_BAD)
	python3 $(HANDOFF_CASES)/move_pins.py $(HANDOFF)/base/spike_router/spike_router.lef $(HANDOFF_PORTS_BAD)/spike_router.lef
	! python3 $(HANDOFF_PINS) compare --table $(HANDOFF_PIN_TABLE) $(HANDOFF_PORTS_BAD)/spike_router.lef > $(HANDOFF_PORTS_BAD)/ports.txt
	grep "^FAIL" $(HANDOFF_PORTS_BAD)/ports.txt | cut -d' ' -f1-3 | diff - $(HANDOFF_CASES)/expected_ports.txt
	@echo "pin check fails on the moved pin and the pin on another layer, as expected"

# the pin table anew from the abstracts of a hand-off folder of release 1.2,
# given as HANDOFF_REFERENCE
HANDOFF_REFERENCE ?=
handoff-pin-table:
	test -d "$(HANDOFF_REFERENCE)"
	python3 $(HANDOFF_PINS) write --out $(HANDOFF_PIN_TABLE) \
		--source "pins and outline of release 1.2.2's hand-off abstracts (commit b76669a), the same in its stages pre_eco, eco and fix" \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach stage,pre_eco eco fix,$(HANDOFF_REFERENCE)/$(stage)/$(level)/$(level).lef))

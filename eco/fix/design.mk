# the changed RTL of the top's metal-only fix, a patch on a copy of rtl/
FIX_BUILD := $(BUILD)/fix
FIX_BASE_RTL := rtl/router_pkg.sv $(filter-out rtl/router_pkg.sv,$(wildcard rtl/*.sv))
FIX_RTL = $(patsubst rtl/%,$(FIX_BUILD)/rtl/%,$(FIX_BASE_RTL))

STAMP_INPUTS_fix-rtl = $(FIX_BASE_RTL) eco/fix/rtl.patch
STAMP_INPUTS_fix-synth = $(STAMP_INPUTS_fix-rtl) constraints/spike_router.sdc tools/synth.tcl tools/tools.mk

.PHONY: fix-rtl fix-rtl-bad fix-synth fix-registers fix-registers-bad fix-equivalence
fix-rtl: $(FIX_RTL)
fix-synth: $(FIX_BUILD)/spike_router/synth.v $(FIX_BUILD)/spike_router/synth.sdc

# $(call patch_rtl,patch,folder): folder/rtl, a copy of rtl/ with the patch
# The patch must apply exactly as written, so a hunk that lands at an offset
# fails like one that needs fuzz.
patch_rtl = rm -rf $(2)/rtl.new && mkdir -p $(2)/rtl.new/rtl && cp $(FIX_BASE_RTL) $(2)/rtl.new/rtl/ \
	&& { patch -d $(2)/rtl.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(1)) \
		> $(2)/rtl.new/patch.log 2>&1 || { cat $(2)/rtl.new/patch.log; exit 1; }; } \
	&& { ! grep -Ei "offset|fuzz|reject" $(2)/rtl.new/patch.log || { echo "$(1) does not apply exactly"; exit 1; }; } \
	&& rm -rf $(2)/rtl && mv $(2)/rtl.new/rtl $(2)/rtl && rm -rf $(2)/rtl.new

$(FIX_RTL) &: $(BUILD)/stamps/fix-rtl.sha
	$(call patch_rtl,eco/fix/rtl.patch,$(FIX_BUILD))

# a hunk moved by three lines must fail
fix-rtl-bad:
	if ( $(call patch_rtl,tests/cases/fix/offset.patch,$(BUILD)/checks/fix_rtl_bad) ); then \
		echo "a patch at an offset applied"; exit 1; fi
	test ! -e $(BUILD)/checks/fix_rtl_bad/rtl

# synthesis with the base's script and settings
FIX_SYNTH = $(BUILD)/synth/fix

# Synthesis reads every rtl/*.sv of its working folder, so it runs in a folder
# whose rtl/ holds the patched copy.
$(FIX_BUILD)/spike_router/synth.v: private SYNTHESIS := env --chdir=$(FIX_SYNTH)/work $(SYNTHESIS)
$(FIX_BUILD)/spike_router/synth.v: $(BUILD)/stamps/fix-synth.sha $(FIX_RTL)
	rm -rf $(FIX_SYNTH)
	mkdir -p $(FIX_SYNTH)/work/rtl $(FIX_SYNTH)/work/constraints $(FIX_SYNTH)/work/tools
	cp $(FIX_RTL) $(FIX_SYNTH)/work/rtl/
	cp constraints/spike_router.sdc $(FIX_SYNTH)/work/constraints/
	cp tools/synth.tcl $(FIX_SYNTH)/work/tools/
	$(call synthesize,spike_router,$@,$(FIX_SYNTH),$(FIX_BUILD)/rtl/router_pkg.sv)

$(FIX_BUILD)/spike_router/synth.sdc: $(BUILD)/stamps/sdc-spike_router.sha
	mkdir -p $(@D)
	cp constraints/spike_router.sdc $@

# register names against the base's netlist
# The fix and the sign-off's equivalence items pair registers by name, so a
# renamed, added or lost flop, latch or clock gate fails.
FIX_REGISTER_CELLS = ^sg13g2_(s?df|dl[hl]|s?lgcp)

# $(call register_list,netlist,list)
register_list = awk '$$1 ~ /$(FIX_REGISTER_CELLS)/ { if ($$2 !~ /^[\\a-zA-Z_]/) { print "unparsed: " $$0 > "/dev/stderr"; failed = 1 } print $$2 } \
	END { exit failed }' $(1) > $(2).raw \
	&& LC_ALL=C sort $(2).raw > $(2) \
	&& { test -s $(2) || { echo "no registers in $(1)"; exit 1; }; }

# $(call compare_registers,base netlist,changed netlist,folder)
compare_registers = rm -rf $(3) && mkdir -p $(3) \
	&& $(call register_list,$(1),$(3)/base.txt) \
	&& $(call register_list,$(2),$(3)/changed.txt) \
	&& { diff $(3)/base.txt $(3)/changed.txt > $(3)/difference.txt \
		|| { head -n 20 $(3)/difference.txt; echo "register names differ between $(1) and $(2)"; exit 1; }; } \
	&& echo "$$(wc -l < $(3)/base.txt) register names equal in $(1) and $(2)"

fix-registers: $(BUILD)/spike_router/synth.v $(FIX_BUILD)/spike_router/synth.v
	$(call compare_registers,$(word 1,$^),$(word 2,$^),$(FIX_BUILD)/registers)

# the same excerpt passes, and one renamed register fails
fix-registers-bad:
	$(call compare_registers,tests/cases/fix/base.v,tests/cases/fix/base.v,$(BUILD)/checks/fix_registers_same)
	if ( $(call compare_registers,tests/cases/fix/base.v,tests/cases/fix/renamed.v,$(BUILD)/checks/fix_registers_bad) ); then \
		echo "a renamed register passed"; exit 1; fi
	grep -q "check_word\[42\]" $(BUILD)/checks/fix_registers_bad/difference.txt

# equivalence of the changed netlist with the changed RTL, with the changed
# synthesis stages as hints and a folder of its own
fix-equivalence: $(FIX_BUILD)/spike_router/synth.v
	$(MAKE) --no-print-directory equivalence-spike_router RTL="$(FIX_RTL)" NETLIST=$< \
		EQUIVALENCE_STAGES=$(FIX_SYNTH)/stages EQUIVALENCE_WORK=$(BUILD)/equivalence/fix

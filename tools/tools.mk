SYNTHESIS = gatesyn
EQUIVALENCE = eqcheck
LAYOUT = laypnr
SIMULATOR = poppy

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the updated kit's Liberty (make kit-update), which marks the banned cells dont_use
CELL_SLOW_LIBERTY = $(BUILD)/kit/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBERTY = $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_slow_1p08V_125C.lib
MACRO_LIBERTY_quadrant = $(call SRAM_SLOW_LIBERTY,512x32)
MACRO_LIBERTY_spike_router = $(call SRAM_SLOW_LIBERTY,512x32) $(call SRAM_SLOW_LIBERTY,512x64)
BLACKBOX_quadrant =
BLACKBOX_spike_router = quadrant

# synthesis
export SYNTH_THREADS = 4
export SYNTH_EFFORT = high
export SYNTH_CELL_LIBERTY = $(CELL_SLOW_LIBERTY)
export SYNTH_LEF = $(BUILD)/kit/sg13g2_tech.lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# cells that the flow bars, the scan flops, latches and delay cells that
# later steps place, and the cells that the kit update banned
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
	$(shell sed '/^\#/d' kit/banned_cells.txt)

# $(call synthesize,level,netlist,report folder,package)
define synthesize
mkdir -p $(dir $(2)) $(3)
SYNTH_MACRO_LIBERTY="$(MACRO_LIBERTY_$(1))" SYNTH_BLACKBOX="$(BLACKBOX_$(1))" \
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) > $(3)/synth.log 2>&1 \
	|| { tail -n 40 $(3)/synth.log; exit 1; }
grep -h "\[FLOW-040\]" $(3)/synth.log || true
endef

# equivalence of a netlist (the synthesized one unless NETLIST names another)
# with the RTL, scan held off
export SYNTHESIS EQUIVALENCE
export EQUIVALENCE_THREADS = 4
export EQUIVALENCE_WALL = 3600
export EQUIVALENCE_IGNORED = sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8, \
	sg13g2_decap_4, sg13g2_decap_8, sg13g2_antennanp
CLOCKS_quadrant = clk
CLOCKS_spike_router = clk dma_clk reg_clk

equivalence-%: $(if $(NETLIST),,$(BUILD)/%/synth.v)
	RTL="$(RTL)" EQUIVALENCE_LIBERTY="$(CELL_SLOW_LIBERTY) $(MACRO_LIBERTY_$*)" \
	EQUIVALENCE_BLACKBOX="$(BLACKBOX_$*)" EQUIVALENCE_CLOCKS="$(CLOCKS_$*)" \
	tools/equivalence.sh $* $(or $(NETLIST),$(BUILD)/$*/synth.v) $(BUILD)/synth/$*/stages $(BUILD)/equivalence/$*

# unit testbenches, four-state, in the simulator; each must end on BENCH PASS
UNIT_BENCHES = $(basename $(notdir $(wildcard tb/unit/*.f)))

.PHONY: unit
unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%: tb/unit/%.f
	mkdir -p $(BUILD)/unit
	$(SIMULATOR) sim -f $< --top $* +seed=1 > $(BUILD)/unit/$*.log 2>&1 || true
	tail -n 1 $(BUILD)/unit/$*.log | grep -qx "BENCH PASS" || { tail -n 20 $(BUILD)/unit/$*.log; exit 1; }

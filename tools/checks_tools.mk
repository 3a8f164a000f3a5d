# four-state runs of the x-check bench; the kit's cell models run without
# their timing blocks, and the simulator exits 1 on any $error
CHECK_SIMULATOR = $(or $(SIMULATOR),poppy)
XCHECK_SIM_ARGS = --top xcheck_tb --seed 1 --threads 4 -nospecify

# $(call xcheck_simulate,file list,log)
define xcheck_simulate
$(CHECK_SIMULATOR) sim -f $(1) $(XCHECK_SIM_ARGS) > $(2) 2>&1; status=$$?; \
	grep -E "^(ERROR|unknown|checked|XCHECK)" $(2); exit $$status
endef

# a DEF of one of the flow's databases, which only the router can read
CHECK_LAYOUT = $(or $(PNR_EXE),$(LAYOUT),laypnr)
CHECK_LAYOUT_ARGS = -exit -no_init -no_splash -threads 4

# $(call write_layout_def,database,def)
define write_layout_def
mkdir -p $(dir $(2))
LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(CHECK_LAYOUT) $(CHECK_LAYOUT_ARGS) $(CHECKS_ROOT)/flow/common/write_def.tcl \
	> $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

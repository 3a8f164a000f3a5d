# simulator runs of the quadrant testbench; two-state with a random start, as
# the sign-off's own simulator starts
MUTANT_SIMULATOR = $(or $(SIMULATOR),poppy)

# $(call quadrant_simulate,file list,seed,log)
define quadrant_simulate
$(MUTANT_SIMULATOR) sim -f $(1) --top quadrant_tb +seed=$(2) --seed $(2) --threads 1 \
	--two-state=random:$(2) --two-state-module quadrant > $(3) 2>&1 || true
endef

# scan-shift runs in the simulator, four-state, with the kit's cell models
# without their timing blocks; the simulator exits 1 on any $error
SCAN_SHIFT_SIMULATOR = $(or $(SIMULATOR),poppy)
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_SIM_ARGS = --top scan_shift_tb --seed 1 --threads $(SCAN_SHIFT_THREADS) -nospecify
SCAN_SHIFT_TIMEOUT = 600

# $(call scan_shift_simulate,file list,log)
define scan_shift_simulate
timeout $(SCAN_SHIFT_TIMEOUT) $(SCAN_SHIFT_SIMULATOR) sim -f $(1) $(SCAN_SHIFT_SIM_ARGS) > $(2) 2>&1 \
	|| { status=$$?; tail -n 20 $(2); echo "simulator exit $$status"; exit 1; }
grep "^SHIFT " $(2)
endef

# the power analysis's netlist simulation runs in the simulator's Verilator
# interface, which writes toggle counts (SAIF), one thread a run; the two-state
# start is random, and every flop is then reset by the bench
POWER_SIMULATOR = $(or $(SIMULATOR),poppy) verilate
POWER_COMPILE_ARGS = --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
	--x-initial unique --x-assign unique -O1 -j 4
POWER_RUN_ARGS = +verilator+seed+1 +verilator+rand+reset+2

# $(call power_compile,top,folder,sources)
define power_compile
rm -rf $(2)/obj
mkdir -p $(2)
$(POWER_SIMULATOR) $(POWER_COMPILE_ARGS) --top-module $(1) --Mdir $(2)/obj -o bench $(3) > $(2)/compile.log 2>&1 \
	|| { tail -n 20 $(2)/compile.log; exit 1; }
test -x $(2)/obj/bench
endef

# the netlists, hold and slack sessions run in the router, which takes
# OpenROAD's commands, one thread each, since make runs four side by side
POWER_ROUTER = $(or $(PNR_EXE),$(shell command -v laypnr))
POWER_ROUTER_ARGS = -exit -no_init -no_splash -threads 1

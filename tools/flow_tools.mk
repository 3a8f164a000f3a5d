# place and route runs on laypnr, which takes OpenROAD's commands and the stock flow's scripts
PNR_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE = $(PNR_EXE)
PNR_ARGS = -exit -no_init -no_splash -threads $(NUM_CORES)

# the metal-only fix: the router's own command that keeps the changed nets
# below the held layers
FIX_ROUTE_HOOK = $(FLOW_ROOT)/tools/fix_route.tcl

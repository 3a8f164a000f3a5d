# place and route runs on laypnr, which takes OpenROAD's commands and the stock flow's scripts
PNR_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE = $(PNR_EXE)
PNR_ARGS = -exit -no_init -no_splash -threads $(NUM_CORES)

# the metal-only fix: the router's own command that keeps the changed nets
# below the held layers
FIX_ROUTE_HOOK = $(FLOW_ROOT)/tools/fix_route.tcl
# and its own option that checks the spliced layout without routing it
FIX_CHECK_HOOK = $(FLOW_ROOT)/tools/fix_check.tcl

# The router's hold repair also pads ends that already meet the margin unless
# told otherwise; on the top's global routes that took 1,508 buffers where 352
# reached the same worst slack. The flow's repair after the clock tree, its hold
# repair on the extracted route and the ECO rounds pad only the ends that miss.
export HOLD_REPAIR_ARGS = -hold_missed_only

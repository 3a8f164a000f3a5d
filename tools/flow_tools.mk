# place and route runs on laypnr, which takes OpenROAD's commands and the stock flow's scripts
PNR_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE = $(PNR_EXE)
PNR_ARGS = -exit -no_init -no_splash -threads $(NUM_CORES)

# The router's hold repair also pads ends that already meet the margin unless
# told otherwise; on the top's global routes that took 1,508 buffers where 352
# reached the same worst slack. The flow's repair after the clock tree and its
# hold repair on the extracted route pad only the ends that miss.
export HOLD_REPAIR_ARGS = -hold_missed_only

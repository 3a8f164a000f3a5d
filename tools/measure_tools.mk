# the layout measurements run in the router, which takes OpenROAD's commands
MEASURE_ROUTER ?= laypnr
MEASURE_ROUTER_ARGS = -exit -no_init -no_splash -threads 4

# port delays count from the mean arrival of the built tree, so the
# constraints are read again before any repair
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose

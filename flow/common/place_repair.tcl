# setup repair on the global placement, which the detailed placer then
# legalizes; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup

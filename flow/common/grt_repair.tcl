# The stock stage's repair on the global routes is switched off
# (SKIP_INCREMENTAL_REPAIR) and done here for limits and setup alone. The
# route estimate misreads the clock leaves into the quadrants and SRAMs, so
# hold waits for the extracted route (route_repair.tcl).
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

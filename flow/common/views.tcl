if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# the constraints as after the tree; SDC_SKIP_DRIVERS keeps the port driver out,
# which would otherwise be counted into every arc of the view
set ::clock_tree_built 1
source $::env(VIEW_SDC)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name quadrant_$::env(VIEW_CORNER) -cell_name quadrant $::env(VIEW_LIB)

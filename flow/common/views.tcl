if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# a port driver in the view would be counted into every arc of the block
set file [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell}]
close $file
set sdc $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_LIB)]].sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file
read_sdc $sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name quadrant_$::env(VIEW_CORNER) -cell_name quadrant $::env(VIEW_LIB)

# setup slack at the output of every logic cell above drive 1, on the whole
# design with its four quadrants, at the slow corner
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SLACK_NETLISTS) {
  read_verilog $netlist
}
link_design spike_router
foreach block $::env(SLACK_BLOCKS) {
  read_spef -path $block $::env(SLACK_BLOCK_SPEF)
}
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(SLACK_SDC)

set report [open $::env(SLACK_REPORT) w]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {![regexp {^sg13g2_(buf|inv|nand|nor|and|or|a21o|a21oi|mux)\w*_(2|4|8|16)$} $cell]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    puts $report [join [list [string map {\\ {}} [get_full_name $inst]] $cell [get_property $pin slack_max]] \t]
  }
}
puts $report "end"
close $report
puts "power: done"

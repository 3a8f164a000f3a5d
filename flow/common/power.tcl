set out $::env(POWER_OUT)
file mkdir $out

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
# the quadrants stay instances of their own module, so that each copy takes
# the quadrant's parasitics under its own name
link_design -hier spike_router

foreach block $::env(POWER_BLOCKS) {
  read_spef -path $block $::env(POWER_BLOCK_SPEF)
}
read_spef $::env(POWER_SPEF)

# No clock is defined: a defined clock would give every pin of its network
# the clock's full rate, gated or not, over the counts of the simulation.
# The ports take the interface's driver and load.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# activity of every pin from the window's counts, keyed by the pin's name
# without escapes; a pin missing from the file keeps no activity of its own
set activity [open $::env(POWER_ACTIVITY)]
set window_ns 0
set lines 0
while {[gets $activity line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "window_ns"} {
    set window_ns [lindex $fields 1]
  } elseif {[llength $fields] == 3} {
    set counts([lindex $fields 0]) [lrange $fields 1 2]
    incr lines
  }
}
close $activity
puts "power: $lines pins in the activity file, window $window_ns ns"
if {$window_ns <= 0} {
  puts "Error: the activity file gives no window"
  exit 1
}

set missing [open $out/missing.txt w]
set register_clocks {}
set annotated 0
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr pin_count
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![info exists counts($name)]} {
    puts $missing $name
    continue
  }
  lassign $counts($name) toggles high_ns
  set key [format "%.6g %.6g" [expr {$toggles / $window_ns}] [expr {$high_ns / $window_ns}]]
  lappend groups($key) $pin
  incr annotated
  if {[get_property $pin is_register_clock]} {
    lappend register_clocks $pin
  }
}
close $missing
foreach key [array names groups] {
  lassign $key density duty
  set_power_activity -pins $groups($key) -density $density -duty [expr {min(1.0, max(0.0, $duty))}]
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[info exists counts($name)]} {
    lassign $counts($name) toggles high_ns
    set_power_activity -input_ports $port -density [expr {$toggles / $window_ns}] \
      -duty [expr {min(1.0, max(0.0, $high_ns / $window_ns))}]
  }
}
puts "power: $annotated of $pin_count cell pins annotated, [llength $register_clocks] register clock pins"

proc write_instances {file} {
  set table [open $file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
      {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
  }
  close $table
}

write_instances $out/instances.tsv

# the same with every register clock pin held still, so that the difference
# is the power that the clock pins draw
if {[info exists ::env(POWER_CLOCK_PINS)] && $::env(POWER_CLOCK_PINS)} {
  set_power_activity -pins $register_clocks -density 0 -duty 0
  write_instances $out/instances_still.tsv
}
puts "power: done"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final_$scene.spef
}

# worst and total slack of each check at each corner, one path an endpoint
puts "\nslack on extracted wires, maximum RC at the slow corner and minimum at the fast"
puts [format "%-6s %-6s %9s %10s %8s" corner check wns_ns tns_ns failing]
foreach scene $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
    set wns 1e30
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      set wns [expr {min($wns, $slack)}]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    puts [format "%-6s %-6s %9.3f %10.3f %8d" $scene $check $wns $tns $failing]
  }
}

# clock tree
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# hold buffers against the cell area, fill, decap, diodes and spares left out
set cells 0.0
set hold 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  set cells [expr {$cells + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr hold_count
  }
}
puts [format "\nhold buffers: %d cells, %.0f um2 of %.0f um2 cell area (%.2f%%)" $hold_count $hold $cells [expr {100.0 * $hold / $cells}]]
report_cell_usage

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement
set scene [lindex $::env(CORNERS) 0]

# setup by clock at the slow corner, one path for each endpoint
set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
set worst {}
foreach end $ends {
  set clock [get_property $end endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
  set slack [get_property $end slack]
  if {![dict exists $worst $clock]} {
    dict set worst $clock [list $slack 0.0 0 0]
  }
  lassign [dict get $worst $clock] wns tns failing count
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr failing
  }
  dict set worst $clock [list [expr {min($wns, $slack)}] $tns $failing [incr count]]
}
puts "\nsetup at the $scene corner"
puts [format "%-10s %9s %10s %8s %10s" clock wns_ns tns_ns failing endpoints]
dict for {clock figures} $worst {
  puts [format "%-10s %9.3f %10.3f %8d %10d" $clock {*}$figures]
}

# the worst paths: stages of logic, and how the time splits between cells and wires
proc flow_path_row {end} {
  set points [get_property $end points]
  set cells 0.0
  set wires 0.0
  set stages 0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set pin [get_property [lindex $points $i] pin]
    set step [expr {[get_property [lindex $points $i+1] arrival] - [get_property [lindex $points $i] arrival]}]
    if {[get_property $pin direction] eq "output"} {
      set wires [expr {$wires + $step}]
      incr stages
    } else {
      set cells [expr {$cells + $step}]
    }
  }
  format "%8.3f %6d %7.3f %7.3f  %s -> %s" [get_property $end slack] [expr {max($stages - 1, 0)}] \
    $cells $wires [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
puts "\nworst setup paths at the $scene corner"
puts [format "%8s %6s %7s %7s  %s" slack stages cells wires "start -> end"]
set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 25 -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
foreach end [lrange $ends 0 24] {
  puts [flow_path_row $end]
}
report_checks -path_delay max -scenes $scene -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance} -digits 3

# congestion, from a trial global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt

source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set layers $::env(FLOOR_PIN_LAYERS)

# core ports on the outer (south) edge, each core in its own quarter, cores west to east
set order {spike_valid spike_data spike_ready event_valid event_data event_ready done tick}
set quarter [expr {[flow_microns [$core dx]] / 4.0}]
set pitch $::env(FLOOR_CORE_PIN_PITCH)
for {set c 0} {$c < 4} {incr c} {
  set names {}
  foreach bus $order {
    set width 0
    while {[$block findBTerm "core_$bus\[$width\]"] ne "NULL"} {
      incr width
    }
    set lanes [expr {$width / 4}]
    for {set b 0} {$b < $lanes} {incr b} {
      lappend names "core_$bus\[[expr {$c * $lanes + $b}]\]"
    }
  }
  set middle [expr {[flow_microns [$core xMin]] + ($c + 0.5) * $quarter}]
  set start [flow_snap [expr {$middle - ([llength $names] - 1) * $pitch / 2.0}] 0.48]
  flow_place_edge $names south $start $pitch $layers
}

# links, barrier, clock, reset and test in the middle of the inner (north) edge:
# uplink and barrier west of the clock, scan pairs and downlink east of it
set inner {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match core_* $name] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend inner $name
  }
}
set inner [lsort -dictionary $inner]
set clock_port [lsearch -inline -exact $inner clk]
set west_names [lsearch -all -inline -regexp $inner {^(up_|pool_|quad_|tick_|rst_n$|test_mode$)}]
set east_names [lsearch -all -inline -exact $inner $::env(SCAN_ENABLE_PORT)]
for {set k 0} {[$block findBTerm "$::env(SCAN_IN_PORT)\[$k\]"] ne "NULL"} {incr k} {
  lappend east_names "$::env(SCAN_IN_PORT)\[$k\]" "$::env(SCAN_OUT_PORT)\[$k\]"
}
foreach name $inner {
  if {$name ne $clock_port && $name ni $west_names && $name ni $east_names} {
    lappend east_names $name
  }
}

set pitch $::env(FLOOR_LINK_PIN_PITCH)
set centre [flow_snap [flow_microns [expr {([$core xMin] + [$core xMax]) / 2}]] 0.48]
set start [expr {$centre - [llength $west_names] * $pitch}]
set end [expr {$centre + [llength $east_names] * $pitch}]
set banks [flow_macros RM_IHPSG13_1P_512x32*]
set room_west [flow_microns [[[lindex $banks 0] getBBox] xMax]]
set room_east [flow_microns [[[lindex $banks end] getBBox] xMin]]
if {$start < $room_west + $::env(FLOOR_MACRO_HALO) || $end > $room_east - $::env(FLOOR_MACRO_HALO)} {
  error "inner-edge pins from $start to $end um do not fit between the pool banks"
}
flow_place_edge $west_names north $start $pitch $layers
flow_place_edge [list $clock_port] north $centre $pitch $layers
flow_place_edge $east_names north [expr {$centre + $pitch}] $pitch $layers

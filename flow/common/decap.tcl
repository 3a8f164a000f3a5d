source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Decap is placed before detailed routing, since decap cells that go in as
# fill after it break Metal1 spacing (M1.b).
set decap_cells $::env(DECAP_CELLS)
set largest [$db findMaster [lindex $decap_cells 0]]
set largest_cap [lindex $decap_cells 1]

# The target is ten times the capacitance that the clock network switches
# at an edge, which holds the droop of an edge to about a tenth of the
# supply where the grid is too slow to help. It is held to half of the free
# row area, to leave room for later repairs.
estimate_parasitics -placement
set corner [sta::cmd_corner]
set clock_cap 0.0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_cap [expr {$clock_cap + [[get_nets [$net getName]] capacitance $corner max]}]
    incr clock_nets
  }
}
set clock_cap [expr {$clock_cap * 1e12}]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [flow_microns [$box dx]] * [flow_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set cell_area [expr {$cell_area + [flow_area [$inst getMaster]]}]
  }
}
set free_area [expr {$row_area - $cell_area}]
set ceiling [expr {0.5 * $free_area / [flow_area $largest] * $largest_cap}]
set target [expr {min(10 * $clock_cap, $ceiling)}]

# Rows in a strip of fewer than DECAP_MIN_ROWS rows, such as those that hold
# the port buffers along a die edge, take no decap, because a later repair
# there finds no other rows nearby.
set strips {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend strips [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set keep_out {}
dict for {span heights} $strips {
  set runs {}
  foreach height [lsort -integer -index 0 $heights] {
    lassign $height low high
    if {[llength $runs] && [lindex $runs end 1] == $low} {
      lset runs end 1 $high
    } else {
      lappend runs [list $low $high]
    }
  }
  foreach run $runs {
    lassign $run low high
    if {$high - $low < $::env(DECAP_MIN_ROWS) * [[[lindex [$block getRows] 0] getSite] getHeight]} {
      lappend keep_out [odb::dbBlockage_create $block [lindex $span 0] $low [lindex $span 1] $high]
    }
  }
}

# by the grid's drop, so that the cells that draw most are served first
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $decap_cells
global_connect
foreach blockage $keep_out {
  odb::dbBlockage_destroy $blockage
}

# Decap is fixed, or the router's antenna repair takes its place for diodes
# and later repairs push it about.
set counts {}
foreach {name cap} $decap_cells {
  dict set counts $name 0
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $counts $name]} {
    dict incr counts $name
    $inst setPlacementStatus FIRM
  }
}
puts [format "decap: clock network %.2f pF on %d nets, free row area %.0f um2, target %.1f pF (ceiling %.1f pF), %d strips kept out" \
  $clock_cap $clock_nets $free_area $target $ceiling [llength $keep_out]]
puts "decap: placed [join [lmap {name count} $counts { list $count $name }] {, }]"

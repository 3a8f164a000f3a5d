foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design placement_rows

# floorplan
set rows_below $::env(CASE_ROWS_BELOW)
set band_rows $::env(CASE_BAND_ROWS)
set rows_above $::env(CASE_ROWS_ABOVE)
set band $::env(CASE_BAND)
set row_height 3.78
set margin [expr {2 * $row_height}]
set margin_x 7.68
set core_width 143.52
set core_height [expr {($rows_below + $band_rows + $rows_above) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin_x $margin [expr {$core_width + $margin_x}] [expr {$core_height + $margin}]]
source $::env(CASE_PLATFORM)/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

# band between the lower and upper rows
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_low [expr {round(($margin + $rows_below * $row_height) * $dbu)}]
set band_high [expr {round(($margin + ($rows_below + $band_rows) * $row_height) * $dbu)}]
set core [$block getCoreArea]
switch $band {
  full {}
  removed {
    foreach row [$block getRows] {
      set y [lindex [$row getOrigin] 1]
      if {$y >= $band_low && $y < $band_high} {
        odb::dbRow_destroy $row
      }
    }
  }
  blocked - west - middle {
    # a placement blockage over the whole core, its west half or its middle
    # third, with the rows under it cut as the flow cuts them beside a macro
    set x_low [$core xMin]
    set x_high [$core xMax]
    if {$band eq "west"} {
      set x_high [expr {[$core xMin] + [$core dx] / 2}]
    } elseif {$band eq "middle"} {
      set x_low [expr {[$core xMin] + [$core dx] / 3}]
      set x_high [expr {[$core xMin] + 2 * [$core dx] / 3}]
    }
    odb::dbBlockage_create $block $x_low $band_low $x_high $band_high
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      if {$y < $band_low || $y >= $band_high} {
        continue
      }
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set spacing [$row getSpacing]
      set sites_west [expr {($x_low - $x) / $spacing}]
      set first_east [expr {($x_high - $x + $spacing - 1) / $spacing}]
      set sites_east [expr {[$row getSiteCount] - $first_east}]
      odb::dbRow_destroy $row
      if {$sites_west > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $sites_west $spacing
      }
      if {$sites_east > 0} {
        odb::dbRow_create $block ${name}_east $site [expr {$x + $first_east * $spacing}] $y $orient HORIZONTAL $sites_east $spacing
      }
    }
  }
  default {
    error "unknown band $band"
  }
}

# cells dealt to the rows outside the band in turn, two sites apart, each in
# its row's orientation; the band's rows stay empty where they are kept, so
# every variant of one size places its cells alike
set rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $band_low || $y >= $band_high} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} $rows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set gap [expr {2 * $site_width}]
foreach row $rows {
  set cursor($row) [expr {[lindex [$row getOrigin] 0] + $gap}]
}
set next 0
foreach inst [$block getInsts] {
  set width [[$inst getMaster] getWidth]
  for {set tries 0} {$tries < [llength $rows]} {incr tries} {
    set row [lindex $rows $next]
    set next [expr {($next + 1) % [llength $rows]}]
    if {$cursor($row) + $width + $gap <= [[$row getBBox] xMax]} {
      break
    }
    set row ""
  }
  if {$row eq ""} {
    error "no row has room for [$inst getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $cursor($row) [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  set cursor($row) [expr {$cursor($row) + $width + $gap}]
}

# an inclusive region over the rows above or below the band, holding every
# cell placed there
set region_side $::env(CASE_REGION)
if {$region_side ne "none"} {
  if {$region_side eq "above"} {
    set region_low $band_high
    set region_high [$core yMax]
  } else {
    set region_low [$core yMin]
    set region_high $band_low
  }
  set region [odb::dbRegion_create $block rows_$region_side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $region_low [$core xMax] $region_high
  set group [odb::dbGroup_create $region rows_$region_side]
  foreach inst [$block getInsts] {
    set y [[$inst getBBox] yMin]
    if {$y >= $region_low && $y < $region_high} {
      $group addInst $inst
    }
  }
  puts "CASE region $region_side: [llength [$group getInsts]] cells"
}

puts "CASE $band: [llength [$block getRows]] rows, $rows_below below, $band_rows in the band, $rows_above above, [llength [$block getInsts]] cells"
write_def $::env(CASE_DEF)

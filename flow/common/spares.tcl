source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# one group: three rows from the bottom up, cells from the left
set spare_layout {
  {flop sg13g2_sdfrbpq_2}
  {tielo sg13g2_tielo tiehi sg13g2_tiehi diode sg13g2_antennanp nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
    inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 buf sg13g2_buf_1 and2 sg13g2_and2_1}
  {or2 sg13g2_or2_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1}
}
set group_width 0
set group_area 0.0
foreach cells $spare_layout {
  set width 0
  foreach {kind name} $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    incr width [$master getWidth]
    set group_area [expr {$group_area + [flow_area $master]}]
  }
  set group_width [expr {max($group_width, $width)}]
}

# grid
lassign $::env(SPARE_GRID) x0 y0 pitch_x pitch_y columns grid_rows
if {($pitch_x + $pitch_y) / 2.0 > $::env(SPARE_REACH)} {
  error "spares: squares of $pitch_x by $pitch_y um reach beyond $::env(SPARE_REACH) um from their centres"
}
set core [$block getCoreArea]

# rows by height, each with its spans
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# what a group keeps clear of: fixed cells and blocks with their halos,
# placement blockages and regions
# A region named in SPARE_REGIONS may take a whole group, which then joins
# the region's group.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_regions [expr {[info exists ::env(SPARE_REGIONS)] ? $::env(SPARE_REGIONS) : {}}]
set region_boxes {}
set areas [list [list NULL [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend region_boxes $box
    if {[$region getName] in $open_regions} {
      lappend areas [list $group $box]
    }
  }
}

proc spare_free_spans {spans obstacles low high} {
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$bottom >= $high || $top <= $low} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$right <= $a || $left >= $b} {
        lappend kept $span
        continue
      }
      if {$left > $a} {
        lappend kept [list $a $left]
      }
      if {$right < $b} {
        lappend kept [list $right $b]
      }
    }
    set spans $kept
  }
  return $spans
}

proc spare_overlap {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# each group takes the legal free place nearest the centre of its square,
# within that square, and a square without room for it takes none
set heights [lsort -integer [dict keys $rows]]
set placed {}
set skipped {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set left [flow_dbu [expr {$x0 + $i * $pitch_x}]]
    set right [expr {min([flow_dbu [expr {$x0 + ($i + 1) * $pitch_x}]], [$core xMax])}]
    set bottom [flow_dbu [expr {$y0 + $j * $pitch_y}]]
    set top [expr {min([flow_dbu [expr {$y0 + ($j + 1) * $pitch_y}]], [$core yMax])}]
    set center_x [expr {($left + $right) / 2}]
    set center_y [expr {($bottom + $top) / 2}]
    set best {}
    foreach area $areas {
      lassign $area group window
      lassign $window window_left window_bottom window_right window_top
      set blocked [concat $obstacles [lsearch -all -inline -exact -not $region_boxes $window]]
      foreach y $heights {
        set middle [expr {$y + 3 * $row_height / 2}]
        if {$middle < $bottom || $middle >= $top || $y < $window_bottom || $y + 3 * $row_height > $window_top} {
          continue
        }
        set spans [list [list $window_left $window_right]]
        set orients {}
        for {set k 0} {$k < 3} {incr k} {
          set height [expr {$y + $k * $row_height}]
          if {![dict exists $rows $height]} {
            set spans {}
            break
          }
          set row_spans [lmap item [dict get $rows $height] { lrange $item 0 1 }]
          set free [spare_free_spans $row_spans $blocked $height [expr {$height + $row_height}]]
          set spans [spare_overlap $spans $free]
          lappend orients [lindex [dict get $rows $height] 0 2]
        }
        set origin [lindex [dict get $rows $y] 0 3]
        foreach span $spans {
          lassign $span a b
          set a [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
          set last [expr {$origin + int(floor(double($b - $group_width - $origin) / $site_width)) * $site_width}]
          if {$last < $a} {
            continue
          }
          set x [expr {$center_x - $group_width / 2}]
          set x [expr {$origin + int(round(double($x - $origin) / $site_width)) * $site_width}]
          set x [expr {min(max($x, $a), $last)}]
          set group_center [expr {$x + $group_width / 2}]
          if {$group_center < $left || $group_center >= $right} {
            continue
          }
          set distance [expr {abs($group_center - $center_x) + abs($middle - $center_y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $orients $group]
          }
        }
      }
    }
    set tag [format %02d_%02d $i $j]
    if {![llength $best]} {
      lappend skipped $tag
      continue
    }
    lassign $best distance x y orients group
    lappend obstacles [list $x $y [expr {$x + $group_width}] [expr {$y + 3 * $row_height}]]
    lappend placed [list $tag $x $y $orients [flow_microns $distance] $group {}]
  }
}

# The rows along the die's north and south edges hold only the buffers of
# the core ports, which reach no register of the top, so their groups are one
# row of the simple gates, ties and a diode, spaced along the row. An AND, OR,
# MUX or XOR there is built from the group's NAND, NOR, AOI and OAI cells.
set strip_layout {}
if {[info exists ::env(SPARE_STRIPS)]} {
  set masters [dict create]
  foreach cells $spare_layout {
    foreach {kind name} $cells {
      dict set masters $kind $name
    }
  }
  set strip_cells {}
  set strip_width 0
  set strip_area 0.0
  foreach kind $::env(SPARE_STRIP_KINDS) {
    set master [$db findMaster [dict get $masters $kind]]
    lappend strip_cells $kind [dict get $masters $kind]
    incr strip_width [$master getWidth]
    set strip_area [expr {$strip_area + [flow_area $master]}]
  }
  set strip_layout [list $strip_cells]
  set strip_pitch [flow_dbu $::env(SPARE_STRIP_PITCH)]
  set strip_columns [expr {int(ceil(double([$core dx]) / $strip_pitch))}]
  set strip_pitch [expr {[$core dx] / $strip_columns}]
  set strip 90
  foreach strip_y $::env(SPARE_STRIPS) {
    set y [flow_dbu $strip_y]
    if {![dict exists $rows $y]} {
      error "spares: no row at $strip_y um for a port strip"
    }
    set origin [lindex [dict get $rows $y] 0 3]
    set row_spans [lmap item [dict get $rows $y] { lrange $item 0 1 }]
    set free [spare_free_spans $row_spans $obstacles $y [expr {$y + $row_height}]]
    for {set i 0} {$i < $strip_columns} {incr i} {
      set center_x [expr {[$core xMin] + ($i * 2 + 1) * $strip_pitch / 2}]
      set best {}
      foreach span $free {
        lassign $span a b
        set a [expr {$origin + int(ceil(double($a - $origin) / $site_width)) * $site_width}]
        set last [expr {$origin + int(floor(double($b - $strip_width - $origin) / $site_width)) * $site_width}]
        if {$last < $a} {
          continue
        }
        set x [expr {$origin + int(round(double($center_x - $strip_width / 2 - $origin) / $site_width)) * $site_width}]
        set x [expr {min(max($x, $a), $last)}]
        set distance [expr {abs($x + $strip_width / 2 - $center_x)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x]
        }
      }
      set tag [format %02d_%02d $i $strip]
      if {![llength $best]} {
        lappend skipped $tag
        continue
      }
      lassign $best distance x
      lappend obstacles [list $x $y [expr {$x + $strip_width}] [expr {$y + $row_height}]]
      lappend placed [list $tag $x $y [list [lindex [dict get $rows $y] 0 2]] [flow_microns $distance] NULL $strip_layout]
    }
    incr strip
  }
}

# each group's cells, fixed, with their inputs on the group's tie nets
# The flop's scan input and output are left to the stitch.
set clock [$block findNet $::env(SPARE_CLOCK)]
set enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$clock eq "NULL" || $enable eq "NULL"} {
  error "spares: no net $::env(SPARE_CLOCK) or $::env(SCAN_ENABLE_PORT)"
}
# The spare flops hang on a branch of their own behind one gate, so that
# they take no clock edge until a fix ties the gate open. Its enable is a flop
# that loads a tied 0 in every cycle, not a tie cell, because timing would
# take a tied enable as a stopped clock and leave the spares' scan paths
# untimed; after power-up it may open the gate for one edge. The gate's test
# input opens it while the chains shift.
set spare_gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] spare_clock_gate]
set spare_hold [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_2] spare_clock_enable_reg]
set spare_tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_clock_enable_tie]
set spare_high_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_clock_enable_high_tie]
set spare_high [odb::dbNet_create $block spare_clock_enable_high]
set spare_enable [odb::dbNet_create $block spare_clock_enable]
set spare_data [odb::dbNet_create $block spare_clock_enable_data]
set spare_clock [odb::dbNet_create $block spare_clock]
[$spare_gate findITerm CLK] connect $clock
[$spare_gate findITerm SCE] connect $enable
[$spare_gate findITerm GATE] connect $spare_enable
[$spare_gate findITerm GCLK] connect $spare_clock
[$spare_hold findITerm CLK] connect $clock
[$spare_hold findITerm D] connect $spare_data
[$spare_hold findITerm RESET_B] connect $spare_high
[$spare_high_tie findITerm L_HI] connect $spare_high
[$spare_hold findITerm SCE] connect $enable
[$spare_hold findITerm Q] connect $spare_enable
[$spare_tie findITerm L_LO] connect $spare_data
foreach inst [list $spare_gate $spare_hold $spare_tie $spare_high_tie] {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
foreach item [list $spare_tie $spare_high_tie $spare_data $spare_high] {
  $item setDoNotTouch 1
}

set shifts {}
foreach group $placed {
  lassign $group tag x y orients distance region_group layout
  if {$layout eq ""} {
    set layout $spare_layout
  }
  set low [odb::dbNet_create $block spare_${tag}_low]
  set high [odb::dbNet_create $block spare_${tag}_high]
  set k 0
  foreach cells $layout {
    set left $x
    foreach {kind name} $cells {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master spare_${tag}_$kind]
      $inst setOrient [lindex $orients $k]
      $inst setLocation $left [expr {$y + $k * $row_height}]
      $inst setPlacementStatus FIRM
      if {$region_group ne "NULL"} {
        $region_group addInst $inst
      }
      incr left [$master getWidth]
      switch $kind {
        tielo { [$inst findITerm L_LO] connect $low }
        tiehi { [$inst findITerm L_HI] connect $high }
        flop {
          [$inst findITerm CLK] connect $spare_clock
          [$inst findITerm D] connect $low
          [$inst findITerm RESET_B] connect $high
          [$inst findITerm SCE] connect $enable
        }
        default {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
              $iterm connect $low
            }
          }
        }
      }
      # A flop that the tree builder may not touch stops it (ODB-0370), so
      # the spare flop stays free.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    incr k
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  if {$distance > 0} {
    lappend shifts "$tag [format %.2f $distance]"
  }
}
global_connect

set cells 0
foreach row $spare_layout {
  incr cells [expr {[llength $row] / 2}]
}
set strip_groups [llength [lsearch -all -index 6 -not -exact $placed {}]]
set grid_groups [expr {[llength $placed] - $strip_groups}]
puts [format "spares: the spare flops' clock gate, its enable flop and ties, %.0f um2" \
  [expr {[flow_area [$spare_gate getMaster]] + [flow_area [$spare_hold getMaster]] + [flow_area [$spare_tie getMaster]]
         + [flow_area [$spare_high_tie getMaster]]}]]
puts [format "spares: %d groups of %d cells on a grid of %d by %d squares of %.2f by %.2f um, %.0f um2" \
  $grid_groups $cells $columns $grid_rows $pitch_x $pitch_y [expr {$grid_groups * $group_area}]]
if {$strip_groups} {
  puts [format "spares: %d groups of %d cells in the port strips, %.0f um2" \
    $strip_groups [expr {[llength $::env(SPARE_STRIP_KINDS)]}] [expr {$strip_groups * $strip_area}]]
}
puts "spares: moved off the centre of their square (um): [join $shifts {, }]"
puts "spares: squares without room for a group: [join $skipped {, }]"

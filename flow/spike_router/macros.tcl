source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [flow_dbu $::env(FLOOR_MACRO_HALO)]
set site [[lindex [$block getRows] 0] getSite]
set row_height [flow_microns [$site getHeight]]
set core_x [flow_microns [$core xMin]]
set core_y [flow_microns [$core yMin]]

# quadrant q takes the position of its cores: 0 south-west, 1 south-east,
# 2 north-west, 3 north-east; the north pair is mirrored so that every
# quadrant's outer edge faces the die edge
set quadrants [flow_macros quadrant]
if {[llength $quadrants] != 4} {
  error "expected four quadrants, found [llength $quadrants]"
}
lassign $::env(FLOOR_QUADRANT_SIZE) quadrant_width quadrant_height
set south_y [flow_snap $::env(FLOOR_STRIP) $row_height $core_y]
set north_y [expr {[flow_microns [$die yMax]] - $south_y - $quadrant_height}]
set east_x [flow_snap [expr {$core_x + $quadrant_width + $::env(FLOOR_CHANNEL)}] 0.48]
foreach quadrant $quadrants {
  set port [flow_port_of [[$quadrant findITerm "core_done\[0\]"] getNet]]
  if {$port eq "NULL" || ![regexp {\[([0-9]+)\]} [$port getName] -> bit]} {
    error "quadrant [$quadrant getName] reaches no core_done port"
  }
  set q [expr {$bit / 4}]
  set x [expr {$q % 2 ? $east_x : $core_x}]
  set y [expr {$q < 2 ? $south_y : $north_y}]
  flow_place_macro $quadrant $x $y [expr {$q < 2 ? "R0" : "MX"}]

  # the halo takes the channel between the west and east quadrants, which thereby
  # loses its rows, and one row along the outer and inner edges, so that no
  # rail touches the block and each reaches a strap clear of its topmetal1
  set channel [flow_dbu [expr {$east_x - $core_x - $quadrant_width}]]
  set gap [flow_dbu $row_height]
  if {$q % 2} {
    odb::dbBox_create $quadrant $channel $gap 0 $gap
  } else {
    odb::dbBox_create $quadrant 0 $gap $channel $gap
  }
}

# the spine's SRAM row along its north edge, pins facing the band south of it,
# which then holds all of the spine's logic: source 0 and fan-out 0 from the
# west end, fan-out 1 and source 1 from the east end, and the central gap
# between the pairs, through which the north quadrants' links and chains reach
# the band. Above the row, a channel as wide as FLOOR_ROW_CHANNEL, kept clear
# by the row's halo, lets those wires climb onto Metal5 and cross the row.
set sources [flow_macros RM_IHPSG13_1P_512x32*]
set fanouts [flow_macros RM_IHPSG13_1P_512x64*]
if {[llength $sources] != 2 || [llength $fanouts] != 2} {
  error "expected two source and two fan-out SRAMs"
}
set spine_bottom [expr {$south_y + $quadrant_height}]
set spine_top $north_y
set sram_height [flow_microns [[[lindex $fanouts 0] getMaster] getHeight]]
set row_y [flow_snap [expr {$spine_top - $::env(FLOOR_ROW_CHANNEL) - $sram_height}] $row_height $core_y floor]
set channel_halo [flow_dbu [expr {$spine_top - $row_y - $sram_height}]]
set apart [expr {2 * $::env(FLOOR_MACRO_HALO)}]
set width(source) [flow_microns [[[lindex $sources 0] getMaster] getWidth]]
set width(fanout) [flow_microns [[[lindex $fanouts 0] getMaster] getWidth]]
set west_end [expr {$core_x + $::env(FLOOR_MACRO_HALO)}]
set east_end [expr {[flow_microns [$core xMax]] - $::env(FLOOR_MACRO_HALO)}]

set column(source0) [flow_snap $west_end 0.48 0 ceil]
set column(fanout0) [flow_snap [expr {$column(source0) + $width(source) + $apart}] 0.48 0 ceil]
set column(source1) [flow_snap [expr {$east_end - $width(source)}] 0.48 0 floor]
set column(fanout1) [flow_snap [expr {$column(source1) - $apart - $width(fanout)}] 0.48 0 floor]
set gap [expr {$column(fanout1) - $column(fanout0) - $width(fanout)}]
if {$gap < $::env(FLOOR_SPINE_GAP)} {
  error "the SRAM row leaves a central gap of only $gap um"
}
puts "central gap of the SRAM row: $gap um"
set depth [expr {$::env(FLOOR_CAPTURE_ROWS) * $row_height}]
foreach name {source0 fanout0 fanout1 source1} inst [list [lindex $sources 0] [lindex $fanouts 0] [lindex $fanouts 1] [lindex $sources 1]] {
  flow_place_macro $inst $column($name) $row_y R0
  odb::dbBox_create $inst $halo $halo $halo $channel_halo
  set members [flow_capture_region $inst capture_$name $::env(FLOOR_MACRO_HALO) $depth]
  puts "capture rows of $name hold $members flops"
}
set band_top [expr {$row_y - $::env(FLOOR_MACRO_HALO)}]

# the dma bus registers its first stage at its entry edge and its second at
# its exit edge, each end in a region at that end of the band
set ends {}
foreach {side edge_x} [list west $core_x east [expr {[flow_microns [$core xMax]] - $::env(FLOOR_DMA_END)}]] {
  set region [odb::dbRegion_create $block dma_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [flow_dbu $edge_x] [flow_dbu $spine_bottom] \
    [flow_dbu [expr {$edge_x + $::env(FLOOR_DMA_END)}]] [flow_dbu $band_top]
  set group [odb::dbGroup_create $region dma_$side]
  dict set ends $side $group
}
set members 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match dma_*bound_* $name]} {
    continue
  }
  set entry_west [expr {[string match dma_eastbound_in* $name] || [string match dma_westbound_out* $name]}]
  set group [dict get $ends [expr {$entry_west ? "west" : "east"}]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(s?)dfrbp} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr members
    }
  }
}
puts "dma end regions hold $members flops"

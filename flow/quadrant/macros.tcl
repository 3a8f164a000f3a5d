source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [flow_dbu $::env(FLOOR_MACRO_HALO)]

# pool banks in the two inner corners, flush with the inner (north) edge, pins facing the cores
set banks [flow_macros RM_IHPSG13_1P_512x32*]
if {[llength $banks] != 2} {
  error "expected two pool banks, found [llength $banks]"
}
set west [lindex $banks 0]
set east [lindex $banks 1]
set top [expr {[$core yMax] - [[$west getMaster] getHeight]}]
flow_place_macro $west [flow_microns [$core xMin]] [flow_microns $top] R0
flow_place_macro $east [flow_microns [expr {[$core xMax] - [[$east getMaster] getWidth]}]] [flow_microns $top] R0

set row_height [flow_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set depth [expr {$::env(FLOOR_CAPTURE_ROWS) * $row_height}]
foreach bank $banks side {west east} {
  odb::dbBox_create $bank $halo $halo $halo $halo
  set members [flow_capture_region $bank capture_$side $::env(FLOOR_MACRO_HALO) $depth]
  puts "capture rows of the $side bank hold $members flops"
}

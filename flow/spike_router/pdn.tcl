source $::env(FLOW_DIR)/common/query.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and topmetal1 straps over the spine and strips, and topmetal2 straps
# over the whole die, which are the block's supply pins fed at their west and
# east ends; one pair of topmetal1 straps runs down the channel between the
# quadrants, since nothing else joins the strips, the spine and the quadrant
# rows, and it sets the offset of all the others
set block [ord::get_db_block]
set channel_west 0
set channel_east [[$block getDieArea] xMax]
foreach quadrant [flow_macros quadrant] {
  set box [$quadrant getBBox]
  if {[$box xMin] == [[$block getCoreArea] xMin]} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
}
set strap_width 4.0
set strap_spacing 2.0
set strap_pitch 40.0
set first_centre [expr {[flow_microns [expr {($channel_west + $channel_east) / 2}]] - ($strap_width + $strap_spacing) / 2}]
set strap_offset [expr {fmod($first_centre - [flow_microns [[$block getCoreArea] xMin]], $strap_pitch)}]

# the topmetal2 pattern is centred on the core, so that no strap is cut at its edge
set pin_width 6.0
set pin_pitch 60.0
set core_height [flow_microns [[$block getCoreArea] dy]]
set intervals [expr {int(($core_height - $pin_width - 4.0) / ($pin_pitch / 2))}]
set pin_offset [expr {($core_height - $intervals * $pin_pitch / 2) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $pin_width -pitch $pin_pitch -offset $pin_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# srams: metal5 straps across their metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# quadrants: their topmetal1 supply pins join the topmetal2 straps above them
define_pdn_grid -name quadrant -macro -cells {quadrant} -grid_over_boundary -halo 0.01
add_pdn_connect -grid quadrant -layers {TopMetal1 TopMetal2}

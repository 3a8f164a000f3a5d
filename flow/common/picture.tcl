foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# offscreen there is no window to fit, so the area is given
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

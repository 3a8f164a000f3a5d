source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]

# spares and chains are laid out from a first placement; with every pin
# fixed the stock step places nothing
set cells 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {$placed < $cells / 2} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl


# Limits and hold are repaired on the extracted route, maximum RC at the slow
# corner and minimum at the fast, and the nets that change are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_repair.spef
foreach {corner rc} {slow max fast min} {
  exec python3 $::env(FLOW_DIR)/spef_corner.py $::env(RESULTS_DIR)/5_2_repair.spef $rc $::env(RESULTS_DIR)/5_2_repair_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair_$corner.spef
}

# the stock flow clears HOLD_SLACK_MARGIN at this stage, so the margin comes
# as ROUTE_HOLD_MARGIN
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design_helper
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair on the route: $changed cells new or changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

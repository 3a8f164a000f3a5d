# Limits and hold are repaired on the extracted route, maximum RC at the slow
# corner and minimum at the fast, and the nets that change are routed again.
# The new wires can differ from those that the repair timed. A downsized
# driver into a table SRAM's data pin was timed on 0.21 pF and routed again
# with 0.11 pF, and its path went from 0.16 ns above hold to a miss of 0.04 ns.
# The route is therefore extracted and repaired again until hold reaches
# ROUTE_HOLD_FLOOR, and the stage fails if hold still misses after
# ROUTE_HOLD_ROUNDS rounds.
set block [ord::get_db_block]
source $::env(FLOW_DIR)/common/cut_resistance.tcl
define_process_corner -ext_model_index 0 X

proc route_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_repair.spef
  foreach {corner rc} {slow max fast min} {
    exec python3 $::env(FLOW_DIR)/spef_corner.py $::env(RESULTS_DIR)/5_2_repair.spef $rc $::env(RESULTS_DIR)/5_2_repair_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair_$corner.spef
  }
}

proc route_worst_hold {} {
  set worst 1e30
  set where ""
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      if {[$end slack] < $worst} {
        set worst [$end slack]
        set where "[get_full_name [$end pin]] at $corner"
      }
    }
  }
  list [expr {$worst * 1e9}] $where
}

# the stock flow clears HOLD_SLACK_MARGIN at this stage, so the margin comes
# as ROUTE_HOLD_MARGIN
set_dont_use $::env(DONT_USE_CELLS)

for {set round 1} {1} {incr round} {
  route_extract
  lassign [route_worst_hold] worst where
  puts [format "hold on the extracted route before round %d: %.3f ns, %s" $round $worst $where]
  if {$round > 1 && $worst >= $::env(ROUTE_HOLD_FLOOR)} {
    break
  }
  if {$round > $::env(ROUTE_HOLD_ROUNDS)} {
    if {$worst < 0} {
      error [format "hold misses by %.3f ns on the extracted route after %d rounds of repair, %s" \
        [expr {-$worst}] $::env(ROUTE_HOLD_ROUNDS) $where]
    }
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }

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
  puts "repair on the route, round $round: $changed cells new or changed, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
}

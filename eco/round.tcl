# one round of the kit-update ECO on a routed database: the edits of the
# round, repair on extracted wires of the updated kit, then an incremental
# route of what changed

# updated kit
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_SET_RC)
set_routing_layers -signal Metal2-Metal5
set_thread_count $::env(ECO_THREADS)

# banned cells are never chosen again, delay cells included
set banned {}
foreach line [split [string trim [exec cat $::env(ECO_BANNED)]] "\n"] {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    lappend banned [lindex $line 0]
  }
}
set_dont_use $banned
set_dont_use [get_lib_cells */sg13g2_dlygate*]

# parasitics of the routed start, extracted with the updated rules
proc eco_read_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  set nominal $::env(ECO_WORK)/$name.spef
  write_spef $nominal
  foreach {corner rc} {slow max fast min} {
    exec python3 $::env(ECO_SPEF_CORNER) $nominal $rc $::env(ECO_WORK)/${name}_$corner.spef
    read_spef -corner $corner $::env(ECO_WORK)/${name}_$corner.spef
  }
}

proc eco_report {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
      set wns 1e30
      set failing 0
      foreach end $ends {
        set slack [get_property $end slack]
        set wns [expr {min($wns, $slack)}]
        if {$slack < 0} {
          incr failing
        }
      }
      puts [format "  %-5s %-5s wns %8.3f ns, %d failing" $corner $check $wns $failing]
    }
  }
}

eco_read_parasitics start
set ::clock_tree_built 1
source $::env(ECO_SDC)
eco_report "timing of the start under the updated kit"

# cells as they stand, to find what the round moves or resizes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

proc eco_count_decap {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set decap_start [eco_count_decap]

# only plain fill goes; the fixed decap and spares stay where they are
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(ECO_FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "\nremoved $fill_count fill cells; $decap_start decap cells stay"
global_route -start_incremental

# swap every banned instance for a cell of the same function: a flop for
# its drive-2 variant, which keeps its pins and so its place in the chain,
# and a two-pair AND-OR-invert for an AND feeding the second term of an
# AND-OR-invert with one pair
set swapped [dict create]
if {$::env(ECO_SWAP)} {
  set and2 [$db findMaster sg13g2_and2_1]
  set a21oi [$db findMaster sg13g2_a21oi_1]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned || [string match spare_* [$inst getName]]} {
      continue
    }
    dict incr swapped $master
    if {[regexp {^(sg13g2_s?df\w+)_1$} $master -> family] && [$db findMaster ${family}_2] ne "NULL"} {
      $inst swapMaster [$db findMaster ${family}_2]
      continue
    }
    if {$master ne "sg13g2_a22oi_1"} {
      error "no replacement for $master ([$inst getName])"
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach pin {A1 A2 B1 B2 Y} {
      set pin_net($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set term [odb::dbNet_create $block eco_split_$count]
    set first [odb::dbInst_create $block $and2 eco_and_$count]
    set second [odb::dbInst_create $block $a21oi $name]
    [$first findITerm A] connect $pin_net(B1)
    [$first findITerm B] connect $pin_net(B2)
    [$first findITerm X] connect $term
    [$second findITerm A1] connect $pin_net(A1)
    [$second findITerm A2] connect $pin_net(A2)
    [$second findITerm B1] connect $term
    [$second findITerm Y] connect $pin_net(Y)
    foreach cell [list $first $second] {
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr count
  }
  global_connect
}
puts "\nswapped instances by cell"
dict for {master count} $swapped {
  puts "  $master $count"
}

# repair under the updated kit on the extracted wires: electrical limits,
# then setup, then hold with buffers alone
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 {*}$::env(HOLD_REPAIR_ARGS)

# legalize: only new, resized and swapped cells move
proc eco_lock {before keep_regions} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before $name] master x y
      if {$master eq [$inst getMaster] && ($keep_regions || [$inst getGroup] eq "NULL")} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
}
proc eco_unlock {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
# Where the wider flops stand in full rows, such as the capture rows beside
# the SRAM pins, the locked neighbours leave no room. The cells of those
# regions then move among themselves; if that is not enough, every cell but
# the fixed spares and decap may move.
eco_lock $before 1
set legal [expr {![catch {detailed_placement} message]}]
eco_unlock
if {!$legal} {
  puts "legalization with unchanged cells locked failed ($message), so the cells of regions may move"
  eco_lock $before 0
  set legal [expr {![catch {detailed_placement} message]}]
  eco_unlock
}
if {!$legal} {
  puts "legalization with the rest locked failed ($message), so every cell may move"
  detailed_placement
}
check_placement -verbose

# spares stand as they were
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lassign [dict get $before $name] master x y
    if {$master ne [$inst getMaster] || [list $x $y] ne [$inst getLocation]} {
      error "spare $name changed in the round"
    }
  }
}

# wires of every net whose pins changed, moved or are new go; the router
# redoes them from the incremental global route
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {$master eq [$inst getMaster] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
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
puts "\nnets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
check_antennas

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]] && [dict exists $before $name]
      && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
puts "\ndecap cells: $decap_start at the start, [eco_count_decap] at the end, $moved of them moved"

eco_read_parasitics end
eco_report "timing after the round"
write_db $::env(ECO_RESULT)

source $::env(SCRIPTS_DIR)/load.tcl

# another database or constraints file, named from the results folder
proc from_results {variable default} {
  if {![info exists ::env($variable)]} {
    return $default
  }
  set base [file split [file normalize $::env(RESULTS_DIR)]]
  set target [file split [file normalize $::env($variable)]]
  set common 0
  while {$common < [llength $base] && [lindex $base $common] eq [lindex $target $common]} {
    incr common
  }
  set steps [lrepeat [expr {[llength $base] - $common}] ..]
  return [file join {*}$steps {*}[lrange $target $common end]]
}

load_design [from_results PLACE_CHECKS_ODB 3_place.odb] [from_results PLACE_CHECKS_SDC 3_place.sdc]
set failures 0

proc verdict {name count detail} {
  global failures
  if {$count == 0} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# unconstrained endpoints, setup only; the hold cut on the resets is intended
set report [exec mktemp]
check_setup -unconstrained_endpoints > $report
set handle [open $report]
set text [read $handle]
close $handle
file delete $report
set unconstrained 0
foreach line [split $text "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
    incr unconstrained $count
  } elseif {[string trim $line] ne ""} {
    puts "  $line"
    incr unconstrained
  }
}
verdict unconstrained_endpoints $unconstrained "$unconstrained endpoints without a setup check"

# macros inside the core, on the placement grid, unrotated, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name lies outside the core"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "  $name is turned [$inst getOrient]"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  $name is not fixed ([$inst getPlacementStatus])"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
verdict macros $illegal "[llength $macros] macros checked"

# every supply pin on a supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$floating < 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr floating
    }
  }
}
verdict supply_pins $floating "$floating supply pins off their nets"

# the grid in one piece from its pins
set cut 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "  $net: $message"
    incr cut
  }
}
verdict power_grid $cut "VDD and VSS checked"

# legal placement
set illegal_cells [catch {check_placement -verbose} message]
if {$illegal_cells} {
  puts "  $message"
}
verdict placement $illegal_cells "check_placement"

if {$failures > 0} {
  puts "place checks: $failures failed"
  exit 1
}
puts "place checks: all passed"

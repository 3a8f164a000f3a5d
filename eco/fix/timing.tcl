# the constraints take their mode from SIGNOFF_MODE
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(FIX_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FIX_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FIX_SPEF_$corner)
}
set ::clock_tree_built 1
source $::env(FIX_SDC)
set mode $::env(SIGNOFF_MODE)
set out [open $::env(FIX_REPORT) w]

# the changed nets that this design has; a touched path passes one of them
set touched {}
foreach name [split [string trim [exec cat $::env(FIX_CHANGED)]] "\n"] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend touched $net
  }
}
puts $out "touched $mode nets [llength $touched]"

# the cells whose inputs the patch moved: a path through the output of a
# gate, or into the pin of a register
set gates {}
set registers {}
set block [ord::get_db_block]
foreach line [split [string trim [exec cat $::env(FIX_MOVED)]] "\n"] {
  lassign [split $line " "] name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set sequential 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {[regexp {IQ} [get_property $lib_pin function]]} {
        set sequential 1
      }
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  if {$sequential} {
    lappend registers [get_pins $name/$pin]
  } else {
    foreach output $outputs {
      lappend gates [get_pins $name/$output]
    }
  }
}

# worst slack of each endpoint that a touched path reaches
proc touched_paths {corner delay} {
  set ends [dict create]
  set searches [list -through $::touched -through $::gates -to $::registers]
  foreach {option objects} $searches {
    if {![llength $objects]} {
      continue
    }
    foreach path [find_timing_paths $option $objects -path_delay $delay -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return [dict values $ends]
}

proc all_paths {corner delay} {
  return [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1] {get_property $path slack}]
}

proc summary {label corner check slacks} {
  set wns 1e30
  set tns 0.0
  set failing 0
  foreach slack $slacks {
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [format "%s %s %s %s wns %.4f tns %.4f failing %d endpoints %d" \
    $label $::mode $corner $check $wns $tns $failing [llength $slacks]]
}

foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts $out [summary touched $corner $check [touched_paths $corner $delay]]
    puts $out [summary all $corner $check [all_paths $corner $delay]]
  }
}

# the worst path through each changed net and each gate with a moved input
foreach net [concat $touched $gates] {
  foreach {corner check delay} {slow setup max fast hold min} {
    set path [find_timing_paths -through $net -path_delay $delay -corner $corner]
    if {$path ne ""} {
      puts $out [format "net %s %s %s %s slack %.4f to %s" [get_full_name $net] $mode $corner $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out

foreach {corner delay} {slow max fast min} {
  foreach pin [concat $gates $registers] {
    report_checks [expr {$pin in $registers ? "-to" : "-through"}] $pin -path_delay $delay -corner $corner \
      -format full_clock_expanded -digits 3
  }
}

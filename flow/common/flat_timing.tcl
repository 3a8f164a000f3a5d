# a level's netlist with its antenna diodes, which the flow's 6_final.v leaves
# out although its parasitics name their pins
if {[info exists ::env(FLAT_ODB)]} {
  read_db $::env(FLAT_ODB)
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(FLAT_NETLIST)
  exit
}

set view $::env(FLAT_VIEW)
set blocks {}
if {[info exists ::env(FLAT_BLOCKS)]} {
  set blocks $::env(FLAT_BLOCKS)
}
set report [open $::env(FLAT_REPORT) w]
puts $report "session $view $::env(FLAT_MODE) $::env(FLAT_CORNER)"

proc section {name lines} {
  puts $::report "begin $name"
  foreach line $lines {
    puts $::report [join $line "\t"]
  }
  puts $::report "end $name"
  flush $::report
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The parasitics go in ahead of the constraints, because the port budgets
# take their reference register from the clock arrivals on extracted wires.
if {$view eq "flat"} {
  foreach block $blocks {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  }
}
read_spef $::env(FLAT_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
source $::env(FLAT_SDC)
section clocks [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}]

# drivers left without parasitics, with the loads they have
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set lines {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins $name]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  lappend lines [list $name [llength $loads]]
}
section unannotated $lines

# worst slack of every endpoint in each path group
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay} {gated clock}}]
set totals {}
set lines {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  lappend totals [list $check [llength $ends]]
  foreach group $groups {
    set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      lappend lines [list $check $group [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }
}
section totals $totals
section endpoints $lines

# edge pins of the blocks
set edges {}
if {$view eq "quadrant"} {
  set edges [get_ports -quiet * -filter "direction != internal"]
} else {
  foreach block $blocks {
    lappend edges {*}[get_pins $block/*]
  }
}
set edges [lsearch -all -inline -not -regexp [lmap edge $edges {get_full_name $edge}] {(^|/)clk$}]

# worst paths across a block's edge; the edge is named by the net inside the
# block, which carries the block's port name
proc block_of {pin} {
  set head [lindex [split $pin /] 0]
  expr {$head in $::blocks ? $head : ""}
}

if {$view eq "flat"} {
  set lines {}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through [get_pins $edges] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set crossed {}
      set last ""
      foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        if {$last ne "" && [block_of $last] ne [block_of $pin]} {
          foreach side [list $last $pin] {
            if {[block_of $side] ne ""} {
              lappend crossed [get_full_name [get_nets -of_objects [get_pins $side]]]
            }
          }
        }
        set last $pin
      }
      lappend lines [list $check [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [join $crossed ,]]
    }
  }
  section crossing $lines
} else {
  set lines {}
  foreach edge $edges {
    if {$view eq "quadrant"} {
      set object [get_ports $edge]
    } else {
      set object [get_pins $edge]
    }
    lappend lines [list $edge [get_property $object slack_max] [get_property $object slack_min]]
  }
  section edges $lines
}

# clk arrival at the registers, early and late, macros and clock gates aside;
# at the top with views, also at each block's clock pin
set lines {}
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $cell is_sequential] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
    lappend sinks $pin
  }
}
if {$view eq "top"} {
  foreach block $blocks {
    lappend sinks [get_pins $block/clk]
  }
}
foreach pin $sinks {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set early ---
    set late ---
  }
  lappend lines [list [get_full_name $pin] $early $late]
}
section arrival $lines

puts $report "end session"
close $report

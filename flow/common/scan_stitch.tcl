source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]

# clock of each scan flop, traced through the clock tree's buffers and clock gates
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_name $source] [get_name $clock]
  }
}

proc flow_output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc flow_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [flow_output_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[flow_is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {gcp_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the first stage of a synchronizer takes its data from an asynchronous input
# or from another clock; a flop that a timed port feeds directly (a register
# without a hold multiplexer, behind a clock gate) is no synchronizer
proc flow_data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [flow_output_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![flow_is_repeater $inst]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    set port [flow_clock_port [$inst findITerm CLK]]
    if {![dict exists $clock_of_port $port]} {
      error "scan flop [$inst getName] has no clock from a port"
    }
    dict set clock_of $inst [dict get $clock_of_port $port]
    lappend flops $inst
  }
}

set first_stage {}
foreach inst $flops {
  lassign [flow_data_source [$inst findITerm D]] kind source
  if {$kind eq "port" && $source in $::env(SCAN_ASYNC_INPUTS)} {
    dict set first_stage $inst 1
  } elseif {$kind eq "inst" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst]} {
    dict set first_stage $inst 1
  }
}

proc flow_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flow_port_edge {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  list $edge $x $y
}

set in_port $::env(SCAN_IN_PORT)
set out_port $::env(SCAN_OUT_PORT)
set enable_net [$block findNet $::env(SCAN_ENABLE_PORT)]
set report {}
set listing {}

# each chain takes two neighbouring strips, out along one and back along the
# other, so that it starts and ends at the edge that holds its scan ports
foreach {clock first last} $::env(SCAN_CHAINS) {
  set members {}
  foreach inst $flops {
    if {[dict get $clock_of $inst] eq $clock} {
      lappend members [concat $inst [flow_center $inst]]
    }
  }
  set chains {}
  for {set k $first} {$k <= $last} {incr k} {
    lappend chains [concat $k [flow_port_edge "$in_port\[$k\]"]]
  }
  set count [llength $members]
  set chain_count [llength $chains]
  if {$count == 0} {
    error "no scan flop on clock $clock"
  }
  if {$count > $chain_count * $::env(SCAN_MAX_LENGTH)} {
    error "$count flops on $clock do not fit in $chain_count chains of $::env(SCAN_MAX_LENGTH)"
  }

  set edge [lindex $chains 0 1]
  if {$edge in {north south}} {
    set across 1
    set along 2
    set port_index 2
  } else {
    set across 2
    set along 1
    set port_index 3
  }
  set outward [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
  set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
  set members [lsort -integer -index $across $members]
  set chains [lsort -real -index $port_index $chains]

  set strips [expr {2 * $chain_count}]
  set start 0
  for {set s 0} {$s < $strips} {incr s} {
    set size [expr {($count * ($s + 1)) / $strips - ($count * $s) / $strips}]
    lappend strip_members($clock) [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
  }

  for {set c 0} {$c < $chain_count} {incr c} {
    set k [lindex $chains $c 0]
    set out [lsort -integer $outward -index $along [lindex $strip_members($clock) [expr {2 * $c}]]]
    set back [lsort -integer $inward -index $along [lindex $strip_members($clock) [expr {2 * $c + 1}]]]
    set order [lmap item [concat $out $back] { lindex $item 0 }]

    # a chain that ends on a synchronizer's first stage takes the nearest flop before it as its end
    if {[dict exists $first_stage [lindex $order end]]} {
      for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
        if {![dict exists $first_stage [lindex $order $j]]} {
          set end [lindex $order end]
          lset order end [lindex $order $j]
          lset order $j $end
          break
        }
      }
      if {$j < 0} {
        error "chain $k holds only first stages of synchronizers"
      }
    }

    set in_bterm [$block findBTerm "$in_port\[$k\]"]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$k\]"]
      $in_bterm connect $net
    }
    if {[llength [$net getITerms]]} {
      error "$in_port\[$k\] already drives logic"
    }
    set length 0
    set previous {}
    set index 0
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      if {[[$inst findITerm SCE] getNet] ne $enable_net} {
        [$inst findITerm SCE] connect $enable_net
      }
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${k}_$index"]
        $q connect $net
      }
      set center [flow_center $inst]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $center 0] - [lindex $previous 0]) + abs([lindex $center 1] - [lindex $previous 1])}]
      }
      set previous $center
      incr index
    }

    # the chain's end replaces the tie cell that held the scan output low
    set out_bterm [$block findBTerm "$out_port\[$k\]"]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set driver [$iterm getInst]
          if {[regexp {^sg13g2_tie(lo|hi)$} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $out_bterm connect $net

    lappend report [format "chain %2d  %-8s %4d flops  %7.0f um" $k $clock [llength $order] [flow_microns $length]]
    lappend listing "chain $k $clock [llength $order]"
    foreach inst $order {
      lappend listing "  [$inst getName]"
    }
  }
}

puts [join $report \n]
set stray [expr {[llength $flops] - [llength [lsearch -all -regexp $listing {^  }]]}]
if {$stray != 0} {
  error "$stray scan flops are on no chain"
}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $listing \n]
close $file

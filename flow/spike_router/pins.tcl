source $::env(FLOW_DIR)/common/query.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set halo $::env(FLOOR_MACRO_HALO)

# core ports straight across the strip from each quadrant's outer-edge pin
foreach quadrant [flow_macros quadrant] {
  set outer [expr {[$quadrant getOrient] eq "R0" ? "south" : "north"}]
  foreach iterm [$quadrant getITerms] {
    if {![string match core_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set port [flow_port_of [$iterm getNet]]
    if {$port eq "NULL"} {
      error "[$quadrant getName]/[[$iterm getMTerm] getName] reaches no port"
    }
    set box [$iterm getBBox]
    set x [flow_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    flow_place_edge [list [$port getName]] $outer $x 0 $::env(FLOOR_PIN_LAYERS)
  }
}

# the spine, from the quadrants, and the SRAM row
set spine_bottom [flow_microns [$die yMin]]
set spine_top [flow_microns [$die yMax]]
foreach quadrant [flow_macros quadrant] {
  set box [$quadrant getBBox]
  if {[$quadrant getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [flow_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [flow_microns [$box yMin]])}]
  }
}
set row_box [[lindex [flow_macros RM_IHPSG13_1P_512x64*] 0] getBBox]
set row_bottom [flow_microns [$row_box yMin]]
set row_top [flow_microns [$row_box yMax]]

proc flow_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# a group of ports centred in a stretch of an edge, at the widest pitch up to
# four tracks that fits
proc flow_place_band {names edge low high layers} {
  set count [llength $names]
  set pitch [expr {min(1.68, floor(($high - $low) / $count / 0.42) * 0.42)}]
  if {$pitch < 0.42} {
    error "[llength $names] ports do not fit on the $edge edge between $low and $high um"
  }
  set start [flow_snap [expr {($low + $high - ($count - 1) * $pitch) / 2}] 0.42]
  flow_place_edge $names $edge $start $pitch $layers
}

set side_layers $::env(FLOOR_SIDE_PIN_LAYERS)

# stretches of one edge, one for each group of ports in order from low to high,
# each as long as its share of the ports
proc flow_place_groups {groups edge low high layers} {
  set total 0
  foreach names $groups {
    incr total [llength $names]
  }
  set from $low
  foreach names $groups {
    set to [expr {$from + ($high - $low) * [llength $names] / double($total)}]
    flow_place_band $names $edge $from $to $layers
    set from $to
  }
}

# the band under the SRAM row holds all of the spine's logic, so every side
# port lies beside it. West edge, from south to north: the dma bus at its
# entry, with its clock and reset; the scan ports in pairs, the test controls
# and the core clock and reset; and the register port with its clock and reset.
set scan {}
foreach name [flow_ports $::env(SCAN_IN_PORT)*] {
  regexp {\[([0-9]+)\]} $name -> k
  lappend scan $name "$::env(SCAN_OUT_PORT)\[$k\]"
}
set dma_west [concat [flow_ports {dma_clk dma_rst_n}] [flow_ports {dma_eastbound_in* dma_westbound_out*}]]
set test [concat $scan [flow_ports [list $::env(SCAN_ENABLE_PORT) test_mode rst_n clk]]]
set register [flow_ports reg_*]
set band_bottom [expr {$spine_bottom + $halo}]
set band_top [expr {$row_bottom - $halo}]
flow_place_groups [list $dma_west $test $register] west $band_bottom $band_top $side_layers

# east edge: the dma bus at its exit, at the height of its entry
set dma_east [flow_ports {dma_westbound_in* dma_eastbound_out*}]
set dma_top [expr {$band_bottom + ($band_top - $band_bottom) * [llength $dma_west] / \
  double([llength $dma_west] + [llength $test] + [llength $register])}]
flow_place_band $dma_east east $band_bottom $dma_top $side_layers

set left {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend left [$bterm getName]
  }
}
if {[llength $left]} {
  error "ports without a place: [lrange $left 0 9]"
}

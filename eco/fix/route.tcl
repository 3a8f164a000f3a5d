foreach lef $::env(FIX_LEFS) {
  read_lef $lef
}
read_def $::env(FIX_PATCHED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(FIX_THREADS)

set kept [split [string trim [exec cat $::env(FIX_KEPT)]] "\n"]
set changed {}
foreach name [split [string trim [exec cat $::env(FIX_CHANGED)]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL" && $name ni $kept} {
    error "changed net $name still has wires"
  }
  lappend changed $name
}

# The router moves neighbouring wires and clock trunks even when told not
# to, so every other net is made special with its shapes as special wires,
# which it neither moves nor rips up.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "held nets: [llength $held], changed nets: [llength $changed]"

# A branch that a changed net took over with wire above the route's layers
# is held as special wiring of that net, the pins on it are left out of the
# route, and the net's new driver is routed to an anchor pin where the branch
# was cut. The router would otherwise cut back the branch's upper wire past
# the new driver.
set branches {}
set anchors {}
set served {}
foreach line [split [string trim [exec cat $::env(FIX_HELD)]] "\n"] {
  set words [split [string trim $line]]
  if {$words eq ""} {
    continue
  }
  set net [$block findNet [lindex $words 1]]
  if {$net eq "NULL" || [$net getName] ni $changed} {
    error "held branch of [lindex $words 1], not a changed net"
  }
  switch -- [lindex $words 0] {
    anchor {
      if {[llength $words] != 7} {
        error "anchor not read: $line"
      }
      lassign [lrange $words 2 end] layer x0 y0 x1 y1
      set term [odb::dbBTerm_create $net "fix_anchor_[llength $anchors]"]
      $term setIoType INOUT
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      lappend anchors $term
      if {$net ni $branches} {
        lappend branches $net
      }
    }
    served {
      set iterm [$block findITerm "[lindex $words 2]/[lindex $words 3]"]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "served pin [lindex $words 2]/[lindex $words 3] is not on [$net getName]"
      }
      $iterm disconnect
      lappend served [list $iterm $net]
    }
    default {
      error "held branch line not read: $line"
    }
  }
}
foreach net $branches {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "held branch of [$net getName] has no wire"
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "held branches: [llength $branches], anchors: [llength $anchors], pins served by them: [llength $served]"

# global then detailed route on the flow's signal layers, Metal2 to Metal4
set_routing_layers -signal $::env(FIX_BOTTOM_LAYER)-$::env(FIX_TOP_LAYER)
global_route -verbose

# The detailed router lays anew every net with wire above its top layer. A
# changed net may keep wire on Metal5, so where the hook holds the changed
# nets' new wire below that layer, the top layer goes up to it.
set top $::env(FIX_TOP_LAYER)
if {$::env(FIX_ROUTE_HOOK) ne ""} {
  set fix_changed_nets [lmap name $changed {$block findNet $name}]
  source $::env(FIX_ROUTE_HOOK)
  set top $::env(FIX_HELD_TOP_LAYER)
}
detailed_route -bottom_routing_layer $::env(FIX_BOTTOM_LAYER) -top_routing_layer $top \
  -output_drc $::env(FIX_DRC) -verbose 1
# The held branches' pads on the pins that they serve are the only
# violations allowed here: with those pins left out of the route, the router
# reads each pad as a short to its pin and its Metal1 as too small. The
# spliced layout is checked whole, every net joined, when it is loaded.
set allowed {}
foreach pair $served {
  lassign $pair iterm net
  set box [$iterm getBBox]
  lappend allowed [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set artefacts 0
set report [read [open $::env(FIX_DRC)]]
set items [split [regsub -all {\nviolation type:} "\n[string trim $report]" "\x01"] "\x01"]
foreach item [lrange $items 1 end] {
  if {![regexp {^\s*(.+?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$} \
      $item -> kind sources x0 y0 x1 y1 layer]} {
    error "route violation not read: $item"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set matched 0
  foreach entry $allowed {
    lassign $entry name pin px0 py0 px1 py1
    set inside [expr {$layer eq "Metal1" && $x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1}]
    if {$inside && (($kind eq "Short" && $sources eq "net:$name iterm:$pin") || ($kind eq "Min Area" && $sources eq "net:$name"))} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    error "route violation not on a held branch's pad: $item"
  }
  incr artefacts
}
puts "route violations at the held branches' pads on their pins: $artefacts"
foreach term $anchors {
  odb::dbBTerm_destroy $term
}
foreach pair $served {
  lassign $pair iterm net
  $iterm connect $net
}
set antenna_nets [check_antennas -verbose]
puts "antenna violations on the changed nets: $antenna_nets"
if {$antenna_nets != 0} {
  error "antenna violations left on the changed nets"
}
if {$anchors eq {} && [file size $::env(FIX_DRC)] > 0} {
  error "routing violations left, see $::env(FIX_DRC)"
}

# wires of the changed nets by layer
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "routed $name: a single pin, no wire"
    continue
  }
  if {$wire eq "NULL"} {
    error "changed net $name was not routed"
  }
  set layers {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        dict incr layers "[[$box getTechLayer] getName] (held)" [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  set lengths {}
  dict for {layer length} $layers {
    lappend lengths "$layer [format %.1f [expr {$length / 1000.0}]]"
  }
  puts "routed $name: [join $lengths {, }]"
}

# the held nets' special wires stay out of the scratch DEF, whose changed
# nets alone are spliced into the patched one
foreach net [concat $held $branches] {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(FIX_ROUTED_DEF)

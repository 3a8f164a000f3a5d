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
set antenna_nets [check_antennas -verbose]
puts "antenna violations on the changed nets: $antenna_nets"
if {$antenna_nets != 0} {
  error "antenna violations left on the changed nets"
}
if {[file size $::env(FIX_DRC)] > 0} {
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
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(FIX_ROUTED_DEF)

proc flow_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flow_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc flow_area {master} {
  expr {[flow_microns [$master getWidth]] * [flow_microns [$master getHeight]]}
}

proc flow_snap {value step {origin 0} {how round}} {
  expr {$origin + [tcl::mathfunc::$how [expr {($value - $origin) / $step}]] * $step}
}

# the odb setters, since the macro placer's own command nudges blocks onto
# its idea of the track grid
proc flow_place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [flow_dbu $x] [flow_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
    [flow_microns [$box xMin]] [flow_microns [$box yMin]] [flow_microns [$box xMax]] [flow_microns [$box yMax]]]
}

# block instances of a master, in the dictionary order of their names
proc flow_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc flow_is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# the port on a net, looking through buffers and inverters that synthesis may
# have put between a port and a block pin
proc flow_port_of {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![flow_is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return NULL
}

# ports side by side along one die edge, from a start point in microns, in the
# order given; layers take turns
proc flow_place_edge {names edge start pitch layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  set turn 0
  foreach name $names {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    switch $edge {
      south { set location [list $position [flow_microns [$die yMin]]] }
      north { set location [list $position [flow_microns [$die yMax]]] }
      west { set location [list [flow_microns [$die xMin]] $position] }
      east { set location [list [flow_microns [$die xMax]] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr turn
  }
}

# the flops that capture a macro's read data, held in a strip of rows just
# beyond its halo along the pin edge
proc flow_capture_region {macro name halo depth} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set top [expr {[$box yMin] - [flow_dbu $halo]}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {$top - [flow_dbu $depth]}] [$box xMax] $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] ne "INPUT" || $inst eq $macro} {
          continue
        }
        if {[flow_is_repeater $inst]} {
          lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          $group addInst $inst
          incr members
        }
      }
    }
  }
  return $members
}

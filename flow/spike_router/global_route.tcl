source $::env(FLOW_DIR)/common/route_layers.tcl

# diodes at the quadrants' edges
# The quadrants' abstracts carry no antenna figures, so the router sees neither
# the gates behind a quadrant input nor a quadrant output as a driver. Each net
# into a quadrant gets a diode beside that input pin, and each gate that a
# quadrant output drives gets one beside its input pin. A tied pin gets none,
# since its tie cell stands beside it, and the repair after global routing
# gives a tie cell with more than one load a second one, which left 62 diodes
# of release 1.0 on nets that reached no quadrant pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0

proc flow_put_diode {block diode net box name} {
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc flow_is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set tied 0
foreach quadrant [$block getInsts] {
  if {[[$quadrant getMaster] getName] ne "quadrant"} {
    continue
  }
  foreach iterm [$quadrant getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[flow_is_tied $net]} {
      incr tied
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      flow_put_diode $block $diode $net [$iterm getBBox] block_diode_$count
      incr count
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT" && [$load getInst] ne $quadrant
            && [[[$load getInst] getMaster] getType] eq "CORE"} {
          flow_put_diode $block $diode $net [$load getBBox] block_diode_$count
          incr count
        }
      }
    }
  }
}
puts "placed $count diodes at the quadrants' edges, none on $tied tied pins"

global_connect
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/common/route_layers.tcl

# input diodes
# The block's abstract carries no antenna figures, so the top's router cannot
# see the gates behind an input pin. Each input that reaches a gate gets a
# diode next to its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode port_diode_$count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
puts "placed $count input diodes"

global_connect
detailed_placement
check_placement -verbose

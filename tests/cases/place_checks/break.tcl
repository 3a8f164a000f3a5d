read_db $::env(PLACE_CHECKS_GOOD)
set block [ord::get_db_block]

# one pool bank turned, the other moved onto it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setOrient R90
$second setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]

# one cell's power pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}

write_db $::env(PLACE_CHECKS_ODB)

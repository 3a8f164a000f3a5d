# The platform's setRC.tcl, which every stage sources, gives each cut layer a
# tenth of the technology LEF's resistance (2 ohm on Via1 to Via4 against 20).
# Extraction takes the cut resistance from the database, and the sign-off's
# extraction takes the kit's, so the cut layers get the LEF's values back
# before the flow extracts. With the platform's values the top's clock
# arrivals behind its gates came out 60 to 100 ps early at the fast corner, and
# the quadrant's fast view asked 7 to 27 ps too little hold at its inputs.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer NULL
set restored {}
while {[gets $lef line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [$layer getType] eq "CUT"
            && [regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    lappend restored "[$layer getName] $ohms"
  }
}
close $lef
puts "cut resistance from the technology LEF (ohm): [join $restored {, }]"

source $::env(FLOW_DIR)/common/query.tcl

# every plain flop becomes its scan twin, with the scan enable wired and the
# scan input left open until the chains are stitched by placement
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE_PORT) to drive the scan enables"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [[$inst getMaster] getName] -> only_q drive]} {
    lappend flops [list $inst sg13g2_sdfrbp${only_q}_$drive]
  }
}

# the odb swap refuses masters with more pins, so each flop is built anew under its own name
set area 0.0
foreach pair $flops {
  lassign $pair inst twin_name
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  set area [expr {$area + [flow_area $twin]}]
}
puts "scan swap: [llength $flops] flops replaced by scan flops of [format %.0f $area] um2"

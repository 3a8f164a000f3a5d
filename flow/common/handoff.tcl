set task $::env(HANDOFF_TASK)

# abstract and netlist of a routed database
if {$task eq "abstract"} {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  exit
}

# Antenna diodes stay in the netlist, because the parasitics name their pins;
# fill and decap cells have no signal pins and are left out.
if {$task eq "netlist"} {
  read_db $::env(HANDOFF_ODB)
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(HANDOFF_NETLIST)
  exit
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# one mode's constraints as plain SDC, the port budgets resolved on the
# database's own clock tree
if {$task eq "sdc"} {
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  source $::env(HANDOFF_CONSTRAINTS)
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
  exit
}

# the delivered netlist, parasitics and SDC in a fresh session; the markers
# let the log be split by step
if {$task eq "readback"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  puts "handoff begin spef"
  read_spef $::env(HANDOFF_SPEF)
  puts "handoff end spef"
  puts "handoff begin sdc"
  read_sdc $::env(HANDOFF_SDC)
  puts "handoff end sdc"

  # drivers without parasitics, with their loads; an open output, such as an
  # unused spare's, has a null net and no loads
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads {}
    if {$net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    puts "handoff unannotated $name [llength $loads]"
  }

  puts "handoff clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "handoff done"
  exit
}

error "unknown task $task"

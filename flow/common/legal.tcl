foreach lef $::env(LEGAL_LEFS) {
  read_lef $lef
}
read_def $::env(LEGAL_DEF)

# every cell on a row site, with no overlap
if {[catch {check_placement -verbose} message]} {
  puts "LEGAL FAIL $message"
  exit 1
}
puts "LEGAL PASS [llength [[ord::get_db_block] getInsts]] instances"

foreach lef $::env(FIX_LEFS) {
  read_lef $lef
}
read_def $::env(FIX_SPLICED_DEF)
check_placement -verbose

# every rule on the whole spliced layout, every net joined
detailed_route -check_only -output_drc $::env(FIX_CHECK_DRC) -verbose 1
if {[file size $::env(FIX_CHECK_DRC)] > 0} {
  error "routing violations in the spliced layout, see $::env(FIX_CHECK_DRC)"
}
write_db $::env(FIX_FILL_ODB)

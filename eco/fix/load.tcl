foreach lef $::env(FIX_LEFS) {
  read_lef $lef
}
read_def $::env(FIX_SPLICED_DEF)
check_placement -verbose

# every rule on the whole spliced layout, every net joined; the hook runs
# the router's check and writes its violations to FIX_CHECK_DRC
if {$::env(FIX_CHECK_HOOK) eq ""} {
  error "no rule check of the spliced layout is set (FIX_CHECK_HOOK)"
}
file delete $::env(FIX_CHECK_DRC)
source $::env(FIX_CHECK_HOOK)
if {![file exists $::env(FIX_CHECK_DRC)]} {
  error "the rule check wrote no report"
}
if {[file size $::env(FIX_CHECK_DRC)] > 0} {
  error "routing violations in the spliced layout, see $::env(FIX_CHECK_DRC)"
}
write_db $::env(FIX_FILL_ODB)

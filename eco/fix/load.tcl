foreach lef $::env(FIX_LEFS) {
  read_lef $lef
}
read_def $::env(FIX_SPLICED_DEF)
check_placement -verbose
write_db $::env(FIX_FILL_ODB)

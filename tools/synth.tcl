# words: level, netlist, report folder, package file
lassign $argv level netlist reports package

set_thread_count $::env(SYNTH_THREADS)

# libraries: the cells first for the units, then the macros
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_CELL_LIBERTY)
foreach liberty $::env(SYNTH_MACRO_LIBERTY) {
  read_liberty $liberty
}
read_lef $::env(SYNTH_LEF)

# Registers keep their names and polarity and are never merged, because the
# sign-off comparison against the RTL pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, with the package first
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {[file tail $file] ne "router_pkg.sv"} {
    lappend sources $file
  }
}
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $level {*}$sources

read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $netlist

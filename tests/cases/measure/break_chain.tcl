read_db $::env(MEASURE_GOOD)
set block [ord::get_db_block]

# the first chain that passes a synchronizer's first stage
set file [open $::env(MEASURE_CHAINS)]
set chain ""
set order {}
set found ""
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) } $line -> k]} {
    if {$found ne ""} {
      break
    }
    set chain $k
    set order {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    if {$found ne "" && [llength $order] == $found + 1} {
      lappend order $name
      break
    }
    lappend order $name
    if {$found eq "" && [regexp {(^|\.)u_[^.]*sync[^.]*\.capture[^.]*$} $name]} {
      set found [expr {[llength $order] - 1}]
    }
  }
}
close $file
if {$found eq "" || [llength $order] != $found + 2} {
  error "no chain passes a first stage before its end"
}
set first [$block findInst [lindex $order $found]]
set next [$block findInst [lindex $order end]]

# the chain now ends on that first stage, and the flops after it fall off
[$next findITerm SCD] disconnect
set port [$block findBTerm "scan_out\[$chain\]"]
$port disconnect
$port connect [[$first findITerm Q] getNet]
puts "chain $chain ends on [$first getName]; [$next getName] and the flops after it are on no chain"

write_db $::env(MEASURE_BAD)

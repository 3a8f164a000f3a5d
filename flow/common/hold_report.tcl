foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
source $::env(HOLD_SDC)

set block [ord::get_db_block]
set report [open $::env(HOLD_REPORT) w]

proc is_hold_buffer {name} {
  return [string match hold* $name]
}

# endpoint class of a hold path
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  set pin_name [get_property $pin lib_pin_name]
  if {$cell eq "quadrant"} {
    return quadrant_link
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return sram_pin
  }
  if {$pin_name eq "SCD"} {
    return scan
  }
  if {[regexp {sync|crossing|meta} $name]} {
    return crossing
  }
  return register
}

# every endpoint whose worst hold path passes a hold buffer: the clock
# arrivals at launch and capture, the hold requirement, the data delay
# without the hold buffers, and the buffers on the path
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
set owner [dict create]
puts $report "endpoint\tclass\tlaunch_ns\tcapture_ns\trequirement_ns\tdata_ns\tbuffers_ns\tslack_ns\tbuffers\tcause"
foreach end $ends {
  set points [$end points]
  set launch [$end source_clk_latency]
  set first 1
  set buffers {}
  set buffer_delay 0.0
  set previous {}
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$first} {
      set launch $arrival
      set first 0
    }
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne "" && [is_hold_buffer [get_full_name $inst]]} {
      if {[get_property $pin direction] eq "output"} {
        lappend buffers [get_full_name $inst]
        set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  if {[llength $buffers] == 0} {
    continue
  }
  set pin [$end pin]
  set capture [$end target_clk_arrival]
  set requirement [$end margin]
  set data [expr {[$end data_arrival_time] - $launch - $buffer_delay}]
  # The skew share is how much later capture is clocked than launch, and the
  # path share is what an ideal clock would still need. Where neither is
  # positive, the buffers serve only the uncertainty and the flow's margin.
  set skew [expr {$capture - $launch}]
  set path_need [expr {$requirement - $data}]
  if {$skew > 0 && $skew >= $path_need} {
    set cause clock
  } elseif {$path_need > 0} {
    set cause data
  } else {
    set cause margin
  }
  set class [endpoint_class $pin]
  foreach buffer $buffers {
    dict lappend owner $buffer $class
  }
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%s" [get_full_name $pin] $class \
    [expr {$launch * 1e9}] [expr {$capture * 1e9}] [expr {$requirement * 1e9}] [expr {$data * 1e9}] \
    [expr {$buffer_delay * 1e9}] [expr {[$end slack] * 1e9}] [llength $buffers] $cause]
}

# every hold buffer of the layout, with the classes of the endpoints it serves
set total 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    incr total
    if {![dict exists $owner [$inst getName]]} {
      dict set owner [$inst getName] none
    }
  }
}
puts $report "begin buffers"
dict for {buffer classes} $owner {
  puts $report "$buffer\t[join [lsort -unique $classes] ,]"
}
puts $report "end buffers $total"
close $report

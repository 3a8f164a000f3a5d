source [file join [file dirname [info script]] query.tcl]

set part $::env(MEASURE_PART)
set partitions [expr {[info exists ::env(MEASURE_PARTITIONS)] ? $::env(MEASURE_PARTITIONS) : {}}]
set out [open $::env(MEASURE_OUT) w]

proc measure_section {name header rows} {
  global out
  puts $out "section $name"
  puts $out [join $header " "]
  foreach row $rows {
    puts $out [join $row " "]
  }
  puts $out ""
}

# a cell with one signal input and one output: buffer, inverter or delay cell
proc measure_is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {[$master isCore] && $inputs == 1 && $outputs == 1}
}

proc measure_is_delay {master} {
  regexp {^sg13g2_dly} [$master getName]
}

# utilization: standard cells and macros over the core, the area of the
# hardened partitions taken off the core
proc measure_utilization {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[flow_microns [$core dx]] * [flow_microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set fill 0
  set tap 0
  set macros 0
  set macro_area 0.0
  set partition_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [flow_area $master]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr tap
    } elseif {[$master isCore]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    } elseif {[$master isBlock] && [$master getName] in $::partitions} {
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$dx > 0 && $dy > 0} {
        set partition_area [expr {$partition_area + [flow_microns $dx] * [flow_microns $dy]}]
      }
    } elseif {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } else {
      error "[$inst getName]: master [$master getName] of type [$master getType] is neither a cell nor a block"
    }
  }
  set share [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $partition_area)}]
  measure_section "utilization $stage" \
    {cells cell_um2 fill tap macros macro_um2 core_um2 partition_um2 utilization_pct} \
    [list [list $cells [format %.1f $cell_area] $fill $tap $macros [format %.1f $macro_area] \
      [format %.1f $core_area] [format %.1f $partition_area] [format %.2f $share]]]
}

# hold buffers against the design's standard-cell area, with fill, decap,
# tap, antenna and spare cells left out; the spares are counted on their own
proc measure_hold {} {
  set block [ord::get_db_block]
  set totals [dict create cells {0 0.0} hold_buffers {0 0.0} hold_other {0 0.0} delay_cells {0 0.0} spares {0 0.0}]
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [flow_area $master]
    if {[string match spare_* [$inst getName]]} {
      lassign [dict get $totals spares] count sum
      dict set totals spares [list [incr count] [expr {$sum + $area}]]
      continue
    }
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set groups cells
    if {[string match hold* [$inst getName]]} {
      dict incr masters [$master getName]
      lappend groups [expr {[measure_is_repeater $master] ? "hold_buffers" : "hold_other"}]
    } elseif {[measure_is_delay $master]} {
      lappend groups delay_cells
    }
    foreach group $groups {
      lassign [dict get $totals $group] count sum
      dict set totals $group [list [incr count] [expr {$sum + $area}]]
    }
  }
  set rows {}
  dict for {group figures} $totals {
    lassign $figures count sum
    lappend rows [list $group $count [format %.1f $sum]]
  }
  measure_section "hold cells" {group count area_um2} $rows
  set rows {}
  foreach name [lsort [dict keys $masters]] {
    lappend rows [list $name [dict get $masters $name]]
  }
  measure_section "hold masters" {master count} $rows
}

# scan chains, traced through the nets from scan_in[k] to scan_out[k]
proc measure_next {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[measure_is_repeater [$inst getMaster]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

proc measure_trace {k} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    return [list broken {}]
  }
  set net [$bterm getNet]
  set order {}
  set seen {}
  while {1} {
    set next [measure_next $net]
    if {[llength $next] != 1} {
      return [list broken $order]
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      return [list [expr {$item eq "scan_out\[$k\]" ? "ok" : "broken"}] $order]
    }
    if {[dict exists $seen $item]} {
      return [list broken $order]
    }
    dict set seen $item 1
    lappend order [$item getName]
    set net [[$item findITerm Q] getNet]
  }
}

proc measure_scan {chains_file} {
  set block [ord::get_db_block]

  # chains as stitched
  set file [open $chains_file]
  set chains {}
  set members {}
  set current ""
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> k clock length]} {
      set current $k
      dict set chains $k [list $clock $length]
      dict set members $k {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
      dict lappend members $current $name
    } elseif {$line ne ""} {
      error "$chains_file: unreadable line '$line'"
    }
  }
  close $file

  # synchronizer flops: the first stage of sync_2ff and reset_sync is named capture
  set scan_flops {}
  set modules {}
  set first_stage {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    dict set scan_flops $name 1
    set parts [split $name .]
    set module [join [lrange $parts 0 end-1] .]
    if {![string match u_*sync* [lindex $parts end-1]]} {
      continue
    }
    regexp {^([^\\$\[]+)} [lindex $parts end] -> register
    dict lappend modules $module $name
    if {$register eq "capture"} {
      dict set first_stage $name 1
    }
  }
  set rows {}
  foreach module [lsort [dict keys $modules]] {
    set flops [dict get $modules $module]
    set firsts [llength [lmap flop $flops { if {[dict exists $first_stage $flop]} { set flop } else continue }]]
    lappend rows [list $module [llength $flops] $firsts]
  }
  measure_section "synchronizers" {module flops first_stages} $rows

  # each chain from the file, traced again in the database
  set rows {}
  set on_chain {}
  dict for {k entry} $chains {
    lassign $entry clock length
    set names [dict get $members $k]
    lassign [measure_trace $k] state order
    foreach name $order {
      dict set on_chain $name 1
    }
    set same [expr {$state eq "ok" && $order eq $names ? "yes" : "no"}]
    set traced [expr {$state eq "ok" ? [llength $order] : "broken"}]
    set end [expr {[llength $order] ? [lindex $order end] : "-"}]
    set file_end [expr {[llength $names] ? [lindex $names end] : "-"}]
    set end_first [expr {[dict exists $first_stage $end] || [dict exists $first_stage $file_end] ? "yes" : "no"}]
    lappend rows [list $k $clock $length [llength $names] $traced $same $end_first $end]
  }
  measure_section "scan chains" {chain clock file_header file_flops database_flops same_order end_first_stage end} $rows
  set stray [llength [lmap name [dict keys $scan_flops] { if {[dict exists $on_chain $name]} continue else { set name } }]]
  measure_section "scan flops" {flops on_chains on_no_chain} \
    [list [list [dict size $scan_flops] [dict size $on_chain] $stray]]
}

# late arrival of the rising clock edge, derates included, at the registers of
# each clock and at the port registers: those that an input port reaches
# through logic, or that drive an output
proc measure_clocks {corner} {
  set port_registers {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end check_role] eq "setup"} {
      dict set port_registers [get_full_name [get_property [get_property $end endpoint] instance]] 1
    }
  }
  # Every start of an output's cone is wanted, so a cone that reaches the path
  # limit stops the run rather than leaving registers out.
  set limit 10000
  set counts {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count $limit -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $end endpoint]]
    dict incr counts $endpoint
    if {[dict get $counts $endpoint] >= $limit} {
      error "$endpoint has $limit paths or more; the output cone was not walked to its end"
    }
    set start [get_property $end startpoint]
    if {![get_property $start is_port]} {
      dict set port_registers [get_full_name [get_property $start instance]] 1
    }
  }

  set rows {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
      error "$clock has registers on its falling edge, which are not measured"
    }
    set groups [dict create port {} all {} macro {} partition {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [get_property $pin instance]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $pin] has no arrival of $clock"
      }
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isBlock]} {
        dict lappend groups [expr {[$master getName] in $::partitions ? "partition" : "macro"}] $arrival
        continue
      }
      dict lappend groups all $arrival
      if {[dict exists $port_registers [get_full_name $inst]]} {
        dict lappend groups port $arrival
      }
    }
    dict for {group arrivals} $groups {
      if {![llength $arrivals]} {
        if {$group in {port all}} {
          lappend rows [list $clock $group 0 - - - -]
        }
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend rows [list $clock $group [llength $arrivals] \
        [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]]]
    }
  }
  measure_section "clock arrival $corner" {clock registers count min_ns max_ns mean_ns skew_ns} $rows
}

switch $part {
  floorplan {
    read_db $::env(MEASURE_ODB)
    measure_utilization floorplan
  }
  final {
    read_db $::env(MEASURE_ODB)
    measure_utilization final
    measure_hold
    measure_scan $::env(MEASURE_CHAINS)
  }
  timing {
    foreach lib $::env(MEASURE_LIBS) {
      read_liberty $lib
    }
    read_db $::env(MEASURE_ODB)
    read_spef $::env(MEASURE_SPEF)
    set ::clock_tree_built 1
    source $::env(MEASURE_SDC)
    measure_clocks $::env(MEASURE_CORNER)
  }
  default {
    error "unknown part $part"
  }
}
close $out

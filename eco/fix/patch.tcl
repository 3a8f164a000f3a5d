read_liberty $::env(FIX_LIBERTY)
read_db $::env(FIX_START)
set db [ord::get_db]
set block [ord::get_db_block]
set width 512
set mask [expr {(1 << $width) - 1}]
expr {srand(1)}

# cell functions from the Liberty; a cell whose outputs follow its inputs
# alone is combinational, every other one starts a cone
proc output_function {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set functions($key) [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
  }
  return $functions($key)
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_logic {iterm} {
  if {$iterm eq "NULL"} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  set function [output_function [$master getName] [[$iterm getMTerm] getName]]
  if {$function eq "" || [regexp {IQ|int_} $function]} {
    return 0
  }
  return 1
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] $pin is not connected"
  }
  return $net
}

# register output nets by their RTL names
proc register_net {name} {
  set net [$::block findNet $name]
  set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
  if {$source eq "NULL" || ![regexp {IQ} [output_function [[[$source getInst] getMaster] getName] Q]]} {
    error "no register output $name"
  }
  return $net
}

proc data_pin {name} {
  return [[[driver [register_net $name]] getInst] findITerm D]
}

# nets of the combinational fan-in of an input pin, up to registers and ports
proc cone {iterm} {
  set seen [dict create]
  set stack [list [$iterm getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    set source [driver $net]
    if {[is_logic $source]} {
      foreach input [[$source getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return $seen
}

proc cones {iterms} {
  set all [dict create]
  foreach iterm $iterms {
    set all [dict merge $all [cone $iterm]]
  }
  return $all
}

# bit-parallel evaluation on random words; preset values in ::value by name
proc random_word {share} {
  set word 0
  for {set lane 0} {$lane < $::width} {incr lane} {
    if {rand() < $share} {
      set word [expr {$word | (1 << $lane)}]
    }
  }
  return $word
}

proc net_value {net} {
  global value mask
  set name [$net getName]
  if {[info exists value($name)]} {
    return $value($name)
  }
  set source [driver $net]
  if {![is_logic $source]} {
    set value($name) [random_word 0.5]
    return $value($name)
  }
  set inst [$source getInst]
  set function [output_function [[$inst getMaster] getName] [[$source getMTerm] getName]]
  if {$function in {0 1}} {
    set value($name) [expr {$function ? $mask : 0}]
    return $value($name)
  }
  set terms {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      set input_net [$input getNet]
      set word [expr {$input_net eq "NULL" ? [random_word 0.5] : [net_value $input_net]}]
      lappend terms [[$input getMTerm] getName] $word
    }
  }
  set formula [string map {! ~ * & + |} $function]
  set formula [regsub -all {\m[A-Za-z_]\w*\M} $formula {$term(&)}]
  array set term $terms
  set value($name) [expr "($formula) & $mask"]
  return $value($name)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# spares: a gate is free while every input is on its group's tie nets and
# its outputs are open
set used {}
set moves {}
set moved_pins {}
set patch_lines {}
set changed [dict create]

proc free_spare {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# tie cells serve any number of loads, so they stay free
proc nearest_spare {kind point} {
  global block used
  lassign $point x y
  set best NULL
  set best_distance 1e30
  set tie [expr {$kind in {tielo tiehi}}]
  foreach inst [$block getInsts] {
    if {![regexp "^(spare_\\d\\d_\\d\\d)_${kind}\$" [$inst getName] -> group]} {
      continue
    }
    if {!$tie && ([$inst getName] in $used || ![free_spare $inst $group])} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free $kind spare"
  }
  lappend used [$best getName]
  return $best
}

proc mark {net} {
  dict set ::changed [$net getName] $net
}

# the base keeps its spares and their tie nets under dont_touch, which the
# patch lifts where it connects
proc move_pin {iterm net} {
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    mark [$iterm getNet]
    lappend ::moves [list $iterm [[$iterm getNet] getName] [$net getName]]
  }
  $iterm disconnect
  $iterm connect $net
  mark $net
}

proc um {dbu} {
  return [format %.2f [expr {$dbu / 1000.0}]]
}

# a spare gate of the given kind at the patched logic, its inputs taken off
# the tie nets and given the listed nets, its output on a new net
proc spare_gate {kind label inputs output loads} {
  global block
  set others {}
  foreach {pin net} $inputs {
    if {$net in {high low}} {
      continue
    }
    set source [driver $net]
    if {$source ne "NULL" && ![string match spare_* [[$source getInst] getName]]} {
      lappend others [$source getInst]
    }
  }
  foreach load $loads {
    lappend others [$load getInst]
  }
  set inst [nearest_spare $kind [centroid $others]]
  set group [string range [$inst getName] 0 10]
  set ins {}
  foreach {pin net} $inputs {
    if {$net eq "high" || $net eq "low"} {
      set net [$block findNet ${group}_$net]
      if {$net eq "NULL"} {
        error "no tie net $group $net"
      }
      lappend ::used ${group}_[expr {[string match *_high [$net getName]] ? "tiehi" : "tielo"}]
    }
    move_pin [$inst findITerm $pin] $net
    lappend ins "$pin=[$net getName]"
  }
  set out [odb::dbNet_create $block $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  mark $out
  set moved {}
  foreach load $loads {
    lappend moved "[[$load getInst] getName]/[[$load getMTerm] getName]"
    lappend ::moved_pins [list [[$load getInst] getName] [[$load getMTerm] getName]]
    move_pin $load $out
  }
  lassign [$inst getLocation] x y
  lappend ::patch_lines [list $label [$inst getName] "([um $x], [um $y])" [join $ins " "] $output [join $moved " "]]
  return $inst
}

# the delay field and the registers that the keep and drop logic reach
set delay_nets {}
foreach bit {42 43 44 45 46} {
  lappend delay_nets [register_net "u_fanout_lookup.check_word\[$bit\]"]
}
set depth 0
while {[$block findNet "u_fanout_lookup.storage\[$depth\]\[42\]"] ne "NULL"} {
  incr depth
}
if {$depth == 0} {
  error "no storage registers of the fan-out lookup's fifo"
}
set keep_pins {}
set delay_pins {}
set other_pins {}
for {set entry 0} {$entry < $depth} {incr entry} {
  lappend keep_pins [data_pin "u_fanout_lookup.storage\[$entry\]\[20\]"] [data_pin "u_fanout_lookup.storage\[$entry\]\[41\]"]
  lappend delay_pins [data_pin "u_fanout_lookup.storage\[$entry\]\[42\]"]
  lappend other_pins [data_pin "u_fanout_lookup.storage\[$entry\]\[20\]"]
}
set keep_cone [cones $keep_pins]
set drop_cone [cones [list [data_pin "u_fanout_lookup.delay_drops\[0\]"] [data_pin "u_fanout_lookup.delay_drops\[1\]"]]]

# the delay-not-zero term: nets of the keep logic whose function is
# delay != 0 or delay == 0; their loads in the keep and push logic take the
# in-range value from a tie net, those of the drop counter keep them
set nonzero 0
foreach net $delay_nets {
  set nonzero [expr {$nonzero | [net_value $net]}]
}
set zero [expr {~$nonzero & $mask}]
set terms {}
dict for {name net} $keep_cone {
  set word [net_value $net]
  if {$word == $nonzero} {
    dict set terms $name 1
  } elseif {$word == $zero} {
    dict set terms $name 0
  }
}
set cut {}
dict for {name in_range} $terms {
  set net [$block findNet $name]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set output NULL
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || [dict exists $terms [$output getName]]} {
      continue
    }
    set keeps [dict exists $keep_cone [$output getName]]
    set drops [dict exists $drop_cone [$output getName]]
    if {$keeps && $drops} {
      error "[[$load getInst] getName] serves the keep and the drop logic alike"
    }
    if {$keeps} {
      lappend cut $load $in_range $net
    }
  }
}
if {![llength $cut]} {
  error "no delay-not-zero term found in the keep logic"
}
set tie_loads {}
set levels {}
foreach {load in_range net} $cut {
  lappend tie_loads $load
  lappend levels $in_range
  set range_net $net
  set range_level $in_range
}
if {[llength [lsort -unique $levels]] != 1} {
  error "the keep logic takes the delay term in both polarities"
}
set tie_kind [expr {$range_level ? "tiehi" : "tielo"}]
set tie [nearest_spare $tie_kind [centroid [lmap load $tie_loads {$load getInst}]]]
set tie_net [net_of $tie [expr {$range_level ? "L_HI" : "L_LO"}]]
set moved {}
foreach load $tie_loads {
  lappend moved "[[$load getInst] getName]/[[$load getMTerm] getName]"
  lappend moved_pins [list [[$load getInst] getName] [[$load getMTerm] getName]]
  move_pin $load $tie_net
}
lassign [$tie getLocation] x y
lappend patch_lines [list "keep terms" [$tie getName] "([um $x], [um $y])" "was [$range_net getName]" [$tie_net getName] [join $moved " "]]

# the stored delay bit 0: the fifo's data inputs of bit 42, on
# check_word[42] or its buffers, take delay[0] or a zero delay
set root [lindex $delay_nets 0]
set copies [list $root]
for {set index 0} {$index < [llength $copies]} {incr index} {
  foreach load [[lindex $copies $index] getITerms] {
    if {[$load isInputSignal] && [output_function [[[$load getInst] getMaster] getName] X] eq "A"} {
      lappend copies [net_of [$load getInst] X]
    }
  }
}
set bit_cone [cones $delay_pins]
set enable_cone [cones $other_pins]
set data_loads {}
set source_net $root
set most 0
foreach net $copies {
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $copies} {
        set name [[$iterm getNet] getName]
        if {[dict exists $bit_cone $name] && ![dict exists $enable_cone $name]} {
          lappend data_loads $load
          incr count
        }
      }
    }
  }
  if {$count > $most} {
    set source_net $net
    set most $count
  }
}
set outputs {}
foreach load $data_loads {
  foreach iterm [[$load getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getNet] getName]
    }
  }
}
foreach pin $delay_pins {
  if {![llength [lmap name $outputs {expr {[dict exists [cone $pin] $name] ? $name : [continue]}}]]} {
    error "no data input of the fifo's delay bit 0 found for [[$pin getInst] getName]"
  }
}
set in_range_pin [expr {$range_level ? "A1" : "A0"}]
set zero_pin [expr {$range_level ? "A0" : "A1"}]
spare_gate mux2 "stored delay bit 0" [list S $range_net $in_range_pin $source_net $zero_pin high] \
  fix_stored_delay_0 $data_loads

# the ID bits: a net of the read mux that marks a read of register
# index 0 (0x1000), found by its function on words in which such reads are
# common; read_data[0] is cleared and read_data[1] set on it
set share {}
for {set bit 0} {$bit < 16} {incr bit} {
  set level [expr {$bit < 5 ? 0 : (0x080 >> ($bit - 5)) & 1}]
  lappend share "u_register_port.access_addr\[$bit\]" [expr {$bit < 5 ? 0.15 : ($level ? 0.9 : 0.1)}]
}
lappend share u_register_port.execute 0.8 u_register_port.access_write 0.2
array unset value
foreach {name probability} $share {
  set value([[register_net $name] getName]) [random_word $probability]
}
set hit $mask
for {set bit 0} {$bit < 16} {incr bit} {
  set word $value([[register_net "u_register_port.access_addr\[$bit\]"] getName])
  set level [expr {$bit < 5 ? 0 : (0x080 >> ($bit - 5)) & 1}]
  set hit [expr {$hit & ($level ? $word : ~$word)}]
}
set read_id [expr {$hit & $value([[register_net u_register_port.execute] getName]) \
  & ~$value([[register_net u_register_port.access_write] getName]) & $mask}]
if {$read_id == 0} {
  error "no read of register index 0 among the words"
}
set read_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend read_pins [data_pin "u_register_port.read_data\[$bit\]"]
}
set bit_0 [lindex $read_pins 0]
set bit_1 [lindex $read_pins 1]
set read_marks {}
dict for {name net} [cones $read_pins] {
  set word [net_value $net]
  if {$word == $read_id} {
    lappend read_marks $net 1
  } elseif {$word == (~$read_id & $mask)} {
    lappend read_marks $net 0
  }
}
if {![llength $read_marks]} {
  error "no net of the read mux marks a read of register index 0"
}
set best_distance 1e30
lassign [centroid [list [$bit_0 getInst] [$bit_1 getInst]]] x y
foreach {net level} $read_marks {
  lassign [centre [[driver $net] getInst]] mark_x mark_y
  set distance [expr {abs($mark_x - $x) + abs($mark_y - $y)}]
  if {$distance < $best_distance} {
    set read_net $net
    set read_level $level
    set best_distance $distance
  }
}
set old_0 [$bit_0 getNet]
set old_1 [$bit_1 getNet]
if {([net_value $old_0] & $read_id) != $read_id || ([net_value $old_1] & $read_id) != 0} {
  error "read_data\[1:0\] do not load 01 on a read of register index 0"
}
if {$read_level} {
  spare_gate mux2 "ID bit 0" [list S $read_net A0 $old_0 A1 low] fix_id_bit_0 [list $bit_0]
  spare_gate or2 "ID bit 1" [list A $old_1 B $read_net] fix_id_bit_1 [list $bit_1]
} else {
  spare_gate and2 "ID bit 0" [list A $old_0 B $read_net] fix_id_bit_0 [list $bit_0]
  spare_gate mux2 "ID bit 1" [list S $read_net A0 high A1 $old_1] fix_id_bit_1 [list $bit_1]
}

# spare diodes on the nets that the route step left over the antenna ratio
foreach name [split [string trim [exec cat $::env(FIX_DIODES)]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name for a diode"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set diode [nearest_spare diode [centroid $loads]]
  move_pin [$diode findITerm A] $net
  lassign [$diode getLocation] x y
  lappend patch_lines [list "antenna diode" [$diode getName] "([um $x], [um $y])" "" $name ""]
}

# The changed nets lose their wires, which the route step lays anew, but
# for those with wire above Metal4: they keep it, with the place of each pin
# that they have and lost, for the trim step to take off what led to the
# lost pins only.
set upper {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set high 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {!$high && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [[expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    set high [expr {$layer ni {Metal1 Metal2 Metal3 Metal4}}]
  }
  if {$high} {
    lappend upper $name
  } else {
    odb::dbWire_destroy $wire
  }
}
puts "changed nets: [dict size $changed], of which [llength $upper] keep their wires for the trim: [join $upper {, }]"

set out [open $::env(FIX_PINS) w]
foreach name $upper {
  foreach iterm [[$block findNet $name] getITerms] {
    set status has
    foreach move $moves {
      if {[lindex $move 0] eq $iterm && [lindex $move 2] eq $name} {
        set status gained
      }
    }
    set box [$iterm getBBox]
    puts $out [join [list $name $status [[$iterm getInst] getName] [[$iterm getMTerm] getName] - \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
  }
  foreach move $moves {
    lassign $move iterm from to
    if {$from eq $name} {
      set box [$iterm getBBox]
      puts $out [join [list $name lost [[$iterm getInst] getName] [[$iterm getMTerm] getName] $to \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
    }
  }
}
close $out

set out [open $::env(FIX_CHANGED) w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out
set out [open $::env(FIX_MOVED) w]
foreach pin $moved_pins {
  puts $out [join $pin " "]
}
close $out
set out [open $::env(FIX_USED) w]
puts $out [join [lsort -unique $used] "\n"]
close $out
set out [open $::env(FIX_TABLE) w]
puts $out [join {change spare place inputs output loads} "\t"]
foreach line $patch_lines {
  puts $out [join $line "\t"]
}
close $out
foreach line $patch_lines {
  puts [join $line " | "]
}

write_db $::env(FIX_PATCHED_ODB)
write_def $::env(FIX_PATCHED_DEF)

source /opt/signoff/sdc.tcl

# Sign-off names its mode. Without one (synthesis and layout) the functional
# clock is used, and scan_en stays free so that shift paths are timed and get
# hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set clk_period 8.696
if {$mode eq "shift"} {
  set clk_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
# setup takes 3% of the period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_period) / 1000.0}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
  # functional mode: the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: every clock gate is open and the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
# Views for the top are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_SKIP_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The links and scan outputs drive the spine's wires, which reached 305 fF at
# the slow corner on the updated kit, past a 300 fF drive-1 buffer's limit,
# and the top's repair cannot buffer a net that a partition pin drives.
set_load 0.150 [get_ports {up_valid up_data* down_credit quad_ready quad_phase pool_overflow scan_out*}]

set outside [at_mean_arrival clk]

# core ports on the outer edge
set core_inputs [get_ports {core_spike_valid* core_spike_data* core_event_ready* core_done*}]
set core_outputs [get_ports {core_spike_ready* core_event_valid* core_event_data* core_tick*}]
set_input_delay {*}$outside -max 4.4 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# links to the top on the inner edge
set link_inputs [get_ports {up_credit down_valid down_data* tick_advance}]
set link_outputs [get_ports {up_valid up_data* down_credit quad_ready quad_phase pool_overflow}]
set_input_delay {*}$outside -max 4.35 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.35 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# core reset
# The top's synchronizer drives rst_n on clk, and every flop here takes it as
# its asynchronous reset, so it is timed by recovery and removal.
set_input_delay {*}$outside -max 4.35 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains
# scan_en is held by case analysis in the sign-off modes. During layout it is a
# clk input like the links, so that it gets a timed buffer tree. test_mode is
# not read here, because the reset synchronizers are in the top.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 4.35 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.35 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

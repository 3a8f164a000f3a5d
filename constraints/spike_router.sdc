source /opt/signoff/sdc.tcl

# Sign-off names its mode. Without one (synthesis and layout) the functional
# clocks are used, and scan_en and test_mode stay free so that shift paths are
# timed and get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set clk_period 8.696
set dma_period 10.0
set reg_period 40.0
if {$mode eq "shift"} {
  set clk_period 50.0
  set dma_period 50.0
  set reg_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name dma_clk -period $dma_period [get_ports dma_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# setup takes 3% of each period, rounded up to the picosecond
foreach {clock period} [list clk $clk_period dma_clk $dma_period reg_clk $reg_period] {
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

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
  # functional mode: the clock gates follow their enables and the resets
  # pass through their synchronizers
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # shift mode: every clock gate is open, and the resets come straight from
  # their ports so that shifting never resets a chain
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# port drive and load
# Views for the chip are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(SDC_SKIP_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# core ports
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {core_spike_valid* core_spike_data* core_event_ready* core_done*}]
set core_outputs [get_ports {core_spike_ready* core_event_valid* core_event_data* core_tick*}]
set_input_delay {*}$core_edge -max 3.9 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 3.5 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# dma bus
set dma_edge [at_mean_arrival dma_clk]
set dma_inputs [get_ports {dma_eastbound_in* dma_westbound_in*}]
set dma_outputs [get_ports {dma_eastbound_out* dma_westbound_out*}]
set_input_delay {*}$dma_edge -max 5.0 $dma_inputs
set_input_delay {*}$dma_edge -min 0.0 $dma_inputs
set_output_delay {*}$dma_edge -max 5.0 $dma_outputs
set_output_delay {*}$dma_edge -min 0.0 $dma_outputs

# register port
set reg_edge [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max 16.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 16.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# register port crossings
# The request, the acknowledge and the done level pass through two-flop
# synchronizers, and the address, data and read data are held while the other
# side samples them.
# Each path gets one clk period with clock latency ignored, and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# Each reset port is asynchronous and is sampled by the synchronizer of its own
# clock (in test_mode it drives the flops directly). It gets one period of that
# clock and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $dma_period -ignore_clock_latency -from [get_ports dma_rst_n]
set_false_path -hold -from [get_ports dma_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# scan chains
# Every chain port takes the core ports' budget against the clock of its
# chain. Chains 12 and 13 shift on dma_clk and chains 14 and 15 on reg_clk. The
# rest, the quadrants' chains among them, shift on clk.
foreach {edge chains} [list $core_edge {0 11} $dma_edge {12 13} $reg_edge {14 15} $core_edge {16 63}] {
  set chain_inputs {}
  set chain_outputs {}
  for {set chain [lindex $chains 0]} {$chain <= [lindex $chains 1]} {incr chain} {
    lappend chain_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend chain_outputs {*}[get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$edge -max 3.9 $chain_inputs
  set_input_delay {*}$edge -min 0.0 $chain_inputs
  set_output_delay {*}$edge -max 3.5 $chain_outputs
  set_output_delay {*}$edge -min 0.0 $chain_outputs
}

# scan enable and test mode during layout
if {$mode eq "flow"} {
  # Both are held still around each capture and reach all three domains, so
  # they get one clk period and no hold check.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

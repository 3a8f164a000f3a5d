set_input_delay 1.0 -clock clk [get_ports core_spike_flag]
set_false_path -to [get_pins u_event_egress/no_such_pin]

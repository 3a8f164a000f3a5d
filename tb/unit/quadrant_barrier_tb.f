${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/router_pkg.sv
rtl/clock_gate.sv
rtl/tick_barrier.sv
rtl/quadrant_barrier.sv
rtl/spike_ingress.sv
rtl/event_egress.sv
tb/unit/quadrant_barrier_tb.sv

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/router_pkg.sv
rtl/clock_gate.sv
rtl/spike_ingress.sv
tb/unit/spike_ingress_tb.sv

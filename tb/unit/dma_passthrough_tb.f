${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/dma_passthrough.sv
tb/unit/dma_passthrough_tb.sv

-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
rtl/router_pkg.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/spike_ingress.sv
rtl/pool_bank.sv
rtl/slot_store.sv
rtl/event_egress.sv
rtl/quadrant_barrier.sv
rtl/quadrant.sv
tb/quadrant_tb.sv

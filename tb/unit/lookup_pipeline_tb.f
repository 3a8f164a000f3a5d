-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/router_pkg.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
rtl/secded_decode_32.sv
rtl/secded_decode_64.sv
rtl/ingress_arbiter.sv
rtl/source_lookup.sv
rtl/row_sequencer.sv
rtl/fanout_lookup.sv
rtl/entry_distributor.sv
tb/unit/lookup_pipeline_tb.sv

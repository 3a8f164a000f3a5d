rtl/router_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/secded_encode_32.sv
rtl/secded_encode_64.sv
rtl/register_port.sv
tb/unit/register_port_tb.sv

rtl/secded_encode_32.sv
rtl/secded_decode_32.sv
rtl/secded_encode_64.sv
rtl/secded_decode_64.sv
tb/unit/secded_tb.sv

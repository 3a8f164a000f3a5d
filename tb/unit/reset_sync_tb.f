rtl/reset_sync.sv
tb/unit/reset_sync_tb.sv

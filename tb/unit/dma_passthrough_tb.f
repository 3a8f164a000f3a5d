rtl/reset_sync.sv
rtl/dma_passthrough.sv
tb/unit/dma_passthrough_tb.sv

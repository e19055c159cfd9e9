rtl/cdc_sync.sv
rtl/cdc_reset_sync.sv
rtl/pair_buffer.sv
rtl/cdc_async_fifo.sv

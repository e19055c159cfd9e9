rtl/cdc_sync.sv
rtl/cdc_reset_sync.sv
rtl/cdc_async_fifo.sv
rtl/cdc_pulse.sv
rtl/cdc_handshake.sv

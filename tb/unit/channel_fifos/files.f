rtl/fe_pkg.sv
tb/prims/ODDRX1F.v
tb/prims/IDDRX1F.v
tb/prims/BB.v
tb/prims/TRELLIS_IO.v
rtl/cdc_sync.sv
rtl/cdc_reset_sync.sv
rtl/pair_buffer.sv
rtl/cdc_async_fifo.sv
rtl/row_return_fifo.sv
rtl/sdram_slot_map.sv
rtl/sdram_scheduler.sv
rtl/sdram_phy.sv
rtl/sdram_channel.sv

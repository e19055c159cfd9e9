tb/unit/out_unit/waivers.vlt
rtl/fe_pkg.sv
tb/prims/ODDRX2F.v
tb/prims/CCU2C.v
rtl/cdc_sync.sv
rtl/cdc_reset_sync.sv
rtl/cdc_pulse.sv
rtl/cdc_async_fifo.sv
rtl/out_round.sv
rtl/out_core.sv
rtl/out_framer.sv
rtl/out_tx_phy.sv
rtl/out_mean_divider.sv
rtl/out_unit.sv

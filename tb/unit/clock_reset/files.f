tb/unit/clock_reset/waivers.vlt
tb/prims/EHXPLLL.v
tb/prims/ECLKBRIDGECS.v
tb/prims/ECLKSYNCB.v
tb/prims/CLKDIVF.v
rtl/cdc_sync.sv
rtl/cdc_reset_sync.sv
rtl/clock_reset.sv

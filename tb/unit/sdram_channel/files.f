tb/unit/sdram_channel/waivers.vlt
rtl/fe_pkg.sv
tb/tb_pkg.sv
tb/prims/ODDRX1F.v
tb/prims/IDDRX1F.v
tb/prims/BB.v
tb/prims/TRELLIS_IO.v
tb/models/sdram_device.sv
rtl/sdram_slot_map.sv
rtl/sdram_scheduler.sv
rtl/sdram_phy.sv
rtl/sdram_channel.sv
rtl/update_pool.sv

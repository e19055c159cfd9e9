rtl/out_mean_divider.sv
tb/prims/CCU2C.v

rtl/fe_pkg.sv
tb/prims/LUT4.v
tb/prims/DP16KD.v
rtl/ref_store.sv
rtl/scatter.sv

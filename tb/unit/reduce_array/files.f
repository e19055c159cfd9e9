rtl/fe_pkg.sv
tb/prims/DP16KD.v
tb/prims/MULT18X18D.v
rtl/ebr_sdp36.sv
rtl/reduce_engine.sv
rtl/reduce_array.sv

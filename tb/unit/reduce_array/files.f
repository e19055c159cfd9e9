rtl/fe_pkg.sv
tb/prims/DP16KD.v
rtl/ebr_sdp36.sv
rtl/reduce_engine.sv
rtl/reduce_array.sv

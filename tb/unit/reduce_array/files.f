rtl/fe_pkg.sv
rtl/reduce_engine.sv
rtl/reduce_array.sv

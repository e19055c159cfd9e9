rtl/fe_pkg.sv
rtl/update_pool.sv

rtl/out_mean_divider.sv

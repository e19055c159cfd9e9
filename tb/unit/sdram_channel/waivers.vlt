`verilator_config
// the device model and its package belong to the testbench, not to the design
lint_off -file "*/tb/models/*"
lint_off -rule ZERODLY -file "*/tb/models/*"
lint_off -file "*/tb/tb_pkg.sv"
// the ODDRX1F models drive the pads from both clock edges
lint_off -rule MULTIDRIVEN -file "*/rtl/sdram_phy.sv"

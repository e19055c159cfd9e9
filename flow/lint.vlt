`verilator_config
// primitive simulation models are checked with the testbench, not here
lint_off -file "*/tb/prims/*"
lint_off -file "tb/prims/*"

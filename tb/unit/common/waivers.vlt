`verilator_config
// primitive models are not project RTL
lint_off -file "*/tb/prims/*"
// clock half-periods are variables in the crossing testbench
lint_off -rule ZERODLY -file "*/tb/unit/*"

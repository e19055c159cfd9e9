`verilator_config
// the PLL model waits for its lock and phase delays
lint_off -rule ZERODLY -file "*/tb/prims/*"

`verilator_config
// the DELAYF model is a transport delay
lint_off -rule ZERODLY -file "*/tb/prims/*"
// the 36-bit block RAM model leaves its unused pins and parameters alone
lint_off -file "*/tb/unit/link_rx/DP16KD.v"

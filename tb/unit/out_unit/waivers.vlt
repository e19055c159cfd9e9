`verilator_config
// the ODDRX2F models schedule their bits with delays
lint_off -rule MULTIDRIVEN -file "*/rtl/out_tx_phy.sv"
lint_off -rule ZERODLY -file "*/tb/prims/*"

`verilator_config
// primitive simulation models are checked with the testbench, not here
lint_off -file "*tb/prims/*"
lint_off -rule ZERODLY -file "*tb/prims/*"
lint_off -rule MULTIDRIVEN -file "*tb/prims/*"
lint_off -rule BLKSEQ -file "*tb/prims/*"
// shared constants that not every importer uses
lint_off -rule UNUSEDPARAM -file "*rtl/fe_pkg.sv"
// the command encodings and timing table are kept whole for reading
lint_off -rule UNUSEDPARAM -file "*rtl/sdram_scheduler.sv"

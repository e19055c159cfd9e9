rtl/cdc_sync.sv
rtl/cdc_reset_sync.sv
rtl/reg_qspi.sv
rtl/reg_errlog.sv
rtl/reg_file.sv

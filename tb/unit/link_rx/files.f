tb/unit/link_rx/waivers.vlt
rtl/fe_pkg.sv
tb/prims/IDDRX2F.v
tb/prims/DELAYF.v
tb/unit/link_rx/DP16KD.v
rtl/ebr_sdp36.sv
rtl/rx_crc_pkg.sv
rtl/cdc_reset_sync.sv
rtl/rx_lane.sv
rtl/rx_align.sv
rtl/rx_queue.sv
rtl/rx_update_stage.sv
rtl/rx_credit.sv
rtl/rx_parser.sv
rtl/rx_core.sv
rtl/link_rx.sv

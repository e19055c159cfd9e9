// Output unit: core-side readout and rounding, vector FIFO, transmit framer
// and pads. Complete frames are counted across to the transmit side, and the
// transmit side counts batch-final frames back once they are on the wire.
module out_unit #(
  parameter int READ_LATENCY = 2
) (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              clk_tx,
  input  logic              clk_tx_edge,
  input  logic              rst_tx_n,

  // segmenter
  input  logic              out_cmd_valid,
  output logic              out_cmd_ready,
  input  logic [1:0]        out_cmd_kind,
  input  logic [15:0]       out_cmd_batch,
  input  logic              out_cmd_acc_buf,
  input  logic [1:0]        out_cmd_copy,
  input  logic [8:0]        out_cmd_bags,
  input  logic [7:0]        out_cmd_reason,
  input  logic              out_cmd_discard,
  input  logic              out_cmd_mean,
  output logic              out_done,
  output logic [1:0]        out_done_copy,
  output logic [1:0]        bs_rd_copy,
  output logic [7:0]        bs_rd_bag,
  input  logic              bs_flag,
  input  logic [12:0]       bs_count,

  // reduce array
  output logic              rd_valid,
  input  logic              rd_ready,
  output logic              rd_urgent,
  output logic              rd_buf,
  output logic [7:0]        rd_bag,
  input  logic              rd_data_valid,
  input  logic              rd_touched,
  input  logic [64*36-1:0]  rd_sum,

  // transmit domain
  input  logic [31:0]       rec_limit,
  input  logic [31:0]       upd_limit,
  input  logic [31:0]       write_count,
  input  logic [15:0]       frame_next,
  input  logic [7:0]        update_expected,
  input  logic              update_restart,
  input  logic              rx_up,
  input  logic              rx_up_watch,
  input  logic [16:0]       last_open,
  output logic              tx_up,
  output logic              flush_open,
  output logic [11:0]       tx_data_pad,
  output logic              tx_clk_pad,

  output logic              ev_batch_done,
  output logic              err_valid,
  output logic [31:0]       err_data
);

  // An untouched bag already reads as zero sums, so the touched bit adds
  // nothing here.
  logic unused;
  assign unused = rd_touched;

  // resets of the crossing logic follow both domains
  logic rst_link_core_n, rst_queue_n;

  cdc_reset_sync core_link_reset (.clk(clk_core), .rst_in_n(rst_core_n & rst_tx_n), .rst_out_n(rst_link_core_n));
  cdc_reset_sync tx_queue_reset  (.clk(clk_tx),   .rst_in_n(rst_core_n & rst_tx_n), .rst_out_n(rst_queue_n));

  logic tx_ok;
  cdc_sync tx_up_sync (.clk(clk_core), .rst_n(rst_link_core_n), .d(tx_up), .q(tx_ok));

  // core side
  logic        fifo_wr_valid, fifo_wr_ready, frame_written, confirm_core;
  logic [129:0] fifo_wr_data;
  logic [8:0]   fifo_space;

  out_core #(.READ_LATENCY(READ_LATENCY), .SPACE_LOG2(8)) core (
    .clk(clk_core), .rst_n(rst_core_n),
    .out_cmd_valid, .out_cmd_ready, .out_cmd_kind, .out_cmd_batch, .out_cmd_acc_buf,
    .out_cmd_copy, .out_cmd_bags, .out_cmd_reason, .out_cmd_discard, .out_cmd_mean,
    .out_done, .out_done_copy,
    .bs_rd_copy, .bs_rd_bag, .bs_flag, .bs_count,
    .rd_valid, .rd_ready, .rd_urgent, .rd_buf, .rd_bag, .rd_data_valid, .rd_sum,
    .fifo_valid(fifo_wr_valid), .fifo_data(fifo_wr_data), .fifo_space, .frame_written,
    .tx_ok, .confirm(confirm_core), .flush_open,
    .ev_batch_done, .err_valid, .err_data
  );

  // vector FIFO, two entries a word
  logic         fifo_rd_valid, fifo_rd_ready, fifo_rd_empty;
  logic [129:0] fifo_rd_data;
  logic [31:0]  fifo_popped;

  cdc_async_fifo #(.WIDTH(130), .DEPTH_LOG2(8), .OUT_REG(1)) vector_fifo (
    .clk_wr(clk_core), .rst_wr_n(rst_core_n),
    .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready), .wr_data(fifo_wr_data),
    .wr_space(fifo_space), .rd_popped(fifo_popped),
    .clk_rd(clk_tx), .rst_rd_n(rst_tx_n),
    .rd_valid(fifo_rd_valid), .rd_ready(fifo_rd_ready), .rd_data(fifo_rd_data), .rd_empty(fifo_rd_empty)
  );

  logic unused_fifo;
  assign unused_fifo = ^{fifo_wr_ready, fifo_popped, fifo_rd_empty};

  // frame counts both ways
  logic frame_ready, confirm_tx;

  cdc_pulse #(.WIDTH(6)) frame_crossing (
    .clk_src(clk_core), .rst_src_n(rst_link_core_n), .event_in(frame_written),
    .clk_dst(clk_tx), .rst_dst_n(rst_queue_n), .event_out(frame_ready)
  );

  // The confirmation count and the framer's LINK_UP flag follow the core
  // reset alone. A transmit reset would otherwise lose a confirmation still
  // in the crossing, and its batch would be reported dropped after its
  // BATCH_END had gone out.
  logic rst_confirm_n;

  cdc_reset_sync tx_confirm_reset (.clk(clk_tx), .rst_in_n(rst_core_n), .rst_out_n(rst_confirm_n));

  cdc_pulse #(.WIDTH(4)) confirm_crossing (
    .clk_src(clk_tx), .rst_src_n(rst_confirm_n), .event_in(confirm_tx),
    .clk_dst(clk_core), .rst_dst_n(rst_core_n), .event_out(confirm_core)
  );

  // transmit side
  logic [47:0] lane_bits;

  out_framer framer (
    .clk(clk_tx), .rst_n(rst_tx_n), .rst_queue_n, .rst_session_n(rst_confirm_n),
    .fifo_valid(fifo_rd_valid), .fifo_ready(fifo_rd_ready), .fifo_data(fifo_rd_data),
    .frame_ready, .rec_limit, .upd_limit, .write_count, .frame_next, .update_expected, .update_restart,
    .rx_up, .rx_up_watch, .last_open,
    .tx_up, .confirm(confirm_tx), .lane_bits
  );

  out_tx_phy phy (
    .clk(clk_tx), .clk_edge(clk_tx_edge),
    .lane_bits, .tx_data_pad, .tx_clk_pad
  );

endmodule

// fulton-emb top level: pins, clocks, resets, crossings and the units
module fulton_emb_top #(
  // set by synthesis, 0 in RTL simulation
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic        clk_osc,
  input  logic        reset_n,
  output logic        irq_n,
  output logic [1:0]  led,

  input  logic        rx_clk,
  input  logic [7:0]  rx_data,
  output logic        tx_clk,
  output logic [11:0] tx_data,

  output logic        sd0_clk,
  output logic [12:0] sd0_a,
  output logic [1:0]  sd0_ba,
  output logic        sd0_ras_n,
  output logic        sd0_cas_n,
  output logic        sd0_we_n,
  inout  wire  [31:0] sd0_dq,
  output logic        sd1_clk,
  output logic [12:0] sd1_a,
  output logic [1:0]  sd1_ba,
  output logic        sd1_ras_n,
  output logic        sd1_cas_n,
  output logic        sd1_we_n,
  inout  wire  [31:0] sd1_dq,
  output logic        sd2_clk,
  output logic [12:0] sd2_a,
  output logic [1:0]  sd2_ba,
  output logic        sd2_ras_n,
  output logic        sd2_cas_n,
  output logic        sd2_we_n,
  inout  wire  [31:0] sd2_dq,
  output logic        sd3_clk,
  output logic [12:0] sd3_a,
  output logic [1:0]  sd3_ba,
  output logic        sd3_ras_n,
  output logic        sd3_cas_n,
  output logic        sd3_we_n,
  inout  wire  [31:0] sd3_dq,
  output logic [1:0]  sd_cke,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io
);

  import fe_pkg::*;

  // clocks and resets
  (* keep *) logic clk_core, clk_sdram, clk_sdram_capture, clk_rx, clk_rx_edge, clk_tx, clk_tx_edge;
  logic lock_core, lock_sdram, lock_tx;
  logic rst_core_hard_n, rst_core_n, rst_sdram_lock_n, rst_sdram_n, rst_sdram_pool_n, rst_rx_n, rst_rx_link_n, rst_tx_n;
  logic [3:0] rst_sdram_channel_n;
  logic [3:0] soft_reset;
  logic       sdram_reset_now, board_reset_sdram;

  clock_reset clocks (
    .clk_osc, .rx_clk_pad(rx_clk), .reset_n,
    .soft_core(soft_reset[0]), .soft_sdram(sdram_reset_now), .soft_rx(soft_reset[2]), .soft_tx(soft_reset[3]),
    .clk_core, .clk_sdram, .clk_sdram_capture, .clk_rx, .clk_rx_edge, .clk_tx, .clk_tx_edge,
    .lock_core, .lock_sdram, .lock_tx,
    .rst_core_hard_n, .rst_core_n, .rst_sdram_lock_n, .board_reset_sdram, .rst_sdram_n, .rst_sdram_pool_n,
    .rst_sdram_channel_n,
    .rst_rx_n, .rst_rx_link_n, .rst_tx_n
  );

  // record path, rx to core
  logic        rx_rec_valid, rx_rec_ready, fifo_rec_valid, fifo_rec_ready, seg_rec_valid, seg_rec_ready;
  logic [49:0] rx_rec_data, fifo_rec_data, seg_rec_data;
  logic [31:0] rec_popped;

  cdc_async_fifo #(.WIDTH(50), .DEPTH_LOG2(9), .OUT_REG(1)) record_fifo (
    .clk_wr(clk_rx), .rst_wr_n(rst_rx_n), .wr_valid(rx_rec_valid), .wr_ready(rx_rec_ready),
    .wr_data(rx_rec_data), .wr_space(), .rd_popped(rec_popped),
    .clk_rd(clk_core), .rst_rd_n(rst_core_n), .rd_valid(fifo_rec_valid), .rd_ready(fifo_rec_ready),
    .rd_data(fifo_rec_data), .rd_empty()
  );

  // The segmenter sits in the middle of the device and the record FIFO at
  // the receiver, so a registered stage cuts the segmenter's advance logic
  // off the FIFO's output register. It is a pointer pair, because the
  // advance is deep and must not reach the enables of the 50 data bits.
  pair_buffer #(.WIDTH(50)) record_stage (
    .clk(clk_core), .rst_n(rst_core_n),
    .in_valid(fifo_rec_valid), .in_ready(fifo_rec_ready), .in_data(fifo_rec_data),
    .out_valid(seg_rec_valid), .out_ready(seg_rec_ready), .out_data(seg_rec_data), .empty()
  );

  // update path, rx to sdram
  logic        rx_upd_valid, rx_upd_ready, fifo_upd_valid, fifo_upd_ready, update_fifo_empty;
  logic        staged_upd_valid, staged_upd_ready, pool_upd_valid, pool_upd_ready;
  logic [33:0] rx_upd_data, fifo_upd_data, staged_upd_data, pool_upd_data;
  logic [1:0]  update_stage_empty;
  logic        upd_staged;

  // The pool takes one entry per SDRAM cycle, 19 per update, which is a little
  // slower than back-to-back UPDATE frames arrive. The FIFO therefore holds the
  // whole update credit (128 x 19 entries) and the markers, so the staging
  // streamer never waits and staging never fills while the far end keeps to
  // its credit. Its block RAM slices spread over a wide area, so a register
  // rank sits behind them.
  cdc_async_fifo #(.WIDTH(34), .DEPTH_LOG2(12), .OUT_REG(3), .SLICE(4)) update_fifo (
    .clk_wr(clk_rx), .rst_wr_n(rst_rx_n), .wr_valid(rx_upd_valid), .wr_ready(rx_upd_ready),
    .wr_data(rx_upd_data), .wr_space(), .rd_popped(),
    .clk_rd(clk_sdram), .rst_rd_n(rst_sdram_n), .rd_valid(fifo_upd_valid), .rd_ready(fifo_upd_ready),
    .rd_data(fifo_upd_data), .rd_empty(update_fifo_empty)
  );

  // The update FIFO sits by the receiver and the pool near the middle of the
  // device, so two registered stages carry the stream between them and the
  // pool's accept logic stays off the FIFO's read side. The near stage is a
  // pair read through a mux, so the pool's accept reaches only its pointers
  // and count, not the enables of its data registers.
  skid_buffer #(.WIDTH(34)) update_stage_far (
    .clk(clk_sdram), .rst_n(rst_sdram_n),
    .in_valid(fifo_upd_valid), .in_ready(fifo_upd_ready), .in_data(fifo_upd_data),
    .out_valid(staged_upd_valid), .out_ready(staged_upd_ready), .out_data(staged_upd_data),
    .empty(update_stage_empty[0])
  );
  pair_buffer #(.WIDTH(34)) update_stage_near (
    .clk(clk_sdram), .rst_n(rst_sdram_pool_n),
    .in_valid(staged_upd_valid), .in_ready(staged_upd_ready), .in_data(staged_upd_data),
    .out_valid(pool_upd_valid), .out_ready(pool_upd_ready), .out_data(pool_upd_data),
    .empty(update_stage_empty[1])
  );

  // control crossings
  logic        link_hold, flush_done, flush_sdram, flush_sdram_ack_sdram, flush_sdram_ack;
  logic        link_hold_rx, flush_done_rx, flush_sdram_s;
  logic        retrain_req, retrain_req_rx;
  logic [6:0]  rx_delay, rx_delay_rx;
  logic [8:0]  rx_train, rx_train_flipped, rx_train_rx;
  logic        rx_up, rx_up_core, rx_up_tx, tx_up, tx_up_core;
  logic        sdram_init_done, sdram_init_core;
  logic        rx_in_reset_core, sdram_in_reset_core, flush_req;
  logic [7:0]  flush_reason;
  logic [2:0]  lock_core_s;

  // The receiver ends a flush only once the FLUSH frame has been confirmed
  // as sent, which a transmit reset cannot fake.
  logic flush_open, flush_finished;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) flush_finished <= 1'b0;
    else             flush_finished <= flush_done && !flush_open;

  cdc_sync #(.WIDTH(2)) core_to_rx (
    .clk(clk_rx), .rst_n(rst_rx_n),
    .d({link_hold, flush_finished}), .q({link_hold_rx, flush_done_rx})
  );
  // The training settings cross flipped against their reset value, so a
  // receive copy that still reads 0 after a reset trains with the defaults.
  localparam logic [8:0] RX_TRAIN_RESET = {7'd16, 1'b1, 1'b1};

  cdc_handshake #(.WIDTH(16)) delay_to_rx (
    .clk_src(clk_core), .rst_src_n(rst_core_n), .src_data({rx_train ^ RX_TRAIN_RESET, rx_delay}),
    .clk_dst(clk_rx), .rst_dst_n(rst_rx_n), .dst_data({rx_train_flipped, rx_delay_rx}), .dst_update()
  );
  assign rx_train_rx = rx_train_flipped ^ RX_TRAIN_RESET;
  cdc_pulse #(.JOINT_RESET(1)) retrain_crossing (
    .clk_src(clk_core), .rst_src_n(rst_core_n), .event_in(retrain_req),
    .clk_dst(clk_rx), .rst_dst_n(rst_rx_n), .event_out(retrain_req_rx)
  );
  // The channels void requests from the start of a service flush (link_hold),
  // and the core's handshake sees their acknowledge only while it asks. Each
  // channel gets its own flush flop.
  logic       link_hold_s;
  logic [3:0] channel_flush;

  cdc_sync #(.WIDTH(2)) core_to_sdram (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .d({flush_sdram, link_hold}), .q({flush_sdram_s, link_hold_s})
  );

  for (genvar c = 0; c < 4; c++) begin : g_flush
    (* keep *)
    always_ff @(posedge clk_sdram or negedge rst_sdram_n)
      if (!rst_sdram_n) channel_flush[c] <= 1'b0;
      else              channel_flush[c] <= flush_sdram_s | link_hold_s;
  end

  logic update_path_idle, update_path_idle_core;

  cdc_sync #(.WIDTH(3)) sdram_to_core (
    .clk(clk_core), .rst_n(rst_core_n), .d({flush_sdram_ack_sdram, sdram_init_done, update_path_idle}),
    .q({flush_sdram_ack, sdram_init_core, update_path_idle_core})
  );
  cdc_sync #(.WIDTH(2)) status_to_core (
    .clk(clk_core), .rst_n(rst_core_hard_n), .d({rx_up, tx_up}), .q({rx_up_core, tx_up_core})
  );
  // A copy of rx_up feeds only the framer's flag for LINK_UP bit 17. It
  // follows the core reset alone, so it still sees a receive retrain that
  // lies wholly inside a transmit reset.
  logic rst_rx_up_watch_n, rx_up_watch_tx;

  cdc_reset_sync rx_up_watch_reset (.clk(clk_tx), .rst_in_n(rst_core_n), .rst_out_n(rst_rx_up_watch_n));
  cdc_sync #(.RESET_VALUE(1'b1)) rx_up_watch_to_tx (
    .clk(clk_tx), .rst_n(rst_rx_up_watch_n), .d(rx_up), .q(rx_up_watch_tx)
  );
  cdc_sync #(.WIDTH(3)) locks_to_core (
    .clk(clk_core), .rst_n(rst_core_hard_n), .d({lock_core, lock_sdram, lock_tx}), .q(lock_core_s)
  );

  // A domain in reset is seen in the core as a flush request. Each domain
  // keeps its own flag, set by its reset and cleared in the first cycle after
  // it, so the reset nets drive only reset pins.
  logic rx_in_reset, sdram_in_reset;

  always_ff @(posedge clk_rx or negedge rst_rx_n)
    if (!rst_rx_n) rx_in_reset <= 1'b1;
    else           rx_in_reset <= 1'b0;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) sdram_in_reset <= 1'b1;
    else              sdram_in_reset <= 1'b0;

  cdc_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) resets_to_core (
    .clk(clk_core), .rst_n(rst_core_n), .d({rx_in_reset, sdram_in_reset}),
    .q({rx_in_reset_core, sdram_in_reset_core})
  );
  assign flush_req    = rx_in_reset_core | sdram_in_reset_core;
  assign flush_reason = sdram_in_reset_core ? REASON_SDRAM_RESET : REASON_RX_RESET;

  // credit limits and returned update credits
  logic [31:0] rec_limit, upd_limit, rec_limit_tx, upd_limit_tx, upd_freed_sdram, upd_freed_rx;
  logic [31:0] written_sdram, written_rx;

  logic [16:0] last_open, last_open_tx;
  logic [31:0] write_count, write_count_tx;
  logic [15:0] frame_next, frame_next_tx;
  logic [7:0]  update_expected, update_expected_tx;
  logic        update_restart, update_restart_tx, credit_up;

  // The receive link state rides in the credit word, so the framer's LINK_UP
  // and CREDIT status always go with the numbers of the same moment. The
  // transmit copy reads zero, link down, while the receive domain is seen
  // in reset.
  cdc_handshake #(.WIDTH(139), .RESET_GUARD(1'b1), .CLEAR_ON_SOURCE_RESET(1'b1)) limits_to_tx (
    .clk_src(clk_rx), .rst_src_n(rst_rx_n),
    .src_data({credit_up, update_restart, update_expected, frame_next, last_open, write_count, upd_limit,
               rec_limit}),
    .clk_dst(clk_tx), .rst_dst_n(rst_tx_n),
    .dst_data({rx_up_tx, update_restart_tx, update_expected_tx, frame_next_tx, last_open_tx, write_count_tx,
               upd_limit_tx, rec_limit_tx}),
    .dst_update()
  );
  // The receiver keeps the last counts through an SDRAM reset and takes the
  // cleared counts only once the domain is out of it.
  cdc_handshake #(.WIDTH(64), .RESET_GUARD(1'b1)) freed_to_rx (
    .clk_src(clk_sdram), .rst_src_n(rst_sdram_n), .src_data({written_sdram, upd_freed_sdram}),
    .clk_dst(clk_rx), .rst_dst_n(rst_rx_n), .dst_data({written_rx, upd_freed_rx}), .dst_update()
  );

  // A core reset clears the record FIFO's write side, and with it the popped
  // count in the record limit, at once. The credit word's link bit drops in
  // the next receive cycle, ahead of the limit.
  logic record_live_n, record_live;

  cdc_reset_sync record_live_reset (.clk(clk_rx), .rst_in_n(rst_rx_n & rst_core_n), .rst_out_n(record_live_n));

  always_ff @(posedge clk_rx or negedge record_live_n)
    if (!record_live_n) record_live <= 1'b0;
    else                record_live <= 1'b1;

  // receive link
  logic        rx_ev_crc, rx_ev_header, rx_ev_retrain, rx_ev_update_in, rx_ev_discarded, rx_ev_out_of_order;
  logic        rx_err_valid, rx_err_ready, rx_err_lost;
  logic [31:0] rx_err_data;
  logic [127:0] rx_eye, rx_eye_core;

  link_rx receiver (
    .clk(clk_rx), .clk_edge(clk_rx_edge), .rst_n(rst_rx_link_n),
    .rx_data_pad(rx_data),
    .rec_valid(rx_rec_valid), .rec_ready(rx_rec_ready), .rec_data(rx_rec_data), .rec_popped,
    .upd_valid(rx_upd_valid), .upd_ready(rx_upd_ready), .upd_data(rx_upd_data), .upd_freed(upd_freed_rx),
    .written_total(written_rx), .upd_staged, .rec_limit, .upd_limit, .write_count, .frame_next,
    .update_expected, .update_restart, .last_open, .rx_up, .credit_up,
    .link_hold(link_hold_rx), .record_live, .flush_done(flush_done_rx), .retrain_req(retrain_req_rx),
    .rx_delay(rx_delay_rx), .train_enable(rx_train_rx[0]), .train_narrow(rx_train_rx[1]),
    .train_min_width(rx_train_rx[8:2]), .eye(rx_eye),
    .ev_crc_error(rx_ev_crc), .ev_header_error(rx_ev_header), .ev_retrain(rx_ev_retrain),
    .ev_update_in(rx_ev_update_in), .ev_frame_discarded(rx_ev_discarded), .ev_out_of_order(rx_ev_out_of_order),
    .err_valid(rx_err_valid), .err_ready(rx_err_ready), .err_data(rx_err_data), .err_lost(rx_err_lost)
  );

  // receive events and error log entries into the core
  logic ev_crc_error, ev_header_error, ev_retrain, ev_update_in, ev_frame_discarded, ev_out_of_order;
  logic [5:0] rx_events, rx_events_core;

  assign rx_events = {rx_ev_out_of_order, rx_ev_crc, rx_ev_header, rx_ev_retrain, rx_ev_update_in, rx_ev_discarded};
  for (genvar e = 0; e < 6; e++) begin : g_rx_events
    cdc_pulse #(.WIDTH(6), .JOINT_RESET(1)) crossing (
      .clk_src(clk_rx), .rst_src_n(rst_rx_n), .event_in(rx_events[e]),
      .clk_dst(clk_core), .rst_dst_n(rst_core_hard_n), .event_out(rx_events_core[e])
    );
  end
  assign {ev_out_of_order, ev_crc_error, ev_header_error, ev_retrain, ev_update_in, ev_frame_discarded} =
    rx_events_core;

  logic [8:0] update_sequence;

  // the lane eyes change only while the link trains, so they share this crossing
  cdc_handshake #(.WIDTH(137)) sequence_to_core (
    .clk_src(clk_rx), .rst_src_n(rst_rx_n), .src_data({rx_eye, update_restart, update_expected}),
    .clk_dst(clk_core), .rst_dst_n(rst_core_hard_n), .dst_data({rx_eye_core, update_sequence}), .dst_update()
  );

  // The log takes a receiver entry only when the receiver's holding
  // register is free, so a burst of entries waits here instead of being lost.
  logic        rx_err_core_valid, rx_err_core_ready, rx_err_core_lost;
  logic [31:0] rx_err_core_data;

  cdc_async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) rx_error_fifo (
    .clk_wr(clk_rx), .rst_wr_n(rst_rx_n), .wr_valid(rx_err_valid), .wr_ready(rx_err_ready),
    .wr_data({rx_err_lost, rx_err_data}), .wr_space(), .rd_popped(),
    .clk_rd(clk_core), .rst_rd_n(rst_core_hard_n), .rd_valid(rx_err_core_valid), .rd_ready(rx_err_core_ready),
    .rd_data({rx_err_core_lost, rx_err_core_data}), .rd_empty()
  );

  // descriptors and control
  logic        desc_wr, desc_enable, serve_enable, flushing;
  logic        mean_mode;
  logic [5:0]  desc_table;
  logic [21:0] desc_base, desc_count;

  // segmenter to banks
  logic [3:0]  bank_cmd_valid, bank_cmd_ready, bank_cmd_buf, bank_scan_done, bank_scan_done_buf;
  logic [7:0]  bank_cmd_op, bank_idle;
  logic [79:0] bank_cmd_key;
  logic [47:0] bank_cmd_ref, bank_cmd_epoch;
  logic [1:0]  bank_scan_stop;

  // bag/weight writes
  logic        rw_valid, rw_buf;
  logic [11:0] rw_ref;
  logic [7:0]  rw_bag, rw_weight;

  // scatter control
  logic        scat_start_valid, scat_start_ready, scat_start_buf, scat_start_acc_buf;
  logic [11:0] scat_start_epoch, scat_done_epoch;
  logic        scat_done, scat_done_dropped, scat_failed, scat_stop;
  logic [7:0]  scat_failed_reason;

  // output control
  logic        out_cmd_valid, out_cmd_ready, out_cmd_acc_buf, out_cmd_discard, out_cmd_mean, out_done;
  logic [1:0]  out_cmd_kind, out_cmd_copy, out_done_copy, bs_rd_copy;
  logic [15:0] out_cmd_batch;
  logic [8:0]  out_cmd_bags;
  logic [7:0]  out_cmd_reason, bs_rd_bag;
  logic        bs_flag;
  logic [12:0] bs_count;

  logic        queues_empty;
  logic        ev_lookup, ev_out_of_range, ev_batch_drop, seg_err_valid;
  logic [31:0] seg_err_data;

  batch_segmenter segmenter (
    .clk(clk_core), .rst_n(rst_core_n),
    .rec_valid(seg_rec_valid), .rec_ready(seg_rec_ready), .rec_data(seg_rec_data),
    .desc_wr, .desc_table, .desc_enable, .desc_base, .desc_count, .serve_enable, .mean_mode,
    .bank_cmd_valid, .bank_cmd_ready, .bank_cmd_op, .bank_cmd_buf, .bank_cmd_key, .bank_cmd_ref,
    .bank_cmd_epoch, .bank_scan_stop, .bank_scan_done, .bank_scan_done_buf, .bank_idle,
    .rw_valid, .rw_buf, .rw_ref, .rw_bag, .rw_weight,
    .scat_start_valid, .scat_start_ready, .scat_start_buf, .scat_start_acc_buf, .scat_start_epoch,
    .scat_done, .scat_done_epoch, .scat_done_dropped, .scat_failed, .scat_failed_reason, .scat_stop,
    .out_cmd_valid, .out_cmd_ready, .out_cmd_kind, .out_cmd_batch, .out_cmd_acc_buf, .out_cmd_copy,
    .out_cmd_bags, .out_cmd_reason, .out_cmd_discard, .out_cmd_mean, .out_done, .out_done_copy,
    .bs_rd_copy, .bs_rd_bag, .bs_flag, .bs_count,
    .flush_req, .flush_reason, .link_hold, .flush_sdram, .flush_sdram_ack, .flush_done, .queues_empty,
    .ev_lookup, .ev_out_of_range, .ev_batch_drop, .err_valid(seg_err_valid), .err_data(seg_err_data)
  );

  // dedup banks, request FIFOs, channels, return FIFOs
  logic [3:0]  link_valid, link_ready, link_buf, link_end;
  logic [47:0] link_ref, link_next;
  logic [3:0]  req_valid, req_ready, ch_req_valid, ch_req_ready;
  logic [45:0] req_data [4];
  logic [45:0] ch_req_data [4];
  logic [3:0]  ret_valid, ret_ready, sc_ret_valid, sc_ret_ready, ret_empty;
  logic [3:0]  fifo_ret_valid, fifo_ret_ready;
  logic [71:0] ret_data [4];
  logic [575:0] sc_ret_data, fifo_ret_data;
  logic [9:0]  ret_space [4];
  logic [9:0]  req_space [4];
  logic [3:0]  ev_update_written;

  // update pool to channels
  logic [3:0]  q_valid, q_pop;
  logic [7:0]  q_kind;
  logic [47:0] q_data;
  logic [87:0] upd_slot_g;
  logic [27:0] pool_rd_slot;
  logic [127:0] pool_rd_data;
  logic [3:0]  pool_free_valid;
  logic [27:0] pool_free_slot;
  logic [3:0]  ch_flush_ack, ch_init_done, ch_cke, ch_idle, pool_rd_valid, pool_rd_grant, pool_rd_data_valid;
  logic        sdram_reset_req, sdram_close_req, pool_discard, pool_flushed, pool_idle;
  logic [3:0]  ch_cut, ch_cut_open;
  logic        ev_update_lost_sdram;

  // pads per channel
  logic [3:0]  sd_clk_pad, sd_ras_pad, sd_cas_pad, sd_we_pad;
  logic [12:0] sd_a_pad [4];
  logic [1:0]  sd_ba_pad [4];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    // A registered stage between the segmenter and each bank keeps the
    // bank's read enable off the segmenter's dispatch logic. While a command
    // waits in it, the bank is not reported idle.
    logic        cmd_valid, cmd_ready, cmd_buf, stage_empty;
    logic [1:0]  cmd_op, idle_raw;
    logic [19:0] cmd_key;
    logic [11:0] cmd_ref, cmd_epoch;

    skid_buffer #(.WIDTH(47)) command_stage (
      .clk(clk_core), .rst_n(rst_core_n),
      .in_valid(bank_cmd_valid[c]), .in_ready(bank_cmd_ready[c]),
      .in_data({bank_cmd_op[2*c +: 2], bank_cmd_buf[c], bank_cmd_key[20*c +: 20], bank_cmd_ref[12*c +: 12],
                bank_cmd_epoch[12*c +: 12]}),
      .out_valid(cmd_valid), .out_ready(cmd_ready), .out_data({cmd_op, cmd_buf, cmd_key, cmd_ref, cmd_epoch}),
      .empty(stage_empty)
    );

    assign bank_idle[2*c +: 2] = idle_raw & {2{stage_empty}};

    dedup_bank #(.CHANNEL(c)) bank (
      .clk(clk_core), .rst_n(rst_core_n),
      .cmd_valid, .cmd_ready, .cmd_op, .cmd_buf, .cmd_key, .cmd_ref, .cmd_epoch, .scan_stop(bank_scan_stop),
      .link_valid(link_valid[c]), .link_ready(link_ready[c]), .link_buf(link_buf[c]),
      .link_ref(link_ref[12*c +: 12]), .link_end(link_end[c]), .link_next(link_next[12*c +: 12]),
      .req_valid(req_valid[c]), .req_ready(req_ready[c]), .req_data(req_data[c]),
      .scan_done(bank_scan_done[c]), .scan_done_buf(bank_scan_done_buf[c]),
      .bank_idle(idle_raw), .ev_probe()
    );

    // The channel's intake decision reads the head's kind, dropped flag and
    // epoch (bits 45:32), so they come from a register of the reader's pair.
    cdc_async_fifo #(.WIDTH(46), .DEPTH_LOG2(9), .OUT_REG(4), .HEAD_BITS(14)) request_fifo (
      .clk_wr(clk_core), .rst_wr_n(rst_core_n), .wr_valid(req_valid[c]), .wr_ready(req_ready[c]),
      .wr_data(req_data[c]), .wr_space(req_space[c]), .rd_popped(),
      .clk_rd(clk_sdram), .rst_rd_n(rst_sdram_channel_n[c]), .rd_valid(ch_req_valid[c]), .rd_ready(ch_req_ready[c]),
      .rd_data(ch_req_data[c]), .rd_empty()
    );

    row_return_fifo return_fifo (
      .clk_sdram(clk_sdram), .rst_sdram_n(rst_sdram_channel_n[c]), .ret_valid(ret_valid[c]), .ret_ready(ret_ready[c]),
      .ret_data(ret_data[c]), .ret_space(ret_space[c]),
      .clk_core(clk_core), .rst_core_n(rst_core_n), .word_valid(fifo_ret_valid[c]), .word_ready(fifo_ret_ready[c]),
      .word_data(fifo_ret_data[144*c +: 144]), .empty(ret_empty[c])
    );
  end

  // Return side of a service flush. Every batch still in scatter is dropped,
  // and after an SDRAM or core reset some of its ENDs never come back, so
  // while the flush runs the return FIFOs are emptied here and the scatter is
  // answered with END(dropped) on every channel it still waits for.
  logic [11:0] scatter_epoch;
  logic [71:0] abandon_beat;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)                               scatter_epoch <= '0;
    else if (scat_start_valid && scat_start_ready) scatter_epoch <= scat_start_epoch;

  assign abandon_beat = {RET_END, 1'b1, scatter_epoch, 57'd0};

  for (genvar c = 0; c < 4; c++) begin : g_return
    assign fifo_ret_ready[c]       = link_hold || sc_ret_ready[c];
    assign sc_ret_valid[c]         = link_hold ? scat_stop : fifo_ret_valid[c];
    assign sc_ret_data[144*c +: 144] = link_hold ? {72'd0, abandon_beat} : fifo_ret_data[144*c +: 144];
  end

  // The channels are instantiated by hand because each one binds its own
  // inout DQ port, which a generate loop cannot index.
`define FE_SDRAM_CHANNEL(c, dq) \
  sdram_channel #(.CHANNEL(c)) channel``c ( \
    .clk(clk_sdram), .clk_capture(clk_sdram_capture), .rst_n(rst_sdram_channel_n[c]), \
    .req_valid(ch_req_valid[c]), .req_ready(ch_req_ready[c]), .req_data(ch_req_data[c]), \
    .ret_valid(ret_valid[c]), .ret_ready(ret_ready[c]), .ret_data(ret_data[c]), .ret_space(ret_space[c]), \
    .q_valid(q_valid[c]), .q_pop(q_pop[c]), .q_kind(q_kind[2*c +: 2]), .q_data(q_data[12*c +: 12]), \
    .pool_rd_valid(pool_rd_valid[c]), .pool_rd_slot(pool_rd_slot[7*c +: 7]), .pool_rd_grant(pool_rd_grant[c]), \
    .pool_rd_data_valid(pool_rd_data_valid[c]), .pool_rd_data(pool_rd_data[32*c +: 32]), \
    .pool_free_valid(pool_free_valid[c]), .pool_free_slot(pool_free_slot[7*c +: 7]), \
    .upd_slot_g(upd_slot_g[22*c +: 22]), \
    .flush(channel_flush[c]), .flush_ack(ch_flush_ack[c]), .init_done(ch_init_done[c]), \
    .reset_req(sdram_reset_req), .close_req(sdram_close_req), .idle_at_boundary(ch_idle[c]), \
    .cut(ch_cut[c]), .cut_open(ch_cut_open[c]), \
    .ev_update_written(ev_update_written[c]), \
    .sd_clk(sd_clk_pad[c]), .sd_a(sd_a_pad[c]), .sd_ba(sd_ba_pad[c]), .sd_ras_n(sd_ras_pad[c]), \
    .sd_cas_n(sd_cas_pad[c]), .sd_we_n(sd_we_pad[c]), .sd_dq(dq), .cke(ch_cke[c]) \
  );

  `FE_SDRAM_CHANNEL(0, sd0_dq)
  `FE_SDRAM_CHANNEL(1, sd1_dq)
  `FE_SDRAM_CHANNEL(2, sd2_dq)
  `FE_SDRAM_CHANNEL(3, sd3_dq)
`undef FE_SDRAM_CHANNEL

  // Flags from the channels are gathered in registered trees: a pair
  // register for the left channels (0, 1), one for the top channels (2, 3),
  // then the final flag, so no path joins two channels. Each flag is held
  // for as long as its request is up, so a late flag only delays.
  logic [1:0] ack_pair, init_pair, idle_pair;
  logic       channels_idle;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) begin
      ack_pair      <= '0;
      init_pair     <= '0;
      idle_pair     <= '0;
      channels_idle <= 1'b0;
    end else begin
      ack_pair      <= {&ch_flush_ack[3:2], &ch_flush_ack[1:0]};
      init_pair     <= {&ch_init_done[3:2], &ch_init_done[1:0]};
      idle_pair     <= {&ch_idle[3:2], &ch_idle[1:0]};
      channels_idle <= &idle_pair;
    end

  // The flush acknowledge is taken only from the sixteenth cycle of the
  // request. A channel's flag needs six registers to show the request, and
  // the longer wait makes the core's second look at the update path late
  // enough to see any update committed as the link was held.
  localparam int FLUSH_SETTLE = 16;

  logic [4:0] flush_age;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) begin
      flush_age             <= '0;
      flush_sdram_ack_sdram <= 1'b0;
      sdram_init_done       <= 1'b0;
    end else begin
      if (!flush_sdram_s)                     flush_age <= '0;
      else if (flush_age != 5'(FLUSH_SETTLE)) flush_age <= flush_age + 1'b1;
      flush_sdram_ack_sdram <= flush_age == 5'(FLUSH_SETTLE) && (&ack_pair);
      sdram_init_done       <= &init_pair;
    end

  // The receiver takes the pool's freed count as its new baseline when the
  // flush ends, so the flush also waits until no update is left in the
  // receiver's staging, the update FIFO, the two stages or the pool. Every
  // header the pool accepts holds its slot until it is freed, written or
  // discarded. The staging flag crosses with two more flops than the FIFO's
  // write pointer, so an update leaving staging is never missed in between.
  logic       upd_staged_s, update_fifo_idle, update_stages_idle;
  logic [1:0] staged_delay;

  cdc_sync #(.RESET_VALUE(1'b1)) staged_to_sdram (
    .clk(clk_sdram), .rst_n(rst_sdram_n), .d(upd_staged), .q(upd_staged_s)
  );

  always_ff @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) begin
      staged_delay       <= '1;
      update_fifo_idle   <= 1'b0;
      update_stages_idle <= 1'b0;
      update_path_idle   <= 1'b0;
    end else begin
      staged_delay       <= {staged_delay[0], upd_staged_s};
      update_fifo_idle   <= update_fifo_empty;
      update_stages_idle <= &update_stage_empty;
      update_path_idle   <= !staged_delay[1] && update_fifo_idle && update_stages_idle && pool_idle;
    end

  // cut update stream
  //
  // A receive reset clears the update FIFO and can take the last words of
  // the update that the pool is filling, so the pool would never go idle and
  // the flush would never end. A copy of the FIFO's read-side reset marks
  // the stream as cut, and once the FIFO and both stages are empty the pool
  // drops the open fill. Nothing enters the FIFO again before the flush ends.
  logic stream_reset_n, stream_cut, pool_cut, pool_filling;

  cdc_reset_sync stream_reset (.clk(clk_sdram), .rst_in_n(rst_rx_n & rst_sdram_n), .rst_out_n(stream_reset_n));

  always_ff @(posedge clk_sdram or negedge stream_reset_n)
    if (!stream_reset_n) begin
      stream_cut <= 1'b1;
      pool_cut   <= 1'b0;
    end else begin
      pool_cut <= stream_cut && update_fifo_idle && update_stages_idle;
      if (pool_cut && !pool_filling) stream_cut <= 1'b0;
    end

`ifndef SYNTHESIS
  // No update of the old link session may be on its way to the SDRAM when a
  // flush ends. The FIFO is judged by its pointers, not its flags.
  logic flush_done_before;

  always @(posedge clk_core) begin
    flush_done_before <= flush_done;
    if (flush_done && !flush_done_before && !rx_in_reset && !sdram_in_reset
        && (receiver.core.staged_count != '0 || update_fifo.wr_bin != update_fifo.rd_bin
            || update_fifo.ram_valid || update_fifo.rank_busy || update_fifo.rd_valid || update_stage_empty != 2'b11 || pool.held != '0))
      $error("fulton_emb_top: flush ended with updates in flight (staged %0d, FIFO %0d, stages %b, pool %0d)",
             receiver.core.staged_count, update_fifo.wr_bin - update_fifo.rd_bin, ~update_stage_empty, pool.held);
  end
`endif

  assign queues_empty = (&ret_empty) && update_path_idle_core
                      && req_space[0] == 10'd512 && req_space[1] == 10'd512
                      && req_space[2] == 10'd512 && req_space[3] == 10'd512;

  // One CKE pin serves each pair of channels, and the channels of a pair
  // drive identical CKE sequences, so the odd channels' copies go unused.
  assign sd_cke                = {ch_cke[2], ch_cke[0]};
  logic unused_cke;
  assign unused_cke = ch_cke[3] ^ ch_cke[1];

  assign {sd0_clk, sd1_clk, sd2_clk, sd3_clk} = {sd_clk_pad[0], sd_clk_pad[1], sd_clk_pad[2], sd_clk_pad[3]};
  assign {sd0_ras_n, sd1_ras_n, sd2_ras_n, sd3_ras_n} = {sd_ras_pad[0], sd_ras_pad[1], sd_ras_pad[2], sd_ras_pad[3]};
  assign {sd0_cas_n, sd1_cas_n, sd2_cas_n, sd3_cas_n} = {sd_cas_pad[0], sd_cas_pad[1], sd_cas_pad[2], sd_cas_pad[3]};
  assign {sd0_we_n, sd1_we_n, sd2_we_n, sd3_we_n} = {sd_we_pad[0], sd_we_pad[1], sd_we_pad[2], sd_we_pad[3]};
  assign sd0_a = sd_a_pad[0];
  assign sd1_a = sd_a_pad[1];
  assign sd2_a = sd_a_pad[2];
  assign sd3_a = sd_a_pad[3];
  assign sd0_ba = sd_ba_pad[0];
  assign sd1_ba = sd_ba_pad[1];
  assign sd2_ba = sd_ba_pad[2];
  assign sd3_ba = sd_ba_pad[3];

  update_pool pool (
    .clk(clk_sdram), .rst_n(rst_sdram_pool_n),
    .upd_valid(pool_upd_valid), .upd_ready(pool_upd_ready), .upd_data(pool_upd_data),
    .q_valid, .q_pop, .q_kind, .q_data, .upd_slot_g,
    .pool_rd_valid, .pool_rd_slot, .pool_rd_grant, .pool_rd_data_valid, .pool_rd_data,
    .pool_free_valid, .pool_free_slot, .freed_count(upd_freed_sdram), .written_total(written_sdram), .idle(pool_idle),
    .flush(pool_discard), .flush_done(pool_flushed), .ev_update_lost(ev_update_lost_sdram),
    .stream_cut(pool_cut), .filling(pool_filling)
  );

  // SDRAM soft reset at a command boundary, board reset after a close
  logic soft_sdram_s;

  cdc_sync soft_sdram_sync (.clk(clk_sdram), .rst_n(rst_sdram_lock_n), .d(soft_reset[1]), .q(soft_sdram_s));

  sdram_reset_ctrl sdram_reset (
    .clk(clk_sdram), .rst_n(rst_sdram_lock_n), .soft_req(soft_sdram_s), .hard_req(board_reset_sdram),
    .channels_idle, .pool_flushed, .reset_req(sdram_reset_req), .close_req(sdram_close_req),
    .pool_discard, .reset_now(sdram_reset_now)
  );

  // Channels cut by a lock loss. The word has no reset, so it outlives
  // every reset of either domain, and only the host's clear zeroes it. A
  // cut while the clear is up keeps its bits.
  logic       suspect_clear, suspect_clear_sdram;
  logic [7:0] table_suspect_core;
  /* verilator lint_off PROCASSINIT */
  logic [7:0] table_suspect = '0;
  /* verilator lint_on PROCASSINIT */

  cdc_sync suspect_clear_sync (
    .clk(clk_sdram), .rst_n(rst_sdram_lock_n), .d(suspect_clear), .q(suspect_clear_sdram)
  );

  always_ff @(posedge clk_sdram)
    table_suspect <= (suspect_clear_sdram ? 8'd0 : table_suspect) | {ch_cut_open, ch_cut};

  cdc_handshake #(.WIDTH(8)) suspect_to_core (
    .clk_src(clk_sdram), .rst_src_n(rst_sdram_lock_n), .src_data(table_suspect),
    .clk_dst(clk_core), .rst_dst_n(rst_core_hard_n), .dst_data(table_suspect_core), .dst_update()
  );

  // reference store, scatter, reduction
  logic        walk_buf, walk_load, walk_step, walk_clear, walk_end, links_pending;
  logic [1:0]  walk_more;
  logic [11:0] walk_head, walk_next;
  logic [7:0]  walk_bag, walk_weight;
  logic        ref_valid, ref_buf, array_idle, rd_urgent;
  logic [7:0]  ref_bag;
  logic [15:0] ref_mult;
  logic [511:0] ref_elem;
  logic [3:0]  ev_row;
  logic [51:0] rows_batch, rows_last;

  ref_store references (
    .clk(clk_core), .rst_n(rst_core_n),
    .rw_valid, .rw_buf, .rw_ref, .rw_bag, .rw_weight,
    .link_valid, .link_ready, .link_buf, .link_ref, .link_end, .link_next,
    .walk_buf, .walk_load, .walk_head, .walk_step, .walk_clear, .walk_bag, .walk_weight, .walk_end, .walk_more,
    .walk_next, .links_pending
  );

  scatter scatter_unit (
    .clk(clk_core), .rst_n(rst_core_n),
    .ret_valid(sc_ret_valid), .ret_ready(sc_ret_ready), .ret_data(sc_ret_data),
    .start_valid(scat_start_valid), .start_ready(scat_start_ready), .start_buf(scat_start_buf),
    .start_acc_buf(scat_start_acc_buf), .start_epoch(scat_start_epoch),
    .stop(scat_stop), .done(scat_done), .done_epoch(scat_done_epoch), .done_dropped(scat_done_dropped),
    .failed(scat_failed), .failed_reason(scat_failed_reason),
    .walk_buf, .walk_load, .walk_head, .walk_step, .walk_clear, .walk_bag, .walk_weight, .walk_end, .walk_more,
    .walk_next, .links_pending, .rd_urgent,
    .ref_valid, .ref_buf, .ref_bag, .ref_mult, .ref_elem,
    .array_idle, .ev_row, .rows_batch
  );

  // LAST_BATCH_ROWS survives a core soft reset, which clears the counters. The segmenter can drop a batch in the cycles around the end of
  // its scatter, so each finished scatter's rows wait in batch order and are
  // taken only when a normal readout of that batch starts. At most two
  // scatters can be finished and not yet read out, one per accumulator
  // buffer.
  logic [51:0] rows_waiting [2];
  logic [1:0]  rows_count;
  logic        rows_push, rows_pop;

  assign rows_push = scat_done;
  assign rows_pop  = out_cmd_valid && out_cmd_ready && out_cmd_kind == OUT_READOUT;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) rows_count <= '0;
    else             rows_count <= rows_count + 2'(rows_push) - 2'(rows_pop);

  always_ff @(posedge clk_core) begin
    if (rows_pop) rows_waiting[0] <= rows_waiting[1];
    if (rows_push) rows_waiting[1'(rows_count - 2'(rows_pop))] <= rows_batch;
  end

  always_ff @(posedge clk_core or negedge rst_core_hard_n)
    if (!rst_core_hard_n)                rows_last <= '0;
    else if (rows_pop && !out_cmd_discard) rows_last <= rows_waiting[0];

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if ((rows_pop && rows_count == 0 && !rows_push) || (rows_push && rows_count == 2 && !rows_pop))
      $error("top: %0d finished scatters waiting for readout at a %s", rows_count, rows_push ? "push" : "pop");
`endif

  logic        rd_valid, rd_ready, rd_buf, rd_data_valid, rd_touched;
  logic [7:0]  rd_bag;
  logic [2303:0] rd_sum;

  localparam int READ_LATENCY = 4;

  reduce_array #(.READ_LATENCY(READ_LATENCY)) reduction (
    .clk(clk_core), .rst_n(rst_core_n),
    .ref_valid, .ref_buf, .ref_bag, .ref_mult, .ref_elem, .idle(array_idle),
    .rd_valid, .rd_ready, .rd_buf, .rd_bag, .rd_data_valid, .rd_touched, .rd_sum
  );

  // output unit and transmitter
  logic        ev_batch_done, out_err_valid;
  logic [31:0] out_err_data;

  out_unit #(.READ_LATENCY(READ_LATENCY)) output_unit (
    .clk_core, .rst_core_n, .clk_tx, .clk_tx_edge, .rst_tx_n,
    .out_cmd_valid, .out_cmd_ready, .out_cmd_kind, .out_cmd_batch, .out_cmd_acc_buf, .out_cmd_copy,
    .out_cmd_bags, .out_cmd_reason, .out_cmd_discard, .out_cmd_mean, .out_done, .out_done_copy,
    .bs_rd_copy, .bs_rd_bag, .bs_flag, .bs_count,
    .rd_valid, .rd_ready, .rd_urgent, .rd_buf, .rd_bag, .rd_data_valid, .rd_touched, .rd_sum,
    .rec_limit(rec_limit_tx), .upd_limit(upd_limit_tx), .write_count(write_count_tx), .frame_next(frame_next_tx),
    .update_expected(update_expected_tx), .update_restart(update_restart_tx), .last_open(last_open_tx),
    .rx_up(rx_up_tx), .rx_up_watch(rx_up_watch_tx), .tx_up, .flush_open,
    .tx_data_pad(tx_data), .tx_clk_pad(tx_clk),
    .ev_batch_done, .err_valid(out_err_valid), .err_data(out_err_data)
  );

  // sdram events and counters into the core
  logic        ev_update_lost;
  logic [127:0] updates_written_core;

  // The source count takes only the SDRAM lock reset. The pool counts its
  // losses just before the SDRAM soft reset, and a count cleared under the
  // destination would be caught up to the next multiple of 64 as extra
  // losses. A board reset clears both sides together.
  cdc_pulse #(.WIDTH(6), .JOINT_RESET(1)) lost_crossing (
    .clk_src(clk_sdram), .rst_src_n(rst_sdram_lock_n), .event_in(ev_update_lost_sdram),
    .clk_dst(clk_core), .rst_dst_n(rst_core_hard_n), .event_out(ev_update_lost)
  );

  for (genvar c = 0; c < 4; c++) begin : g_written
    logic [31:0] written;

    always_ff @(posedge clk_sdram or negedge rst_sdram_channel_n[c]) begin
      if (!rst_sdram_channel_n[c])   written <= '0;
      else if (ev_update_written[c]) written <= written + 1'b1;
    end

    cdc_handshake #(.WIDTH(32)) crossing (
      .clk_src(clk_sdram), .rst_src_n(rst_sdram_channel_n[c]), .src_data(written),
      .clk_dst(clk_core), .rst_dst_n(rst_core_hard_n), .dst_data(updates_written_core[32*c +: 32]),
      .dst_update()
    );
  end

  // registers and QSPI
  logic [3:0]  qspi_io_out;
  logic        qspi_io_oe;
  logic [3:0]  err_valid_all, err_lost_all;
  logic [127:0] err_data_all;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  err_ready_all;  // only the receiver's entries can wait
  /* verilator lint_on UNUSEDSIGNAL */

  assign err_valid_all     = {1'b0, out_err_valid, rx_err_core_valid, seg_err_valid};
  assign err_data_all      = {32'd0, out_err_data, rx_err_core_data, seg_err_data};
  assign err_lost_all      = {2'b00, rx_err_core_lost, 1'b0};
  assign rx_err_core_ready = err_ready_all[1];
  assign flushing      = link_hold;

  reg_file #(.BUILD_ID(BUILD_ID)) registers (
    .qspi_sck, .qspi_cs_n, .qspi_io_in(qspi_io), .qspi_io_out, .qspi_io_oe,
    .clk(clk_core), .rst_n(rst_core_n),
    .soft_reset, .serve_enable, .mean_mode, .retrain_req, .rx_delay, .rx_train, .rx_eye(rx_eye_core),
    .desc_wr, .desc_table, .desc_enable, .desc_base, .desc_count,
    .rx_up(rx_up_core), .tx_up(tx_up_core), .sdram_init_done(sdram_init_core),
    .lock_core(lock_core_s[2]), .lock_sdram(lock_core_s[1]), .lock_tx(lock_core_s[0]), .flushing,
    .table_suspect(table_suspect_core), .suspect_clear,
    .ev_lookup, .ev_batch_done, .ev_batch_drop, .ev_out_of_range, .ev_crc_error, .ev_header_error,
    .ev_retrain, .ev_update_in, .ev_update_lost, .ev_frame_discarded, .ev_update_out_of_order(ev_out_of_order),
    .ev_row, .rows_batch(rows_last), .updates_written(updates_written_core), .update_sequence,
    .err_valid(err_valid_all), .err_data(err_data_all), .err_lost(err_lost_all), .err_ready(err_ready_all),
    .irq_n
  );

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

  // board indicators
  assign led = {~irq_n, rx_up_core & tx_up_core};

endmodule

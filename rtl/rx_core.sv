// Receive link logic behind the lane primitives
module rx_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] nibbles,
  output logic [7:0]  delay_loadn,
  output logic [7:0]  delay_move,
  output logic [7:0]  delay_direction,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [49:0] rec_data,
  input  logic [31:0] rec_popped,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [33:0] upd_data,
  input  logic [31:0] upd_freed,
  input  logic [31:0] written_total,
  output logic        upd_staged,

  output logic [31:0] rec_limit,
  output logic [31:0] upd_limit,
  output logic [31:0] write_count,
  output logic [15:0] frame_next,
  output logic [7:0]  update_expected,
  output logic        update_restart,

  output logic        rx_up,
  output logic        credit_up,
  input  logic        link_hold,
  input  logic        record_live,
  input  logic        flush_done,
  input  logic        retrain_req,
  input  logic [6:0]  rx_delay,
  input  logic        train_enable,
  input  logic        train_narrow,
  input  logic [6:0]  train_min_width,
  output logic [127:0] eye,

  output logic        ev_crc_error,
  output logic        ev_header_error,
  output logic        ev_retrain,
  output logic        ev_update_in,
  output logic        ev_frame_discarded,
  output logic        ev_out_of_order,
  output logic        err_valid,
  input  logic        err_ready,
  output logic [31:0] err_data,
  output logic        err_lost
);

  logic [63:0] word;
  logic        word_valid;
  logic        locked;
  logic        relink;
  logic        eye_failed;

  logic        flush_event;
  logic [11:0] epoch;
  logic        rec_push;
  logic [49:0] rec_entry;

  logic        stage_space;
  logic [8:0]  stage_base;
  logic        stage_write;
  logic [8:0]  stage_address;
  logic [31:0] stage_data;
  logic        job_commit;
  logic [3:0]  job_updates;
  logic [7:0]  job_mask;

  logic        credit_sync;
  logic [1:0]  credit_mode;
  logic [31:0] credit_rec_total;
  logic [31:0] credit_upd_total;
  logic [3:0]  credit_upd_commit;
  logic        batch_open;

  logic        fresh;
  logic        queue_overflow;

  // local reset copies
  // Each block takes its own copy of the receive reset, released two cycles
  // later, so that no single flop drives reset pins across the whole
  // receiver.
  logic rst_align_n, rst_parser_n, rst_updates_n;

  cdc_reset_sync #(.STAGES(2)) align_reset   (.clk(clk), .rst_in_n(rst_n), .rst_out_n(rst_align_n));
  cdc_reset_sync #(.STAGES(2)) parser_reset  (.clk(clk), .rst_in_n(rst_n), .rst_out_n(rst_parser_n));
  cdc_reset_sync #(.STAGES(2)) updates_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(rst_updates_n));

  rx_align align (
    .clk            (clk),
    .rst_n          (rst_align_n),
    .nibbles        (nibbles),
    .rx_delay       (rx_delay),
    .train_enable   (train_enable),
    .train_narrow   (train_narrow),
    .train_min_width(train_min_width),
    .relink         (relink),
    .streaming      (rx_up),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .eye            (eye),
    .eye_failed     (eye_failed),
    .word           (word),
    .word_valid     (word_valid),
    .locked         (locked)
  );

  rx_parser parser (
    .clk               (clk),
    .rst_n             (rst_parser_n),
    .word              (word),
    .word_valid        (word_valid),
    .locked            (locked),
    .eye_failed        (eye_failed),
    .relink            (relink),
    .rx_up             (rx_up),
    .link_hold         (link_hold),
    .flush_done        (flush_done),
    .retrain_req       (retrain_req),
    .flush_event       (flush_event),
    .epoch             (epoch),
    .rec_push          (rec_push),
    .rec_entry         (rec_entry),
    .stage_space       (stage_space),
    .stage_base        (stage_base),
    .queue_overflow    (queue_overflow),
    .stage_write       (stage_write),
    .stage_address     (stage_address),
    .stage_data        (stage_data),
    .job_commit        (job_commit),
    .job_updates       (job_updates),
    .job_mask          (job_mask),
    .credit_sync       (credit_sync),
    .credit_mode       (credit_mode),
    .credit_rec_total  (credit_rec_total),
    .credit_upd_total  (credit_upd_total),
    .credit_upd_commit (credit_upd_commit),
    .credit_frame_next (frame_next),
    .credit_expected   (update_expected),
    .credit_restart    (update_restart),
    .batch_open        (batch_open),
    .ev_crc_error      (ev_crc_error),
    .ev_header_error   (ev_header_error),
    .ev_retrain        (ev_retrain),
    .ev_frame_discarded(ev_frame_discarded),
    .ev_out_of_order   (ev_out_of_order),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_data          (err_data),
    .err_lost          (err_lost)
  );

  // CLOSE and ABORT are the record kinds with bit 49 set
  rx_queue #(.WIDTH(50), .DEPTH(16)) records (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (rec_push),
    .push_data(rec_entry),
    .push_last(rec_entry[49]),
    .overflow (queue_overflow),
    .out_valid(rec_valid),
    .out_ready(rec_ready),
    .out_data (rec_data)
  );

  rx_update_stage updates (
    .clk          (clk),
    .rst_n        (rst_updates_n),
    .stage_write  (stage_write),
    .stage_address(stage_address),
    .stage_data   (stage_data),
    .stage_base   (stage_base),
    .stage_space  (stage_space),
    .job_commit   (job_commit),
    .job_updates  (job_updates),
    .job_mask     (job_mask),
    .epoch        (epoch),
    .flush_event  (flush_event),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_data     (upd_data),
    .ev_update_in (ev_update_in)
  );

  // Counts of the far side are not ours to trust from our own reset, or from
  // the start of a service flush, until the flush has finished, because a
  // reset elsewhere may have cleared the record FIFO or the pool under them.
  logic hold_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fresh     <= 1'b1;
      hold_seen <= 1'b0;
    end else begin
      hold_seen <= link_hold;
      if (link_hold && !hold_seen) fresh <= 1'b1;
      else if (flush_event)        fresh <= 1'b0;
    end

  // Updates committed and not yet passed on. A service flush must not end
  // while any is left, or the pool's freed count taken at its end would miss
  // them. The count rises a cycle after the commit, still two cycles before
  // the first header can leave, and falls a cycle after each header leaves.
  logic [4:0] staged_count;
  logic [3:0] commit_count, commit_added;
  logic       header_left;

  always_comb begin
    commit_count = '0;
    for (int i = 0; i < 8; i++) commit_count = commit_count + 4'(job_mask[i]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      commit_added <= '0;
      header_left  <= 1'b0;
      staged_count <= '0;
      upd_staged   <= 1'b0;
    end else begin
      commit_added <= job_commit ? commit_count : '0;
      header_left  <= upd_valid && upd_ready && upd_data[33:32] == fe_pkg::UPD_HDR && !upd_data[31];
      staged_count <= staged_count + 5'(commit_added) - 5'(header_left);
      upd_staged   <= staged_count != '0;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (staged_count == '0 && header_left)
      $error("rx_core: update header passed on with none staged");
`endif

  // The link state that goes with the credit numbers. After a flush the
  // parser raises rx_up a cycle after the flush ends, while E, the restart
  // bit and the rebased limits reach the credit outputs only after its next
  // credit sync and the three limit stages, so the link reads up here only
  // once those are through. A sync in the cycle after the flush still
  // carries the old E and does not count. It falls with rx_up, and at once
  // with the link hold or a reset of the record FIFO, because a core reset
  // clears the popped count that the record limit is made of at once, a few
  // cycles before its hold takes the link down.
  logic       renew_wait, renew_start;
  logic [1:0] renew_settle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      renew_wait   <= 1'b1;
      renew_start  <= 1'b0;
      renew_settle <= '0;
      credit_up    <= 1'b0;
    end else begin
      renew_start <= flush_event;
      if (flush_event)                       renew_wait <= 1'b1;
      else if (credit_sync && !renew_start) renew_wait <= 1'b0;
      if (renew_wait && credit_sync && !renew_start) renew_settle <= 2'd3;
      else if (renew_settle != '0)                   renew_settle <= renew_settle - 2'd1;
      credit_up <= rx_up && record_live && !link_hold && !fresh && !renew_wait && renew_settle == '0;
    end

  rx_credit credit (
    .clk            (clk),
    .rst_n          (rst_n),
    .sync           (credit_sync),
    .sync_mode      (credit_mode),
    .sync_rec_total (credit_rec_total),
    .sync_upd_total (credit_upd_total),
    .sync_upd_commit(credit_upd_commit),
    .batch_open     (batch_open),
    .rec_push       (rec_push),
    .rec_lost       (queue_overflow),
    .fresh          (fresh),
    .rec_popped     (rec_popped),
    .upd_freed      (upd_freed),
    .written_total  (written_total),
    .rec_limit      (rec_limit),
    .upd_limit      (upd_limit),
    .write_count    (write_count)
  );

endmodule

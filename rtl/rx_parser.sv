// Receive frame parser and link control
//
// Words arrive every other cycle. A word cycle (W) handles the word itself and
// the cycle after it (O) handles the second record of a word, the high half of
// a staged update word and the end of a frame. Between frames we look for a
// start word, and a header is taken when the check of the start word and the
// word after it passes. After a header error the frame length is unknown, so
// its payload fails as words between frames and the link retrains. Lookups go
// out as they arrive, while OPEN, CLOSE and staged updates take effect only
// once the trailer CRC has passed. UPDATE frames are taken strictly in the
// order of their update numbers, and one with any number other than the
// expected one is dropped whole.
module rx_parser (
  input  logic        clk,
  input  logic        rst_n,

  // aligned words
  input  logic [63:0] word,
  input  logic        word_valid,
  input  logic        locked,
  input  logic        eye_failed,
  output logic        relink,
  output logic        rx_up,

  // link control
  input  logic        link_hold,
  input  logic        flush_done,
  input  logic        retrain_req,
  output logic        flush_event,
  output logic [11:0] epoch,

  // record stream
  output logic        rec_push,
  output logic [49:0] rec_entry,

  // update staging
  input  logic        stage_space,
  input  logic [8:0]  stage_base,
  input  logic        queue_overflow,
  output logic        stage_write,
  output logic [8:0]  stage_address,
  output logic [31:0] stage_data,
  output logic        job_commit,
  output logic [3:0]  job_updates,
  output logic [7:0]  job_mask,

  // credit bookkeeping
  output logic        credit_sync,
  output logic [1:0]  credit_mode,
  output logic [31:0] credit_rec_total,
  output logic [31:0] credit_upd_total,
  output logic [3:0]  credit_upd_commit,
  output logic [15:0] credit_frame_next,
  output logic [7:0]  credit_expected,
  output logic        credit_restart,
  output logic        batch_open,

  // events and error log
  output logic        ev_crc_error,
  output logic        ev_header_error,
  output logic        ev_retrain,
  output logic        ev_frame_discarded,
  output logic        ev_out_of_order,
  output logic        err_valid,
  input  logic        err_ready,
  output logic [31:0] err_data,
  output logic        err_lost
);

  import fe_pkg::*;
  import rx_crc_pkg::*;

  localparam logic [1:0] SYNC_KEEP  = 2'd0;
  localparam logic [1:0] SYNC_FRAME = 2'd1;
  localparam logic [1:0] SYNC_ZERO  = 2'd2;

  localparam logic [21:0] SLOT_LIMIT = 22'(GLOBAL_SLOTS);

  // link loss detail
  localparam logic [7:0] LOSS_FRAMING  = 8'd1;
  localparam logic [7:0] LOSS_TRAINING = 8'd2;
  localparam logic [7:0] LOSS_RETRAIN  = 8'd3;
  localparam logic [7:0] LOSS_HOLD     = 8'd4;
  localparam logic [7:0] LOSS_LOCK     = 8'd5;
  localparam logic [7:0] LOSS_EYE      = 8'd6;

  // protocol error detail
  localparam logic [7:0] PROTO_OPEN_WHILE_OPEN = 8'd1;
  localparam logic [7:0] PROTO_BAG_COUNT       = 8'd2;
  localparam logic [7:0] PROTO_CLOSE_BATCH     = 8'd3;
  localparam logic [7:0] PROTO_LOOKUP_LAYOUT   = 8'd4;
  localparam logic [7:0] PROTO_UPDATE_SLOT     = 8'd5;
  localparam logic [7:0] PROTO_STAGING_FULL    = 8'd6;
  localparam logic [7:0] PROTO_QUEUE_FULL      = 8'd7;
  localparam logic [7:0] PROTO_OPEN_NUMBER     = 8'd8;

  function automatic logic [49:0] abort_entry(input logic [15:0] id, input logic [7:0] reason);
    return {REC_ABORT, 24'd0, reason, id};
  endfunction

  function automatic logic [31:0] log_entry(input logic [7:0] code, input logic [15:0] id,
                                            input logic [7:0] detail);
    return {code, id, detail};
  endfunction

  // ---------------------------------------------------------------------
  // input stage: word classes, header decode and CRC data terms

  logic [63:0] w;
  logic        w_cycle;
  logic        o_cycle;
  logic [31:0] d32;
  logic [15:0] a16;
  logic [15:0] b16;
  logic [31:0] d32_low, d32_high;
  logic [15:0] a16_low, a16_high;
  logic [15:0] b16_low, b16_high;
  logic        is_idle, is_train, is_align, is_sof, is_header;
  logic [11:0] lookup_length;
  logic        layout_compare;
  logic        is_open, is_close, is_lookups, is_update;
  logic        slot_ok;
  logic        lookup_count_ok;
  logic        bags_ok;

  logic [7:0]  in_type;
  logic [7:0]  in_length;
  logic [8:0]  in_count;
  logic [8:0]  in_bags;

  assign in_type   = word[15:8];
  assign in_length = word[23:16];
  assign in_count  = word[8:0];
  assign in_bags   = word[24:16];

  // length classes, combined with the type one stage later
  logic is_nop, number_ok;
  logic length_zero, length_one, length_lookups, length_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_cycle         <= 1'b0;
      o_cycle         <= 1'b0;
      w               <= '0;
      d32             <= '0;
      a16             <= '0;
      b16             <= '0;
      d32_low         <= '0;
      d32_high        <= '0;
      a16_low         <= '0;
      a16_high        <= '0;
      b16_low         <= '0;
      b16_high        <= '0;
      is_idle         <= 1'b0;
      is_train        <= 1'b0;
      is_align        <= 1'b0;
      is_sof          <= 1'b0;
      is_nop          <= 1'b0;
      number_ok       <= 1'b0;
      length_zero     <= 1'b0;
      length_one      <= 1'b0;
      length_lookups  <= 1'b0;
      length_update   <= 1'b0;
      is_open         <= 1'b0;
      is_close        <= 1'b0;
      is_lookups      <= 1'b0;
      is_update       <= 1'b0;
      slot_ok         <= 1'b0;
      lookup_count_ok <= 1'b0;
      bags_ok         <= 1'b0;
    end else begin
      w_cycle <= word_valid;
      o_cycle <= w_cycle;
      // the CRC data terms take a second stage and are ready in the O cycle
      if (w_cycle) begin
        d32 <= d32_low ^ d32_high;
        a16 <= a16_low ^ a16_high;
        b16 <= b16_low ^ b16_high;
      end
      if (word_valid) begin
        w               <= word;
        d32_low         <= crc32_data_part({32'd0, word[31:0]});
        d32_high        <= crc32_data_part({word[63:32], 32'd0});
        a16_low         <= crc16_header_start({24'd0, word[23:0]});
        a16_high        <= crc16_header_start({word[47:24], 24'd0}) ^ crc16_header_start(48'd0);
        b16_low         <= crc16_data_part({32'd0, word[31:0]});
        b16_high        <= crc16_data_part({word[63:32], 32'd0});
        is_idle         <= (word == {8{IDLE_BYTE}});
        is_train        <= (word == {8{TRAIN_BYTE}});
        is_align        <= (word == {8{ALIGN_BYTE}});
        is_sof          <= (word[7:0] == SOF_BYTE);
        is_nop          <= (in_type == RX_NOP);
        // only UPDATE and OPEN carry an update number
        number_ok       <= (word[31:24] == 8'd0) || (in_type == RX_UPDATE) || (in_type == RX_OPEN);
        length_zero     <= (in_length == 8'd0);
        length_one      <= (in_length == 8'd1);
        length_lookups  <= (in_length >= 8'd2) && (in_length <= 8'd193);
        length_update   <= (in_length == 8'd10) || (in_length == 8'd20) ||
                           (in_length == 8'd30) || (in_length == 8'd40) ||
                           (in_length == 8'd50) || (in_length == 8'd60) ||
                           (in_length == 8'd70) || (in_length == 8'd80);
        is_open         <= (in_type == RX_OPEN);
        is_close        <= (in_type == RX_CLOSE);
        is_lookups      <= (in_type == RX_LOOKUPS);
        is_update       <= (in_type == RX_UPDATE);
        slot_ok         <= (word[21:0] < SLOT_LIMIT);
        lookup_count_ok <= (in_count != 9'd0) && (in_count <= 9'd256);
        bags_ok         <= (in_bags != 9'd0) && (in_bags <= 9'd256);
      end
    end
  end

  // ---------------------------------------------------------------------
  // header pair check and CRC-32
  //
  // p1 is the word before the current one and p2 the one before that. The
  // pair (p2, p1) is a header when pair_ok is set at the current word.

  logic [15:0] p1_a16;
  logic [15:0] p1_check, p2_check;
  logic        p1_header, p2_header;
  logic        p1_open, p1_close, p1_lookups, p1_update;
  logic [7:0]  p1_type;
  logic [11:0] p1_length;
  logic        p1_length_zero;
  logic [7:0]  p1_number;
  logic [15:0] p1_sequence_next;
  logic [15:0] pair_state;
  logic        pair_ok;
  logic        pair_match;

  logic [31:0] crc_run;
  logic [31:0] step_run;
  logic [31:0] step_one;
  logic        step_in_frame;
  logic [31:0] step;
  logic [31:0] step_input;
  logic [31:0] crc_run_next;

  // One state step serves the frame CRC in W cycles and the CRC of a
  // possible header start in O cycles. Its input is loaded a cycle ahead so
  // that no select sits in front of the XOR tree.
  assign step         = crc32_state_part(step_input);
  assign crc_run_next = (step_in_frame ? step_run : step_one) ^ d32;
  logic        frame_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_a16         <= '0;
      p1_check       <= '0;
      p2_check       <= '0;
      p1_header      <= 1'b0;
      p2_header      <= 1'b0;
      p1_open        <= 1'b0;
      p1_close       <= 1'b0;
      p1_lookups     <= 1'b0;
      p1_update      <= 1'b0;
      p1_type        <= '0;
      p1_length      <= '0;
      p1_length_zero <= 1'b0;
      p1_number      <= '0;
      p1_sequence_next <= '0;
      pair_state     <= '0;
      pair_ok        <= 1'b0;
      crc_run        <= '0;
      step_input     <= '0;
      step_run       <= '0;
      step_one       <= '0;
      step_in_frame  <= 1'b0;
    end else begin
      if (w_cycle) begin
        pair_state     <= crc16_state_part(p1_a16);
        p1_check       <= w[63:48];
        p2_check       <= p1_check;
        p1_header      <= is_header;
        p2_header      <= p1_header;
        p1_open        <= is_open;
        p1_close       <= is_close;
        p1_lookups     <= is_lookups;
        p1_update      <= is_update;
        p1_type        <= w[15:8];
        p1_length      <= {4'd0, w[23:16]};
        p1_length_zero <= (w[23:16] == 8'd0);
        p1_number      <= w[31:24];
        p1_sequence_next <= w[47:32] + 16'd1;
        step_run       <= step;
        step_in_frame  <= frame_word;
      end
      step_input <= o_cycle ? crc_run_next : crc32_state_part(32'hFFFFFFFF) ^ d32_low ^ d32_high;
      if (o_cycle) begin
        p1_a16   <= a16;
        step_one <= step;
        pair_ok  <= pair_match;
        // outside a frame crc_run holds the CRC of the last two words, so it
        // is already right when those two words turn out to be a header
        crc_run <= crc_run_next;
      end
    end
  end

  // ---------------------------------------------------------------------
  // link control

  logic up;
  logic up_next;
  logic w_live;     // w_cycle && up, as one register
  logic o_live;     // o_cycle && up
  logic hold, flush_level, retrain_level;
  logic hold_seen, flush_done_seen, retrain_seen;
  logic need_flush;
  logic flush_ended;
  logic retrain_edge;
  logic link_fail;
  logic [7:0] fail_cause;
  logic go_down;
  logic down_detect;
  logic [7:0] down_cause;

  assign rx_up        = up;
  assign retrain_edge = retrain_level && !retrain_seen;
  // flush_done rises only once the transmitter has confirmed the FLUSH
  // frame, because the ASIC must not see the restarted numbering ahead of it
  assign flush_event  = need_flush && flush_ended;
  // a loss is seen in one cycle and acted on in the next, with up already low
  assign down_detect  = up && (link_fail || retrain_edge || hold || !locked);
  assign relink       = go_down || (!up && retrain_edge);
  assign up_next      = !relink && !down_detect && locked && !hold && !need_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up              <= 1'b0;
      go_down         <= 1'b0;
      down_cause      <= '0;
      w_live          <= 1'b0;
      o_live          <= 1'b0;
      hold            <= 1'b0;
      flush_level     <= 1'b1;
      retrain_level   <= 1'b0;
      hold_seen       <= 1'b0;
      flush_done_seen <= 1'b1;
      retrain_seen    <= 1'b0;
      need_flush      <= 1'b1;
      flush_ended     <= 1'b0;
    end else begin
      hold            <= link_hold;
      flush_level     <= flush_done;
      retrain_level   <= retrain_req;
      hold_seen       <= hold;
      flush_done_seen <= flush_level;
      retrain_seen    <= retrain_level;
      if (hold && !hold_seen) need_flush <= 1'b1;
      else if (flush_event)   need_flush <= 1'b0;
      if (hold && !hold_seen)                   flush_ended <= 1'b0;
      else if (flush_level && !flush_done_seen) flush_ended <= 1'b1;
      up      <= up_next;
      go_down <= down_detect;
      if (hold)              down_cause <= LOSS_HOLD;
      else if (retrain_edge) down_cause <= LOSS_RETRAIN;
      else if (!locked)      down_cause <= LOSS_LOCK;
      else                   down_cause <= fail_cause;
      w_live <= word_valid && up_next;
      o_live <= w_cycle && up_next;
    end
  end

  // ---------------------------------------------------------------------
  // frame state

  typedef enum logic [2:0] {
    ST_OFF, ST_BETWEEN, ST_CANDIDATE, ST_CHECK, ST_BODY
  } parse_state_t;

  parse_state_t state;
  logic        seen_traffic;
  logic        between_word;

  // header fields, loaded at every word outside a frame
  logic        f_open, f_close, f_lookups, f_update;
  logic [11:0] f_length;
  logic [11:0] f_remaining;
  logic        f_at_trailer;
  logic [31:0] f_rec_total;
  logic [31:0] f_upd_total;
  logic        f_first;
  logic        f_open_at_start;
  logic [7:0]  f_type;
  logic [7:0]  f_number;
  logic [15:0] f_sequence_next;

  // payload fields
  logic [15:0] f_id;
  logic [8:0]  f_bags;
  logic [12:0] f_count;
  logic        f_bags_ok;
  logic        f_id_match;
  logic        f_count_match;
  logic        f_compare;
  logic [8:0]  f_records_left;
  logic        f_records_any;
  logic        f_records_two;
  logic [1:0]  f_phase;
  logic [31:0] f_leftover;
  logic        f_layout_ok;
  logic        f_layout_check;
  logic [47:0] second_record;
  logic        second_record_valid;

  logic [8:0]  f_stage_address;
  logic        f_stage_ok;
  logic [3:0]  f_update_word;
  logic [3:0]  f_updates;
  logic [7:0]  f_mask;
  logic        f_bad_slot;

  logic        frame_end;
  logic        crc_good;
  logic        end_open, end_refused, end_close, end_discard, end_abort, end_in_order;
  logic [7:0]  end_reason;
  logic [7:0]  end_detail;
  logic        in_frame;

  assign is_header = is_sof && number_ok &&
                     (((is_open || is_close) && length_one) || (is_nop && length_zero) ||
                      (is_lookups && length_lookups) || (is_update && length_update));

  assign between_word = (state == ST_OFF) || (state == ST_BETWEEN) || (state == ST_CHECK && !pair_ok);

  // whether the next word belongs to a frame is settled in the O cycle
  // before it, together with the header pair check
  logic in_frame_next;
  assign pair_match    = p2_header && ((pair_state ^ b16) == p2_check);
  assign in_frame_next = (state == ST_BODY) || (state == ST_CHECK && pair_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      frame_word <= 1'b0;
    end else if (o_cycle) begin
      in_frame   <= in_frame_next;
      frame_word <= in_frame_next && !f_at_trailer;
    end
  end

  // batch state
  logic [15:0] batch_id;
  logic [12:0] batch_count;
  logic        batch_full;

  // record pushes come from two sources that never meet in one cycle, each
  // with its own register, and are merged one cycle later
  logic        lookup_push, lookup_over;
  logic [47:0] lookup_record_q;
  logic        control_push;
  logic [1:0]  control_kind;
  logic [15:0] control_id;
  logic [7:0]  control_reason;
  logic        second_entry_valid;
  logic [15:0] second_id;
  logic [8:0]  second_bags;
  logic [11:0] second_epoch;
  logic [11:0] open_epoch;
  logic [8:0]  open_bags;
  logic [12:0] close_count;
  logic        loss_pending;

  // expected update number and the restart flag of a service flush
  logic [7:0]  update_expected;
  logic        update_restart;

  // An OPEN with the wrong update number is aborted right after its own
  // entry, one cycle later when an ABORT of the old batch goes first.
  logic [1:0]  reject_stage;

  // An OPEN refused for its bag count is logged a cycle late, or two behind
  // the ABORT of an open batch, whose entry comes from the same log source
  // and must have moved on first. Both late entries carry the OPEN's own id.
  logic [1:0]  refuse_stage;
  logic [7:0]  late_detail;

  // error log sources, merged one cycle later
  logic        link_error;
  logic [31:0] link_error_data;
  logic        frame_error;
  logic [31:0] frame_error_data;
  logic        lookup_error;
  logic        overrun_error;

  // A record lost at the record queue closes its batch at once, and the
  // ABORT follows one cycle later, behind the last lookup already pushed.
  logic        overrun_stage;

  // The queue refuses an entry two cycles after the OPEN frame ends, so the
  // next frame of the batch may already have started with the batch open.
  // A refused OPEN marks that frame as one of a batch not open.
  logic        entry_open, push_was_open, open_refused;

  assign open_refused = queue_overflow && push_was_open;

  // sync request
  logic        sync_pending;
  logic [2:0]  sync_wait;
  logic [1:0]  sync_mode;
  logic [3:0]  sync_upd_commit;
  logic [31:0] sync_rec_total;
  logic [31:0] sync_upd_total;
  logic [15:0] sync_frame_next;

  // record extraction for the current LOOKUPS word
  logic [47:0] record_first;
  always_comb begin
    unique case (f_phase)
      2'd0:    record_first = w[47:0];
      2'd1:    record_first = {w[31:0], f_leftover[15:0]};
      default: record_first = {w[15:0], f_leftover[31:0]};
    endcase
  end

  logic [3:0] mask_count;
  always_comb begin
    mask_count = '0;
    for (int i = 0; i < 8; i++) mask_count = mask_count + {3'd0, f_mask[i]};
  end

  // lookup_armed is worked out in the O cycle for the next word, so the
  // record push does not wait for the header pair check
  logic lookup_armed;
  logic count_over;
  logic lookup_slot;
  logic [47:0] lookup_record;
  assign lookup_slot = batch_open && !count_over &&
                       ((w_live && lookup_armed) || (o_live && second_record_valid));
  assign lookup_record = w_cycle ? record_first : second_record;

  // The record is taken every cycle and picked by the push a cycle later,
  // which keeps the push decision off the enables of its 48 bits.
  always_ff @(posedge clk) lookup_record_q <= lookup_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= ST_OFF;
      seen_traffic        <= 1'b0;
      link_fail           <= 1'b0;
      fail_cause          <= '0;
      f_open              <= 1'b0;
      f_close             <= 1'b0;
      f_lookups           <= 1'b0;
      f_update            <= 1'b0;
      f_length            <= '0;
      f_remaining         <= '0;
      f_at_trailer        <= 1'b0;
      f_rec_total         <= '0;
      f_upd_total         <= '0;
      f_first             <= 1'b0;
      f_open_at_start     <= 1'b0;
      f_type              <= '0;
      f_number            <= '0;
      f_sequence_next     <= '0;
      end_in_order        <= 1'b0;
      reject_stage        <= '0;
      refuse_stage        <= '0;
      late_detail         <= '0;
      update_expected     <= '0;
      update_restart      <= 1'b1;
      sync_frame_next     <= '0;
      credit_frame_next   <= '0;
      credit_expected     <= '0;
      credit_restart      <= 1'b1;
      ev_out_of_order     <= 1'b0;
      f_id                <= '0;
      f_bags              <= '0;
      f_count             <= '0;
      f_bags_ok           <= 1'b0;
      f_id_match          <= 1'b0;
      f_count_match       <= 1'b0;
      f_compare           <= 1'b0;
      f_records_left      <= '0;
      lookup_armed        <= 1'b0;
      count_over          <= 1'b0;
      f_records_any       <= 1'b0;
      f_records_two       <= 1'b0;
      f_phase             <= '0;
      f_leftover          <= '0;
      f_layout_ok         <= 1'b0;
      f_layout_check      <= 1'b0;
      lookup_length       <= '0;
      layout_compare      <= 1'b0;
      second_record       <= '0;
      second_record_valid <= 1'b0;
      f_stage_address     <= '0;
      f_stage_ok          <= 1'b0;
      f_update_word       <= '0;
      f_updates           <= '0;
      f_mask              <= '0;
      f_bad_slot          <= 1'b0;
      frame_end           <= 1'b0;
      crc_good            <= 1'b0;
      end_open            <= 1'b0;
      end_refused         <= 1'b0;
      end_close           <= 1'b0;
      end_discard         <= 1'b0;
      end_abort           <= 1'b0;
      end_reason          <= '0;
      end_detail          <= '0;
      batch_open          <= 1'b0;
      batch_id            <= '0;
      batch_count         <= '0;
      batch_full          <= 1'b0;
      epoch               <= '0;
      lookup_push         <= 1'b0;
      lookup_over         <= 1'b0;
      control_push        <= 1'b0;
      control_kind        <= REC_ABORT;
      control_id          <= '0;
      control_reason      <= '0;
      second_entry_valid  <= 1'b0;
      second_id           <= '0;
      second_bags         <= '0;
      second_epoch        <= '0;
      open_epoch          <= '0;
      open_bags           <= '0;
      close_count         <= '0;
      loss_pending        <= 1'b0;
      sync_pending        <= 1'b0;
      sync_wait           <= '0;
      sync_mode           <= SYNC_KEEP;
      sync_upd_commit     <= '0;
      sync_rec_total      <= '0;
      sync_upd_total      <= '0;
      credit_sync         <= 1'b0;
      credit_mode         <= SYNC_KEEP;
      credit_rec_total    <= '0;
      credit_upd_total    <= '0;
      credit_upd_commit   <= '0;
      rec_push            <= 1'b0;
      rec_entry           <= '0;
      stage_write         <= 1'b0;
      stage_address       <= '0;
      stage_data          <= '0;
      job_commit          <= 1'b0;
      job_updates         <= '0;
      job_mask            <= '0;
      ev_crc_error        <= 1'b0;
      ev_header_error     <= 1'b0;
      ev_retrain          <= 1'b0;
      ev_frame_discarded  <= 1'b0;
      link_error          <= 1'b0;
      link_error_data     <= '0;
      frame_error         <= 1'b0;
      frame_error_data    <= '0;
      lookup_error        <= 1'b0;
      overrun_error       <= 1'b0;
      overrun_stage       <= 1'b0;
      entry_open          <= 1'b0;
      push_was_open       <= 1'b0;
    end else begin
      lookup_push        <= 1'b0;
      control_push       <= 1'b0;
      stage_write        <= 1'b0;
      job_commit         <= 1'b0;
      ev_crc_error       <= 1'b0;
      ev_header_error    <= 1'b0;
      ev_retrain         <= 1'b0;
      ev_frame_discarded <= 1'b0;
      ev_out_of_order    <= 1'b0;
      link_error         <= 1'b0;
      frame_error        <= 1'b0;
      lookup_error       <= 1'b0;
      overrun_error      <= 1'b0;
      overrun_stage      <= 1'b0;
      link_fail          <= 1'b0;
      credit_sync        <= 1'b0;
      frame_end          <= 1'b0;
      f_compare          <= 1'b0;
      f_layout_check     <= 1'b0;
      reject_stage       <= reject_stage >> 1;
      refuse_stage       <= refuse_stage >> 1;
      if (w_cycle) lookup_armed <= 1'b0;

      // merge of the two push sources
      rec_push <= lookup_push || control_push;
      entry_open    <= !lookup_push && control_kind == REC_OPEN;
      push_was_open <= rec_push && entry_open;
      if (lookup_push && lookup_over)    rec_entry <= abort_entry(batch_id, REASON_COUNT);
      else if (lookup_push)              rec_entry <= {REC_LOOKUP, lookup_record_q};
      else if (control_kind == REC_OPEN) rec_entry <= {REC_OPEN, 8'd0, open_epoch, 3'd0, open_bags, control_id};
      else if (control_kind == REC_CLOSE) rec_entry <= {REC_CLOSE, 19'd0, close_count, control_id};
      else                               rec_entry <= abort_entry(control_id, control_reason);

      // credit sync a few cycles after the last request, once every entry
      // the request stands for has passed the push merge
      if (sync_pending) begin
        if (sync_wait != 3'd0) sync_wait <= sync_wait - 3'd1;
        if (sync_wait == 3'd1) begin
          sync_pending      <= 1'b0;
          credit_sync       <= 1'b1;
          credit_mode       <= sync_mode;
          credit_rec_total  <= sync_rec_total;
          credit_upd_total  <= sync_upd_total;
          credit_upd_commit <= sync_upd_commit;
          credit_expected   <= update_expected;
          credit_restart    <= update_restart;
          if (sync_mode == SYNC_FRAME)     credit_frame_next <= sync_frame_next;
          else if (sync_mode == SYNC_ZERO) credit_frame_next <= '0;
          sync_mode         <= SYNC_KEEP;
          sync_upd_commit   <= '0;
        end
      end

      // the numbering restarts once the service flush has finished
      if (flush_event) begin
        epoch           <= '0;
        update_expected <= '0;
        update_restart  <= 1'b1;
        sync_pending    <= 1'b1;
        sync_wait       <= 3'd4;
      end

      // -------------------------------------------------------------------
      // lookup records, first of the word in W and second in O
      // the batch is closed for a COUNT abort one cycle after its entry
      count_over <= 1'b0;
      if (count_over) begin
        batch_open   <= 1'b0;
        lookup_error <= 1'b1;
        sync_pending <= 1'b1;
        sync_wait    <= 3'd4;
      end
      if (lookup_slot) begin
        lookup_push <= 1'b1;
        lookup_over <= batch_full;
        if (batch_full) begin
          count_over   <= 1'b1;
        end else begin
          batch_count  <= batch_count + 13'd1;
          batch_full   <= (batch_count == 13'(LOOKUPS_MAX - 1));
        end
      end

      // record queue overrun
      if (queue_overflow && batch_open && !count_over) begin
        batch_open    <= 1'b0;
        if (push_was_open) f_open_at_start <= 1'b0;
        overrun_stage <= 1'b1;
        overrun_error <= 1'b1;
        sync_pending  <= 1'b1;
        sync_wait     <= 3'd4;
      end
      if (overrun_stage) begin
        control_push   <= 1'b1;
        control_kind   <= REC_ABORT;
        control_id     <= batch_id;
        control_reason <= REASON_PROTOCOL;
      end

      if (layout_compare) begin
        layout_compare <= 1'b0;
        f_layout_ok    <= f_layout_ok && (lookup_length == f_length);
      end

      // staging data follows the word halves whether or not it is written
      if (w_cycle) begin
        stage_address <= f_stage_address;
        stage_data    <= w[31:0];
      end
      if (o_cycle) begin
        stage_address <= stage_address + 9'd1;
        stage_data    <= w[63:32];
      end

      // -------------------------------------------------------------------
      // word cycle
      if (w_live) begin
        if (!in_frame) begin
          f_open          <= p1_open;
          f_close         <= p1_close;
          f_lookups       <= p1_lookups;
          f_update        <= p1_update;
          f_type          <= p1_type;
          f_number        <= p1_number;
          f_sequence_next <= p1_sequence_next;
          f_length        <= p1_length;
          f_remaining     <= p1_length;
          f_at_trailer    <= p1_length_zero;
          f_first         <= 1'b1;
          f_rec_total     <= w[31:0];
          f_upd_total     <= w[63:32];
          f_open_at_start <= batch_open && !open_refused;
          f_stage_address <= stage_base;
          f_stage_ok      <= stage_space;
          f_update_word   <= '0;
          f_updates       <= '0;
          f_mask          <= '0;
          f_bad_slot      <= 1'b0;
          f_layout_ok     <= 1'b1;
          f_records_left  <= '0;
          f_records_any   <= 1'b0;
          f_records_two   <= 1'b0;
          f_phase         <= '0;
        end

        unique case (state)
          // ST_OFF is left when the first word after link up arrives
          ST_OFF, ST_BETWEEN: ;
          ST_CANDIDATE: state <= ST_CHECK;
          ST_CHECK: begin
            if (pair_ok) begin
              if (f_at_trailer) state <= ST_BETWEEN;
              else              state <= ST_BODY;
            end else begin
              // The length of a frame with a bad header is unknown, so the
              // word after the header counts as a word between frames.
              ev_header_error  <= 1'b1;
              frame_error      <= 1'b1;
              frame_error_data <= log_entry(REASON_HEADER, batch_open ? batch_id : 16'd0, 8'd0);
              if (batch_open) begin
                control_push   <= 1'b1;
                control_kind   <= REC_ABORT;
                control_id     <= batch_id;
                control_reason <= REASON_HEADER;
                batch_open     <= 1'b0;
                sync_pending   <= 1'b1;
                sync_wait      <= 3'd4;
              end
            end
          end
          ST_BODY: if (f_at_trailer) state <= ST_BETWEEN;
          default: ;
        endcase

        // a word between frames is a start word, IDLE or training
        if (between_word) begin
          if (is_sof) begin
            seen_traffic <= 1'b1;
            state        <= ST_CANDIDATE;
          end else if (is_idle) begin
            seen_traffic <= 1'b1;
            state        <= ST_BETWEEN;
          end else if (is_train || is_align) begin
            state <= ST_BETWEEN;
            if (seen_traffic) begin
              link_fail  <= 1'b1;
              fail_cause <= LOSS_TRAINING;
            end
          end else begin
            state      <= ST_BETWEEN;
            link_fail  <= 1'b1;
            fail_cause <= LOSS_FRAMING;
          end
        end

        // payload word
        if (frame_word) begin
          f_remaining  <= f_remaining - 12'd1;
          f_at_trailer <= (f_remaining == 12'd1);
          f_first      <= 1'b0;

          if (f_first) begin
            f_id      <= w[15:0];
            f_bags    <= w[24:16];
            f_count   <= w[28:16];
            f_bags_ok <= bags_ok;
            f_compare <= 1'b1;
          end

          if (f_lookups) begin
            if (f_first) begin
              f_records_left <= w[8:0];
              f_records_any  <= (w[8:0] != 9'd0);
              f_records_two  <= (w[8:1] != 0);
              f_layout_ok    <= lookup_count_ok;
              f_layout_check <= 1'b1;
            end else begin
              f_phase <= (f_phase == 2'd2) ? 2'd0 : f_phase + 2'd1;
              unique case (f_phase)
                2'd0:    f_leftover <= {16'd0, w[63:48]};
                2'd1:    f_leftover <= w[63:32];
                default: f_leftover <= '0;
              endcase
              second_record       <= w[63:16];
              second_record_valid <= (f_phase == 2'd2) && f_records_two;
              if (f_phase == 2'd2 && f_records_two) begin
                f_records_left <= f_records_left - 9'd2;
                f_records_any  <= (f_records_left != 9'd2);
                f_records_two  <= (f_records_left[8:2] != 0);
              end else if (f_records_any) begin
                f_records_left <= f_records_left - 9'd1;
                f_records_any  <= (f_records_left != 9'd1);
                f_records_two  <= (f_records_left[8:2] != 0) || (f_records_left[1:0] == 2'd3);
              end
            end
          end

          // updates: low half now, high half in the next cycle
          if (f_update && f_stage_ok) begin
            stage_write     <= 1'b1;
            f_stage_address <= f_stage_address + 9'd2;
          end
          if (f_update) begin
            if (f_update_word == 4'd0) begin
              f_mask[f_updates[2:0]] <= slot_ok;
              if (!slot_ok) f_bad_slot <= 1'b1;
            end
            if (f_update_word == 4'd9) begin
              f_update_word <= '0;
              f_updates     <= f_updates + 4'd1;
            end else begin
              f_update_word <= f_update_word + 4'd1;
            end
          end
        end

        // trailer, with the frame's outcome worked out ahead of its CRC
        if (in_frame && f_at_trailer) begin
          frame_end   <= 1'b1;
          crc_good    <= ((crc_run ^ 32'hFFFFFFFF) == w[31:0]) && (w[63:32] == 32'd0);
          end_open    <= f_open && f_bags_ok;
          end_refused <= f_open && !f_bags_ok;
          end_close   <= f_close && batch_open && f_id_match && f_count_match;
          end_in_order <= (f_number == update_expected);
          end_discard <= (f_close && !batch_open) || (f_lookups && !f_open_at_start);
          end_abort   <= batch_open && (f_open ||
                                        (f_close && !(f_id_match && f_count_match)) ||
                                        (f_lookups && f_open_at_start && !f_layout_ok));
          if (f_open) begin
            end_reason <= REASON_PROTOCOL;
            end_detail <= PROTO_OPEN_WHILE_OPEN;
          end else if (f_close && f_id_match) begin
            end_reason <= REASON_COUNT;
            end_detail <= 8'd0;
          end else if (f_close) begin
            end_reason <= REASON_PROTOCOL;
            end_detail <= PROTO_CLOSE_BATCH;
          end else begin
            end_reason <= REASON_PROTOCOL;
            end_detail <= PROTO_LOOKUP_LAYOUT;
          end
        end
      end

      // -------------------------------------------------------------------
      // odd cycle
      if (o_live) begin
        second_record_valid <= 1'b0;
        lookup_armed <= (state == ST_BODY) && !f_at_trailer && f_lookups && !f_first && f_records_any;

        if (stage_write) stage_write <= 1'b1;

        // payload checks one cycle after the first payload word
        if (f_compare) begin
          f_id_match    <= (f_id == batch_id);
          f_count_match <= (f_count == batch_count);
        end
        // a LOOKUPS frame of n records is 1 + ceil(6n / 8) words long
        lookup_length  <= 12'd1 + 12'((({3'd0, w[8:0]} << 2) + ({3'd0, w[8:0]} << 1) + 12'd7) >> 3);
        layout_compare <= f_layout_check;
      end

      // -------------------------------------------------------------------
      // end of frame, in the cycle after the trailer
      if (frame_end) begin
        sync_pending <= 1'b1;
        sync_wait    <= 3'd4;
        if (!crc_good) begin
          ev_crc_error     <= 1'b1;
          frame_error      <= 1'b1;
          frame_error_data <= log_entry(REASON_CRC, batch_open ? batch_id : 16'd0, f_type);
          if (batch_open) begin
            control_push   <= 1'b1;
            control_kind   <= REC_ABORT;
            control_id     <= batch_id;
            control_reason <= REASON_CRC;
            batch_open     <= 1'b0;
          end
        end else begin
          if (sync_mode != SYNC_ZERO) sync_mode <= SYNC_FRAME;
          sync_rec_total <= f_rec_total;
          sync_upd_total <= f_upd_total;
          sync_frame_next <= f_sequence_next;
          if (end_discard) ev_frame_discarded <= 1'b1;

          // an ABORT of the open batch, or a CLOSE or OPEN
          if (end_abort) begin
            control_push     <= 1'b1;
            control_kind     <= REC_ABORT;
            control_id       <= batch_id;
            control_reason   <= end_reason;
            batch_open       <= 1'b0;
            frame_error      <= 1'b1;
            frame_error_data <= log_entry(end_reason, batch_id, end_detail);
          end else if (end_close) begin
            control_push  <= 1'b1;
            control_kind  <= REC_CLOSE;
            control_id    <= f_id;
            close_count   <= f_count;
            batch_open    <= 1'b0;
          end else if (end_open) begin
            control_push  <= 1'b1;
            control_kind  <= REC_OPEN;
            control_id    <= f_id;
            open_bags     <= f_bags;
            open_epoch    <= epoch;
          end

          // an OPEN behind the ABORT it caused goes out one cycle later
          if (end_abort && end_open) begin
            second_entry_valid <= 1'b1;
            second_id          <= f_id;
            second_bags        <= f_bags;
            second_epoch       <= epoch;
          end
          if (end_open) begin
            batch_open  <= 1'b1;
            batch_id    <= f_id;
            batch_count <= '0;
            batch_full  <= 1'b0;
            epoch       <= epoch + 12'd1;
          end
          if (end_open && !end_in_order) reject_stage <= end_abort ? 2'b10 : 2'b01;
          if (end_refused) refuse_stage <= end_abort ? 2'b10 : 2'b01;
          late_detail <= end_refused ? PROTO_BAG_COUNT : PROTO_OPEN_NUMBER;

          // The number is checked before the staging space. A frame out of
          // order is not logged, because a logged loss always comes first.
          if (f_update && !end_in_order) ev_out_of_order <= 1'b1;
          if (f_update && end_in_order) begin
            if (f_stage_ok) begin
              job_commit      <= 1'b1;
              job_updates     <= f_updates;
              job_mask        <= f_mask;
              sync_upd_commit <= mask_count;
              update_expected <= update_expected + 8'd1;
              update_restart  <= 1'b0;
            end
            if (!f_stage_ok || f_bad_slot) begin
              frame_error      <= 1'b1;
              frame_error_data <= log_entry(REASON_PROTOCOL, 16'd0,
                                            f_stage_ok ? PROTO_UPDATE_SLOT : PROTO_STAGING_FULL);
            end
          end
        end
      end

      // OPEN that follows an ABORT, one cycle later
      if (second_entry_valid) begin
        second_entry_valid <= 1'b0;
        control_push       <= 1'b1;
        control_kind       <= REC_OPEN;
        control_id         <= second_id;
        open_bags          <= second_bags;
        open_epoch         <= second_epoch;
      end

      // late entries of a refused OPEN and of one with a wrong number
      if (refuse_stage[0] || reject_stage[0]) begin
        frame_error      <= 1'b1;
        frame_error_data <= log_entry(REASON_PROTOCOL, f_id, late_detail);
      end

      // ABORT of an OPEN whose update number was wrong
      if (reject_stage[0]) begin
        control_push     <= 1'b1;
        control_kind     <= REC_ABORT;
        control_id       <= batch_id;
        control_reason   <= REASON_PROTOCOL;
        batch_open       <= 1'b0;
        sync_pending     <= 1'b1;
        sync_wait        <= 3'd4;
      end

      // -------------------------------------------------------------------
      // link up and down
      // a lane eye too narrow keeps the link down, logged as a loss
      if (eye_failed) begin
        ev_retrain      <= 1'b1;
        link_error      <= 1'b1;
        link_error_data <= log_entry(REASON_LINK_LOSS, 16'd0, LOSS_EYE);
      end
      if (go_down) begin
        loss_pending        <= 1'b1;
        ev_retrain          <= 1'b1;
        link_error          <= 1'b1;
        link_error_data     <= log_entry(REASON_LINK_LOSS, batch_open ? batch_id : 16'd0, down_cause);
        second_record_valid <= 1'b0;
      end
      if (!up) begin
        state         <= ST_OFF;
        seen_traffic  <= 1'b0;
      end

      // the open batch is dropped once the pending OPEN, if any, is out
      if (loss_pending && !second_entry_valid && reject_stage == '0) begin
        loss_pending <= 1'b0;
        if (batch_open && !count_over) begin
          control_push  <= 1'b1;
          control_kind <= REC_ABORT;
          control_id   <= batch_id;
          control_reason <= REASON_LINK_LOSS;
          batch_open    <= 1'b0;
        end
        sync_pending <= 1'b1;
        sync_wait    <= 3'd4;
        sync_mode    <= SYNC_ZERO;
      end
    end
  end

  // ---------------------------------------------------------------------
  // error log entries
  //
  // Each of the four sources holds one entry until it leaves, one a cycle
  // while the error FIFO has room, oldest first and in source order within a
  // cycle. A pair flag per two sources tells which of them came first. A
  // source that logs again while its entry still waits loses the new one,
  // and the next entry to leave carries err_lost, which the log counts as an
  // overflow.
  localparam int LOG_SOURCES = 4;

  logic [31:0]            log_held  [LOG_SOURCES];
  logic [31:0]            log_input [LOG_SOURCES];
  logic [LOG_SOURCES-1:0] log_arrive, log_keep, log_waiting, log_first, log_leave;
  logic                   log_lost;

  // log_before[j][i], j < i, is set while source j's entry came first
  logic [LOG_SOURCES-1:0] log_before [LOG_SOURCES];

  assign log_arrive   = {overrun_error, lookup_error, frame_error, link_error};
  assign log_input[0] = link_error_data;
  assign log_input[1] = frame_error_data;
  assign log_input[2] = log_entry(REASON_COUNT, batch_id, 8'd0);
  assign log_input[3] = log_entry(REASON_PROTOCOL, batch_id, PROTO_QUEUE_FULL);
  assign log_keep     = log_arrive & ~log_waiting;

  always_comb begin
    for (int i = 0; i < LOG_SOURCES; i++) begin
      log_first[i] = log_waiting[i];
      for (int j = 0; j < LOG_SOURCES; j++)
        if (j < i && log_waiting[j] && log_before[j][i]) log_first[i] = 1'b0;
        else if (j > i && log_waiting[j] && !log_before[i][j]) log_first[i] = 1'b0;
    end
    err_data = '0;
    for (int i = 0; i < LOG_SOURCES; i++) if (log_first[i]) err_data = err_data | log_held[i];
  end

  assign err_valid = log_waiting != '0;
  assign log_leave = err_ready ? log_first : '0;
  assign err_lost  = log_lost;

  always_ff @(posedge clk)
    for (int i = 0; i < LOG_SOURCES; i++) if (log_keep[i]) log_held[i] <= log_input[i];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_waiting <= '0;
      log_lost    <= 1'b0;
      for (int j = 0; j < LOG_SOURCES; j++) log_before[j] <= '0;
    end else begin
      log_waiting <= (log_waiting & ~log_leave) | log_keep;
      log_lost    <= (log_lost && log_leave == '0) || (log_arrive & log_waiting) != '0;
      for (int j = 0; j < LOG_SOURCES; j++)
        for (int i = j + 1; i < LOG_SOURCES; i++)
          if (log_keep[i])      log_before[j][i] <= 1'b1;
          else if (log_keep[j]) log_before[j][i] <= 1'b0;
    end
  end

endmodule

`timescale 1ps/1ps
// The inference ASIC's end of both links.
//
// The transmit side serializes 64-bit words onto eight lanes with a
// center-aligned forwarded DDR clock, trains until the FPGA answers with
// LINK_UP, and sends queued frames when the absolute credit limits allow.
// Each lane lags the clock by its own fraction of a bit and has its own
// jitter, and the clock arrives late by the FPGA's clock insertion, so only
// a lane delay near the middle of each eye samples without errors.
// It numbers UPDATE frames, keeps each one until the write count of a CREDIT
// frame confirms it, and goes back to frame E when a CREDIT frame shows that
// a later frame was taken.
// The receive side samples the twelve return lanes half a bit after each
// forwarded clock edge, finds the bit phase of every lane on TRAIN words,
// deskews the lanes on ALIGN, and checks every frame's CRC and format before
// handing it to the testbench.
module asic_link (
  output logic        rx_clk,
  output logic [7:0]  rx_data,
  input  wire         tx_clk,
  input  wire  [11:0] tx_data
);

  import tb_pkg::*;

  localparam real    UI_NOMINAL = 1.0e12 / 600.0e6;
  localparam longint SAMPLE_DELAY = 833;
  localparam logic [63:0] TRAIN_WORD = {8{8'h0F}};
  localparam logic [63:0] ALIGN_WORD = {8{8'hF0}};
  localparam logic [95:0] TX_TRAIN_WORD = {12{8'h0F}};
  localparam logic [95:0] TX_ALIGN_WORD = {12{8'hF0}};
  localparam int  KEEPALIVE_WORDS = 1024;
  localparam int  HOLD_WORDS = 8192;
  localparam int  MAX_FRAME_WORDS = 1024;
  localparam int  MAX_SKEW_BITS = 31;

  // Lane timing at the FPGA pins, in ps. The clock insertion through
  // ECLKSYNCB and the edge clock tree is added to the forwarded clock here,
  // because the primitive models have none. Jitter moves each data edge by
  // +J, -J or 0 in turn, standing for every term that closes the eye, so
  // the edges of the eye are exact and the reference model can predict
  // every tap of the search. The reference model keeps the same defaults
  // (model/lanes.py), and its tests compare them with these.
  localparam int  CLOCK_INSERTION_PS = 1400;
  localparam int  LANE_JITTER_PS = 320;
  // lane 0 in the low bits, a packed vector because Icarus takes no
  // unpacked array parameter
  localparam logic [127:0] LANE_LAG_PS = {16'd1542, 16'd1317, 16'd1117, 16'd917,
                                          16'd692, 16'd492, 16'd267, 16'd67};
  localparam int  PIN_OFFSET_PS = 1000;
  // first global slot beyond the four channels, whose updates are dropped
  localparam int  DEVICE_SLOTS = 3670016;

  localparam logic [7:0] TYPE_BAG        = 8'h11;
  localparam logic [7:0] TYPE_BATCH_END  = 8'h12;
  localparam logic [7:0] TYPE_BATCH_DROP = 8'h13;
  localparam logic [7:0] TYPE_CREDIT     = 8'h14;
  localparam logic [7:0] TYPE_FLUSH      = 8'h15;
  localparam logic [7:0] TYPE_LINK_UP    = 8'h16;

  //--------------------------------------------------------------------------
  // transmit side

  localparam logic [7:0] TYPE_OPEN   = 8'h01;
  localparam logic [7:0] TYPE_UPDATE = 8'h04;
  localparam logic [7:0] TYPE_NOP    = 8'h05;
  localparam int KEPT_FRAMES = 512;
  localparam int UPDATE_FRAME_WORDS = 83;
  localparam int UPDATE_CREDIT = 128;
  localparam int RECORD_CREDIT = 512;
  localparam int WINDOW = 127;
  localparam int CUT_WORDS = 200;

  // queued stimulus commands
  localparam int CMD_FRAME         = 0;
  localparam int CMD_GAP           = 1;
  localparam int CMD_CORRUPT       = 2;
  localparam int CMD_CORRUPT_NOP   = 3;
  localparam int CMD_GO_BACK       = 4;
  localparam int CMD_REPLAY_TIMER  = 5;
  localparam int CMD_BEYOND_CREDIT = 6;
  localparam int CMD_CUT           = 7;
  localparam int CMD_TRAIN         = 8;
  localparam int CMD_WRONG_NUMBER  = 9;

  int          command_kind [$];
  int          command_arg0 [$];
  int          command_arg1 [$];
  int          command_arg2 [$];
  logic [63:0] frame_words [$];

  logic [63:0] send_buffer [0:MAX_FRAME_WORDS-1];
  int          send_length, send_position;
  bit          sending;
  bit          sending_stim;
  int          gap_left;
  bit          corrupt_pending;
  int          corrupt_byte;
  logic [7:0]  corrupt_xor;
  bit          corrupt_nop_pending;
  bit          wrong_number_pending;
  int          corrupt_nop_byte;
  logic [7:0]  corrupt_nop_xor;
  int          cut_armed;
  int          cut_at;
  bit          damaged;

  bit          training;
  bit          held;
  int          held_words;
  bit          link_up;
  bit          synced;
  int          train_words;
  logic [15:0] sequence_number;
  logic [31:0] record_total, update_total;
  logic [31:0] record_limit, update_limit;
  int          stop_words;
  real         drift_ppm;
  int          lane_skew [0:7];
  int          lane_lag [0:7];
  int          lane_jitter [0:7];
  int          clock_insertion;
  int          frames_sent;
  int          totals_rewritten;
  longint      frame_end_time [$];

  // UPDATE frames kept from the first one not confirmed, oldest at
  // kept_head. The first `accepted` of them are below E, and the ones from
  // `resend_at` on go out again before anything new.
  logic [63:0] kept_words [0:KEPT_FRAMES-1][0:UPDATE_FRAME_WORDS-1];
  int          kept_length [0:KEPT_FRAMES-1];
  logic [7:0]  kept_number [0:KEPT_FRAMES-1];
  int          kept_updates [0:KEPT_FRAMES-1];
  logic [31:0] kept_index [0:KEPT_FRAMES-1];
  logic [15:0] kept_sequence [0:KEPT_FRAMES-1];
  bit          kept_sent [0:KEPT_FRAMES-1];
  int          kept_head, kept_count, accepted, resend_at;
  logic [7:0]  next_number;
  logic [31:0] next_index;
  logic [7:0]  seen_expected;

  // last CREDIT frame of the session
  logic [15:0] credit_frame_after;
  logic [7:0]  credit_expected;
  bit          credit_restart;
  logic [31:0] credit_write_count;
  bit          credit_seen;

  // last CREDIT frame with the receive link up since LINK_UP
  bit          session_up_seen;
  bit          session_down_seen;
  logic [31:0] session_record_limit, session_update_limit, session_write_count;
  logic [15:0] session_frame_after;
  logic [7:0]  session_expected;

  int          replay_timer_words;
  int          replay_timer_count;
  int          beyond_credit_frames;
  bit          over_credit;
  bit          nop_due;
  bit          window_blocked;
  bit          resend_from_expected;

  // tallies the testbench compares with the registers and the SDRAM
  longint      updates_accepted;
  longint      channel_accepted [0:3];
  longint      device_writes;
  longint      writes_at_restart;
  longint      beyond_device;
  longint      beyond_at_restart;
  int          go_backs;
  int          timer_go_backs;
  int          window_stops;
  int          nops_made;
  int          copies_sent;
  int          update_copies;
  int          frames_taken;
  int          go_back_numbers [$];

  // flush and transmit reset checks
  bit          flush_expected;
  bit          flush_seen;
  bit          flush_damage_armed;
  bit          flush_damaged;
  bit          tx_reset_expected;
  bit          tx_reset_link_up;
  bit          retrain_in_tx_reset;
  bit          restart_at_hold;
  longint      last_link_up_time;

  // +unnumbered_updates sends UPDATE and OPEN frames with a zero number and
  // no go-back, as before the numbering rule, to run cases on a receiver
  // that does not number
  bit          unnumbered;

  initial begin
    string skew_text;
    training = 1;
    held = 0;
    held_words = 0;
    link_up = 0;
    synced = 0;
    train_words = 0;
    sequence_number = 0;
    record_total = 0;
    update_total = 0;
    record_limit = 0;
    update_limit = 0;
    sending = 0;
    sending_stim = 0;
    gap_left = 0;
    corrupt_pending = 0;
    corrupt_nop_pending = 0;
    wrong_number_pending = 0;
    cut_armed = -1;
    cut_at = -1;
    damaged = 0;
    stop_words = 0;
    drift_ppm = 0.0;
    frames_sent = 0;
    totals_rewritten = 0;
    kept_head = 0;
    kept_count = 0;
    accepted = 0;
    resend_at = 0;
    next_number = 0;
    next_index = 0;
    seen_expected = 0;
    credit_frame_after = 0;
    credit_expected = 0;
    credit_restart = 0;
    credit_write_count = 0;
    credit_seen = 0;
    session_up_seen = 0;
    session_down_seen = 0;
    replay_timer_words = 0;
    replay_timer_count = 0;
    beyond_credit_frames = 0;
    over_credit = 0;
    nop_due = 0;
    window_blocked = 0;
    resend_from_expected = 0;
    updates_accepted = 0;
    for (int c = 0; c < 4; c++) channel_accepted[c] = 0;
    device_writes = 0;
    writes_at_restart = 0;
    beyond_device = 0;
    beyond_at_restart = 0;
    go_backs = 0;
    timer_go_backs = 0;
    window_stops = 0;
    nops_made = 0;
    copies_sent = 0;
    update_copies = 0;
    frames_taken = 0;
    flush_expected = 0;
    flush_seen = 0;
    flush_damage_armed = 0;
    flush_damaged = 0;
    tx_reset_expected = 0;
    tx_reset_link_up = 0;
    retrain_in_tx_reset = 0;
    restart_at_hold = 1;
    last_link_up_time = -1;
    unnumbered = $test$plusargs("unnumbered_updates");
    for (int k = 0; k < 8; k++) begin
      lane_skew[k] = 0;
      lane_lag[k] = int'(LANE_LAG_PS[16*k +: 16]);
      lane_jitter[k] = LANE_JITTER_PS;
    end
    clock_insertion = CLOCK_INSERTION_PS;
    // +rx_lane_skew=DDDDDDDD gives each lane's lag in bits, lane 0 first
    if ($value$plusargs("rx_lane_skew=%s", skew_text))
      for (int k = 0; k < 8 && k < skew_text.len(); k++) lane_skew[k] = skew_text[k] - 8'h30;
  end

  // testbench interface
  function automatic void push_word(input logic [63:0] word);
    frame_words.push_back(word);
  endfunction

  function automatic void push_command(input int kind, input int arg0, input int arg1, input int arg2);
    command_kind.push_back(kind);
    command_arg0.push_back(arg0);
    command_arg1.push_back(arg1);
    command_arg2.push_back(arg2);
  endfunction

  function automatic void push_frame(input int words, input int records, input int updates);
    push_command(CMD_FRAME, words, records, updates);
  endfunction

  function automatic void push_gap(input int words);
    push_command(CMD_GAP, words, 0, 0);
  endfunction

  function automatic void push_corrupt(input int byte_index, input int xor_value);
    push_command(CMD_CORRUPT, byte_index, xor_value, 0);
  endfunction

  function automatic void push_corrupt_nop(input int byte_index, input int xor_value);
    push_command(CMD_CORRUPT_NOP, byte_index, xor_value, 0);
  endfunction

  function automatic void push_go_back();
    push_command(CMD_GO_BACK, 0, 0, 0);
  endfunction

  function automatic void push_replay_timer(input int words);
    push_command(CMD_REPLAY_TIMER, words, 0, 0);
  endfunction

  function automatic void push_beyond_credit(input int frames);
    push_command(CMD_BEYOND_CREDIT, frames, 0, 0);
  endfunction

  function automatic void push_cut(input int words);
    push_command(CMD_CUT, words, 0, 0);
  endfunction

  function automatic void push_train();
    push_command(CMD_TRAIN, 0, 0, 0);
  endfunction

  function automatic void push_wrong_number();
    push_command(CMD_WRONG_NUMBER, 0, 0, 0);
  endfunction

  function automatic void pop_command();
    void'(command_kind.pop_front());
    void'(command_arg0.pop_front());
    void'(command_arg1.pop_front());
    void'(command_arg2.pop_front());
  endfunction

  function automatic int pending();
    return command_kind.size() + (sending ? 1 : 0) + (gap_left > 0 ? 1 : 0);
  endfunction

  // UPDATE frames sent and not yet below E
  function automatic int unaccepted();
    return kept_count - accepted;
  endfunction

  function automatic int kept_slot(input int offset);
    return (kept_head + offset) % KEPT_FRAMES;
  endfunction

  // A frame half sent when the link drops is lost on the wire.
  function automatic void retrain();
    if (sending) begin
      $display("[%0t] asic: frame cut by a retrain after %0d of %0d words", $time, send_position, send_length);
      end_of_frame($time);
    end
    // The receive link trains before the LINK_UP that ends a transmit
    // reset, so that LINK_UP must show it in bit 17.
    if (tx_reset_expected) retrain_in_tx_reset = 1;
    training = 1;
    held = 0;
    link_up = 0;
    synced = 0;
    train_words = 0;
  endfunction

  // A reset of the FPGA's receive path is seen by the ASIC only when the
  // FPGA reports the flush. Until then it sends IDLE, because TRAIN words
  // reaching a receiver that is still up would read as a link loss. If no
  // FLUSH comes within HOLD_WORDS words, it retrains anyway.
  function automatic void hold_link();
    held = 1;
    held_words = 0;
    link_up = 0;
    synced = 0;
    restart_at_hold = credit_restart || !credit_seen;
    flush_expected = 1;
    flush_seen = 0;
    flush_damaged = 0;
  endfunction

  // A receive or board reset sets E to 0 and the restart bit at once, so
  // CREDIT frames of that flush may show the restart before FLUSH.
  function automatic void receiver_reset();
    restart_at_hold = 1;
  endfunction

  function automatic void lose_link(input int words);
    stop_words = words;
  endfunction

  function automatic void set_drift(input int ppm);
    drift_ppm = real'(ppm);
  endfunction

  function automatic void set_lane(input int lane, input int lag_ps, input int jitter_ps);
    lane_lag[lane] = lag_ps;
    lane_jitter[lane] = jitter_ps;
    $display("[%0t] asic: lane %0d lags %0d ps with %0d ps of jitter", $time, lane, lag_ps, jitter_ps);
  endfunction

  function automatic void set_insertion(input int insertion_ps);
    clock_insertion = insertion_ps;
    $display("[%0t] asic: clock insertion %0d ps", $time, insertion_ps);
  endfunction

  function automatic void damage_next_flush();
    flush_damage_armed = 1;
  endfunction

  // A receive link that trains after the last LINK_UP, here or later in
  // the reset, must show in bit 17 of the LINK_UP that follows.
  function automatic void expect_tx_reset();
    tx_reset_expected = 1;
    if (training) retrain_in_tx_reset = 1;
  endfunction

  function automatic void clear_update_tallies(input bit written_too);
    updates_accepted = 0;
    if (written_too)
      for (int c = 0; c < 4; c++) channel_accepted[c] = 0;
  endfunction

  // A NOP is due when a frame other than a NOP ends, and after every CREDIT.
  function automatic void end_of_frame(input longint at);
    sending = 0;
    frames_sent++;
    if (sending_stim) frame_end_time.push_back(at);
    sending_stim = 0;
    if (send_buffer[0][15:8] != TYPE_NOP) nop_due = 1;
  endfunction

  function automatic logic [31:0] crc_of(input int words);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < words - 1; k++)
      for (int b = 0; b < 8; b++) crc = crc32_step(crc, send_buffer[k][8*b +: 8]);
    return ~crc;
  endfunction

  // The header words of the frame in send_buffer are rewritten with our
  // sequence number, running totals and, for UPDATE and OPEN, update
  // number. A deliberately wrong header check or CRC in the stimulus stays
  // wrong by the same bits.
  function automatic void rewrite_header(input int words, input bit numbered, input logic [7:0] number);
    logic [63:0] header0, header1;
    logic [15:0] check_error;
    logic [31:0] crc_error;

    header0 = send_buffer[0];
    header0[47:32] = sequence_number;
    if (numbered) header0[31:24] = number;
    header1 = {update_total, record_total};
    if (words < 3 || (header0 == send_buffer[0] && header1 == send_buffer[1])) return;

    check_error = header_check(send_buffer[0], send_buffer[1]) ^ send_buffer[0][63:48];
    crc_error = crc_of(words) ^ send_buffer[words-1][31:0];
    header0[63:48] = header_check(header0, header1) ^ check_error;
    send_buffer[0] = header0;
    send_buffer[1] = header1;
    send_buffer[words-1][31:0] = crc_of(words) ^ crc_error;
    totals_rewritten++;
  endfunction

  function automatic void start_frame(input int words, input bit stim);
    send_length = words;
    send_position = 0;
    sending = 1;
    sending_stim = stim;
    sequence_number = sequence_number + 16'd1;
    copies_sent++;
  endfunction

  // stimulus frame from the queue
  function automatic void load_frame(input int words, input int records, input int updates);
    logic [7:0] frame_type;
    int slot;

    for (int k = 0; k < words; k++) send_buffer[k] = frame_words.pop_front();
    frame_type = send_buffer[0][15:8];
    record_total = record_total + 32'(records);
    update_total = update_total + 32'(updates);

    if (frame_type == TYPE_UPDATE && unnumbered) begin
      rewrite_header(words, 0, 8'd0);
    end else if (frame_type == TYPE_UPDATE) begin
      if (kept_count == KEPT_FRAMES || words > UPDATE_FRAME_WORDS)
        tb_error($sformatf("asic: %0d UPDATE frames kept, or a frame of %0d words, beyond the model", kept_count, words));
      slot = kept_slot(kept_count);
      for (int k = 0; k < words; k++) kept_words[slot][k] = send_buffer[k];
      kept_length[slot] = words;
      kept_number[slot] = next_number;
      kept_updates[slot] = updates;
      kept_index[slot] = next_index;
      kept_sequence[slot] = sequence_number;
      kept_sent[slot] = 1;
      kept_count++;
      resend_at = kept_count;
      update_copies++;
      rewrite_header(words, 1, next_number);
      next_number = next_number + 8'd1;
      next_index = next_index + 32'(updates);
    end else if (frame_type == TYPE_OPEN && wrong_number_pending) begin
      // the number after the one due, with a good header check and CRC
      rewrite_header(words, 1, next_number + 8'd1);
      wrong_number_pending = 0;
    end else begin
      rewrite_header(words, frame_type == TYPE_OPEN && !unnumbered, next_number);
    end

    damaged = corrupt_pending;
    if (corrupt_pending) begin
      if (corrupt_byte / 8 < words)
        send_buffer[corrupt_byte / 8][8 * (corrupt_byte % 8) +: 8] ^= corrupt_xor;
      else
        tb_error($sformatf("asic: corrupt_next byte %0d is beyond a %0d-word frame", corrupt_byte, words));
      corrupt_pending = 0;
    end
    if (cut_armed >= 0) begin
      cut_at = cut_armed;
      cut_armed = -1;
    end
    start_frame(words, 1);
  endfunction

  // copy of a kept UPDATE frame, with the header of now
  function automatic void load_resend();
    int slot;
    slot = kept_slot(resend_at);
    for (int k = 0; k < kept_length[slot]; k++) send_buffer[k] = kept_words[slot][k];
    update_total = update_total + 32'(kept_updates[slot]);
    rewrite_header(kept_length[slot], 1, kept_number[slot]);
    damaged = 0;
    kept_sequence[slot] = sequence_number;
    kept_sent[slot] = 1;
    resend_at++;
    update_copies++;
    start_frame(kept_length[slot], 0);
  endfunction

  function automatic void load_nop();
    send_buffer[0] = {16'd0, 16'd0, 8'd0, 8'd0, TYPE_NOP, 8'hA5};
    send_buffer[1] = 64'd0;
    send_buffer[2] = 64'd0;
    send_buffer[0][63:48] = header_check(send_buffer[0], send_buffer[1]);
    send_buffer[2][31:0] = crc_of(3);
    rewrite_header(3, 0, 8'd0);
    damaged = corrupt_nop_pending;
    if (corrupt_nop_pending) begin
      send_buffer[corrupt_nop_byte / 8][8 * (corrupt_nop_byte % 8) +: 8] ^= corrupt_nop_xor;
      corrupt_nop_pending = 0;
      $display("[%0t] asic: NOP damaged as the stimulus asks", $time);
    end
    nops_made++;
    start_frame(3, 0);
  endfunction

  function automatic bit credit_allows(input int records, input int updates);
    logic [31:0] record_room, update_room;
    record_room = record_limit - (record_total + 32'(records));
    update_room = update_limit - (update_total + 32'(updates));
    return !record_room[31] && !update_room[31];
  endfunction

  // A new UPDATE frame numbered s may go while s - e < 128 for the last E seen.
  function automatic bit window_allows();
    logic [7:0] ahead;
    ahead = next_number - seen_expected;
    return ahead <= 8'(WINDOW);
  endfunction

  function automatic void go_back(input string why);
    if (resend_at > accepted) begin
      $display("[%0t] asic: going back to update frame %0d (%s), %0d frames again", $time,
               kept_number[kept_slot(accepted)], why, resend_at - accepted);
      resend_at = accepted;
    end
  endfunction

  // the next thing to send while the link is up
  function automatic bit start_next();
    int slot;
    bit waiting, blocked;
    logic [63:0] head_word;

    if (!synced) return 0;

    // resends go ahead of everything
    if (resend_at < kept_count) begin
      slot = kept_slot(resend_at);
      if (8'(kept_number[slot] - seen_expected) > 8'(WINDOW)) begin
        if (!window_blocked) window_stops++;
        window_blocked = 1;
      end else if (credit_allows(0, kept_updates[slot]) || beyond_credit_frames > 0) begin
        window_blocked = 0;
        if (!credit_allows(0, kept_updates[slot])) over_credit = 1;
        load_resend();
        return 1;
      end
      blocked = 1;
    end else begin
      blocked = 0;
      while (command_kind.size() > 0 && command_kind[0] != CMD_FRAME && command_kind[0] != CMD_GAP
             && command_kind[0] != CMD_TRAIN) begin
        case (command_kind[0])
          CMD_CORRUPT: begin
            corrupt_pending = 1;
            corrupt_byte = command_arg0[0];
            corrupt_xor = 8'(command_arg1[0]);
          end
          CMD_CORRUPT_NOP: begin
            corrupt_nop_pending = 1;
            corrupt_nop_byte = command_arg0[0];
            corrupt_nop_xor = 8'(command_arg1[0]);
          end
          CMD_GO_BACK: go_back("asked by the stimulus");
          CMD_REPLAY_TIMER: begin
            replay_timer_words = command_arg0[0];
            replay_timer_count = 0;
          end
          CMD_BEYOND_CREDIT: beyond_credit_frames = command_arg0[0];
          CMD_WRONG_NUMBER: wrong_number_pending = 1;
          default: cut_armed = command_arg0[0];
        endcase
        pop_command();
      end
      if (resend_at < kept_count) return start_next();

      // this word is the first IDLE word of the gap
      if (command_kind.size() > 0 && command_kind[0] == CMD_GAP) begin
        gap_left = command_arg0[0] - 1;
        pop_command();
        return 0;
      end
      if (command_kind.size() > 0 && command_kind[0] == CMD_TRAIN) return 0;
      if (command_kind.size() > 0) begin
        head_word = frame_words[0];
        if (head_word[15:8] == TYPE_UPDATE && !window_allows()) begin
          if (!window_blocked) begin
            window_stops++;
            $display("[%0t] asic: window reached, update frame %0d waits for E past %0d", $time, next_number,
                     seen_expected);
          end
          window_blocked = 1;
          blocked = 1;
        end else if (credit_allows(command_arg1[0], command_arg2[0]) || beyond_credit_frames > 0) begin
          window_blocked = 0;
          if (!credit_allows(command_arg1[0], command_arg2[0])) over_credit = 1;
          if (beyond_credit_frames > 0) beyond_credit_frames--;
          load_frame(command_arg0[0], command_arg1[0], command_arg2[0]);
          pop_command();
          return 1;
        end else begin
          blocked = 1;
        end
      end
    end

    // While it waits for credit or for the fate of an UPDATE frame, the ASIC
    // sends a NOP, and another one after every CREDIT frame.
    waiting = blocked || unaccepted() > 0;
    if (waiting && nop_due && !unnumbered) begin
      nop_due = 0;
      load_nop();
      return 1;
    end
    if (!waiting) nop_due = 0;
    return 0;
  endfunction

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    word = 64'd0;

    if (replay_timer_words > 0 && link_up && unaccepted() > 0) begin
      replay_timer_count++;
      if (replay_timer_count >= replay_timer_words) begin
        replay_timer_count = 0;
        timer_go_backs++;
        go_back("timer");
      end
    end else begin
      replay_timer_count = 0;
    end

    if (held && !sending) begin
      held_words++;
      if (held_words > HOLD_WORDS) begin
        $display("[%0t] asic: no FLUSH within %0d words of the reset, retraining", $time, HOLD_WORDS);
        retrain();
      end
      return word;
    end
    // A retrain queued behind a frame sends its first TRAIN word in the
    // word after the frame's last, which an event after the drain cannot.
    if (!sending && gap_left == 0 && link_up && command_kind.size() > 0 && command_kind[0] == CMD_TRAIN) begin
      pop_command();
      $display("[%0t] asic: training from the word after the last frame, as the stimulus asks", $time);
      retrain();
    end
    if (training) begin
      word = (train_words % 16 == 15) ? ALIGN_WORD : TRAIN_WORD;
      train_words++;
      return word;
    end
    if (!sending && gap_left > 0) begin
      gap_left--;
      return word;
    end
    if (!sending && link_up && !start_next()) return word;
    if (!sending) return word;

    word = send_buffer[send_position];
    send_position++;
    if (send_position == cut_at) begin
      $display("[%0t] asic: link stopped after %0d words of a frame, as the stimulus asks", $time, cut_at);
      cut_at = -1;
      lose_link(CUT_WORDS);
    end else if (send_position == send_length) begin
      end_of_frame($time + longint'(8.0 * UI_NOMINAL));
    end
    return word;
  endfunction

  // CREDIT frame of the numbering rule. The first one after LINK_UP gives E
  // for the resend, or shows the restart of a flush.
  function automatic void take_credit(input logic [159:0] bytes);
    logic [15:0] frame_after;
    logic [7:0]  expected;
    bit          restart;
    logic [31:0] write_count;
    logic [31:0] credit_held;
    logic [31:0] taken_index;
    int slot;

    frame_after = bytes[31:16];
    expected = bytes[39:32];
    restart = bytes[41];
    write_count = bytes[159:128];
    credit_frame_after = frame_after;
    credit_expected = expected;
    credit_restart = restart;
    credit_write_count = write_count;
    credit_seen = 1;
    nop_due = 1;

    if (!synced) begin
      synced = 1;
      if (flush_expected) begin
        if (!restart || expected != 0)
          tb_error($sformatf("asic: first CREDIT after a flush shows E %0d and restart %0d, expected 0 and 1",
                             expected, restart));
        flush_expected = 0;
      end
      if (tx_reset_link_up) begin
        if (!sending && unaccepted() == 0 && frame_after != sequence_number)
          tb_error($sformatf("asic: first CREDIT after a transmit reset carries F %0d, expected %0d",
                             frame_after, sequence_number));
        tx_reset_link_up = 0;
      end
      if (restart) begin
        // Frames below E and not confirmed were in the pool, which holds 128
        // updates. A frame stays kept until its last update is confirmed, so
        // up to 7 more of its updates can come on top.
        taken_index = 0;
        for (int k = 0; k < accepted; k++) taken_index = taken_index + 32'(kept_updates[kept_slot(k)]);
        if (taken_index > 32'(UPDATE_CREDIT + 7))
          tb_error($sformatf("asic: %0d updates below E not confirmed at the restart, above the pool's %0d",
                             taken_index, UPDATE_CREDIT));

        // flush rule: number again from 0, from the first update not confirmed
        $display("[%0t] asic: restart shown, %0d frames and %0d updates sent again from number 0, %0d of them below E",
                 $time, kept_count, next_index - (kept_count > 0 ? kept_index[kept_head] : next_index), taken_index);
        taken_index = 0;
        for (int k = 0; k < kept_count; k++) begin
          slot = kept_slot(k);
          kept_number[slot] = 8'(k);
          kept_index[slot] = taken_index;
          kept_sent[slot] = 0;
          taken_index = taken_index + 32'(kept_updates[slot]);
        end
        next_number = 8'(kept_count);
        next_index = taken_index;
        accepted = 0;
        resend_at = 0;
        resend_from_expected = 0;
        seen_expected = 0;
        writes_at_restart = device_writes;
        beyond_at_restart = beyond_device;
        return;
      end
    end

    // frames now below E
    seen_expected = expected;
    while (accepted < kept_count
           && 8'(expected - kept_number[kept_slot(accepted)]) >= 8'd1
           && 8'(expected - kept_number[kept_slot(accepted)]) <= 8'd128) begin
      slot = kept_slot(accepted);
      for (int u = 0; u < kept_updates[slot]; u++) begin
        if (kept_words[slot][2 + 10*u][21:0] >= 22'(DEVICE_SLOTS)) begin
          beyond_device++;
        end else begin
          updates_accepted++;
          channel_accepted[kept_words[slot][2 + 10*u][1:0]]++;
        end
      end
      frames_taken++;
      accepted++;
    end
    if (resend_at < accepted || resend_from_expected) resend_at = accepted;
    resend_from_expected = 0;
    if (accepted < kept_count && kept_number[kept_slot(accepted)] != expected)
      tb_error($sformatf("asic: CREDIT shows E %0d, but the first frame not taken is %0d", expected,
                         kept_number[kept_slot(accepted)]));
    if (!restart && accepted == kept_count && next_number != expected)
      tb_error($sformatf("asic: CREDIT shows E %0d past the last frame sent, %0d", expected, next_number - 8'd1));

    // write confirmation
    taken_index = kept_count > accepted ? kept_index[kept_slot(accepted)] : next_index;
    if (!restart) begin
      if (write_count > taken_index)
        tb_error($sformatf("asic: write count %0d passes the %0d updates taken since the flush", write_count,
                           taken_index));
      // An update beyond the device is dropped by the receiver and
      // confirmed without a write.
      if (longint'(write_count) > device_writes - writes_at_restart + beyond_device - beyond_at_restart)
        tb_error($sformatf("asic: write count %0d, but the SDRAM saw only %0d writes since the restart and %0d updates were beyond the device",
                           write_count, device_writes - writes_at_restart, beyond_device - beyond_at_restart));
      while (accepted > 0 && kept_index[kept_head] + 32'(kept_updates[kept_head]) <= write_count) begin
        kept_head = (kept_head + 1) % KEPT_FRAMES;
        kept_count--;
        accepted--;
        resend_at--;
      end
    end
    // The difference is signed, because an ASIC sent beyond its credit is
    // legitimately behind the limit until the receiver catches up.
    credit_held = update_limit - update_total;
    if ($signed(credit_held) > UPDATE_CREDIT)
      tb_error($sformatf("asic: update limit %0d is %0d past the running total, above the credit", update_limit,
                         credit_held));
    if ($signed(credit_held) < 0 && !over_credit)
      tb_error($sformatf("asic: update limit %0d is %0d behind the running total, though every update went within credit",
                         update_limit, -$signed(credit_held)));
    if ($signed(credit_held) >= 0) over_credit = 0;

    // go back when a good frame was taken after the last copy of frame E
    if (replay_timer_words == 0 && accepted < kept_count && accepted < resend_at
        && kept_sent[kept_slot(accepted)]) begin
      slot = kept_slot(accepted);
      if (16'(frame_after - kept_sequence[slot] - 16'd1) < 16'h8000) begin
        go_backs++;
        go_back_numbers.push_back(int'(kept_number[slot]));
        go_back($sformatf("CREDIT shows E %0d and F %0d", expected, frame_after));
      end
    end
  endfunction

  // Every CREDIT frame with the receive link up carries the receiver's own
  // numbers of one moment, so within a link session the update limit and F
  // never move back, and E and the write count start again only with the
  // restart bit, which comes with E = 0. Once the link bit has read clear, a
  // new session must begin with LINK_UP before it reads set again.
  function automatic void check_session_credit(input logic [159:0] bytes);
    logic [31:0] record_limit_now, update_limit_now, write_count_now;
    logic [15:0] frame_after_now;
    logic [7:0]  expected_now;
    bit          restart_now;
    string       shown;

    if (!bytes[40]) begin
      session_down_seen = 1;
      return;
    end
    record_limit_now = bytes[95:64];
    update_limit_now = bytes[127:96];
    write_count_now = bytes[159:128];
    frame_after_now = bytes[31:16];
    expected_now = bytes[39:32];
    restart_now = bytes[41];
    shown = $sformatf("CREDIT with the link up (F %0d, E %0d, restart %0d, limits %0d and %0d, write count %0d)",
                      frame_after_now, expected_now, restart_now, record_limit_now, update_limit_now,
                      write_count_now);

    if (session_down_seen)
      tb_error($sformatf("asic: %s after one with the link down and no LINK_UP between", shown));
    if (restart_now && expected_now != 0 && !unnumbered)
      tb_error($sformatf("asic: %s shows the restart with E not 0", shown));

    if (session_up_seen) begin
      // The records of a LOOKUPS frame that fails its CRC are in the FIFO
      // but not in the total, so the record limit can fall by up to the
      // frame's records, and never by more than the whole credit and the
      // 16 entries of the record queue.
      if ($signed(record_limit_now - session_record_limit) < -(RECORD_CREDIT + 32))
        tb_error($sformatf("asic: %s moves the record limit back from %0d", shown, session_record_limit));
      if ($signed(update_limit_now - session_update_limit) < 0)
        tb_error($sformatf("asic: %s moves the update limit back from %0d", shown, session_update_limit));
      if (!unnumbered && 16'(frame_after_now - session_frame_after) >= 16'h8000)
        tb_error($sformatf("asic: %s moves F back from %0d", shown, session_frame_after));
      if (!unnumbered && !restart_now && $signed(write_count_now - session_write_count) < 0)
        tb_error($sformatf("asic: %s moves the write count back from %0d", shown, session_write_count));
      if (!unnumbered && !restart_now && 8'(expected_now - session_expected) > 8'(WINDOW + 1))
        tb_error($sformatf("asic: %s moves E back from %0d", shown, session_expected));
    end

    session_up_seen = 1;
    session_record_limit = record_limit_now;
    session_update_limit = update_limit_now;
    session_write_count = write_count_now;
    session_frame_after = frame_after_now;
    session_expected = expected_now;
  endfunction

  // state at the end of a case, after the quiet spell
  function automatic void check_end();
    logic [31:0] credit_held;
    if (unnumbered) begin
      $display("[%0t] asic: unnumbered updates, the numbering is not checked", $time);
      return;
    end
    if (!credit_seen) begin
      tb_error("asic: no CREDIT frame in the whole run");
      return;
    end
    credit_held = update_limit - update_total;
    if (credit_held != 32'(UPDATE_CREDIT))
      tb_error($sformatf("asic: %0d of the %0d update credits back at the end", credit_held, UPDATE_CREDIT));
    credit_held = record_limit - record_total;
    if (credit_held != 32'(RECORD_CREDIT))
      tb_error($sformatf("asic: %0d of the %0d record credits back at the end", $signed(credit_held),
                         RECORD_CREDIT));
    if (kept_count != 0)
      tb_error($sformatf("asic: %0d UPDATE frames still not confirmed at the end, %0d of them below E", kept_count,
                         accepted));
    if (credit_expected != next_number)
      tb_error($sformatf("asic: last CREDIT shows E %0d, expected %0d", credit_expected, next_number));
    if (credit_write_count != next_index)
      tb_error($sformatf("asic: last CREDIT shows write count %0d, expected %0d", credit_write_count, next_index));
    if (credit_frame_after != sequence_number && !damaged)
      tb_error($sformatf("asic: last CREDIT shows F %0d, expected %0d", credit_frame_after, sequence_number));
    if (corrupt_nop_pending) tb_error("asic: the stimulus asked for a damaged NOP, and no NOP went out");
    if (flush_damage_armed) tb_error("asic: the stimulus asked for a damaged FLUSH, and no FLUSH came");
    $display("[%0t] asic: %0d updates taken in %0d frames, %0d copies sent, %0d NOPs made, %0d go-backs on CREDIT, %0d on the timer, %0d window stops",
             $time, updates_accepted, frames_taken, copies_sent, nops_made, go_backs, timer_go_backs, window_stops);
  endfunction

  // serializer
  logic [7:0] lane_history [0:MAX_SKEW_BITS];
  int         history_position;
  real        edge_time;
  logic       clock_source;
  logic [7:0] lane_bits;
  longint     bit_count;

  task automatic wait_until(input real when);
    longint delay;
    delay = longint'(when - $realtime);
    if (delay > 0) #(delay);
  endtask

  initial begin
    logic [63:0] word;
    logic [7:0]  bits;
    real ui;

    for (int k = 0; k <= MAX_SKEW_BITS; k++) lane_history[k] = 8'd0;
    history_position = 0;
    clock_source = 1'b0;
    lane_bits = 8'd0;
    bit_count = 0;
    edge_time = 0.0;
    #1000;
    edge_time = $realtime;

    forever begin
      ui = UI_NOMINAL / (1.0 + drift_ppm * 1.0e-6);

      if (stop_words > 0) begin
        clock_source = 1'b0;
        lane_bits = 8'd0;
        bit_count++;
        edge_time = edge_time + stop_words * 8 * ui;
        wait_until(edge_time);
        stop_words = 0;
        retrain();
      end

      word = next_word();
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 8; k++) bits[k] = word[8*k + 7 - j];
        history_position = (history_position + 1) % (MAX_SKEW_BITS + 1);
        lane_history[history_position] = bits;
        for (int k = 0; k < 8; k++)
          lane_bits[k] = lane_history[(history_position + MAX_SKEW_BITS + 1 - lane_skew[k]) % (MAX_SKEW_BITS + 1)][k];
        bit_count++;
        edge_time = edge_time + ui / 2.0;
        wait_until(edge_time);
        clock_source = ~clock_source;
        edge_time = edge_time + ui / 2.0;
        wait_until(edge_time);
      end
    end
  end

  // pins, each a transport delay behind the serializer
  // Every third bit takes the same edge shift, and each of the three goes
  // through its own delayed copy. Verilator drops a pending delayed
  // assignment when the next one to the same variable has another delay,
  // so one copy with a varying delay would lose edges.
  logic [64:0] clock_high = '0, clock_low = '0;
  longint      clock_edges = 0;

  always @(clock_source) begin
    clock_edges++;
    if (clock_source) clock_high <= #(PIN_OFFSET_PS + clock_insertion) {clock_edges, 1'b1};
    else              clock_low  <= #(PIN_OFFSET_PS + clock_insertion) {clock_edges, 1'b0};
  end

  assign rx_clk = clock_high[64:1] > clock_low[64:1] ? clock_high[0] : clock_low[0];

  for (genvar k = 0; k < 8; k++) begin : g_pin
    logic [64:0] steady = '0, late = '0, early = '0;

    always @(bit_count) begin
      case (bit_count % 3)
        1:       late   <= #(PIN_OFFSET_PS + lane_lag[k] + lane_jitter[k]) {bit_count, lane_bits[k]};
        2:       early  <= #(PIN_OFFSET_PS + lane_lag[k] - lane_jitter[k]) {bit_count, lane_bits[k]};
        default: steady <= #(PIN_OFFSET_PS + lane_lag[k]) {bit_count, lane_bits[k]};
      endcase
    end

    // the copy holding the newest bit drives the pin
    always @(steady or late or early) begin
      if (steady[64:1] >= late[64:1] && steady[64:1] >= early[64:1]) rx_data[k] = steady[0];
      else if (late[64:1] >= early[64:1])                              rx_data[k] = late[0];
      else                                                             rx_data[k] = early[0];
    end
  end

  //--------------------------------------------------------------------------
  // receive side

  typedef enum int {HUNT, DESKEW, UP} receive_state_t;
  receive_state_t receive_state;

  logic [63:0] lane_shift [0:11];
  int          candidate_phase [0:11];
  bit          candidate_valid [0:11];
  int          lane_phase [0:11];
  longint      align_seen [0:11];
  logic [7:0]  lane_buffer [0:11][0:63];
  int          lane_write [0:11];
  int          lane_read [0:11];
  longint      received_bits;

  bit          in_frame;
  logic [95:0] frame_buffer [0:11];
  int          frame_position, frame_length;
  bit          peer_training;
  int          words_since_credit;
  int          cut_state;
  int          frames_cut;
  bit          core_cut_open;
  int          relocks;

  // decoded frames for the testbench, 144 bytes each; the count is what a
  // reader waits on, since Icarus does not wake on a queue's size
  logic [1151:0] received_frames [$];
  longint        received_times [$];
  int            received_count;

  initial begin
    receive_state = HUNT;
    for (int k = 0; k < 12; k++) begin
      lane_shift[k] = 64'd0;
      candidate_valid[k] = 0;
      candidate_phase[k] = 0;
      lane_phase[k] = 0;
      lane_write[k] = 0;
      lane_read[k] = 0;
      align_seen[k] = -1;
    end
    received_bits = 0;
    received_count = 0;
    in_frame = 0;
    peer_training = 1;
    words_since_credit = 0;
    cut_state = 0;
    frames_cut = 0;
    core_cut_open = 0;
    relocks = 0;
  end

  // A transmit or board reset may cut the frame on the wire; the cut frame
  // is then expected to fail its CRC once.
  function automatic void allow_cut();
    cut_state = 1;
  endfunction

  // A core reset finishes the frame on the wire with an inverted CRC. One
  // such frame is let through until the FLUSH of that reset arrives, because
  // the reset lands somewhere in the register write that starts it.
  function automatic void allow_core_cut();
    core_cut_open = 1;
  endfunction

  function automatic int frame_words_of(input logic [7:0] frame_type);
    case (frame_type)
      TYPE_BAG: return 12;
      TYPE_BATCH_END, TYPE_BATCH_DROP, TYPE_CREDIT, TYPE_FLUSH, TYPE_LINK_UP: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int body_bytes_of(input logic [7:0] frame_type);
    case (frame_type)
      TYPE_BAG: return 140;
      TYPE_CREDIT: return 20;
      default: return 12;
    endcase
  endfunction

  function automatic string type_name(input logic [7:0] frame_type);
    case (frame_type)
      TYPE_BAG:        return "BAG";
      TYPE_BATCH_END:  return "BATCH_END";
      TYPE_BATCH_DROP: return "BATCH_DROP";
      TYPE_CREDIT:     return "CREDIT";
      TYPE_FLUSH:      return "FLUSH";
      TYPE_LINK_UP:    return "LINK_UP";
      default:         return $sformatf("type %02h", frame_type);
    endcase
  endfunction

  // Status bit 2 is the pooling mode of the batch. The testbench calls this
  // for each BAG, BATCH_END and BATCH_DROP frame once it has matched the
  // frame to its batch in the expect file, since only that file knows the
  // mode each batch was opened with.
  function automatic void check_mode(input logic [1151:0] bytes, input bit mean);
    string carried, opened;
    if (bytes[42] == mean) return;
    if (bytes[42]) carried = "set";
    else carried = "clear";
    if (mean) opened = "mean";
    else opened = "sum";
    tb_error($sformatf("asic: %s of batch %0d has status bit 2 %s, but the batch was opened in %s mode",
                       type_name(bytes[15:8]), bytes[31:16], carried, opened));
  endfunction

  function automatic void link_error(input string message);
    if (cut_state != 0) begin
      frames_cut++;
      $display("[%0t] asic: %s after a transmit reset, ignored", $time, message);
    end else begin
      tb_error($sformatf("asic: %s", message));
    end
  endfunction

  function automatic void finish_frame();
    logic [1151:0] bytes;
    logic [31:0] crc;
    logic [7:0] frame_type;
    int body;
    bit good;

    bytes = '0;
    for (int k = 0; k < frame_length; k++) bytes[96*k +: 96] = frame_buffer[k];
    frame_type = bytes[15:8];
    body = body_bytes_of(frame_type);
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < body; b++) crc = crc32_step(crc, bytes[8*b +: 8]);
    good = 1;
    if (~crc != bytes[8*body +: 32] && core_cut_open && cut_state == 0) begin
      core_cut_open = 0;
      frames_cut++;
      $display("[%0t] asic: frame type %02h with a bad CRC after a core reset, ignored", $time, frame_type);
      good = 0;
    end else if (~crc != bytes[8*body +: 32]) begin
      link_error($sformatf("frame type %02h has CRC %08h, computed %08h", frame_type, bytes[8*body +: 32], ~crc));
      good = 0;
    end else begin
      for (int b = body + 4; b < 12 * frame_length; b++)
        if (bytes[8*b +: 8] != 8'd0) good = 0;
      if (bytes[63:56] != 8'd0) good = 0;
      if ((frame_type == TYPE_BAG || frame_type == TYPE_BATCH_DROP) && bytes[95:64] != 32'd0) good = 0;
      // LINK_UP carries the last accepted OPEN in its low 17 bits and the
      // receive retrain in bit 17
      if (frame_type == TYPE_LINK_UP && bytes[95:82] != 14'd0) good = 0;
      if (!good) tb_error($sformatf("asic: frame type %02h has non-zero reserved bytes", frame_type));
      if ((frame_type == TYPE_CREDIT || frame_type == TYPE_FLUSH || frame_type == TYPE_LINK_UP) && bytes[42])
        tb_error($sformatf("asic: %s has status bit 2 set, which only frames of a mean batch carry",
                           type_name(frame_type)));
    end
    if (!good) return;

    if (cut_state == 2) cut_state = 0;
    case (frame_type)
      TYPE_CREDIT: begin
        words_since_credit = 0;
        // The receiver restarts the numbering only once FLUSH has left, so
        // no CREDIT frame ahead of FLUSH may show a restart that the last
        // CREDIT before the flush did not.
        if (flush_expected && !flush_seen && !flush_damaged && !flush_damage_armed && !restart_at_hold
            && bytes[41] && !unnumbered)
          tb_error("asic: CREDIT shows the restart bit before the FLUSH of its flush arrived");
        check_session_credit(bytes[159:0]);
        if (!training) begin
          record_limit = bytes[95:64];
          update_limit = bytes[127:96];
          // the limits of the session before would stand far past our totals
          if (bytes[40] && link_up && $signed(record_limit - record_total) > RECORD_CREDIT)
            tb_error($sformatf("asic: record limit %0d is %0d past the running total, above the credit",
                               record_limit, record_limit - record_total));
          // numbering of a receive link that is down belongs to no session
          if (bytes[40] && link_up && !unnumbered) take_credit(bytes[159:0]);
        end
      end
      TYPE_FLUSH: begin
        if (flush_damage_armed) begin
          // The ASIC drops it as a frame with a bad CRC. The testbench
          // still matches it against the expect file.
          flush_damage_armed = 0;
          flush_damaged = 1;
          $display("[%0t] asic: FLUSH damaged on the link as the stimulus asks, ignored", $time);
        end else begin
          flush_seen = 1;
          core_cut_open = 0;
          if (held) begin
            $display("[%0t] asic: FLUSH received, retraining", $time);
            retrain();
          end
        end
      end
      TYPE_LINK_UP: begin
        words_since_credit = 0;
        session_up_seen = 0;
        session_down_seen = 0;
        last_link_up_time = $time;
        if (tx_reset_expected && retrain_in_tx_reset) begin
          tx_reset_expected = 0;
          retrain_in_tx_reset = 0;
          if (!bytes[81]) tb_error("asic: LINK_UP after a receive retrain within a transmit reset has bit 17 clear");
        end else if (tx_reset_expected) begin
          tx_reset_expected = 0;
          tx_reset_link_up = 1;
          synced = unnumbered;
          if (bytes[81]) tb_error("asic: LINK_UP after a transmit reset alone has bit 17 set");
          if (unnumbered) tx_reset_link_up = 0;
        end
        if (training) begin
          if (flush_expected && !flush_seen && !flush_damaged && !unnumbered)
            tb_error("asic: LINK_UP after a flush arrived before its FLUSH");
          training = 0;
          link_up = 1;
          synced = unnumbered;
          if (unnumbered) flush_expected = 0;
          // Only a LINK_UP with bit 17 restarts the frame numbers and totals,
          // and then every frame from E goes again.
          if (bytes[81] || unnumbered) begin
            sequence_number = 0;
            record_total = 0;
            update_total = 0;
            resend_from_expected = !unnumbered;
            for (int k = 0; k < kept_count; k++) kept_sent[kept_slot(k)] = 0;
          end
          record_limit = 0;
          update_limit = 0;
          $display("[%0t] asic: LINK_UP received, link up, bit 17 %0d", $time, bytes[81]);
        end
      end
      default: ;
    endcase
    received_frames.push_back(bytes);
    received_times.push_back($time);
    received_count++;
  endfunction

  function automatic void relock(input string why);
    if (receive_state == UP) begin
      relocks++;
      if (in_frame) link_error($sformatf("frame cut short (%s)", why));
      $display("[%0t] asic: receive lanes relocking (%s)", $time, why);
    end
    in_frame = 0;
    peer_training = 1;
    receive_state = HUNT;
  endfunction

  function automatic void take_word(input logic [95:0] word);
    if (in_frame) begin
      frame_buffer[frame_position] = word;
      frame_position++;
      if (frame_position == frame_length) begin
        in_frame = 0;
        finish_frame();
      end
    end else if (word == 96'd0) begin
      if (peer_training) $display("[%0t] asic: FPGA transmitter idle", $time);
      peer_training = 0;
    end else if (word == TX_TRAIN_WORD || word == TX_ALIGN_WORD) begin
      if (!peer_training) $display("[%0t] asic: FPGA transmitter training", $time);
      peer_training = 1;
      if (cut_state == 1) cut_state = 2;
    end else if (word[7:0] == 8'hA5 && frame_words_of(word[15:8]) != 0) begin
      peer_training = 0;
      frame_length = frame_words_of(word[15:8]);
      frame_buffer[0] = word;
      frame_position = 1;
      in_frame = 1;
    end else begin
      link_error($sformatf("word %024h between frames", word));
      relock("framing");
    end

    // The FPGA sends CREDIT at least every 256 words while its link is up.
    // Without it for much longer we take its receiver as down and retrain.
    if (!peer_training && link_up) begin
      words_since_credit++;
      if (words_since_credit > KEEPALIVE_WORDS) begin
        $display("[%0t] asic: no CREDIT for %0d words, retraining", $time, KEEPALIVE_WORDS);
        words_since_credit = 0;
        retrain();
      end
    end
  endfunction

  function automatic void take_bit(input logic [11:0] bits);
    bit all_found, all_aligned;
    longint first_align, last_align;
    logic [95:0] word;
    logic [7:0] lane_byte;

    received_bits++;
    for (int k = 0; k < 12; k++) begin
      lane_shift[k] = {lane_shift[k][62:0], bits[k] === 1'b1};
      if (lane_shift[k] == {8{8'h0F}}) begin
        candidate_phase[k] = int'(received_bits % 8);
        candidate_valid[k] = 1;
      end
    end

    if (receive_state == HUNT) begin
      all_found = 1;
      for (int k = 0; k < 12; k++) all_found &= candidate_valid[k];
      if (all_found) begin
        for (int k = 0; k < 12; k++) begin
          lane_phase[k] = candidate_phase[k];
          align_seen[k] = -1;
          lane_write[k] = 0;
          lane_read[k] = 0;
        end
        receive_state = DESKEW;
      end
      return;
    end

    for (int k = 0; k < 12; k++)
      if (candidate_valid[k] && candidate_phase[k] != lane_phase[k]) begin
        for (int n = 0; n < 12; n++) candidate_valid[n] = (n == k);
        relock("bit phase moved");
        return;
      end

    for (int k = 0; k < 12; k++) begin
      if (received_bits % 8 == longint'(lane_phase[k])) begin
        lane_byte = lane_shift[k][7:0];
        if (receive_state == DESKEW && lane_byte == 8'hF0) begin
          align_seen[k] = received_bits;
          lane_write[k] = 0;
          lane_read[k] = 0;
        end
        lane_buffer[k][lane_write[k] % 64] = lane_byte;
        lane_write[k]++;
      end
    end

    if (receive_state == DESKEW) begin
      all_aligned = 1;
      first_align = align_seen[0];
      last_align = align_seen[0];
      for (int k = 0; k < 12; k++) begin
        if (align_seen[k] < 0) all_aligned = 0;
        if (align_seen[k] < first_align) first_align = align_seen[k];
        if (align_seen[k] > last_align) last_align = align_seen[k];
      end
      if (all_aligned && last_align - first_align < 32) begin
        receive_state = UP;
        in_frame = 0;
      end
    end

    if (receive_state == UP) begin
      for (int k = 0; k < 12; k++)
        if (lane_write[k] - lane_read[k] > 48) begin
          relock("lane skew beyond the buffer");
          return;
        end
      all_found = 1;
      for (int k = 0; k < 12; k++) if (lane_write[k] == lane_read[k]) all_found = 0;
      if (all_found) begin
        for (int k = 0; k < 12; k++) begin
          word[8*k +: 8] = lane_buffer[k][lane_read[k] % 64];
          lane_read[k]++;
        end
        take_word(word);
      end
    end
  endfunction

  // Sample half a bit after each forwarded edge, the center of an
  // edge-aligned eye.
  always @(tx_clk) begin
    #(SAMPLE_DELAY);
    take_bit(tx_data);
  end

endmodule

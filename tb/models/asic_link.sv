`timescale 1ps/1ps
// The inference ASIC's end of both links.
//
// The transmit side serializes 64-bit words onto eight lanes with a
// center-aligned forwarded DDR clock, trains until the FPGA answers with
// LINK_UP, and sends queued frames when the absolute credit limits allow.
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

  localparam logic [7:0] TYPE_BAG        = 8'h11;
  localparam logic [7:0] TYPE_BATCH_END  = 8'h12;
  localparam logic [7:0] TYPE_BATCH_DROP = 8'h13;
  localparam logic [7:0] TYPE_CREDIT     = 8'h14;
  localparam logic [7:0] TYPE_FLUSH      = 8'h15;
  localparam logic [7:0] TYPE_LINK_UP    = 8'h16;

  //--------------------------------------------------------------------------
  // transmit side

  // queued stimulus: 0 frame, 1 gap, 2 corrupt
  int          command_kind [$];
  int          command_arg0 [$];
  int          command_arg1 [$];
  int          command_arg2 [$];
  logic [63:0] frame_words [$];

  logic [63:0] send_buffer [0:MAX_FRAME_WORDS-1];
  int          send_length, send_position;
  bit          sending;
  int          gap_left;
  bit          corrupt_pending;
  int          corrupt_byte;
  logic [7:0]  corrupt_xor;

  bit          training;
  bit          held;
  int          held_words;
  bit          link_up;
  int          train_words;
  logic [31:0] record_total, update_total;
  logic [31:0] record_limit, update_limit;
  int          stop_words;
  real         drift_ppm;
  int          lane_skew [0:7];
  int          frames_sent;
  int          totals_rewritten;
  longint      frame_end_time [$];

  initial begin
    string skew_text;
    rx_clk = 1'b0;
    rx_data = 8'd0;
    training = 1;
    held = 0;
    held_words = 0;
    link_up = 0;
    train_words = 0;
    record_total = 0;
    update_total = 0;
    record_limit = 0;
    update_limit = 0;
    sending = 0;
    gap_left = 0;
    corrupt_pending = 0;
    stop_words = 0;
    drift_ppm = 0.0;
    frames_sent = 0;
    totals_rewritten = 0;
    for (int k = 0; k < 8; k++) lane_skew[k] = 0;
    // +rx_lane_skew=DDDDDDDD gives each lane's lag in bits, lane 0 first
    if ($value$plusargs("rx_lane_skew=%s", skew_text))
      for (int k = 0; k < 8 && k < skew_text.len(); k++) lane_skew[k] = skew_text[k] - 8'h30;
  end

  // testbench interface
  function automatic void push_word(input logic [63:0] word);
    frame_words.push_back(word);
  endfunction

  function automatic void push_frame(input int words, input int records, input int updates);
    command_kind.push_back(0);
    command_arg0.push_back(words);
    command_arg1.push_back(records);
    command_arg2.push_back(updates);
  endfunction

  function automatic void push_gap(input int words);
    command_kind.push_back(1);
    command_arg0.push_back(words);
    command_arg1.push_back(0);
    command_arg2.push_back(0);
  endfunction

  function automatic void push_corrupt(input int byte_index, input int xor_value);
    command_kind.push_back(2);
    command_arg0.push_back(byte_index);
    command_arg1.push_back(xor_value);
    command_arg2.push_back(0);
  endfunction

  function automatic int pending();
    return command_kind.size() + (sending ? 1 : 0) + (gap_left > 0 ? 1 : 0);
  endfunction

  // A frame half sent when the link drops is lost on the wire.
  function automatic void retrain();
    if (sending) begin
      $display("[%0t] asic: frame cut by a retrain after %0d of %0d words", $time, send_position, send_length);
      sending = 0;
      frames_sent++;
      frame_end_time.push_back($time);
    end
    training = 1;
    held = 0;
    link_up = 0;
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
  endfunction

  function automatic void lose_link(input int words);
    stop_words = words;
  endfunction

  function automatic void set_drift(input int ppm);
    drift_ppm = real'(ppm);
  endfunction

  // Frame words are rewritten when our running totals differ from the ones
  // the stimulus assumed. A deliberately wrong header check or CRC in the
  // stimulus stays wrong by the same bits.
  function automatic void load_frame(input int words, input int records, input int updates);
    logic [63:0] header1, old_header1;
    logic [15:0] old_check, fixed_check;
    logic [31:0] old_crc, fixed_crc, crc;

    for (int k = 0; k < words; k++) send_buffer[k] = frame_words.pop_front();
    send_length = words;
    send_position = 0;
    record_total = record_total + 32'(records);
    update_total = update_total + 32'(updates);

    header1 = {update_total, record_total};
    old_header1 = send_buffer[1];
    if (words >= 3 && header1 != old_header1) begin
      old_check = header_check(send_buffer[0], old_header1) ^ send_buffer[0][63:48];
      crc = 32'hFFFFFFFF;
      for (int k = 0; k < words - 1; k++)
        for (int b = 0; b < 8; b++) crc = crc32_step(crc, send_buffer[k][8*b +: 8]);
      old_crc = ~crc ^ send_buffer[words-1][31:0];

      send_buffer[1] = header1;
      fixed_check = header_check(send_buffer[0], header1) ^ old_check;
      send_buffer[0][63:48] = fixed_check;
      crc = 32'hFFFFFFFF;
      for (int k = 0; k < words - 1; k++)
        for (int b = 0; b < 8; b++) crc = crc32_step(crc, send_buffer[k][8*b +: 8]);
      fixed_crc = ~crc ^ old_crc;
      send_buffer[words-1][31:0] = fixed_crc;
      totals_rewritten++;
    end

    if (corrupt_pending) begin
      if (corrupt_byte / 8 < words)
        send_buffer[corrupt_byte / 8][8 * (corrupt_byte % 8) +: 8] ^= corrupt_xor;
      else
        tb_error($sformatf("asic: corrupt_next byte %0d is beyond a %0d-word frame", corrupt_byte, words));
      corrupt_pending = 0;
    end

    sending = 1;
  endfunction

  function automatic bit credit_allows(input int records, input int updates);
    logic [31:0] record_room, update_room;
    record_room = record_limit - (record_total + 32'(records));
    update_room = update_limit - (update_total + 32'(updates));
    return !record_room[31] && !update_room[31];
  endfunction

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    bit decided;
    word = 64'd0;
    decided = 0;

    if (held && !sending) begin
      held_words++;
      if (held_words > HOLD_WORDS) begin
        $display("[%0t] asic: no FLUSH within %0d words of the reset, retraining", $time, HOLD_WORDS);
        retrain();
      end
      decided = 1;
    end else if (training) begin
      word = (train_words % 16 == 15) ? ALIGN_WORD : TRAIN_WORD;
      train_words++;
      decided = 1;
    end else if (sending) begin
      word = send_buffer[send_position];
      send_position++;
      if (send_position == send_length) begin
        sending = 0;
        frames_sent++;
        frame_end_time.push_back($time + longint'(8.0 * UI_NOMINAL));
      end
      decided = 1;
    end else if (gap_left > 0) begin
      gap_left--;
      decided = 1;
    end

    while (!decided && command_kind.size() > 0) begin
      case (command_kind[0])
        1: begin
          gap_left = command_arg0[0] - 1;
          void'(command_kind.pop_front());
          void'(command_arg0.pop_front());
          void'(command_arg1.pop_front());
          void'(command_arg2.pop_front());
          decided = 1;
        end
        2: begin
          corrupt_pending = 1;
          corrupt_byte = command_arg0[0];
          corrupt_xor = 8'(command_arg1[0]);
          void'(command_kind.pop_front());
          void'(command_arg0.pop_front());
          void'(command_arg1.pop_front());
          void'(command_arg2.pop_front());
        end
        default: begin
          if (link_up && credit_allows(command_arg1[0], command_arg2[0])) begin
            load_frame(command_arg0[0], command_arg1[0], command_arg2[0]);
            void'(command_kind.pop_front());
            void'(command_arg0.pop_front());
            void'(command_arg1.pop_front());
            void'(command_arg2.pop_front());
            word = send_buffer[0];
            send_position = 1;
            if (send_length == 1) begin
              sending = 0;
              frames_sent++;
              frame_end_time.push_back($time + longint'(8.0 * UI_NOMINAL));
            end
          end
          decided = 1;
        end
      endcase
    end
    return word;
  endfunction

  // serializer
  logic [7:0] lane_history [0:MAX_SKEW_BITS];
  int         history_position;
  real        edge_time;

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
    edge_time = 0.0;
    #1000;
    edge_time = $realtime;

    forever begin
      ui = UI_NOMINAL / (1.0 + drift_ppm * 1.0e-6);

      if (stop_words > 0) begin
        rx_clk = 1'b0;
        rx_data = 8'd0;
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
          rx_data[k] = lane_history[(history_position + MAX_SKEW_BITS + 1 - lane_skew[k]) % (MAX_SKEW_BITS + 1)][k];
        edge_time = edge_time + ui / 2.0;
        wait_until(edge_time);
        rx_clk = ~rx_clk;
        edge_time = edge_time + ui / 2.0;
        wait_until(edge_time);
      end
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
    relocks = 0;
  end

  // A transmit or board reset may cut the frame on the wire; the cut frame
  // is then expected to fail its CRC once.
  function automatic void allow_cut();
    cut_state = 1;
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
    if (~crc != bytes[8*body +: 32]) begin
      link_error($sformatf("frame type %02h has CRC %08h, computed %08h", frame_type, bytes[8*body +: 32], ~crc));
      good = 0;
    end else begin
      for (int b = body + 4; b < 12 * frame_length; b++)
        if (bytes[8*b +: 8] != 8'd0) good = 0;
      if (bytes[63:56] != 8'd0) good = 0;
      if ((frame_type == TYPE_BAG || frame_type == TYPE_BATCH_DROP) && bytes[95:64] != 32'd0) good = 0;
      // LINK_UP carries the last accepted OPEN in its low 17 bits
      if (frame_type == TYPE_LINK_UP && bytes[95:81] != 15'd0) good = 0;
      if (!good) tb_error($sformatf("asic: frame type %02h has non-zero reserved bytes", frame_type));
    end
    if (!good) return;

    if (cut_state == 2) cut_state = 0;
    case (frame_type)
      TYPE_CREDIT: begin
        words_since_credit = 0;
        if (!training) begin
          record_limit = bytes[95:64];
          update_limit = bytes[127:96];
        end
      end
      TYPE_FLUSH: begin
        if (held) begin
          $display("[%0t] asic: FLUSH received, retraining", $time);
          retrain();
        end
      end
      TYPE_LINK_UP: begin
        words_since_credit = 0;
        if (training) begin
          training = 0;
          link_up = 1;
          record_total = 0;
          update_total = 0;
          record_limit = 0;
          update_limit = 0;
          $display("[%0t] asic: LINK_UP received, link up", $time);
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

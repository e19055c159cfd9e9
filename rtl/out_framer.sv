// Transmit framer. After reset it sends at least 1024 training words, then
// one 96-bit word every two cycles, idle between frames. A FIFO frame starts
// only when all of its entries are in the FIFO, so it never stalls on the
// wire. Credit and LINK_UP frames are built here and go out between frames.
// A mean-mode bag is divided here one element a cycle, and its frame waits
// in the word queue until its last word is in.
module out_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_queue_n,
  input  logic         rst_session_n,

  // vector FIFO read side
  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [129:0] fifo_data,
  input  logic         frame_ready,

  input  logic [31:0]  rec_limit,
  input  logic [31:0]  upd_limit,
  input  logic [31:0]  write_count,
  input  logic [15:0]  frame_next,
  input  logic [7:0]   update_expected,
  input  logic         update_restart,
  input  logic         rx_up,
  input  logic         rx_up_watch,
  input  logic [16:0]  last_open,

  output logic         tx_up,
  output logic         confirm,
  output logic [47:0]  lane_bits
);

  import fe_pkg::*;

  // Register value that reaches the standard 0xFFFFFFFF preset after four
  // zero bytes. Every frame body is 4 mod 8 bytes long, so it then fills
  // whole chunks.
  localparam logic [31:0] CRC_PRESET_PAD = 32'h9226F562;

  localparam int CREDIT_INTERVAL = 240;
  localparam int CREDIT_SPACING  = 24;

  // A mean frame is built at the divider's pace, about 36 words of link
  // time, and the one loaded early may follow it before a credit can go, so
  // the interval credit is due earlier while mean frames are sent. A credit
  // between mean frames also stops the early load, and the divider then
  // waits for the next header and refills its pipeline, so a limit change
  // alone waits for the interval while mean frames wait.
  localparam int CREDIT_INTERVAL_MEAN = 160;

  typedef enum logic [3:0] {IDLE, LOAD, HEAD0, HEAD1, HEAD2, HEAD_PUSH, LAST, GROUP0, GROUP1, GROUP2,
                            TAIL_POP, TAIL_CRC, TAIL_PUSH} state_t;

  typedef enum logic [1:0] {PICK_LINKUP, PICK_CREDIT, PICK_FIFO} pick_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  pick_t       pick;

  // serializer and word queue

  logic        phase, take;
  logic [10:0] train_count;
  logic [95:0] out_word;
  logic [96:0] word_slot [16];
  logic [3:0]  word_write, word_read, hold_at;
  logic        word_valid, word_full, word_room, word_hold, hold_valid, read_at_hold, is_mean, preloaded, preload_go;
  logic        word_nonempty;
  logic        mean_cut_next;
  logic [4:0]  word_count, word_count_next;
  logic        push, push_count, push_confirm, push_ok;
  logic [95:0] push_data;
  logic [1:0]  confirm_delay;

  // Four finished words wait for the serializer, and sixteen in a mean
  // frame. The push side looks only at a registered full flag, which keeps
  // the word multiplexer short. The flag has two flops, word_room beside the
  // state machine and the queue's write enables and word_full beside the
  // count, because the transmit region is tall and a single flop between the
  // two took a long route each way. With two words the eight framer cycles
  // between the last data word of a BAG frame and the header of the next
  // left one idle word on the link per frame. The serializer stops at the
  // header of a mean frame until the frame's last word is in, because the
  // frame is built at the divider's pace and must not stall on the wire.
  assign take            = phase;
  assign push_ok         = word_room;
  assign word_hold       = hold_valid && read_at_hold;
  assign word_valid      = word_nonempty && !word_hold;

  // The full flag is worked out from the count for every value of push and
  // take, which come late from the state decode and the hold compare, and
  // they pick the result in the last LUTs. Both results and the wish to
  // push are kept nets, because abc otherwise pulls the push into the
  // compares and leaves several LUTs behind it.
  logic word_take, count_3, count_4, count_5, count_15, count_16;
  (* keep *) logic full_if_push, full_if_none;

  assign word_take    = take && tx_up && word_valid;
  assign count_3      = word_count[4:2] != '0 || word_count[1:0] == 2'd3;
  assign count_4      = word_count[4:2] != '0;
  assign count_5      = word_count[4:3] != '0 || word_count[2] && word_count[1:0] != '0;
  assign count_15     = word_count == 5'd15;
  assign count_16     = word_count[4];
  assign full_if_push = is_mean ? (word_take ? count_16 : count_15) : (word_take ? count_4 : count_3);
  assign full_if_none = is_mean ? !word_take && count_16 : (word_take ? count_5 : count_4);

  // The count is stepped both ways ahead of push, which picks in the last
  // LUT, so the push decision stays out of the adder.
  logic [4:0] count_if_push, count_if_none;

  assign count_if_push   = word_take ? word_count : word_count + 5'd1;
  assign count_if_none   = word_take ? word_count - 5'd1 : word_count;
  assign word_count_next = push_count ? count_if_push : count_if_none;

  // Whether the read pointer is at the held header is kept in a flop, set
  // from compares of the pointers made for either value of take, so the
  // serializer's take never waits on a pointer compare.
  logic hold_load, read_next_at_hold;

  assign hold_load         = push_ok && state == HEAD_PUSH && is_mean;
  assign read_next_at_hold = hold_load ? (word_take ? word_read + 4'd1 == word_write : word_read == word_write)
                                       : (word_take ? word_read + 4'd1 == hold_at : read_at_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= 1'b0;
      train_count   <= '0;
      tx_up         <= 1'b0;
      out_word      <= '0;
      word_write    <= '0;
      word_read     <= '0;
      word_count    <= '0;
      word_nonempty <= 1'b0;
      word_full     <= 1'b0;
      word_room     <= 1'b1;
      hold_valid    <= 1'b0;
      hold_at       <= '0;
      read_at_hold  <= 1'b1;
      confirm_delay <= '0;
    end else begin
      phase <= ~phase;

      if (push) word_write <= word_write + 1'b1;
      if (take && tx_up && word_valid) word_read <= word_read + 1'b1;
      word_count <= word_count_next;
      word_nonempty <= push_count || (word_take ? word_count != 5'd1 : word_count != '0);
      word_full  <= push_count ? full_if_push : full_if_none;
      word_room  <= !(push ? full_if_push : full_if_none);

      if (hold_load) begin
        hold_valid <= 1'b1;
        hold_at    <= word_write;
      end else if (push_ok && state == TAIL_PUSH) begin
        hold_valid <= 1'b0;
      end
      read_at_hold <= read_next_at_hold;

      confirm_delay <= {confirm_delay[0], take && tx_up && word_valid && word_slot[word_read][96]};

      if (take) begin
        if (!tx_up) begin
          out_word    <= {12{train_count[3:0] == 4'd15 ? ALIGN_BYTE : TRAIN_BYTE}};
          train_count <= train_count + 1'b1;
          if (train_count == 11'd1023) tx_up <= 1'b1;
        end else if (word_valid) begin
          out_word <= word_slot[word_read][95:0];
        end else begin
          out_word <= {12{IDLE_BYTE}};
        end
      end
    end
  end

  always_ff @(posedge clk) if (push) word_slot[word_write] <= {push_confirm, push_data};

  // A batch-final frame is confirmed on the edge that loads the second half
  // of its last word into the pad registers. A transmit reset before that
  // edge cuts the word and clears the confirmation with it, and one after it
  // finds the word already on its way out.
  assign confirm = confirm_delay[1];

  // Each lane sends its byte MSB first, upper nibble in the first cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      lane_bits[4*k +: 4] <= phase ? {out_word[8*k], out_word[8*k+1], out_word[8*k+2], out_word[8*k+3]}
                                   : {out_word[8*k+4], out_word[8*k+5], out_word[8*k+6], out_word[8*k+7]};
    end
  end

  // Two-word prefetch after the vector FIFO, with the entry at its head in a
  // register. The FIFO output feeds the word flip-flops directly, and the
  // halves are picked by the multiplexer in front of the head register. A
  // word holds a descriptor alone in its low half, or two data entries, low
  // half first. The prefetch empties with the FIFO on a core reset as well.
  (* ram_style = "logic" *) logic [129:0] slot [2];
  logic        slot_write, slot_read, slot_half;
  logic [1:0]  slot_count;
  logic        main_valid, main_pop, entry_pop, slot_fill, slot_take, slot_done, fifo_load;
  logic [64:0] main_data;

  assign fifo_ready = slot_count != 2'd2;
  assign slot_fill  = fifo_valid && fifo_ready;
  assign slot_take  = slot_count != '0 && (!main_valid || main_pop);
  // A descriptor's word ends with its low half, except in mean mode, where
  // the upper half carries the aligned count.
  assign slot_done  = slot_take && (slot_half || slot[slot_read][64] && !slot[slot_read][58]);

  always_ff @(posedge clk) begin
    if (slot_fill) slot[slot_write] <= fifo_data;
    if (slot_take) main_data <= slot[slot_read][65*slot_half +: 65];
  end

  always_ff @(posedge clk or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
      slot_half  <= 1'b0;
      slot_count <= '0;
      main_valid <= 1'b0;
    end else begin
      if (slot_fill) slot_write <= ~slot_write;
      if (slot_done) slot_read  <= ~slot_read;
      if (slot_take) slot_half  <= !slot_done;
      slot_count <= slot_count + 2'(slot_fill) - 2'(slot_done);
      if (slot_take)     main_valid <= 1'b1;
      else if (main_pop) main_valid <= 1'b0;
    end
  end

  // mean division

  // The divider takes the aligned count from the entry after a mean BAG
  // descriptor, which is the upper half of the descriptor's word, and then
  // the two dividend words of each entry in turn up to the next descriptor.
  // Its values are gathered in fours for the frame. It follows the prefetch
  // reset, so a core reset in mid-bag empties it.
  logic        mean_first, mean_second, mean_take, mean_advance, mean_result_valid, mean_cut;
  logic        mean_ready, mean_entry_pop, element_valid, divisor_load;
  logic [15:0] mean_result;
  logic [31:0] mean_word, mean_element, element;
  logic [47:0] mean_fill;
  logic [1:0]  mean_filled, shift;
  logic [22:0] coarse;
  logic        dropped;
  logic [63:0] mean_entry;

  assign mean_take = is_mean && main_valid && !main_data[64];
  assign mean_word = mean_second ? main_data[63:32] : main_data[31:0];

  // The word's leading one is up to three places short of its place, and
  // the bits it still has to shift out below the dividend join the dropped
  // flag.
  assign shift   = mean_word[24:23];
  assign coarse  = mean_word[22:0];
  assign dropped = mean_word[29] || (shift == 2'd0 && coarse[2:0] != '0)
                   || (shift == 2'd1 && coarse[1:0] != '0) || (shift == 2'd2 && coarse[0]);

  always_comb begin
    mean_element = '0;
    mean_element[19:0]  = 20'(coarse << shift >> 3);
    mean_element[25:20] = 6'd34 - mean_word[28:23];
    mean_element[26]    = dropped;
    mean_element[28:27] = mean_word[31:30];
  end

  // The divider moves unless the entry being filled has three values and
  // the finished entry is still full. The flag comes from a flop, set from
  // the next state of both entries, because it enables every divider stage.
  logic [1:0] mean_filled_next;
  logic       mean_ready_next, mean_room;

  assign mean_advance = mean_room;

  // The word enters a register first, to keep the shift out of the first
  // step of the divider.
  always_ff @(posedge clk or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      element_valid <= 1'b0;
      divisor_load  <= 1'b0;
    end else if (mean_advance) begin
      element_valid <= mean_take && !mean_first;
      divisor_load  <= mean_take && mean_first;
    end
  end

  always_ff @(posedge clk) if (mean_advance) element <= mean_element;

  out_mean_divider divider (
    .clk, .rst_n(rst_queue_n), .advance(mean_advance),
    .divisor_load, .divisor_m(element[19:9]), .divisor_k(element[23:20]),
    .element_valid, .element,
    .result_valid(mean_result_valid), .result(mean_result)
  );

  always_comb begin
    mean_filled_next = mean_filled + 2'(mean_result_valid && mean_advance);
    mean_ready_next  = mean_ready;
    if (mean_result_valid && mean_advance && mean_filled == 2'd3) mean_ready_next = 1'b1;
    else if (mean_entry_pop)                                      mean_ready_next = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      mean_first  <= 1'b0;
      mean_second <= 1'b0;
      mean_filled <= '0;
      mean_ready  <= 1'b0;
      mean_room   <= 1'b1;
    end else begin
      if (fifo_load && main_data[58] || preload_go) mean_first <= 1'b1;
      else if (mean_take && mean_advance)             mean_first <= 1'b0;
      if (mean_take && mean_advance && !mean_first) mean_second <= !mean_second;
      mean_filled <= mean_filled_next;
      mean_ready  <= mean_ready_next;
      mean_room   <= mean_filled_next != 2'd3 || !mean_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mean_result_valid && mean_advance) mean_fill <= {mean_result, mean_fill[47:16]};
    if (mean_result_valid && mean_advance && mean_filled == 2'd3) mean_entry <= {mean_result, mean_fill};
  end

  // Set by the prefetch reset, so the framer stops waiting for values that
  // will never come and finishes its frame with a wrong CRC.
  always_ff @(posedge clk or negedge rst_queue_n)
    if (!rst_queue_n) mean_cut <= 1'b1;
    else              mean_cut <= mean_cut_next;

  logic unused_count;
  assign unused_count = ^{element[31:24], element[8:0]};

  // In a mean frame the framer's pops take divider entries, and a data
  // entry at the head is the divider's, so the three pops never meet. The
  // sum-mode pops are written out apart from entry_pop, to keep the
  // divider's flags out of the prefetch enables.
  logic sum_pop;

  assign sum_pop  = !is_mean && main_valid && !main_data[64]
                    && (state == GROUP0 || state == TAIL_POP || word_room && (state == GROUP1 || state == GROUP2));
  assign main_pop = fifo_load || sum_pop
                    || mean_take && mean_advance && (mean_second || mean_first) || preload_go;

  // complete frames waiting in the FIFO

  // A frame is taken off the count a cycle after it starts, from a flop, to
  // keep the start decisions out of the count's adder. The count is looked
  // at only in IDLE and a cycle before an early load, and neither comes
  // straight after a start.
  logic [5:0] frames_waiting;
  logic       frame_start, frame_taken;

  always_ff @(posedge clk or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      frames_waiting <= '0;
      frame_taken    <= 1'b0;
    end else begin
      frames_waiting <= frames_waiting + 6'(frame_ready) - 6'(frame_taken);
      frame_taken    <= frame_start || preload_go;
    end
  end

  // credit and link-up scheduling
  logic        link_both, link_both_q, link_rise, linkup_due, credit_force, credit_due;
  logic        limits_changed, numbers_changed, status_changed, spacing_done, interval_due;
  logic        status_sent, restart_sent, rx_retrained;
  logic [31:0] rec_sent, upd_sent, write_sent;
  logic [7:0]  expected_sent;
  logic [7:0]  words_since;

  assign link_both = tx_up && rx_up;
  assign link_rise = link_both && !link_both_q;

  // A credit frame chosen just before the link came up is built after it.
  // Its status shows the link down until the LINK_UP of the session has
  // gone, so the far end never sees the new session's limits first.
  logic credit_link;

  assign credit_link = rx_up && !link_rise && !linkup_due;

  // frame sequence

  logic        is_credit, is_bag, is_final;
  logic [95:0] header;
  logic [7:0]  frame_type;
  logic [31:0] crc;
  logic [63:0] credit_body, chunk, low, entry;
  logic [31:0] high;
  logic [2:0]  group;
  logic        poison, entry_ok, feed, start_linkup, start_credit;
  logic        last_end_valid;
  logic [15:0] last_end_batch;

  // LINK_UP bit 17 tells the far end that the receive link has trained
  // since the last LINK_UP, so both ends restart frame numbers and totals.
  // The flag and its own copy of rx_up follow the core reset alone, so a
  // receive retrain that lies wholly inside a transmit reset still sets it.
  always_ff @(posedge clk or negedge rst_session_n)
    if (!rst_session_n)
      rx_retrained <= 1'b0;
    else if (state == LOAD && pick == PICK_LINKUP)
      rx_retrained <= 1'b0;
    else if (!rx_up_watch)
      rx_retrained <= 1'b1;

  // Missing entries can only follow a core reset that emptied the FIFO in
  // mid-frame. The frame is then finished with whatever the prefetch holds
  // and a wrong CRC, so the far end discards it. The data is not gated, to
  // keep that logic level out of the word path.
  // In a mean frame the entries come from the divider, and the frame waits
  // for each one unless the prefetch reset has cut the bag.
  logic mean_wait, group_ok;

  assign entry_ok       = is_mean ? mean_ready : main_valid && !main_data[64];
  assign entry          = is_mean ? mean_entry : main_data[63:0];
  assign mean_cut_next  = state == LOAD && !preloaded || preload_go ? 1'b0 : mean_cut;
  assign mean_wait      = is_mean && !mean_ready && !mean_cut;
  assign group_ok       = push_ok && !mean_wait;
  assign mean_entry_pop = is_mean && entry_pop && state != LOAD;

  // Credit is held back in the cycle the link comes up, because LINK_UP is
  // flagged only from the next cycle and must reach the far end first.
  assign start_linkup = state == IDLE && tx_up && linkup_due;
  assign start_credit = state == IDLE && tx_up && !linkup_due && !link_rise && credit_due;
  assign frame_start  = state == IDLE && tx_up && !linkup_due && !credit_due
                        && frames_waiting != '0 && main_valid;

  // Once the divider has taken the last element of a mean bag, the next
  // mean BAG descriptor is loaded into the header register, which the frame
  // no longer needs, and the divider goes on with the next bag while the
  // last values of this one are framed. That frame then starts at once,
  // without IDLE, so no credit may be due when the load is made.

  // The load's conditions are registered a cycle ahead, to keep them out of
  // the header's enable. None of them can fall in that cycle, because
  // nothing but the load pops a descriptor in these states, and a credit
  // that becomes due meanwhile only waits for the one frame.
  logic preload_ready;

  always_ff @(posedge clk or negedge rst_queue_n)
    if (!rst_queue_n) preload_ready <= 1'b0;
    else              preload_ready <= is_mean && !mean_cut && main_valid && main_data[64] && main_data[58]
                                       && frames_waiting != '0 && !linkup_due && !credit_due;

  assign preload_go = preload_ready && !preloaded
                      && (state == GROUP0 || state == GROUP1 || state == GROUP2 || state == TAIL_POP
                          || state == TAIL_CRC);

  // The word is chosen by state alone and push_ok only enables the write.
  always_comb begin
    push_data    = '0;
    push_confirm = 1'b0;
    entry_pop    = 1'b0;
    chunk        = entry;
    case (state)
      LOAD:  entry_pop = fifo_load;
      HEAD0: chunk = {header[31:0], 32'd0};
      HEAD1: chunk = header[95:32];
      HEAD2: chunk = credit_body;
      HEAD_PUSH: push_data = header;
      LAST: begin
        push_confirm = is_final;
        push_data    = is_credit ? {~crc ^ {32{poison}}, credit_body} : {64'd0, ~crc ^ {32{poison}}};
      end
      GROUP0:   entry_pop = entry_ok;
      GROUP1: begin
        entry_pop = entry_ok && group_ok;
        push_data = {entry[31:0], low};
      end
      GROUP2: begin
        entry_pop = entry_ok && group_ok;
        push_data = {entry, high};
      end
      TAIL_POP:  entry_pop = entry_ok;
      TAIL_PUSH: push_data = {~crc ^ {32{poison}}, low};
      default: ;
    endcase
  end

  (* keep *) logic push_want;

  assign push_want  = state == HEAD_PUSH || state == LAST || state == TAIL_PUSH
                      || !mean_wait && (state == GROUP1 || state == GROUP2);
  assign push       = push_want && word_room;
  assign push_count = push_want && !word_full;

  // The CRC takes its 8-byte chunk from a register, one cycle behind the
  // sequence, so only the XOR tree lies between flip-flops. The step is
  // written as one parity per output bit over a constant mask, because the
  // byte-serial form from the package maps to a chain sixteen LUTs deep.
  logic [63:0] chunk_q;

  // bit 96*b+i is set when input bit i (state first, then data) feeds CRC bit b
  function automatic logic [32*96-1:0] crc_step_masks();
    logic [32*96-1:0] masks;
    logic [31:0]      column;
    masks = '0;
    for (int i = 0; i < 96; i++) begin
      column = i < 32 ? crc32_w64(32'd1 << i, 64'd0) : crc32_w64(32'd0, 64'd1 << (i - 32));
      for (int b = 0; b < 32; b++) masks = masks | ((32*96)'(column[b]) << (96*b + i));
    end
    return masks;
  endfunction

  localparam logic [32*96-1:0] CRC_MASKS = crc_step_masks();

  // The register starts each frame at zero and the preset enters with the
  // first chunk as a constant, since the step is linear in the register. The
  // clear then uses the flip-flop set/reset input instead of a multiplexer.
  localparam logic [31:0] PRESET_PAD_STEP = crc32_w64(CRC_PRESET_PAD, 64'd0);

  // taps of CRC bit b, packed seven bits per input index, and their number
  function automatic logic [96*7-1:0] crc_taps(input int b);
    logic [96*7-1:0] taps;
    int              n;
    taps = '0;
    n    = 0;
    for (int i = 0; i < 96; i++) begin
      if (CRC_MASKS[96*b + i]) begin
        taps = taps | ((96*7)'(i) << (7*n));
        n++;
      end
    end
    return taps;
  endfunction

  function automatic int crc_tap_count(input int b);
    int n;
    n = 0;
    for (int i = 0; i < 96; i++) if (CRC_MASKS[96*b + i]) n++;
    return n;
  endfunction

  logic [31:0] crc_next;
  logic        first_chunk;
  logic [95:0] crc_in;

  assign crc_in = {chunk_q, crc};

  // Each parity is built as an explicit tree of four-input XORs with kept
  // nodes. Left to itself, the mapper shares terms between the 32 bits and
  // ends up seven LUTs deep.
  for (genvar b = 0; b < 32; b++) begin : g_crc
    localparam logic [96*7-1:0] TAPS  = crc_taps(b);
    localparam int              COUNT = crc_tap_count(b);

    (* keep *) logic [23:0] level1;
    (* keep *) logic [5:0]  level2;

    for (genvar t = 0; t < 24; t++) begin : g_level1
      logic [3:0] term;
      for (genvar k = 0; k < 4; k++) begin : g_term
        if (4*t + k < COUNT) begin : g_tap
          assign term[k] = crc_in[TAPS[7*(4*t+k) +: 7]];
        end else begin : g_zero
          assign term[k] = 1'b0;
        end
      end
      assign level1[t] = ^term;
    end

    for (genvar t = 0; t < 6; t++) begin : g_level2
      assign level2[t] = ^level1[4*t +: 4];
    end

    assign crc_next[b] = ^level2 ^ (first_chunk && PRESET_PAD_STEP[b]);
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) crc <= '0;
    else if (feed)     crc <= crc_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)             first_chunk <= 1'b0;
    else if (state == LOAD) first_chunk <= 1'b1;
    else if (feed)          first_chunk <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      pick           <= PICK_FIFO;
      is_credit      <= 1'b0;
      is_bag         <= 1'b0;
      is_mean        <= 1'b0;
      preloaded      <= 1'b0;
      is_final       <= 1'b0;
      header         <= '0;
      frame_type     <= '0;
      chunk_q        <= '0;
      feed           <= 1'b0;
      fifo_load      <= 1'b0;
      credit_body    <= '0;
      low            <= '0;
      high           <= '0;
      group          <= '0;
      poison         <= 1'b0;
      last_end_valid <= 1'b0;
      last_end_batch <= '0;
      link_both_q    <= 1'b0;
      linkup_due     <= 1'b0;
      credit_force   <= 1'b0;
      credit_due     <= 1'b0;
      limits_changed <= 1'b0;
      numbers_changed <= 1'b0;
      status_changed <= 1'b0;
      spacing_done   <= 1'b0;
      interval_due   <= 1'b0;
      status_sent    <= 1'b0;
      restart_sent   <= 1'b0;
      rec_sent       <= '0;
      upd_sent       <= '0;
      write_sent     <= '0;
      expected_sent  <= '0;
      words_since    <= '0;
    end else begin
      link_both_q <= link_both;
      if (link_rise) begin
        linkup_due   <= 1'b1;
        credit_force <= 1'b1;
      end else if (!link_both) begin
        linkup_due <= 1'b0;
      end

      // Credit also goes out while the receive link is down, because its
      // status bit is how the far end learns that it must retrain.
      if (take && tx_up && words_since != 8'hFF) words_since <= words_since + 1'b1;
      // The conditions are registered once more. The frame they start takes
      // longer than that to reach IDLE again, so no credit frame is doubled.
      // The limits move with nearly every record popped, so while vector
      // frames wait a limit change alone sends credit at most once every
      // CREDIT_SPACING words. Otherwise credit would win every turn in IDLE
      // and take a third of the framer's time from BAG frames.
      limits_changed <= rec_limit != rec_sent || upd_limit != upd_sent;
      numbers_changed <= write_count != write_sent || update_expected != expected_sent;
      status_changed <= rx_up != status_sent || update_restart != restart_sent;
      spacing_done   <= frames_waiting == '0 || 32'(words_since) >= CREDIT_INTERVAL_MEAN
                        || !is_mean && 32'(words_since) >= CREDIT_SPACING;
      interval_due   <= 32'(words_since) >= (is_mean ? CREDIT_INTERVAL_MEAN : CREDIT_INTERVAL);
      credit_due     <= tx_up && (credit_force || status_changed || interval_due
                                  || ((limits_changed || numbers_changed) && spacing_done));

      // Every chunk that goes into the frame is fed, also one that a core
      // reset left without an entry, so a cut frame carries exactly the
      // inverse of its CRC.
      feed    <= state == HEAD0 || state == HEAD1 || state == HEAD2
                 || (state == GROUP0 || state == TAIL_POP) && !mean_wait
                 || (state == GROUP1 || state == GROUP2) && group_ok;

      // A FIFO frame always starts with LOAD, so the start, registered, marks
      // the LOAD that pops its descriptor. A preloaded frame passes LOAD
      // without a pop.
      fifo_load <= frame_start;

      chunk_q <= chunk;

      if (preload_go) preloaded <= 1'b1;

      // The choice is registered before the header is built, so the wide
      // header load hangs off a single state decode and the early load.
      if (state == LOAD && !preloaded || preload_go) begin
        case (pick)
          PICK_LINKUP: begin
            frame_type <= TX_LINK_UP;
            header     <= {14'd0, rx_retrained, last_open, 48'd0, TX_LINK_UP, SOF_BYTE};
          end
          PICK_CREDIT: begin
            rec_sent      <= rec_limit;
            upd_sent      <= upd_limit;
            write_sent    <= write_count;
            expected_sent <= update_expected;
            status_sent   <= credit_link;
            restart_sent  <= update_restart;
            credit_body   <= {write_count, upd_limit};
            frame_type    <= TX_CREDIT;
            header        <= {rec_limit, 16'd0, 6'd0, update_restart, credit_link, update_expected, frame_next,
                              TX_CREDIT, SOF_BYTE};
          end
          default: begin
            frame_type <= main_data[7:0];
            // descriptor: type, batch, bag, flag, reason, 17-bit extra, mode
            header <= {main_data[7:0] == TX_FLUSH ? {15'd0, !last_end_valid, last_end_batch}
                                                  : {15'd0, main_data[57:41]},
                       8'd0, main_data[40:33], 5'd0, main_data[59], 1'b0, main_data[32], main_data[31:0],
                       SOF_BYTE};
          end
        endcase
      end

      case (state)
        IDLE: begin
          poison <= 1'b0;
          group  <= '0;
          if (start_linkup) begin
            linkup_due <= 1'b0;
            pick       <= PICK_LINKUP;
            state      <= LOAD;
          end else if (start_credit) begin
            credit_force <= 1'b0;
            words_since  <= '0;
            pick         <= PICK_CREDIT;
            state        <= LOAD;
          end else if (frame_start) begin
            pick  <= PICK_FIFO;
            state <= LOAD;
          end
        end
        LOAD: begin
          state     <= HEAD0;
          preloaded <= 1'b0;
          if (!preloaded) begin
            is_credit <= pick == PICK_CREDIT;
            is_bag    <= pick == PICK_FIFO && main_data[7:0] == TX_BAG;
            is_mean   <= pick == PICK_FIFO && main_data[58];
            is_final  <= pick == PICK_FIFO && (main_data[7:0] == TX_BATCH_END
                                               || main_data[7:0] == TX_BATCH_DROP || main_data[7:0] == TX_FLUSH);
            if (pick == PICK_FIFO && !main_data[64]) state <= IDLE;
          end
        end
        HEAD0: state <= HEAD1;
        HEAD1: begin
          if (is_credit) state <= HEAD2;
          else           state <= HEAD_PUSH;
        end
        HEAD2: state <= HEAD_PUSH;
        HEAD_PUSH: if (push_ok) begin
          if (is_bag) state <= GROUP0;
          else        state <= LAST;
        end
        LAST: if (push_ok) begin
          if (frame_type == TX_BATCH_END) begin
            last_end_valid <= 1'b1;
            last_end_batch <= header[31:16];
          end
          state <= IDLE;
        end
        GROUP0: if (!mean_wait) begin
          low    <= entry;
          poison <= poison | !entry_ok;
          state  <= GROUP1;
        end
        GROUP1: if (group_ok) begin
          high   <= entry[63:32];
          poison <= poison | !entry_ok;
          state  <= GROUP2;
        end
        GROUP2: if (group_ok) begin
          poison <= poison | !entry_ok;
          group  <= group + 1'b1;
          if (group == 3'd4) state <= TAIL_POP;
          else               state <= GROUP0;
        end
        TAIL_POP: if (!mean_wait) begin
          low    <= entry;
          poison <= poison | !entry_ok;
          state  <= TAIL_CRC;
        end
        TAIL_CRC: state <= TAIL_PUSH;
        TAIL_PUSH: if (push_ok) begin
          poison <= 1'b0;
          group  <= '0;
          if (preloaded) state <= LOAD;
          else           state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // Registered flags against the terms they stand for. Both sides hold
  // their reset values in reset, so the checks run then too, which keeps
  // the resets out of the checks' logic. The two copies of the full flag
  // can differ before the first reset edge, and they agree from the cycle
  // after one without a push wish, so their check starts there. The full
  // flag follows the mode of the frame a cycle late, after LOAD, while no
  // word is pushed.
  logic mean_before, room_settled;

  initial room_settled = 1'b0;

  always @(posedge clk) begin
    mean_before  <= is_mean;
    room_settled <= room_settled || !push_want;
  end

  always @(posedge clk) begin
    if (fifo_load != (state == LOAD && pick == PICK_FIFO && !preloaded))
      $error("out_framer: fifo_load %0d in state %s", fifo_load, state.name());
    if (word_nonempty != (word_count != '0))
      $error("out_framer: word_nonempty %0d with %0d words queued", word_nonempty, word_count);
    if (is_mean == mean_before && word_full != (is_mean ? word_count[4] : word_count >= 5'd4))
      $error("out_framer: word_full %0d with %0d words queued in %s mode", word_full, word_count,
             is_mean ? "mean" : "sum");
    if (room_settled && word_room == word_full)
      $error("out_framer: word_room %0d with word_full %0d", word_room, word_full);
  end
`endif

endmodule

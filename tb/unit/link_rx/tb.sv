// Receive link: bit-level training with lane skew, frames, errors, credit, numbering and flush
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  int checks = 0;
  logic [31:0] rng = 32'h5EED1B0C;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  localparam logic [1:0] LOOKUP = 2'd0, OPEN = 2'd1, CLOSE = 2'd2, ABORT = 2'd3;
  localparam logic [1:0] UPD_HDR = 2'd0, UPD_WORD = 2'd1, MARKER = 2'd2, RESYNC = 2'd3;
  localparam logic [7:0] F_OPEN = 8'h01, F_LOOKUPS = 8'h02, F_CLOSE = 8'h03, F_UPDATE = 8'h04, F_NOP = 8'h05;
  localparam logic [7:0] R_CRC = 8'd1, R_HEADER = 8'd2, R_PROTOCOL = 8'd3, R_COUNT = 8'd4, R_LINK_LOSS = 8'd6;
  localparam logic [7:0] LOSS_RETRAIN = 8'd3;
  localparam logic [7:0] DETAIL_OPEN_WHILE_OPEN = 8'd1, DETAIL_BAG_COUNT = 8'd2;
  localparam logic [7:0] DETAIL_UPDATE_SLOT = 8'd5, DETAIL_STAGING_FULL = 8'd6, DETAIL_QUEUE_FULL = 8'd7;
  localparam logic [7:0] DETAIL_OPEN_NUMBER = 8'd8;

  // 300 MHz edge clock from the forwarded clock and its half
  logic clk_edge = 0, clk = 0, rst_n = 0;
  always #1.6667 clk_edge = ~clk_edge;
  always @(posedge clk_edge) clk = ~clk;

  logic [7:0]  rx_data_pad = 0;
  logic        rec_valid, rec_ready = 0;
  logic [49:0] rec_data;
  logic [31:0] rec_popped = 0;
  logic        upd_valid, upd_ready = 0;
  logic [33:0] upd_data;
  logic [31:0] upd_freed = 0;
  logic [31:0] written_total;
  logic        upd_staged;
  logic [31:0] rec_limit, upd_limit, write_count;
  logic [15:0] frame_next;
  logic [7:0]  update_expected;
  logic        update_restart;
  logic [16:0] last_open;
  logic        rx_up, credit_up;
  logic        link_hold = 1, flush_done = 0, retrain_req = 0;
  logic        record_live = 1;
  logic [6:0]  rx_delay = 0;
  logic        train_enable = 1, train_narrow = 1;
  logic [6:0]  train_min_width = 7'd16;
  logic [127:0] eye;
  logic        ev_crc_error, ev_header_error, ev_retrain, ev_update_in, ev_frame_discarded, ev_out_of_order;
  logic        err_valid, err_ready = 1, err_lost;
  logic [31:0] err_data;

  // The pool's written count runs at an offset from the freed count, and
  // can be pulled back to show that the write count never follows it down.
  logic [31:0] written_offset = 32'd1000;
  bit          written_pulled = 0;
  assign written_total = written_pulled ? 32'd5 : upd_freed + written_offset;

  link_rx dut (.*);

  // CRCs of the link
  function automatic logic [31:0] crc32_of(input logic [63:0] words [$]);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    foreach (words[i]) for (int b = 0; b < 8; b++) begin
      c ^= {24'd0, words[i][8*b +: 8]};
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    end
    return ~c;
  endfunction

  function automatic logic [15:0] crc16_of(input logic [63:0] word0, input logic [63:0] word1);
    logic [15:0] c;
    logic [7:0] bytes [14];
    c = 16'hFFFF;
    for (int b = 0; b < 6; b++) bytes[b] = word0[8*b +: 8];
    for (int b = 0; b < 8; b++) bytes[6 + b] = word1[8*b +: 8];
    foreach (bytes[i]) begin
      c ^= {bytes[i], 8'd0};
      for (int k = 0; k < 8; k++) c = c[15] ? (c << 1) ^ 16'h1021 : c << 1;
    end
    return c;
  endfunction

  // ASIC side: words to send, training while the link is down
  logic [63:0] to_send [$];
  bit          asic_training = 1;
  int          word_number = 0;
  logic [31:0] total_records = 0, total_updates = 0;
  logic [15:0] sequence_number = 0;
  logic [7:0]  update_number = 0;

  function automatic logic [63:0] next_link_word();
    word_number++;
    if (asic_training) return word_number % 16 == 0 ? {8{8'hF0}} : {8{8'h0F}};
    if (to_send.size() != 0) return to_send.pop_front();
    return 64'd0;
  endfunction

  // Lane k runs skew[k] bits behind the earliest lane: a few bits each, and
  // one lane a whole word more.
  int          skew [8] = '{0, 1, 3, 2, 10, 5, 0, 7};
  logic [63:0] ring [64];
  logic [7:0]  lane_quiet = 0;
  longint      bit_time = 0, produced = 0;

  always @(clk_edge) begin
    #0.833;
    if (bit_time / 8 >= produced) begin
      ring[int'(produced % 64)] = next_link_word();
      produced++;
    end
    for (int k = 0; k < 8; k++) begin
      longint b;
      b = bit_time - longint'(skew[k]);
      if (!lane_quiet[k]) rx_data_pad[k] = b < 0 ? 1'b0 : ring[int'((b / 8) % 64)][8*k + 7 - int'(b % 8)];
    end
    bit_time++;
  end

  // expected streams
  logic [49:0] records_due [$];
  logic [33:0] updates_due [$];
  int          epoch = 0;
  bit          batch_open = 0;
  bit          markers_seen [int];
  int          crc_errors_due = 0, header_errors_due = 0, updates_in_due = 0, discarded_due = 0;
  int          out_of_order_due = 0, open_number_logs_due = 0, slot_logs_due = 0;
  int          staging_logs_due = 0;

  typedef enum int {GOOD, BAD_CRC, BAD_HEADER} damage_t;

  // Builds one frame. A frame that will fail still counts in the running
  // totals, which is how the receiver frees its credit later.
  task automatic send_frame(input logic [7:0] kind, input logic [63:0] payload [$], input int record_cost,
                            input int update_cost, input damage_t damage, input logic [7:0] number = 8'd0);
    logic [63:0] word0, word1, frame [$];
    total_records += 32'(record_cost);
    total_updates += 32'(update_cost);
    word0 = {16'd0, sequence_number, number, 8'(payload.size()), kind, 8'hA5};
    word1 = {total_updates, total_records};
    word0[63:48] = crc16_of(word0, word1);
    if (damage == BAD_HEADER) word0[63:48] ^= 16'h0100;
    sequence_number++;
    frame = {word0, word1};
    foreach (payload[i]) frame.push_back(payload[i]);
    frame.push_back({32'd0, crc32_of(frame) ^ (damage == BAD_CRC ? 32'h0000_0010 : 32'd0)});
    foreach (frame[i]) to_send.push_back(frame[i]);
  endtask

  task automatic send_open(input logic [15:0] id, input int bags, input damage_t damage);
    logic [63:0] payload [$];
    payload = {{39'd0, 9'(bags), id}};
    if (damage == GOOD) begin
      if (batch_open) records_due.push_back({ABORT, 24'd0, R_PROTOCOL, current_id});
      records_due.push_back({OPEN, 8'd0, 12'(epoch), 3'd0, 9'(bags), id});
      updates_due.push_back({MARKER, 20'd0, 12'(epoch)});
      epoch++;
      batch_open = 1;
      current_id = id;
      lookups_in_batch = 0;
    end else expect_damage(damage);
    send_frame(F_OPEN, payload, 2, 0, damage, update_number);
  endtask

  // An OPEN whose number is not the expected one opens its batch and
  // aborts it at once, after the ABORT of a batch that was open.
  task automatic send_open_wrong_number(input logic [15:0] id, input int bags);
    logic [63:0] payload [$];
    payload = {{39'd0, 9'(bags), id}};
    if (batch_open) records_due.push_back({ABORT, 24'd0, R_PROTOCOL, current_id});
    records_due.push_back({OPEN, 8'd0, 12'(epoch), 3'd0, 9'(bags), id});
    records_due.push_back({ABORT, 24'd0, R_PROTOCOL, id});
    updates_due.push_back({MARKER, 20'd0, 12'(epoch)});
    epoch++;
    batch_open = 0;
    open_number_logs_due++;
    send_frame(F_OPEN, payload, 2, 0, GOOD, update_number + 8'd1);
  endtask

  // A bag count of 0 or above 256 opens nothing, whatever the number, and
  // aborts a batch that was open.
  task automatic send_bad_open(input logic [15:0] id, input int bags, input bit wrong_number = 0);
    logic [63:0] payload [$];
    payload = {{39'd0, 9'(bags), id}};
    if (batch_open) records_due.push_back({ABORT, 24'd0, R_PROTOCOL, current_id});
    batch_open = 0;
    send_frame(F_OPEN, payload, 2, 0, GOOD, wrong_number ? update_number + 8'd1 : update_number);
  endtask

  logic [15:0] current_id;
  int          lookups_in_batch;

  // frame sizes of a mix that three whole-frame buffers refused
  int          mix_sizes [7] = '{3, 6, 2, 7, 2, 1, 1};

  function automatic logic [47:0] random_record();
    return {8'(rand32()), 2'b00, 6'(rand32()), 8'(rand32()), 24'(rand32())};
  endfunction

  task automatic send_lookups(input int n, input damage_t damage);
    logic [63:0] payload [$];
    logic [7:0]  bytes [$];
    logic [47:0] record;
    payload = {{55'd0, 9'(n)}};
    for (int i = 0; i < n; i++) begin
      record = random_record();
      for (int b = 0; b < 6; b++) bytes.push_back(record[8*b +: 8]);
      if (batch_open && damage != BAD_HEADER) records_due.push_back({LOOKUP, record});
    end
    while (bytes.size() % 8 != 0) bytes.push_back(8'd0);
    for (int w = 0; w < bytes.size() / 8; w++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++) word[8*b +: 8] = bytes[8*w + b];
      payload.push_back(word);
    end
    if (batch_open && damage != BAD_HEADER) lookups_in_batch += n;
    if (!batch_open && damage == GOOD) discarded_due++;
    expect_damage(damage);
    send_frame(F_LOOKUPS, payload, n, 0, damage);
  endtask

  task automatic send_close(input int count, input damage_t damage);
    logic [63:0] payload [$];
    payload = {{35'd0, 13'(count), current_id}};
    if (damage == GOOD && batch_open) begin
      if (count == lookups_in_batch) records_due.push_back({CLOSE, 19'd0, 13'(count), current_id});
      else records_due.push_back({ABORT, 24'd0, R_COUNT, current_id});
      batch_open = 0;
    end else if (damage == GOOD) discarded_due++;
    else expect_damage(damage);
    send_frame(F_CLOSE, payload, 1, 0, damage);
  endtask

  // A frame with a wrong number is dropped whole and counted, and an
  // ASIC resends a damaged frame under the same number. An update whose
  // bit is set in out_of_range names a slot past the device. It is logged
  // and leaves only a void header (bit 31) in the update stream, which
  // holds no credit. A frame refused for a full staging leaves E as it is.
  task automatic send_updates(input int m, input damage_t damage, input bit wrong_number = 0,
                              input logic [7:0] out_of_range = 8'd0, input bit refused = 0);
    logic [63:0] payload [$];
    bit          taken;
    taken = damage == GOOD && !wrong_number && !refused;
    for (int u = 0; u < m; u++) begin
      logic [21:0] g;
      logic [7:0] slot [72];
      g = 22'(rand32() % 3670016);
      if (out_of_range[u]) g = 22'(3670016 + rand32() % 524288);
      for (int i = 0; i < 72; i++) slot[i] = i < 65 ? 8'(rand32()) : 8'd0;
      payload.push_back({42'd0, g});
      for (int w = 0; w < 9; w++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++) word[8*b +: 8] = slot[8*w + b];
        payload.push_back(word);
      end
      if (taken && out_of_range[u]) begin
        updates_due.push_back({UPD_HDR, 1'b1, 31'd0});
      end else if (taken) begin
        updates_due.push_back({UPD_HDR, 10'd0, g});
        for (int w = 0; w < 18; w++)
          updates_due.push_back({UPD_WORD, slot[4*w + 3], slot[4*w + 2], slot[4*w + 1], slot[4*w]});
        updates_in_due++;
      end
    end
    expect_damage(damage);
    if (wrong_number) out_of_order_due++;
    if (taken && out_of_range != 0) slot_logs_due++;
    if (refused) staging_logs_due++;
    send_frame(F_UPDATE, payload, 0, m, damage, wrong_number ? update_number - 8'd3 : update_number);
    if (taken) update_number++;
  endtask

  task automatic send_nop();
    logic [63:0] payload [$];
    payload = {};
    send_frame(F_NOP, payload, 0, 0, GOOD);
  endtask

  function automatic void expect_damage(input damage_t damage);
    if (damage == BAD_CRC) begin
      crc_errors_due++;
      if (batch_open) records_due.push_back({ABORT, 24'd0, R_CRC, current_id});
      batch_open = 0;
    end else if (damage == BAD_HEADER) begin
      header_errors_due++;
      if (batch_open) records_due.push_back({ABORT, 24'd0, R_HEADER, current_id});
      batch_open = 0;
    end
  endfunction

  // record and update consumers; the record FIFO is popped slowly so that
  // credit is held for a while
  int          records_taken = 0, updates_taken = 0, update_headers_taken = 0;
  int          record_fifo = 0;
  bit          resync_due = 0;
  bit          records_held = 0;

  // The update FIFO can also be always ready, as it is for an ASIC within
  // its credit, or full.
  bit updates_flowing = 0, updates_held = 0;

  // With the FIFO always ready, the work left in staging after a commit is
  // at most that of one frame of eight, so no more than nine updates are
  // ever held, against the 17 at which a frame is still taken.
  int most_held = 0;

  always @(posedge clk) if (updates_flowing && int'(dut.core.updates.held) > most_held)
    most_held = int'(dut.core.updates.held);

  always @(negedge clk) begin
    rec_ready = (rand32() % 10) != 0 && !records_held;
    upd_ready = ((rand32() % 10) != 0 || updates_flowing) && !updates_held;
  end

  always @(posedge clk) begin
    if (!rst_n && (rec_valid || upd_valid)) fail("stream valid in reset");
    if (upd_valid && upd_ready && rst_n) take_update(upd_data);
    if (rec_valid && rec_ready && rst_n) take_record(rec_data);
    if (record_fifo > 0 && rand32() % 3 == 0) begin
      record_fifo--;
      rec_popped <= rec_popped + 1;
    end
  end

  function automatic void take_record(input logic [49:0] entry);
    logic [49:0] want, mask;
    records_taken++;
    record_fifo++;
    checks++;
    if (records_due.size() == 0) begin
      fail($sformatf("record %h not expected", entry));
      return;
    end
    want = records_due.pop_front();
    case (want[49:48])
      OPEN:    mask = {2'b11, 8'd0, 12'hFFF, 3'd0, 9'h1FF, 16'hFFFF};
      CLOSE:   mask = {2'b11, 19'd0, 13'h1FFF, 16'hFFFF};
      ABORT:   mask = {2'b11, 24'd0, 8'hFF, 16'hFFFF};
      default: mask = '1;
    endcase
    if ((entry & mask) !== want)
      fail($sformatf("record %h, expected %h (kind %0d)", entry & mask, want, want[49:48]));
    // An OPEN may leave before its MARKER: the MARKER keeps its link-order
    // place among the updates in the update stream, which take_update checks,
    // and the channels hold the batch's reads until they pass it.
  endfunction

  function automatic void take_update(input logic [33:0] entry);
    logic [33:0] want;
    updates_taken++;
    checks++;
    if (resync_due) begin
      if (entry[33:32] != RESYNC) fail($sformatf("update entry %h after a flush, RESYNC expected first", entry));
      resync_due = 0;
      return;
    end
    if (updates_due.size() == 0) begin
      fail($sformatf("update entry %h not expected", entry));
      return;
    end
    want = updates_due.pop_front();
    if (entry !== want) fail($sformatf("update entry %h, expected %h", entry, want));
    if (entry[33:32] == MARKER) markers_seen[int'(entry[11:0])] = 1;
    if (entry[33:32] == UPD_HDR && !entry[31]) update_headers_taken++;
  endfunction

  // An update header still waiting at the output is still staged, and the
  // flag is low once every update has been taken.
  always @(posedge clk) if (rst_n && upd_valid && upd_data[33:32] == UPD_HDR && !upd_data[31] && !upd_staged)
    fail("update header waiting at the output while upd_staged is low");

  // update credit comes back a while after each update
  always @(posedge clk) if (int'(upd_freed) < update_headers_taken && rand32() % 8 == 0) upd_freed <= upd_freed + 1;

  // event counts
  int crc_events = 0, header_events = 0, update_events = 0, discard_events = 0, retrain_events = 0;
  int out_of_order_events = 0, open_number_logs = 0, overrun_logs = 0, slot_logs = 0, staging_logs = 0;
  logic [31:0] log_seen [$];
  bit          log_lost_seen [$];
  bit          log_watch = 0;

  always @(posedge clk) if (rst_n) begin
    if (ev_out_of_order) out_of_order_events++;
    if (log_watch && err_valid && err_ready) begin
      log_seen.push_back(err_data);
      log_lost_seen.push_back(err_lost);
    end
    if (err_valid && err_ready && err_data[31:24] == R_PROTOCOL && err_data[7:0] == DETAIL_OPEN_NUMBER)
      open_number_logs++;
    if (err_valid && err_ready && err_data[31:24] == R_PROTOCOL && err_data[7:0] == DETAIL_UPDATE_SLOT) slot_logs++;
    if (err_valid && err_ready && err_data[31:24] == R_PROTOCOL && err_data[7:0] == DETAIL_STAGING_FULL)
      staging_logs++;
    if (err_valid && err_ready && err_data[31:24] == R_PROTOCOL && err_data[7:0] == DETAIL_QUEUE_FULL) begin
      overrun_logs++;
      checks++;
      if (err_data[23:8] != current_id) fail($sformatf("overrun logged for batch %h, expected %h", err_data[23:8], current_id));
    end
    if (ev_crc_error) crc_events++;
    if (ev_header_error) header_events++;
    if (ev_update_in) update_events++;
    if (ev_frame_discarded) discard_events++;
    if (ev_retrain) retrain_events++;
  end

  // The ASIC trains while it sees the link down and sends once it is up.
  bit link_down_seen = 0;
  bit trace = $test$plusargs("trace_link");

  always @(rx_up) if (trace) $display("[%0t] rx_up %b", $time, rx_up);
  always @(posedge clk) if (trace && upd_valid && upd_ready && upd_data[33:32] >= 2) $display("[%0t] update entry %h", $time, upd_data);
  always @(posedge clk) if (trace && rec_valid && rec_ready && rec_data[49:48] != 0) $display("[%0t] record %h", $time, rec_data);

  always @(posedge clk) begin
    if (!rx_up && !asic_training && rst_n) begin
      asic_training = 1;
      link_down_seen = 1;
    end
  end

  // The credit word may read the link up only with the numbers of the new
  // session: after a flush E 0, the restart bit and a zero write count, and
  // limits that no longer move once the link is up.
  bit          flush_before_up = 1;
  logic        credit_up_q = 0, rx_up_q = 0;
  logic [31:0] rec_at_up, upd_at_up;
  int          since_up = -1;
  int          lock_wait;

  always @(posedge clk) begin
    credit_up_q <= credit_up;
    rx_up_q     <= rx_up;
    if (link_hold) flush_before_up = 1;
    if (credit_up && !credit_up_q) begin
      if (flush_before_up) begin
        checks++;
        if (update_expected !== 8'd0 || update_restart !== 1'b1 || write_count !== 32'd0 || frame_next !== 16'd0)
          fail($sformatf("credit word up after a flush with E %0d, restart %b, write count %0d and F %0d",
                         update_expected, update_restart, write_count, frame_next));
        rec_at_up = rec_limit;
        upd_at_up = upd_limit;
        since_up  = 0;
      end
      flush_before_up = 0;
    end
    if (since_up >= 0) since_up++;
    if (since_up == 8) begin
      since_up = -1;
      checks++;
      if (rec_limit !== rec_at_up || upd_limit !== upd_at_up)
        fail($sformatf("limits %0d/%0d when the credit word went up after a flush, %0d/%0d eight cycles later",
                       rec_at_up, upd_at_up, rec_limit, upd_limit));
    end
    if (!rx_up && !rx_up_q && credit_up) begin
      checks++;
      fail("credit word link up two cycles after rx_up fell");
    end
  end

  task automatic wait_link_up(input string what);
    int waited;
    waited = 0;
    while (!rx_up && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (!rx_up) fail($sformatf("%s: no lock in 20000 cycles", what));
    repeat (40) @(posedge clk);
    asic_training = 0;
  endtask

  task automatic wait_quiet(input string what);
    int waited;
    waited = 0;
    while ((to_send.size() != 0 || records_due.size() != 0 || updates_due.size() != 0 || resync_due
            || record_fifo != 0 || int'(upd_freed) != update_headers_taken) && waited < 30000) begin
      @(posedge clk);
      waited++;
    end
    repeat (60) @(posedge clk);
    checks++;
    if (upd_staged) fail($sformatf("%s: upd_staged high with every update taken", what));
    checks++;
    if (waited >= 30000)
      fail($sformatf("%s: %0d words unsent, %0d records and %0d update entries missing", what,
                     to_send.size(), records_due.size(), updates_due.size()));
  endtask

  // Limits after a good frame: the far end's totals plus capacity, less what
  // is held (entries not popped and the ABORT credit of an open batch, and
  // updates not freed).
  task automatic check_credit(input string what);
    logic [31:0] rec_want, upd_want;
    rec_want = total_records + 32'd512 - 32'(batch_open) - (32'(records_taken) - rec_popped);
    upd_want = total_updates + 32'd128 - (32'(update_headers_taken) - upd_freed);
    checks++;
    if (rec_limit !== rec_want || upd_limit !== upd_want)
      fail($sformatf("%s: limits %0d/%0d, expected %0d/%0d", what, rec_limit, upd_limit, rec_want, upd_want));
    checks++;
    if (frame_next !== sequence_number || update_expected !== update_number)
      fail($sformatf("%s: F %0d and E %0d, expected %0d and %0d", what, frame_next, update_expected,
                     sequence_number, update_number));
    checks++;
    if (write_count !== upd_freed - freed_at_flush)
      fail($sformatf("%s: write count %0d, expected %0d", what, write_count, upd_freed - freed_at_flush));
  endtask

  logic [31:0] freed_at_flush = 0;
  logic [63:0] no_payload [$];

  // after a retrain both ends count from zero
  task automatic restart_counts();
    total_records = 0;
    total_updates = 0;
    sequence_number = 0;
  endtask

  // Eye search probe. A lane held still by the link model stops showing
  // transitions, and three nibbles in a row without one make it absent, so
  // the search must start again instead of taking the step's verdict. The
  // probe counts the observed nibbles of each step from the window clear of
  // the search and applies that rule to the nibbles of the probed lane. The
  // sequencer's state is read as a number (1 full load, 2 move to the
  // narrow window).
  localparam int PROBE_LANE = 2;
  bit         probe_on = 0;
  int         probe_attempts = 0, probe_offset = 0, quiet_left = 0;
  int         window_cycle = -1, window_nibble = 0, quiet_nibbles = 0, absent_nibble = 0;
  logic [3:0] nibble_before = 0;
  logic       bit_before = 0;
  bit         restart_due = 0, verdict_due = 0, probed = 0;
  bit         absent_hit [int];

  function automatic bit restart_expected(input int nibble);
    return nibble != 0;
  endfunction

  always @(posedge clk) if (rst_n) begin
    logic [3:0] transitions;
    if (restart_due || verdict_due) begin
      checks++;
      if (restart_due != (int'(dut.core.align.state) == 1 || int'(dut.core.align.state) == 2))
        fail($sformatf("eye search: lane %0d absent from observed nibble %0d, search restarted %0d", PROBE_LANE,
                       absent_nibble, !restart_due));
      restart_due = 0;
      verdict_due = 0;
    end

    if (dut.core.align.take && window_cycle >= 0 && !dut.core.align.relink) begin
      checks++;
      if (dut.core.align.verdict != !restart_expected(absent_nibble))
        fail($sformatf("eye search: lane %0d absent from observed nibble %0d, verdict %0d", PROBE_LANE,
                       absent_nibble, dut.core.align.verdict));
      if (absent_nibble != 0) absent_hit[absent_nibble] = 1;
      restart_due = restart_expected(absent_nibble);
      verdict_due = !restart_expected(absent_nibble);
      window_cycle = -1;
    end

    transitions = nibble_before ^ {bit_before, nibble_before[3:1]};
    if (dut.core.align.window_clear) begin
      window_cycle  = 0;
      window_nibble = 0;
      quiet_nibbles = 0;
      absent_nibble = 0;
      probed        = 0;
    end else if (window_cycle >= 0) begin
      window_cycle++;
      if (dut.core.align.observe_q) begin
        window_nibble++;
        quiet_nibbles = transitions == 0 ? quiet_nibbles + 1 : 0;
        if (quiet_nibbles >= 3 && absent_nibble == 0) absent_nibble = window_nibble;
      end
      if (probe_on && !probed && window_cycle == probe_offset) begin
        probed = 1;
        lane_quiet[PROBE_LANE] <= 1;
        quiet_left = 8;
        probe_attempts++;
      end
    end
    if (quiet_left != 0) begin
      quiet_left--;
      if (quiet_left == 0) lane_quiet[PROBE_LANE] <= 0;
    end
    bit_before    = nibble_before[0];
    nibble_before = dut.nibbles[4*PROBE_LANE +: 4];
  end

  // Coincident log entries. Armed, the watcher raises the retrain request in
  // the cycle before a frame's trailer word, so that the link goes down in
  // the cycle in which the frame's CRC fails. The parser's state is read as
  // a number (4 in a frame body).
  bit coincide_armed = 0;

  always @(negedge clk)
    if (coincide_armed && dut.core.parser.o_cycle && dut.core.parser.in_frame && dut.core.parser.f_at_trailer
        && int'(dut.core.parser.state) == 4) begin
      retrain_req    = 1;
      coincide_armed = 0;
    end

  task automatic expect_log(input string what, input logic [31:0] want [$], input bit lost_first);
    checks++;
    if (log_seen.size() != want.size()) begin
      fail($sformatf("%s: %0d log entries %p, expected %0d %p", what, log_seen.size(), log_seen, want.size(), want));
      return;
    end
    foreach (want[i]) begin
      checks++;
      if (log_seen[i] !== want[i] || log_lost_seen[i] !== (lost_first && i == 0))
        fail($sformatf("%s: log entry %0d is %h (lost %b), expected %h (lost %b)", what, i, log_seen[i],
                       log_lost_seen[i], want[i], lost_first && i == 0));
    end
  endtask

  // global time-out
  initial begin
    #10ms;
    fail("global time-out");
    verdict("link_rx", checks);
    $finish;
  end


  initial begin
    // reset, then the first cycle after it
    repeat (20) @(posedge clk);
    checks++;
    if (rx_up !== 1'b0 || rec_valid !== 1'b0 || upd_valid !== 1'b0) fail("outputs active in reset");
    @(posedge clk) rst_n = 1;
    @(posedge clk);
    checks++;
    if (rx_up !== 1'b0 || rec_valid !== 1'b0 || upd_valid !== 1'b0) fail("outputs active in the first cycle after reset");

    // held down until the flush after our own reset is done
    repeat (3000) @(posedge clk);
    checks++;
    if (rx_up) fail("link up while link_hold was set");
    link_hold = 0;
    flush_done = 1;
    resync_due = 1;
    wait_link_up("first training");
    checks++;
    if (update_expected !== 8'd0 || update_restart !== 1'b1)
      fail($sformatf("E %0d and restart %b after the first flush", update_expected, update_restart));
    checks++;
    if (rec_limit !== 512 || upd_limit !== 128) fail($sformatf("first limits %0d/%0d", rec_limit, upd_limit));

    // a good batch with updates before its OPEN
    send_updates(3, GOOD);
    send_open(16'h0100, 10, GOOD);
    send_lookups(37, GOOD);
    send_updates(1, GOOD);
    send_lookups(5, GOOD);
    send_close(42, GOOD);
    send_nop();
    wait_quiet("good batch");
    check_credit("good batch");
    checks++;
    if (update_restart) fail("restart flag still set after an accepted UPDATE frame");

    // an open batch held: its reserved ABORT credit stays out
    send_open(16'h0101, 4, GOOD);
    send_lookups(250, GOOD);
    send_nop();
    wait_quiet("open batch");
    check_credit("open batch");

    // CRC error in an open batch: its records are out already, then ABORT;
    // the batch's later frames are discarded
    send_lookups(12, BAD_CRC);
    send_lookups(3, GOOD);
    send_close(265, GOOD);
    send_nop();
    wait_quiet("CRC error");
    check_credit("CRC error");

    // count mismatch, OPEN while open, bad bag count
    send_open(16'h0102, 8, GOOD);
    send_lookups(3, GOOD);
    send_close(4, GOOD);
    send_open(16'h0103, 8, GOOD);
    send_lookups(2, GOOD);
    send_open(16'h0104, 256, GOOD);
    send_lookups(1, GOOD);
    send_close(1, GOOD);
    send_bad_open(16'h0106, 0);
    send_bad_open(16'h0107, 300);
    send_nop();
    wait_quiet("count and protocol");
    check_credit("count and protocol");

    // a damaged update is never staged out, and a lost frame's credit
    // comes back with the next good total
    send_updates(2, BAD_CRC);
    send_updates(8, GOOD);
    send_lookups(30, BAD_CRC);
    send_nop();
    wait_quiet("damaged update");
    check_credit("lost frames");

    // numbering: frames behind a lost one are dropped for their number and
    // their credit comes back at once
    send_updates(1, BAD_CRC);
    send_updates(2, GOOD, 1);
    send_updates(3, GOOD, 1);
    send_updates(2, GOOD);
    send_nop();
    wait_quiet("out of order");
    check_credit("out of order");

    // updates past the device: first, middle and last of their frames, and
    // a frame of nothing else
    send_updates(3, GOOD, 0, 8'b0000_0001);
    send_updates(5, GOOD, 0, 8'b0001_0100);
    send_updates(2, GOOD, 0, 8'b0000_0011);
    send_updates(1, GOOD);
    send_nop();
    wait_quiet("slots out of range");
    check_credit("slots out of range");

    // an OPEN with a wrong number, with and without a batch open
    send_open_wrong_number(16'h0110, 4);
    send_lookups(3, GOOD);
    send_close(3, GOOD);
    send_open(16'h0111, 4, GOOD);
    send_lookups(2, GOOD);
    send_open_wrong_number(16'h0112, 4);
    send_nop();
    wait_quiet("OPEN number");
    check_credit("OPEN number");

    // UPDATE frames of mixed sizes back to back at the full link rate, with
    // the update FIFO always ready: every one is staged.
    updates_flowing = 1;
    repeat (4) begin
      send_updates(8, GOOD);
      repeat (3) send_updates(1, GOOD);
    end
    foreach (mix_sizes[i]) send_updates(mix_sizes[i], GOOD);
    repeat (3) send_updates(8, GOOD);
    repeat (12) send_updates(1, GOOD);
    send_nop();
    wait_quiet("mixed update frames");
    check_credit("mixed update frames");
    checks++;
    if (staging_logs != 0) fail($sformatf("%0d frames refused for staging in the update mix", staging_logs));
    $display("update mix: at most %0d updates held in staging", most_held);
    checks++;
    if (most_held > 9) fail($sformatf("%0d updates held in staging in the update mix, at most 9 expected", most_held));
    updates_flowing = 0;

    // Beyond the credit, with the update FIFO full: staging takes a frame
    // while it holds 17 updates or fewer, so it takes 18 frames of one, or
    // two of eight behind nine of one, and refuses the next frame.
    updates_held = 1;
    repeat (18) send_updates(1, GOOD);
    send_updates(1, GOOD, 0, 8'd0, 1);
    send_nop();
    while (to_send.size() != 0) @(posedge clk);
    repeat (100) @(posedge clk);
    checks++;
    if (staging_logs != 1) fail($sformatf("%0d frames refused with 18 updates staged, expected 1", staging_logs));
    updates_held = 0;
    wait_quiet("staging full of single updates");
    check_credit("staging full of single updates");
    updates_held = 1;
    repeat (9) send_updates(1, GOOD);
    repeat (2) send_updates(8, GOOD);
    send_updates(1, GOOD, 0, 8'd0, 1);
    send_nop();
    while (to_send.size() != 0) @(posedge clk);
    repeat (100) @(posedge clk);
    updates_held = 0;
    wait_quiet("staging full of mixed frames");
    check_credit("staging full of mixed frames");
    checks++;
    if (staging_logs != staging_logs_due)
      fail($sformatf("%0d frames refused for staging, expected %0d", staging_logs, staging_logs_due));

    // A refused OPEN logs its own entry behind the ABORT of an open batch,
    // whatever its number, and a wrong number alone behind an open batch
    // logs both entries too.
    send_open(16'h0120, 4, GOOD);
    send_lookups(3, GOOD);
    wait_quiet("before the refused OPEN");
    log_seen.delete();
    log_lost_seen.delete();
    log_watch = 1;
    send_bad_open(16'h0121, 0);
    send_nop();
    wait_quiet("refused OPEN behind an open batch");
    expect_log("refused OPEN behind an open batch",
               '{{R_PROTOCOL, 16'h0120, DETAIL_OPEN_WHILE_OPEN}, {R_PROTOCOL, 16'h0121, DETAIL_BAG_COUNT}}, 0);
    log_seen.delete();
    log_lost_seen.delete();
    send_bad_open(16'h0122, 300);
    send_nop();
    wait_quiet("refused OPEN alone");
    expect_log("refused OPEN alone", '{{R_PROTOCOL, 16'h0122, DETAIL_BAG_COUNT}}, 0);
    send_open(16'h0123, 4, GOOD);
    send_lookups(2, GOOD);
    wait_quiet("before the refused OPEN with a wrong number");
    log_seen.delete();
    log_lost_seen.delete();
    send_bad_open(16'h0124, 0, 1);
    send_nop();
    wait_quiet("refused OPEN with a wrong number");
    expect_log("refused OPEN with a wrong number behind an open batch",
               '{{R_PROTOCOL, 16'h0123, DETAIL_OPEN_WHILE_OPEN}, {R_PROTOCOL, 16'h0124, DETAIL_BAG_COUNT}}, 0);
    send_open(16'h0125, 4, GOOD);
    send_lookups(2, GOOD);
    wait_quiet("before the OPEN with a wrong number");
    log_seen.delete();
    log_lost_seen.delete();
    send_open_wrong_number(16'h0126, 4);
    send_nop();
    wait_quiet("OPEN with a wrong number");
    expect_log("OPEN with a wrong number behind an open batch",
               '{{R_PROTOCOL, 16'h0125, DETAIL_OPEN_WHILE_OPEN}, {R_PROTOCOL, 16'h0126, DETAIL_OPEN_NUMBER}}, 0);
    log_watch = 0;
    check_credit("refused OPEN");

    // the write count never moves back
    begin
      logic [31:0] write_before;
      write_before = write_count;
      written_pulled = 1;
      repeat (200) @(posedge clk);
      checks++;
      if (write_count !== write_before)
        fail($sformatf("write count went from %0d to %0d", write_before, write_count));
      written_pulled = 0;
    end

    // a NOP with a nonzero number field has a bad header
    no_payload = {};
    link_down_seen = 0;
    header_errors_due++;
    send_frame(F_NOP, no_payload, 0, 0, GOOD, 8'd5);
    wait_quiet("NOP number");
    begin
      int waited;
      waited = 0;
      while (!link_down_seen && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (!link_down_seen) fail("link not taken down by a NOP with a number");
    end
    restart_counts();
    wait_link_up("retrain after a NOP with a number");
    send_nop();
    wait_quiet("after the NOP retrain");
    check_credit("after the NOP retrain");

    // header error in an open batch: ABORT, link down, retrain from zero
    send_open(16'h0105, 3, GOOD);
    send_lookups(6, GOOD);
    link_down_seen = 0;
    send_lookups(4, BAD_HEADER);
    wait_quiet("header error");
    begin
      int waited;
      waited = 0;
      while (!link_down_seen && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (!link_down_seen) fail("link not taken down by a header error");
    end
    restart_counts();
    wait_link_up("retrain after header error");
    send_nop();
    wait_quiet("after retrain");
    check_credit("after retrain");

    // service flush: held down, then RESYNC first, epochs and counts from zero
    flush_done = 0;
    link_hold = 1;
    repeat (2000) @(posedge clk);
    checks++;
    if (rx_up) fail("link up while link_hold was set for a flush");
    restart_counts();
    epoch = 0;
    markers_seen.delete();
    update_number = 0;
    freed_at_flush = upd_freed;
    link_hold = 0;
    resync_due = 1;

    // The link hold ends before the flush does, which in the full design
    // waits for the transmitter to confirm FLUSH, and the receiver restarts
    // only once flush_done rises. The ASIC trains meanwhile and the lanes
    // lock first, so the link comes up a cycle after the flush ends.
    repeat (2000) @(posedge clk);
    lock_wait = 0;
    while (!dut.core.locked && lock_wait < 20000) begin
      @(posedge clk);
      lock_wait++;
    end
    checks++;
    if (!dut.core.locked) fail("no lock during the flush in 20000 cycles");
    repeat (10) @(posedge clk);
    checks++;
    if (rx_up || update_expected == 8'd0)
      fail($sformatf("link up %b and E %0d before the flush ended", rx_up, update_expected));
    flush_done = 1;
    wait_link_up("after the flush");
    checks++;
    if (update_expected !== 8'd0 || update_restart !== 1'b1 || write_count !== 32'd0)
      fail($sformatf("E %0d, restart %b and write count %0d after a flush", update_expected, update_restart,
                     write_count));
    send_updates(2, GOOD);
    send_open(16'h0200, 2, GOOD);
    send_lookups(9, GOOD);
    send_close(9, GOOD);
    send_nop();
    wait_quiet("batch after the flush");
    check_credit("after the flush");

    // Record queue overrun: with the record FIFO not ready, the OPEN and 14
    // lookups fill all but the last entry of the queue, the 15th lookup is
    // lost, and the ABORT takes the last entry. One entry is logged, the
    // rest of the batch is discarded, and the lost records hold no credit.
    records_held = 1;
    send_open(16'h0300, 6, GOOD);
    send_lookups(40, GOOD);
    records_due = records_due[0:14];
    records_due.push_back({ABORT, 24'd0, R_PROTOCOL, current_id});
    batch_open = 0;
    send_lookups(7, GOOD);
    send_close(47, GOOD);
    send_nop();
    while (to_send.size() != 0) @(posedge clk);
    repeat (200) @(posedge clk);
    begin
      logic [31:0] rec_want;
      rec_want = total_records + 32'd512 - 32'd16 - (32'(records_taken) - rec_popped);
      checks++;
      if (rec_limit !== rec_want)
        fail($sformatf("record limit %0d with the queue full after an overrun, expected %0d", rec_limit, rec_want));
    end
    records_held = 0;
    wait_quiet("record queue overrun");
    check_credit("record queue overrun");

    // A link loss in the cycle of a CRC error in an open batch: both entries
    // are logged, the loss first, and the batch is aborted once.
    send_open(16'h0400, 4, GOOD);
    send_lookups(5, GOOD);
    wait_quiet("before the coincident entries");
    log_seen.delete();
    log_lost_seen.delete();
    log_watch = 1;
    coincide_armed = 1;
    link_down_seen = 0;
    send_lookups(3, BAD_CRC);
    begin
      int waited;
      waited = 0;
      while (!link_down_seen && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (!link_down_seen || coincide_armed) fail("retrain at the trailer of a damaged frame not seen");
    end
    repeat (20) @(posedge clk);
    retrain_req = 0;
    log_watch = 0;
    expect_log("link loss and CRC error in one cycle",
               '{{R_LINK_LOSS, 16'h0400, LOSS_RETRAIN}, {R_CRC, 16'h0400, F_LOOKUPS}}, 0);
    restart_counts();
    wait_link_up("retrain at a damaged trailer");
    send_nop();
    wait_quiet("after the coincident entries");
    check_credit("after the coincident entries");

    // With the error FIFO refusing, each source holds one entry and loses
    // the rest. Entries leave in the order they came, the CRC entry ahead of
    // the later link loss, and the first one out carries the loss.
    log_seen.delete();
    log_lost_seen.delete();
    log_watch = 1;
    @(negedge clk) err_ready = 0;
    begin
      int crc_before, waited;
      crc_before = crc_events;
      repeat (3) send_lookups(2, BAD_CRC);
      send_nop();
      waited = 0;
      while (crc_events != crc_before + 3 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      repeat (20) @(posedge clk);
      link_down_seen = 0;
      retrain_req = 1;
      waited = 0;
      while (!link_down_seen && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
    end
    repeat (20) @(posedge clk);
    retrain_req = 0;
    checks++;
    if (log_seen.size() != 0 || err_valid !== 1'b1)
      fail($sformatf("%0d entries taken with the error FIFO refusing, err_valid %b", log_seen.size(), err_valid));
    @(negedge clk) err_ready = 1;
    repeat (20) @(posedge clk);
    log_watch = 0;
    expect_log("entries held with the error FIFO refusing",
               '{{R_CRC, 16'h0000, F_LOOKUPS}, {R_LINK_LOSS, 16'h0000, LOSS_RETRAIN}}, 1);
    restart_counts();
    wait_link_up("retrain with the error FIFO refusing");
    send_nop();
    wait_quiet("after the refused entries");
    check_credit("after the refused entries");

    // A retrain whose search meets a lane going absent late in its steps.
    // The lane is held still from a later cycle of the window at each step,
    // until its third quiet nibble has been the last observed one and the
    // one before it. Runs of eight bits around each ALIGN word move the last
    // transition, so several steps can end on the same nibble.
    retrain_req = 1;
    probe_on = 1;
    for (int attempt = 0; attempt < 60 && !(absent_hit.exists(31) && absent_hit.exists(32)); attempt++) begin
      int waited;
      probe_offset = 24 + attempt % 6;
      waited = 0;
      while (probe_attempts <= attempt && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
    end
    probe_on = 0;
    $display("eye search probe: lane %0d absent from observed nibbles %p in %0d steps", PROBE_LANE, absent_hit,
             probe_attempts);
    checks++;
    if (!absent_hit.exists(32) || !absent_hit.exists(31))
      fail($sformatf("eye search: lane %0d never went absent on the last two observed nibbles", PROBE_LANE));
    repeat (200) @(posedge clk);
    retrain_req = 0;
    restart_counts();
    wait_link_up("retrain with a lane absent late in a step");
    send_nop();
    wait_quiet("after the eye search probe");
    check_credit("after the eye search probe");
    checks++;
    if (overrun_logs != 1) fail($sformatf("%0d overrun entries logged, expected 1", overrun_logs));

    repeat (100) @(posedge clk);
    checks++;
    if (crc_events != crc_errors_due || header_events != header_errors_due || update_events != updates_in_due)
      fail($sformatf("events: CRC %0d/%0d, header %0d/%0d, updates %0d/%0d", crc_events, crc_errors_due,
                     header_events, header_errors_due, update_events, updates_in_due));
    checks++;
    if (discard_events < discarded_due)
      fail($sformatf("%0d discarded frames counted, at least %0d expected", discard_events, discarded_due));
    checks++;
    if (out_of_order_events != out_of_order_due || open_number_logs != open_number_logs_due)
      fail($sformatf("%0d frames out of order and %0d OPEN number logs, expected %0d and %0d",
                     out_of_order_events, open_number_logs, out_of_order_due, open_number_logs_due));
    checks++;
    if (slot_logs != slot_logs_due)
      fail($sformatf("%0d update slot entries logged, expected %0d", slot_logs, slot_logs_due));
    $display("%0d records, %0d update entries, %0d retrains", records_taken, updates_taken, retrain_events);
    verdict("link_rx", checks);
    $finish;
  end

endmodule

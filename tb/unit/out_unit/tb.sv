// Output unit: readout, bf16 rounding, mean mode, framing, CRC, credit, training and transmit reset
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  int checks = 0;
  logic [31:0] rng = 32'h5EED0711;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  localparam logic [7:0] BAG = 8'h11, BATCH_END = 8'h12, BATCH_DROP = 8'h13, CREDIT = 8'h14, FLUSH = 8'h15, LINK_UP = 8'h16;
  localparam logic [1:0] READOUT = 2'd0, DROP_REPORT = 2'd1, FLUSH_REPORT = 2'd2;
  localparam int READ_LATENCY = 2;

  // 90 MHz core, 300 MHz transmit edge clock and its half
  logic clk_core = 0, clk_tx_edge = 0, clk_tx = 0;
  logic rst_core_n = 0, rst_tx_n = 0;
  always #5.5555 clk_core = ~clk_core;
  always #1.6667 clk_tx_edge = ~clk_tx_edge;
  always @(posedge clk_tx_edge) clk_tx = ~clk_tx;

  logic        out_cmd_valid, out_cmd_ready, out_cmd_acc_buf, out_cmd_discard, out_cmd_mean;
  logic [1:0]  out_cmd_kind, out_cmd_copy;
  logic [15:0] out_cmd_batch;
  logic [8:0]  out_cmd_bags;
  logic [7:0]  out_cmd_reason;
  logic        out_done;
  logic [1:0]  out_done_copy, bs_rd_copy;
  logic [7:0]  bs_rd_bag;
  logic        bs_flag = 0;
  logic [12:0] bs_count = 0;
  logic        rd_valid, rd_ready = 0, rd_buf, rd_urgent;
  logic [7:0]  rd_bag;
  logic        rd_data_valid = 0, rd_touched = 0;
  logic [64*36-1:0] rd_sum = '0;
  logic [31:0] rec_limit = 512, upd_limit = 128, write_count = 0;
  logic [15:0] frame_next = 0;
  logic [7:0]  update_expected = 0;
  logic        update_restart = 0;
  logic        rx_up = 1, rx_up_watch, tx_up, flush_open;

  assign rx_up_watch = rx_up;
  logic [16:0] last_open = 0;
  logic [11:0] tx_data_pad;
  logic        tx_clk_pad;
  logic        ev_batch_done, err_valid;
  logic [31:0] err_data;

  out_unit #(.READ_LATENCY(READ_LATENCY)) dut (.*);

  // bf16 of an exact integer, round to nearest even
  function automatic logic [15:0] bf16_of(input logic signed [35:0] value);
    logic [36:0] magnitude;
    logic [36:0] kept, rest, half;
    int msb, shift;
    if (value == 0) return 16'h0000;
    magnitude = value < 0 ? 37'(-value) : 37'(value);
    msb = 0;
    for (int i = 0; i < 37; i++) if (magnitude[i]) msb = i;
    if (msb <= 7) kept = magnitude << (7 - msb);
    else begin
      shift = msb - 7;
      kept = magnitude >> shift;
      rest = magnitude & ((37'd1 << shift) - 1);
      half = 37'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) kept++;
      if (kept == 37'd256) begin
        kept = 37'd128;
        msb++;
      end
    end
    return {value < 0, 8'(127 + msb), kept[6:0]};
  endfunction

  // bf16 of the exact quotient |sum| / count, rounded once to nearest even.
  // The scaled quotient has at least nine bits, so it holds the kept bits
  // and the guard, and the sticky is every bit below them and the remainder.
  function automatic logic [15:0] bf16_mean(input logic signed [35:0] value, input int count);
    logic [63:0] magnitude, scaled, rest, kept;
    int msb;
    bit guard, sticky;
    if (value == 0 || count == 0) return 16'h0000;
    magnitude = value < 0 ? 64'(-value) : 64'(value);
    scaled = (magnitude << 20) / 64'(count);
    rest = (magnitude << 20) % 64'(count);
    msb = 0;
    for (int i = 0; i < 64; i++) if (scaled[i]) msb = i;
    kept = scaled >> (msb - 7);
    guard = scaled[msb - 8];
    sticky = rest != 0 || (scaled & ((64'd1 << (msb - 8)) - 1)) != 0;
    if (guard && (sticky || kept[0])) kept++;
    if (kept == 64'd256) begin
      kept = 64'd128;
      msb++;
    end
    return {value < 0, 8'(127 + msb - 20), kept[6:0]};
  endfunction

  // CRC-32 as zlib
  function automatic logic [31:0] crc32(input logic [7:0] bytes [$], input int length);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      c ^= {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    end
    return ~c;
  endfunction

  // accumulator and bag-state responders
  logic [64*36-1:0] sums [2][256];
  bit               touched [2][256];
  bit               flags [4][256];
  int               counts [4][256];
  bit               read_seen [2][256];
  int               reads_this_command = 0;
  int               ready_percent = 80;

  logic             pipe_valid [READ_LATENCY];
  logic             pipe_buf [READ_LATENCY];
  logic [7:0]       pipe_bag [READ_LATENCY];

  always @(posedge clk_core) begin
    bs_flag  <= flags[bs_rd_copy][bs_rd_bag];
    bs_count <= 13'(counts[bs_rd_copy][bs_rd_bag]);

    rd_data_valid <= pipe_valid[READ_LATENCY-1];
    rd_touched    <= pipe_valid[READ_LATENCY-1] && touched[pipe_buf[READ_LATENCY-1]][pipe_bag[READ_LATENCY-1]];
    rd_sum        <= pipe_valid[READ_LATENCY-1] && touched[pipe_buf[READ_LATENCY-1]][pipe_bag[READ_LATENCY-1]]
                     ? sums[pipe_buf[READ_LATENCY-1]][pipe_bag[READ_LATENCY-1]] : '0;
    if (pipe_valid[READ_LATENCY-1]) touched[pipe_buf[READ_LATENCY-1]][pipe_bag[READ_LATENCY-1]] = 0;
    for (int i = READ_LATENCY - 1; i > 0; i--) begin
      pipe_valid[i] <= pipe_valid[i-1];
      pipe_buf[i]   <= pipe_buf[i-1];
      pipe_bag[i]   <= pipe_bag[i-1];
    end
    pipe_valid[0] <= rd_valid && rd_ready && rst_core_n;
    pipe_buf[0]   <= rd_buf;
    pipe_bag[0]   <= rd_bag;

    if (rd_valid && rd_ready && rst_core_n) begin
      if (read_seen[rd_buf][rd_bag]) fail($sformatf("bag %0d of buffer %0d read twice", rd_bag, rd_buf));
      read_seen[rd_buf][rd_bag] = 1;
      reads_this_command++;
    end
  end

  // The port is free when the walk leaves a cycle, at random, and always
  // four cycles after rd_urgent. A read may wait as long as the vector FIFO
  // keeps the link busy, and raises at most one rd_urgent.
  longint core_cycle = 0;
  longint free_at [$];
  longint raised_at = -1;
  int     urgent_this_read = 0, urgent_total = 0, longest_wait = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    while (free_at.size() != 0 && free_at[0] < core_cycle) void'(free_at.pop_front());
    if (rd_urgent) begin
      free_at.push_back(core_cycle + 4);
      urgent_this_read++;
      urgent_total++;
    end
    if (rd_valid && raised_at < 0) raised_at = core_cycle;
    if (rd_valid && rd_ready && rst_core_n) begin
      checks++;
      if (int'(core_cycle - raised_at) > longest_wait) longest_wait = int'(core_cycle - raised_at);
      if (urgent_this_read > 1) fail($sformatf("%0d rd_urgent pulses for one read", urgent_this_read));
      raised_at = -1;
      urgent_this_read = 0;
    end
    if (!rd_valid) begin
      if (urgent_this_read != 0) fail("rd_urgent with no read waiting");
      raised_at = -1;
      urgent_this_read = 0;
    end
  end

  always @(negedge clk_core)
    rd_ready = (free_at.size() != 0 && free_at[0] == core_cycle + 1) || int'(rand32() % 100) < ready_percent;

  // commands
  typedef struct {
    logic [1:0] kind; logic [15:0] batch; logic acc_buf; logic [1:0] copy;
    logic [8:0] bags; logic [7:0] reason; logic discard; logic mean;
  } command_t;
  command_t commands [$];
  command_t running [$];

  always_comb begin
    out_cmd_valid   = commands.size() != 0;
    out_cmd_kind    = out_cmd_valid ? commands[0].kind : '0;
    out_cmd_batch   = out_cmd_valid ? commands[0].batch : '0;
    out_cmd_acc_buf = out_cmd_valid ? commands[0].acc_buf : '0;
    out_cmd_copy    = out_cmd_valid ? commands[0].copy : '0;
    out_cmd_bags    = out_cmd_valid ? commands[0].bags : '0;
    out_cmd_reason  = out_cmd_valid ? commands[0].reason : '0;
    out_cmd_discard = out_cmd_valid ? commands[0].discard : '0;
    out_cmd_mean    = out_cmd_valid ? commands[0].mean : '0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n && out_cmd_ready) fail("out_cmd_ready in core reset");
    if (out_cmd_valid && out_cmd_ready && rst_core_n) begin
      command_t taken;
      taken = commands.pop_front();
      running.push_back(taken);
      if (running.size() == 1) start_reads();
    end
    if (out_done) finish_command();
  end

  function automatic void start_reads();
    for (int b = 0; b < 2; b++) for (int g = 0; g < 256; g++) read_seen[b][g] = 0;
    reads_this_command = 0;
  endfunction

  int dones = 0;

  function automatic void finish_command();
    command_t done;
    int expected_reads;
    checks++;
    if (running.size() == 0) begin
      fail("out_done with no command running");
      return;
    end
    done = running.pop_front();
    dones++;
    if (out_done_copy !== done.copy) fail($sformatf("out_done copy %0d, expected %0d", out_done_copy, done.copy));
    expected_reads = done.discard ? 256 : (done.kind == READOUT ? int'(done.bags) : 0);
    if (reads_this_command != expected_reads)
      fail($sformatf("batch %h: %0d bags read, expected %0d", done.batch, reads_this_command, expected_reads));
    for (int g = 0; g < expected_reads; g++) if (touched[done.acc_buf][g])
      fail($sformatf("batch %h: bag %0d left touched after its readout", done.batch, g));
    if (running.size() != 0) start_reads();
  endfunction

  // expected frames of the batch stream, in order
  typedef struct {
    logic [7:0] kind; logic [15:0] batch; logic [7:0] bag; logic [7:0] status; logic [7:0] reason;
    logic [31:0] extra; logic [1023:0] values;
  } frame_t;
  frame_t expected [$];
  int     batch_ends_seen = 0;
  logic [15:0] last_end_batch = 0;
  bit     last_end_valid = 0;

  // status bit 2, the batch's pooling mode, on every frame of a batch
  function automatic logic [7:0] mode_status(input command_t command);
    return {5'd0, command.mean, 2'd0};
  endfunction

  task automatic send_command(input command_t command);
    frame_t f;
    commands.push_back(command);
    f.batch = command.batch;
    f.bag = 0;
    f.status = mode_status(command);
    f.reason = 0;
    f.extra = 0;
    f.values = '0;
    case (command.kind)
      READOUT: if (!command.discard) begin
        for (int g = 0; g < int'(command.bags); g++) begin
          f.kind = BAG;
          f.bag = 8'(g);
          f.status = mode_status(command) | {7'd0, flags[command.copy][g]};
          for (int j = 0; j < 64; j++)
            f.values[16*j +: 16] = flags[command.copy][g] || !touched[command.acc_buf][g] ? 16'h0000
                                   : command.mean ? bf16_mean(sums[command.acc_buf][g][36*j +: 36], counts[command.copy][g])
                                   : bf16_of(sums[command.acc_buf][g][36*j +: 36]);
          expected.push_back(f);
        end
        f.kind = BATCH_END;
        f.bag = 0;
        f.status = mode_status(command);
        f.values = '0;
        f.extra = 32'(command.bags);
        expected.push_back(f);
      end else begin
        f.kind = BATCH_DROP;
        f.reason = command.reason;
        expected.push_back(f);
      end
      DROP_REPORT: begin
        f.kind = BATCH_DROP;
        f.reason = command.reason;
        expected.push_back(f);
      end
      default: begin
        f.kind = FLUSH;
        f.status = 0;
        f.reason = command.reason;
        f.extra = 32'hFFFFFFFF;
        expected.push_back(f);
      end
    endcase
  endtask

  // deserializer: one bit per edge of the forwarded clock, sampled half a bit later
  logic [7:0]  lane_byte [12];
  logic [23:0] history [12];
  int          bit_count = 0;
  bit          aligned = 0, in_frame = 0;
  logic [7:0]  frame_bytes [$];
  int          frame_words_left = 0;
  int          training_words = 0, words_since_credit = 0, max_credit_gap = 0;
  int          link_ups = 0, credits = 0, frames_total = 0, bag_frames = 0;
  bit          expect_training = 1, link_up_due = 1, credit_gap_armed = 0;
  logic [31:0] credit_rec = 0, credit_upd = 0, credit_accepted = 0;
  logic [24:0] credit_numbers = 0;
  bit          retrained_due = 0;
  int          flush_frames = 0, flush_confirms = 0;
  logic        flush_open_before = 0;

  // flush_open falls only once a FLUSH frame has been seen whole at the pads
  always @(posedge clk_core) begin
    if (rst_core_n && flush_open_before && !flush_open) begin
      flush_confirms++;
      checks++;
      if (flush_confirms > flush_frames)
        fail($sformatf("flush_open fell %0d times with %0d FLUSH frames sent", flush_confirms, flush_frames));
    end
    flush_open_before <= flush_open;
  end
  bit          credit_status = 0;

  // a BAG frame cut by a core reset ends with the inverse of its CRC
  bit          cut_armed = 0;
  int          cut_frames = 0;

  always @(tx_clk_pad) begin
    #0.8;
    take_bits(tx_data_pad);
  end

  function automatic void take_bits(input logic [11:0] bits);
    logic [95:0] word;
    bit training_edge;
    training_edge = 1;
    for (int k = 0; k < 12; k++) begin
      lane_byte[k] = {lane_byte[k][6:0], bits[k]};
      history[k] = {history[k][22:0], bits[k]};
      if (history[k] != 24'h0F0FF0) training_edge = 0;
    end
    bit_count++;
    // TRAIN then ALIGN on every lane marks a word boundary
    if (!in_frame && training_edge && (!aligned || bit_count != 8)) begin
      aligned = 1;
      bit_count = 0;
      training_words++;
      return;
    end
    if (aligned && bit_count == 8) begin
      bit_count = 0;
      for (int k = 0; k < 12; k++) word[8*k +: 8] = lane_byte[k];
      take_word(word);
    end
  endfunction

  bit trace = $test$plusargs("trace_words");

  // Idle words between the first and the last BAG frame of a watched batch.
  // The framer needs three cycles more for a CREDIT frame than the link
  // does, so each CREDIT frame between them may leave one.
  bit          watch_idle = 0, watch_started = 0;
  int          watch_idle_words = 0, watch_credits = 0, idle_pending = 0;

  function automatic void take_word(input logic [95:0] word);
    if (trace) $display("[%0t] word %h in_frame %0d left %0d", $time, word, in_frame, frame_words_left);
    if (tx_up) words_since_credit++;
    if (!in_frame && word == '0 && watch_started) idle_pending++;
    if (!in_frame) begin
      if (word == {12{8'h0F}} || word == {12{8'hF0}}) begin
        if (!expect_training) fail("training word while the link was up");
        training_words++;
        return;
      end
      if (word == '0) return;
      if (word[7:0] != 8'hA5) begin
        fail($sformatf("word %h between frames", word));
        return;
      end
      if (expect_training) begin
        checks++;
        if (training_words < 1024 - 16)
          fail($sformatf("first frame after %0d training words, at least 1024 expected", training_words));
        expect_training = 0;
      end
      frame_bytes.delete();
      in_frame = 1;
      frame_words_left = word[15:8] == BAG ? 12 : 2;
    end
    for (int b = 0; b < 12; b++) frame_bytes.push_back(word[8*b +: 8]);
    frame_words_left--;
    if (frame_words_left == 0) begin
      in_frame = 0;
      finish_frame();
    end
  endfunction

  function automatic logic [31:0] field32(input int at);
    return {frame_bytes[at+3], frame_bytes[at+2], frame_bytes[at+1], frame_bytes[at]};
  endfunction

  function automatic void finish_frame();
    logic [7:0] kind;
    int length;
    logic [31:0] crc;
    frame_t got;
    kind = frame_bytes[1];
    length = kind == BAG ? 140 : (kind == CREDIT ? 20 : 12);
    frames_total++;
    checks++;
    if (kind < BAG || kind > LINK_UP) begin
      fail($sformatf("frame of unknown type %h", kind));
      return;
    end
    crc = crc32(frame_bytes, length);
    if (cut_armed && kind == BAG && field32(length) === ~crc) begin
      cut_frames++;
      return;
    end
    if (field32(length) !== crc) fail($sformatf("frame type %h: CRC %h, expected %h", kind, field32(length), crc));
    for (int i = length + 4; i < frame_bytes.size(); i++)
      if (frame_bytes[i] != 0) fail($sformatf("frame type %h: pad byte %0d is %h", kind, i, frame_bytes[i]));
    if (frame_bytes[7] != 0) fail($sformatf("frame type %h: header byte 7 is %h", kind, frame_bytes[7]));

    case (kind)
      LINK_UP: begin
        link_ups++;
        if (!link_up_due) fail("LINK_UP frame not after training or a link rise");
        link_up_due = 0;
        if (field32(2) !== 0 || frame_bytes[5] != 0 || frame_bytes[6] != 0)
          fail("LINK_UP frame with non-zero fields");
        if (field32(8) !== {14'd0, retrained_due, last_open})
          fail($sformatf("LINK_UP last open field %h, expected %h", field32(8), {14'd0, retrained_due, last_open}));
        retrained_due = 0;
      end
      CREDIT: begin
        credits++;
        if (watch_started) watch_credits++;
        credit_rec = field32(8);
        credit_upd = field32(12);
        credit_accepted = field32(16);
        credit_status = frame_bytes[5][0];
        credit_numbers = {frame_bytes[5][1], frame_bytes[4], frame_bytes[3], frame_bytes[2]};
        if (credit_gap_armed && words_since_credit > max_credit_gap) max_credit_gap = words_since_credit;
        words_since_credit = 0;
        credit_gap_armed = tx_up;
        if (link_up_due) fail("CREDIT frame ahead of LINK_UP");
        if (frame_bytes[5][7:2] !== 6'd0 || frame_bytes[5][0] !== rx_up)
          fail($sformatf("CREDIT status %h with rx_up %b, bit 0 must be the receive link state", frame_bytes[5], rx_up));
      end
      default: begin
        got.kind = kind;
        got.batch = {frame_bytes[3], frame_bytes[2]};
        got.bag = frame_bytes[4];
        got.status = frame_bytes[5];
        got.reason = frame_bytes[6];
        got.extra = field32(8);
        for (int j = 0; j < 64 && kind == BAG; j++) got.values[16*j +: 16] = {frame_bytes[13 + 2*j], frame_bytes[12 + 2*j]};
        if (kind == BAG) begin
          bag_frames++;
          if (watch_idle) begin
            watch_idle_words += idle_pending;
            watch_started = 1;
          end
        end
        idle_pending = 0;
        compare_frame(got);
      end
    endcase
  endfunction

  function automatic void compare_frame(input frame_t got);
    frame_t want;
    checks++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected frame type %h batch %h bag %0d", got.kind, got.batch, got.bag));
      return;
    end
    want = expected.pop_front();
    if (got.kind == FLUSH) flush_frames++;
    if (want.kind == FLUSH) want.extra = last_end_valid ? {16'd0, last_end_batch} : 32'h0001_0000;
    if (got.kind != want.kind || got.batch != want.batch || got.bag != want.bag || got.status != want.status
        || got.reason != want.reason || (got.kind != FLUSH && got.extra != want.extra))
      fail($sformatf("frame type %h batch %h bag %0d status %h reason %0d extra %h, expected type %h batch %h bag %0d status %h reason %0d extra %h",
                     got.kind, got.batch, got.bag, got.status, got.reason, got.extra,
                     want.kind, want.batch, want.bag, want.status, want.reason, want.extra));
    else if (got.kind == FLUSH && got.extra != want.extra)
      fail($sformatf("FLUSH last batch field %h, expected %h", got.extra, want.extra));
    else if (got.kind == BAG)
      for (int j = 0; j < 64; j++) if (got.values[16*j +: 16] !== want.values[16*j +: 16]) begin
        fail($sformatf("batch %h bag %0d element %0d: %h, expected %h", got.batch, got.bag, j,
                       got.values[16*j +: 16], want.values[16*j +: 16]));
        break;
      end
    if (got.kind == BATCH_END) begin
      batch_ends_seen++;
      last_end_batch = got.batch;
      last_end_valid = 1;
    end
  endfunction

  int batch_done_events = 0;
  always @(posedge clk_core) if (ev_batch_done) batch_done_events++;

  // waits
  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_frames(input string what, input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || commands.size() != 0 || running.size() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    checks++;
    if (waited >= limit)
      fail($sformatf("%s: %0d frames and %0d commands outstanding", what, expected.size(), commands.size() + running.size()));
  endtask

  task automatic wait_credit(input string what);
    int waited;
    waited = 0;
    while ((credit_rec != rec_limit || credit_upd != upd_limit || credit_accepted != write_count
            || credit_numbers != {update_restart, update_expected, frame_next}) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    checks++;
    if (waited >= 4000)
      fail($sformatf("%s: CREDIT %0d/%0d/%0d, limits %0d/%0d, accepted %0d", what, credit_rec, credit_upd, credit_accepted,
                     rec_limit, upd_limit, write_count));
  endtask

  function automatic logic signed [35:0] random_sum();
    case (rand32() % 8)
      0: return 36'sd0;
      1: return 36'(signed'(rand32()));
      2: return 36'(signed'(rand32() >> (rand32() % 31)));
      3: return -36'(rand32() >> (rand32() % 31));
      default: return 36'({rand32(), rand32()} % (64'd1 << 35)) - (rand32() % 2 == 0 ? 36'sd0 : 36'(64'd1 << 34));
    endcase
  endfunction

  task automatic fill_bags(input int buffer, input int copy, input int bags, input int flag_percent);
    for (int g = 0; g < 256; g++) begin
      touched[buffer][g] = g < bags && int'(rand32() % 100) < 90;
      flags[copy][g] = int'(rand32() % 100) < flag_percent;
      for (int j = 0; j < 64; j++) sums[buffer][g][36*j +: 36] = random_sum();
    end
  endtask

  function automatic command_t readout(input logic [15:0] batch, input int buffer, input int copy, input int bags);
    return '{READOUT, batch, 1'(buffer), 2'(copy), 9'(bags), 8'd0, 1'b0, 1'b0};
  endfunction

  function automatic command_t mean_readout(input logic [15:0] batch, input int buffer, input int copy, input int bags);
    return '{READOUT, batch, 1'(buffer), 2'(copy), 9'(bags), 8'd0, 1'b0, 1'b1};
  endfunction

  // Lookup counts of a copy: the ends, small odd counts, powers of two and
  // random ones, with an empty bag now and then.
  task automatic fill_counts(input int copy);
    for (int g = 0; g < 256; g++) begin
      case (rand32() % 10)
        0: counts[copy][g] = 0;
        1: counts[copy][g] = 1;
        2: counts[copy][g] = 4096;
        3: counts[copy][g] = 4095;
        4: counts[copy][g] = 1 << (rand32() % 13);
        5: counts[copy][g] = 2 * int'(rand32() % 8) + 1;
        default: counts[copy][g] = 1 + int'(rand32() % 4096);
      endcase
    end
  endtask

  // A bag of mean ties with an even mantissa, each also with one bit set
  // below its dividend, which alone must round it up. A tie is the quotient
  // times the aligned count, with its leading one at bit l. Leads 23 to 26
  // give every final shift a bit at each dropped place, and the higher
  // leads the top dropped bit, the one that passes through the field. The
  // second quotient takes the other sign.
  task automatic fill_dropped_bits(input int bag, input int count, input int quotients [2], input bit negative);
    int leads [7] = '{23, 24, 25, 26, 28, 32, 34};
    longint divisor, tie;
    logic signed [35:0] tie_sum, sum;
    int lane;
    divisor = longint'(count);
    while (divisor < 2048) divisor <<= 1;
    counts[0][bag] = count;
    touched[0][bag] = 1;
    flags[0][bag] = 0;
    lane = 0;
    for (int q = 0; q < 2; q++) foreach (leads[i]) begin
      tie = (longint'(quotients[q]) * divisor) << (leads[i] - 20);
      tie_sum = negative ^ (q == 1) ? -36'(tie) : 36'(tie);
      checks++;
      if (tie >> leads[i] != 1 || tie > 64'd34_091_827_200)
        fail($sformatf("tie %0d x %0d does not lead at bit %0d", quotients[q], divisor, leads[i]));
      sums[0][bag][36*lane +: 36] = tie_sum;
      lane++;
      for (int b = leads[i] - 21; b >= (leads[i] <= 26 ? 0 : leads[i] - 21); b--) begin
        sum = tie_sum < 0 ? tie_sum - (36'sd1 << b) : tie_sum + (36'sd1 << b);
        sums[0][bag][36*lane +: 36] = sum;
        lane++;
        checks++;
        if (bf16_mean(sum, count) === bf16_mean(tie_sum, count))
          fail($sformatf("sum %0d over %0d: dropped bit %0d does not change the mean", sum, count, b));
      end
    end
  endtask

  // global time-out
  initial begin
    #20ms;
    fail("global time-out");
    verdict("out_unit", checks);
    $finish;
  end

  logic [7:0] known [$];
  int seen_before;

  initial begin
    print_limit = 200;

    // self-test of the CRC against the standard check value
    known = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    checks++;
    if (crc32(known, 9) !== 32'hCBF43926) fail("testbench CRC-32 is wrong");
    checks++;
    if (bf16_of(36'sd385) !== 16'h43C0 || bf16_of(36'sd387) !== 16'h43C2 || bf16_of(36'sd511) !== 16'h4400
        || bf16_of(-36'sd1) !== 16'hBF80)
      fail("testbench bf16 rounding is wrong");

    for (int k = 0; k < 12; k++) begin
      lane_byte[k] = 0;
      history[k] = 0;
    end
    for (int i = 0; i < READ_LATENCY; i++) pipe_valid[i] = 0;
    for (int b = 0; b < 2; b++) for (int g = 0; g < 256; g++) touched[b][g] = 0;
    for (int c = 0; c < 4; c++) for (int g = 0; g < 256; g++) flags[c][g] = 0;

    // A flush report waits at the port through the reset and is taken from
    // the first cycle after it, with no BATCH_END sent yet.
    send_command('{FLUSH_REPORT, 16'h0000, 1'b0, 2'd0, 9'd0, 8'd8, 1'b0, 1'b0});
    core_cycles(20);
    @(posedge clk_core) begin
      rst_core_n = 1;
      rst_tx_n = 1;
    end
    wait_frames("flush report after reset", 20000);
    wait_credit("first credit");
    checks++;
    if (link_ups != 1 || !tx_up) fail($sformatf("%0d LINK_UP frames after the first training, tx_up %b", link_ups, tx_up));

    // Rounding corners: ties both ways, carries into the exponent, the
    // largest magnitude, negatives, zero, flagged and untouched bags.
    fill_bags(0, 0, 24, 0);
    for (int j = 0; j < 64; j++) begin
      logic signed [35:0] v;
      case (j % 16)
        0: v = 36'sd385;
        1: v = 36'sd387;
        2: v = 36'sd511;
        3: v = -36'sd511;
        4: v = 36'sh7_FFFF_FFFF;
        5: v = -36'sh7_FFFF_FFFF;
        6: v = 36'sh0_0FF8_0000;
        7: v = 36'sh0_0FF8_0001;
        8: v = 36'sh0_0FE8_0000;
        9: v = 36'sd0;
        10: v = -36'sd1;
        11: v = 36'sd255;
        12: v = 36'sd256;
        13: v = 36'sd257;
        14: v = -36'sh8_0000_0000 + 36'sd1;
        default: v = 36'sd1 << (j % 35);
      endcase
      sums[0][0][36*j +: 36] = v;
      sums[0][1][36*j +: 36] = -v;
    end
    touched[0][0] = 1;
    touched[0][1] = 1;
    touched[0][2] = 0;
    flags[0][3] = 1;
    touched[0][3] = 1;
    send_command(readout(16'hB001, 0, 0, 24));
    fill_bags(1, 1, 256, 5);
    send_command(readout(16'hB002, 1, 1, 256));
    wait_frames("first two batches", 200000);
    $display("first two batches: %0d rd_urgent for %0d reads, longest read wait %0d", urgent_total, 24 + 256, longest_wait);

    // dropped after close: all 256 bags read in discard mode, only BATCH_DROP
    fill_bags(0, 2, 256, 0);
    for (int g = 0; g < 256; g++) touched[0][g] = 1;
    send_command('{DROP_REPORT, 16'hB003, 1'b0, 2'd2, 9'd256, 8'd9, 1'b1, 1'b0});
    send_command('{DROP_REPORT, 16'hB004, 1'b1, 2'd3, 9'd10, 8'd1, 1'b0, 1'b0});
    send_command('{FLUSH_REPORT, 16'hB005, 1'b0, 2'd0, 9'd0, 8'd7, 1'b0, 1'b0});
    fill_bags(1, 0, 7, 20);
    send_command(readout(16'hB006, 1, 0, 7));
    wait_frames("drops and flush", 100000);

    // The walk busy in every cycle, so only rd_urgent frees the port. The
    // link still sends BAG frames back to back, 24 transmit cycles (14.4
    // core cycles) each, with a CREDIT frame every 240 words, and a discard
    // readout takes at most six cycles a bag.
    ready_percent = 0;
    begin
      longint started;
      int dones_before, urgent_before;
      fill_bags(1, 3, 256, 2);
      dones_before = dones;
      urgent_before = urgent_total;
      started = core_cycle;
      watch_idle = 1;
      watch_idle_words = 0;
      watch_credits = 0;
      watch_started = 0;
      send_command(readout(16'hB00A, 1, 3, 256));
      wait_frames("readout with the walk always busy", 200000);
      watch_idle = 0;
      watch_started = 0;
      checks++;
      if (dones != dones_before + 1 || core_cycle - started > 256 * 144 * 102 / 1000 + 80)
        fail($sformatf("256 bags with the walk always busy took %0d cycles", core_cycle - started));
      checks++;
      if (watch_idle_words > watch_credits)
        fail($sformatf("%0d idle words on the link between BAG frames of one readout, %0d CREDIT frames",
                       watch_idle_words, watch_credits));
      $display("256 bags with the walk always busy: %0d cycles to the last frame, %0d rd_urgent, %0d idle words, %0d CREDIT frames",
               core_cycle - started, urgent_total - urgent_before, watch_idle_words, watch_credits);
      fill_bags(0, 3, 256, 0);
      dones_before = dones;
      started = core_cycle;
      send_command('{READOUT, 16'hB00B, 1'b0, 2'd3, 9'd256, 8'd9, 1'b1, 1'b0});
      while (dones == dones_before && core_cycle - started < 100000) @(posedge clk_core);
      checks++;
      if (core_cycle - started > 6 * 256 + 40)
        fail($sformatf("discard readout with the walk always busy took %0d cycles", core_cycle - started));
      wait_frames("discard readout with the walk always busy", 10000);
    end
    ready_percent = 80;

    // credit limits
    rec_limit = rec_limit + 37;
    wait_credit("record limit change");
    upd_limit = upd_limit + 5;
    wait_credit("update limit change");
    rec_limit = rec_limit + 3;
    upd_limit = upd_limit + 1;
    wait_credit("both limits");
    write_count = write_count + 32'h8000_0013;
    wait_credit("write count");
    update_expected = 8'h7F;
    wait_credit("expected update number");
    update_restart = 1;
    wait_credit("restart bit set");
    frame_next = 16'hBEEF;
    update_restart = 0;
    wait_credit("restart bit clear and frame number");
    core_cycles(3000);
    checks++;
    if (max_credit_gap > 256 + 12) fail($sformatf("%0d words between CREDIT frames", max_credit_gap));

    // receive link down: the ASIC learns it from the CREDIT status bit
    seen_before = credits;
    rx_up = 0;
    retrained_due = 1;
    core_cycles(4000);
    checks++;
    if (credits == seen_before || credit_status !== 1'b0)
      fail($sformatf("no CREDIT frame with status bit 0 low while the receive link was down (%0d sent)", credits - seen_before));
    checks++;
    if (max_credit_gap > 256 + 12 || words_since_credit > 256 + 12)
      fail($sformatf("%0d words between CREDIT frames with the receive link down, %0d since the last",
                     max_credit_gap, words_since_credit));
    last_open = {1'b1, 16'hB006};
    link_up_due = 1;
    rx_up = 1;
    core_cycles(2000);
    checks++;
    if (link_up_due) fail("no LINK_UP after the receive link came up");

    // transmit reset in the middle of a batch
    fill_bags(0, 1, 256, 3);
    send_command(readout(16'hB007, 0, 1, 256));
    begin
      int waited;
      waited = 0;
      while (bag_frames < 24 + 256 + 256 + 7 + 30 && waited < 100000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    @(posedge clk_tx) rst_tx_n = 0;
    last_open = {1'b1, 16'hB007};
    expect_training = 1;
    training_words = 0;
    aligned = 0;
    in_frame = 0;
    link_up_due = 1;
    credit_gap_armed = 0;
    begin
      frame_t f;
      while (expected.size() != 0 && expected[0].batch == 16'hB007) void'(expected.pop_front());
      f.kind = BATCH_DROP;
      f.batch = 16'hB007;
      f.bag = 0;
      f.status = 0;
      f.reason = 8'd10;
      f.extra = 0;
      f.values = '0;
      expected.push_front(f);
    end
    repeat (50) @(posedge clk_tx);
    rst_tx_n = 1;
    wait_frames("transmit reset", 200000);
    checks++;
    if (link_ups != 3) fail($sformatf("%0d LINK_UP frames, 3 expected", link_ups));

    // traffic after the reset
    fill_bags(1, 2, 12, 10);
    send_command(readout(16'hB008, 1, 2, 12));
    wait_frames("batch after the transmit reset", 100000);

    // Mean mode: ties and one sticky unit away from them, ties with one
    // dropped bit, the largest magnitudes, counts of 0, 1, 3, 2731, 4095
    // and 4096, flagged bags, bags of different counts back to back, and a
    // sum batch between mean batches.
    fill_bags(0, 0, 40, 10);
    fill_counts(0);
    for (int j = 0; j < 64; j++) begin
      logic signed [35:0] v;
      case (j % 8)
        0: v = 36'sd771;
        1: v = 36'sd772;
        2: v = -36'sd771;
        3: v = 36'sd770;
        4: v = 36'sh7_FFFF_FFFF;
        5: v = -36'sh7_FFFF_FFFF;
        6: v = 36'sd3;
        default: v = 36'sd1 << (j % 35);
      endcase
      sums[0][0][36*j +: 36] = v;
      sums[0][1][36*j +: 36] = v;
      sums[0][2][36*j +: 36] = v;
    end
    counts[0][0] = 3;
    counts[0][1] = 4095;
    counts[0][2] = 1;
    for (int g = 0; g < 3; g++) begin
      touched[0][g] = 1;
      flags[0][g] = 0;
    end
    fill_dropped_bits(3, 3, '{345, 514}, 0);
    fill_dropped_bits(4, 2731, '{389, 514}, 1);
    checks++;
    if (bf16_mean(36'sd771, 3) !== 16'h4380 || bf16_mean(36'sd772, 3) !== 16'h4381 || bf16_mean(36'sd257, 5) !== 16'h424E
        || bf16_mean(36'sd16957440, 3) !== 16'h4AAC || bf16_mean(36'sd16957448, 3) !== 16'h4AAD)
      fail("testbench mean rounding is wrong");
    for (int g = 0; g < 256; g++) if (counts[0][g] == 0) touched[0][g] = 0;
    send_command(mean_readout(16'hB010, 0, 0, 40));
    fill_bags(1, 1, 256, 2);
    fill_counts(1);
    for (int g = 0; g < 256; g++) if (counts[1][g] == 0) touched[1][g] = 0;
    begin
      longint started;
      int bags_before;
      wait_frames("first mean batch", 200000);
      bags_before = bag_frames;
      started = core_cycle;
      send_command(mean_readout(16'hB011, 1, 1, 256));
      wait_frames("mean batch of 256 bags", 400000);
      $display("256 mean bags: %0d core cycles, %0d a bag", core_cycle - started, (core_cycle - started) / 256);
      checks++;
      if (bag_frames != bags_before + 256) fail($sformatf("%0d BAG frames of 256", bag_frames - bags_before));
    end
    fill_bags(0, 2, 20, 5);
    send_command(readout(16'hB012, 0, 2, 20));
    fill_bags(1, 3, 9, 20);
    fill_counts(3);
    for (int g = 0; g < 256; g++) if (counts[3][g] == 0) touched[1][g] = 0;
    send_command(mean_readout(16'hB013, 1, 3, 9));
    wait_frames("sum and mean batches in turn", 200000);

    // A mean batch's BATCH_DROP carries the mode bit, from a drop report
    // with and without discard and from a discarded readout. A FLUSH never
    // does, although the segmenter passes the mode of the copy at its
    // pointer with the flush report.
    fill_bags(0, 2, 256, 0);
    for (int g = 0; g < 256; g++) touched[0][g] = 1;
    send_command('{DROP_REPORT, 16'hB014, 1'b0, 2'd2, 9'd256, 8'd9, 1'b1, 1'b1});
    send_command('{DROP_REPORT, 16'hB015, 1'b1, 2'd3, 9'd10, 8'd1, 1'b0, 1'b1});
    send_command('{FLUSH_REPORT, 16'hB016, 1'b0, 2'd0, 9'd0, 8'd7, 1'b0, 1'b1});
    send_command('{READOUT, 16'hB017, 1'b1, 2'd1, 9'd256, 8'd3, 1'b1, 1'b1});
    wait_frames("mean drops and a flush", 100000);

    // A receive retrain wholly inside a transmit reset sets bit 17 of the
    // LINK_UP that follows.
    @(posedge clk_tx) rst_tx_n = 0;
    expect_training = 1;
    training_words = 0;
    aligned = 0;
    in_frame = 0;
    link_up_due = 1;
    credit_gap_armed = 0;
    repeat (20) @(posedge clk_tx);
    rx_up = 0;
    repeat (20) @(posedge clk_tx);
    rx_up = 1;
    retrained_due = 1;
    repeat (20) @(posedge clk_tx);
    rst_tx_n = 1;
    begin
      int waited;
      waited = 0;
      while (link_up_due && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      checks++;
      if (link_up_due || link_ups != 4) fail($sformatf("%0d LINK_UP frames after a retrain inside a transmit reset", link_ups));
    end

    // transmit reset in the middle of a mean batch, reported again as a mean
    // BATCH_DROP
    fill_bags(0, 1, 64, 3);
    fill_counts(1);
    for (int g = 0; g < 256; g++) if (counts[1][g] == 0) touched[0][g] = 0;
    begin
      int bags_before, waited;
      bags_before = bag_frames;
      send_command(mean_readout(16'hB018, 0, 1, 64));
      waited = 0;
      while (bag_frames < bags_before + 10 && waited < 100000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    @(posedge clk_tx) rst_tx_n = 0;
    last_open = {1'b1, 16'hB018};
    expect_training = 1;
    training_words = 0;
    aligned = 0;
    in_frame = 0;
    link_up_due = 1;
    credit_gap_armed = 0;
    begin
      frame_t f;
      while (expected.size() != 0 && expected[0].batch == 16'hB018) void'(expected.pop_front());
      f.kind = BATCH_DROP;
      f.batch = 16'hB018;
      f.bag = 0;
      f.status = 8'h04;
      f.reason = 8'd10;
      f.extra = 0;
      f.values = '0;
      expected.push_front(f);
    end
    repeat (50) @(posedge clk_tx);
    rst_tx_n = 1;
    wait_frames("transmit reset in a mean batch", 200000);
    checks++;
    if (link_ups != 5) fail($sformatf("%0d LINK_UP frames, 5 expected", link_ups));

    // Core reset while a BAG frame is built, after its first seven entries,
    // so that the reset empties the prefetch and the frame goes out short
    // of entries. Its CRC field must be the inverse of the CRC of the bytes
    // sent, and every other frame keeps a good CRC.
    fill_bags(0, 1, 256, 3);
    begin
      int bags_before, waited;
      bags_before = bag_frames;
      send_command(readout(16'hB01C, 0, 1, 256));
      waited = 0;
      while (bag_frames < bags_before + 20 && waited < 100000) begin
        @(posedge clk_core);
        waited++;
      end
      waited = 0;
      while (!(dut.framer.state == 8 && dut.framer.group == 3'd2) && waited < 10000) begin
        @(posedge clk_tx);
        waited++;
      end
      checks++;
      if (waited >= 10000) fail("framer never reached the third group of a BAG frame");
    end
    cut_armed = 1;
    @(negedge clk_core) rst_core_n = 0;
    commands.delete();
    running.delete();
    repeat (16) @(posedge clk_core);
    rst_core_n = 1;
    core_cycles(2000);
    cut_armed = 0;
    checks++;
    if (cut_frames != 1) fail($sformatf("%0d BAG frames with an inverted CRC after a core reset, 1 expected", cut_frames));
    while (expected.size() != 0 && expected[0].batch == 16'hB01C) void'(expected.pop_front());
    checks++;
    if (expected.size() != 0) fail($sformatf("%0d frames expected after the cut batch", expected.size()));

    core_cycles(200);
    checks++;
    if (max_credit_gap > 256 + 12) fail($sformatf("%0d words between CREDIT frames", max_credit_gap));
    checks++;
    if (flush_confirms != flush_frames || flush_frames == 0 || flush_open !== 1'b0)
      fail($sformatf("flush_open fell %0d times for %0d FLUSH frames, now %b", flush_confirms, flush_frames,
                     flush_open));
    checks++;
    if (batch_done_events != batch_ends_seen)
      fail($sformatf("%0d ev_batch_done pulses for %0d BATCH_END frames", batch_done_events, batch_ends_seen));
    $display("%0d frames, %0d BAG, %0d CREDIT, %0d LINK_UP, %0d commands done", frames_total, bag_frames, credits, link_ups, dones);
    verdict("out_unit", checks);
    $finish;
  end

endmodule

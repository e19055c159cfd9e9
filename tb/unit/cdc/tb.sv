// Crossing library: async FIFO, event pulses and the word handshakes
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  localparam int DEPTH_LOG2 = 4;
  localparam int DEPTH      = 1 << DEPTH_LOG2;

  int checks = 0;
  logic [31:0] rng = 32'h0C0FFEE1;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  // clocks
  realtime half_a = 5.0, half_b = 5.0;
  logic clk_a = 0, clk_b = 0;
  always #(half_a) clk_a = ~clk_a;
  always #(half_b) clk_b = ~clk_b;

  // FIFO from clk_a to clk_b
  // resets start high and fall at 1 ns, so a four-state simulator sees the edge
  logic rst_wr_n = 1, rst_rd_n = 1;
  logic wr_valid = 0, wr_ready, rd_valid, rd_ready = 0, rd_empty;
  logic [31:0] wr_data = 0, rd_data, rd_popped;
  logic [DEPTH_LOG2:0] wr_space;

  cdc_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) fifo (
    .clk_wr(clk_a), .rst_wr_n(rst_wr_n), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_space(wr_space), .rd_popped(rd_popped),
    .clk_rd(clk_b), .rst_rd_n(rst_rd_n), .rd_valid(rd_valid), .rd_ready(rd_ready),
    .rd_data(rd_data), .rd_empty(rd_empty)
  );

  // Every word written carries a fresh serial number, so a stale entry that
  // survives a reset can never match the expected front.
  logic [31:0] expected [$];
  int  write_percent = 70, read_percent = 70;
  bit  traffic = 0, hold_valid = 0;
  int  pushes_since_reset = 0, pops_since_reset = 0;
  logic [31:0] serial = 1;

  always @(posedge clk_a) begin
    if (!rst_wr_n || !rst_rd_n) begin
      checks++;
      check(!wr_ready, $sformatf("wr_ready high while a side is in reset (wr %b rd %b)", rst_wr_n, rst_rd_n));
    end
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      pushes_since_reset++;
      serial <= serial + 1;
      wr_data <= serial + 1;
    end
    if (traffic && (hold_valid || (wr_valid && !wr_ready))) wr_valid <= 1'b1;
    else wr_valid <= traffic && (int'(rand32() % 100) < write_percent);
  end

  always @(posedge clk_b) begin
    if (!rst_wr_n || !rst_rd_n) begin
      checks++;
      check(!rd_valid, $sformatf("rd_valid high while a side is in reset (wr %b rd %b)", rst_wr_n, rst_rd_n));
    end
    if (rd_valid && rd_ready) begin
      checks++;
      pops_since_reset++;
      if (expected.size() == 0) fail($sformatf("read %0d from an empty FIFO", rd_data));
      else begin
        check(rd_data === expected[0], $sformatf("read %0d, expected %0d", rd_data, expected[0]));
        void'(expected.pop_front());
      end
    end
    rd_ready <= hold_valid || (int'(rand32() % 100) < read_percent);
  end

  task automatic run_phase(input realtime a, input realtime b, input int wp, input int rp, input int cycles);
    half_a = a;
    half_b = b;
    write_percent = wp;
    read_percent = rp;
    repeat (cycles) @(posedge clk_a);
  endtask

  task automatic drain_and_check();
    traffic = 0;
    read_percent = 100;
    repeat (40) @(posedge clk_a);
    repeat (40) @(posedge clk_b);
    checks++;
    check(expected.size() == 0, $sformatf("%0d words never came out", expected.size()));
    check(int'(wr_space) == DEPTH, $sformatf("wr_space %0d after drain, expected %0d", wr_space, DEPTH));
    check(rd_popped == 32'(pops_since_reset), $sformatf("rd_popped %0d, reads since reset %0d", rd_popped, pops_since_reset));
    check(rd_empty === 1'b1, "rd_empty low after drain");
  endtask

  // One side is reset alone in mid-traffic. The other side must stop at once,
  // both stay closed until both are out of reset, and a word offered in the
  // first cycle afterwards must be the first one out.
  task automatic reset_one_side(input bit write_side, input int cycles);
    int waited;
    logic [31:0] first_after;
    traffic = 1;
    write_percent = 80;
    read_percent = 30;
    repeat (30) @(posedge clk_a);
    #0.37;
    if (write_side) rst_wr_n = 0; else rst_rd_n = 0;
    expected.delete();
    if (write_side) repeat (cycles) @(posedge clk_a); else repeat (cycles) @(posedge clk_b);
    hold_valid = 1;
    #0.41;
    first_after = serial;
    if (write_side) rst_wr_n = 1; else rst_rd_n = 1;
    pushes_since_reset = 0;
    pops_since_reset = 0;
    waited = 0;
    while (!(wr_valid && wr_ready) && waited < 20) begin
      @(posedge clk_a);
      waited++;
    end
    checks++;
    check(waited < 20, "write side never became ready after the reset");
    check(wr_data == first_after, "offered word changed before the first transfer");
    @(posedge clk_a);
    hold_valid = 0;
    repeat (60) @(posedge clk_a);
    drain_and_check();
  endtask

  // event pulses, clk_a to clk_b
  logic rst_pulse_n = 1;
  logic event_in = 0, event_out;
  int   events_sent = 0, events_seen = 0, event_percent = 0;

  cdc_pulse #(.WIDTH(4)) pulse (
    .clk_src(clk_a), .rst_src_n(rst_pulse_n), .event_in(event_in),
    .clk_dst(clk_b), .rst_dst_n(rst_pulse_n), .event_out(event_out)
  );

  always @(posedge clk_a) begin
    if (event_in) events_sent++;
    event_in <= int'(rand32() % 100) < event_percent;
  end

  always @(posedge clk_b) if (event_out) events_seen++;

  // word handshake, clk_a to clk_b
  logic [31:0] src_word = 0, dst_word, last_update = 0;
  logic        dst_update;
  bit          words_moving = 0;

  cdc_handshake #(.WIDTH(32)) handshake (
    .clk_src(clk_a), .rst_src_n(rst_pulse_n), .src_data(src_word),
    .clk_dst(clk_b), .rst_dst_n(rst_pulse_n), .dst_data(dst_word), .dst_update(dst_update)
  );

  // The source counts up, so every delivered value must be newer than the last.
  always @(posedge clk_a) if (words_moving) src_word <= src_word + 1 + (rand32() % 3);

  always @(posedge clk_b) begin
    if (dst_update) begin
      checks++;
      check(dst_word >= last_update,
            $sformatf("handshake delivered %0d after the newer %0d", dst_word, last_update));
      check(dst_word <= src_word, $sformatf("handshake delivered %0d, never sent (source at %0d)", dst_word, src_word));
      last_update = dst_word;
    end
  end

  task automatic check_handshake_settles();
    words_moving = 0;
    repeat (20) @(posedge clk_a);
    repeat (20) @(posedge clk_b);
    checks++;
    check(dst_word == src_word, $sformatf("handshake holds %0d, source settled at %0d", dst_word, src_word));
  endtask

  // Guarded handshakes with the two sides reset apart, clk_a to clk_b. Each
  // word carries a count and its inverse, so a posted zero word or a mix of
  // two words fails the pattern. The kept copy may only ever hold sent words
  // in order. The cleared copy must also read zero while the source is in
  // reset, and never read zero otherwise.
  logic        rst_guard_src_n = 1, rst_guard_dst_n = 1;
  logic [15:0] guard_count = 16'd1;
  logic [31:0] guard_word, kept_word, cleared_word;
  logic        kept_update, cleared_update;
  bit          guard_moving = 0;

  assign guard_word = {guard_count, ~guard_count};

  cdc_handshake #(.WIDTH(32), .RESET_GUARD(1'b1)) kept (
    .clk_src(clk_a), .rst_src_n(rst_guard_src_n), .src_data(guard_word),
    .clk_dst(clk_b), .rst_dst_n(rst_guard_dst_n), .dst_data(kept_word), .dst_update(kept_update)
  );
  cdc_handshake #(.WIDTH(32), .RESET_GUARD(1'b1), .CLEAR_ON_SOURCE_RESET(1'b1)) cleared (
    .clk_src(clk_a), .rst_src_n(rst_guard_src_n), .src_data(guard_word),
    .clk_dst(clk_b), .rst_dst_n(rst_guard_dst_n), .dst_data(cleared_word), .dst_update(cleared_update)
  );

  always @(posedge clk_a) if (guard_moving) guard_count <= guard_count + 16'(1 + rand32() % 3);

  function automatic bit word_ok(input logic [31:0] w);
    return w[31:16] == ~w[15:0];
  endfunction

  bit          kept_fresh = 1;
  logic [15:0] kept_last = 0;
  int          source_down_cycles = 0, source_up_cycles = 100, guard_updates = 0;

  // a reset may be shorter than a clk_b cycle
  always @(negedge rst_guard_dst_n) begin
    kept_fresh = 1;
    kept_last  = 0;
  end

  always @(posedge clk_b) begin
    if (!rst_guard_src_n) begin
      source_down_cycles++;
      source_up_cycles = 0;
    end else begin
      source_down_cycles = 0;
      source_up_cycles++;
    end
    if (rst_guard_dst_n) begin
      checks++;
      if (kept_update) begin
        guard_updates++;
        check(word_ok(kept_word), $sformatf("kept copy took %h, never sent", kept_word));
        check(kept_fresh || !(16'(kept_word[31:16] - kept_last) >= 16'h8000),
              $sformatf("kept copy went back from %0d to %0d", kept_last, kept_word[31:16]));
        kept_fresh = 0;
        kept_last  = kept_word[31:16];
      end else if (!kept_fresh) begin
        check(word_ok(kept_word), $sformatf("kept copy reads %h, never sent", kept_word));
      end
      if (source_down_cycles >= 4)
        check(cleared_word == '0, $sformatf("cleared copy reads %h with the source in reset", cleared_word));
      else if (cleared_word != '0)
        check(word_ok(cleared_word), $sformatf("cleared copy reads %h, never sent", cleared_word));
      else if (cleared_update)
        check(source_up_cycles < 6, "cleared copy took a zero word with the source out of reset");
    end
  end

  // one side, or both, reset for a random time at a random phase
  task automatic guard_resets(input int rounds);
    int side, cycles;
    guard_moving = 1;
    repeat (rounds) begin
      repeat (20 + rand32() % 60) @(posedge clk_a);
      #(0.1 * (rand32() % 50));
      side   = rand32() % 3;
      cycles = 1 + rand32() % 12;
      if (side != 1) rst_guard_src_n = 0;
      if (side != 0) rst_guard_dst_n = 0;
      repeat (cycles) @(posedge clk_a);
      #(0.1 * (rand32() % 50));
      rst_guard_src_n = 1;
      rst_guard_dst_n = 1;
    end
    guard_moving = 0;
    repeat (20) @(posedge clk_a);
    repeat (20) @(posedge clk_b);
    checks++;
    check(kept_word == guard_word && cleared_word == guard_word,
          $sformatf("guarded copies hold %h and %h, source settled at %h", kept_word, cleared_word, guard_word));
  endtask

  task automatic check_events();
    event_percent = 0;
    repeat (20) @(posedge clk_a);
    repeat (40) @(posedge clk_b);
    checks++;
    check(events_seen == events_sent, $sformatf("cdc_pulse gave %0d pulses for %0d events", events_seen, events_sent));
  endtask

  initial begin
    #1000000;
    fail("global time-out");
    verdict("cdc", checks);
    $finish;
  end

  initial begin
    #1;
    rst_wr_n = 0;
    rst_rd_n = 0;
    rst_pulse_n = 0;
    repeat (5) @(posedge clk_a);
    rst_wr_n = 1;
    rst_rd_n = 1;
    rst_pulse_n = 1;
    repeat (5) @(posedge clk_b);

    // FIFO at several clock ratios
    traffic = 1;
    run_phase(5.0, 5.0, 70, 70, 2000);
    run_phase(3.3, 7.1, 90, 95, 2000);
    run_phase(7.1, 3.3, 95, 40, 2000);
    run_phase(5.0, 6.67 / 2.0, 50, 20, 2000);
    run_phase(6.67 / 2.0, 5.0, 100, 100, 2000);
    run_phase(5.55, 11.1, 100, 100, 1000);
    drain_and_check();
    checks++;
    check(pushes_since_reset > 5000, $sformatf("only %0d words moved", pushes_since_reset));

    // each reset alone, at two clock ratios
    half_a = 5.0; half_b = 3.75;
    reset_one_side(1, 4);
    reset_one_side(0, 4);
    half_a = 3.3; half_b = 7.1;
    reset_one_side(1, 1);
    reset_one_side(0, 9);

    // pulses and handshake at both ratios
    words_moving = 1;
    half_a = 3.3; half_b = 7.1;
    event_percent = 20;
    repeat (4000) @(posedge clk_a);
    check_events();
    check_handshake_settles();
    words_moving = 1;
    half_a = 7.1; half_b = 3.3;
    event_percent = 90;
    repeat (4000) @(posedge clk_a);
    check_events();
    check_handshake_settles();
    checks++;
    check(events_sent > 1000, "too few events");

    // guarded handshakes, sides reset apart, at three ratios
    half_a = 3.75; half_b = 3.33;
    guard_resets(300);
    half_a = 3.3; half_b = 7.1;
    guard_resets(300);
    half_a = 7.1; half_b = 3.3;
    guard_resets(300);
    checks++;
    check(guard_updates > 3000, $sformatf("only %0d guarded words moved", guard_updates));

    verdict("cdc", checks);
    $finish;
  end

endmodule

// Scatter with a real reference store: row returns in, references out
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;
  import fe_pkg::REASON_SDRAM_RESET;

  int checks = 0;
  logic [31:0] rng = 32'h5EED0004;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;

  // scatter ports
  logic [3:0]   ret_valid = 0, ret_ready;
  logic [287:0] ret_data = 0;
  logic         start_valid = 0, start_ready, start_buf = 0, start_acc_buf = 0;
  logic [11:0]  start_epoch = 0;
  logic         stop = 0;
  logic         done, done_dropped, failed;
  logic [11:0]  done_epoch;
  logic [7:0]   failed_reason;
  logic         walk_buf, walk_load, walk_step, walk_clear;
  logic [11:0]  walk_head;
  logic [7:0]   walk_bag, walk_weight;
  logic         walk_end, links_pending;
  logic [11:0]  walk_next;
  logic         ref_valid, ref_ready = 1, ref_buf;
  logic [7:0]   ref_bag;
  logic [15:0]  ref_mult;
  logic [511:0] ref_elem;
  logic         array_idle = 1;
  logic [3:0]   ev_row;
  logic [51:0]  rows_batch;

  // reference store write ports, driven by the testbench
  logic        rw_valid = 0, rw_buf = 0;
  logic [11:0] rw_ref = 0;
  logic [7:0]  rw_bag = 0, rw_weight = 0;
  logic [3:0]  link_valid = 0, link_ready, link_buf = 0, link_end = 0;
  logic [47:0] link_ref = 0, link_next = 0;

  scatter dut (.*);

  ref_store store (
    .clk, .rst_n, .rw_valid, .rw_buf, .rw_ref, .rw_bag, .rw_weight,
    .link_valid, .link_ready, .link_buf, .link_ref, .link_end, .link_next,
    .walk_buf, .walk_load, .walk_head, .walk_step, .walk_clear,
    .walk_bag, .walk_weight, .walk_end, .walk_next, .links_pending
  );

  // Expected references of the batch being scattered, counted by content.
  // A row carries random elements, so two rows never share a key.
  typedef logic [536:0] ref_key_t;
  int expected [ref_key_t];
  int expected_total = 0, received = 0;

  // pending writes and return beats
  typedef struct packed { logic buffer; logic [11:0] ref_index; logic [7:0] bag; logic [7:0] weight; } rw_t;
  typedef struct packed { logic buffer; logic [11:0] ref_index; logic last; logic [11:0] next; } link_t;
  rw_t      rw_queue [$];  // bag/weight writes
  link_t    link_queue [$];
  logic [71:0] beat_queue [4][$];
  int       rows_planned [4];
  // Link writes trickle in slower than bag/weight writes before a start, so
  // a batch often starts with its links still pending.
  int       ret_percent = 70, ready_percent = 80, link_percent = 10;

  // Plans one batch: rows per channel, a list per row, the store contents and
  // the return beats. A single_list batch has one row on channel 0 that is
  // referenced 4096 times, and no rows elsewhere.
  task automatic plan_batch(input logic b, input logic acc, input logic [11:0] epoch,
                            input bit single_list, input int rows_per_channel, input int max_length,
                            input int dropped_channel);
    int next_free;
    next_free = 0;
    expected.delete();
    expected_total = 0;
    for (int c = 0; c < 4; c++) begin
      int rows;
      rows = single_list ? (c == 0 ? 1 : 0) : rows_per_channel;
      rows_planned[c] = rows;
      for (int r = 0; r < rows; r++) begin
        logic [511:0] elem;
        logic [7:0]   scale;
        int           length;
        logic [11:0]  head, previous;
        for (int j = 0; j < 16; j++) elem[32*j +: 32] = rand32();
        scale  = (r % 5 == 0) ? 8'd255 : 8'(rand32());
        length = single_list ? 4096 : 1 + int'(rand32() % max_length);
        if (next_free + length > 4096) length = 4096 - next_free;
        // list links run from the newest reference back to the first
        for (int k = 0; k < length; k++) begin
          logic [7:0] bag, weight;
          bag    = 8'(rand32());
          weight = (k % 7 == 0) ? 8'd255 : 8'(rand32());
          rw_queue.push_back('{buffer: b, ref_index: 12'(next_free), bag: bag, weight: weight});
          link_queue.push_back('{buffer: b, ref_index: 12'(next_free), last: (k == 0),
                                 next: (k == 0) ? 12'(rand32()) : previous});
          previous = 12'(next_free);
          next_free++;
          begin
            ref_key_t key;
            key = {acc, bag, 16'(scale) * 16'(weight), elem};
            if (expected.exists(key)) expected[key]++; else expected[key] = 1;
            expected_total++;
          end
        end
        head = previous;
        beat_queue[c].push_back({2'd0, 1'b0, epoch, 13'd0, 32'd0, head});
        for (int k = 0; k < 8; k++) beat_queue[c].push_back({8'd0, elem[64*k +: 64]});
        beat_queue[c].push_back({8'd0, 56'd0, scale});
      end
      beat_queue[c].push_back({2'd1, (c == dropped_channel), epoch, 13'(rows), 44'd0});
    end
  endtask

  // store writers
  always @(posedge clk) begin
    rw_valid <= 1'b0;
    if (rw_queue.size() != 0 && 2'(rand32()) != 2'd0) begin
      rw_t w;
      w = rw_queue.pop_front();
      rw_valid <= 1'b1;
      {rw_buf, rw_ref, rw_bag, rw_weight} <= w;
    end
    for (int c = 0; c < 4; c++) begin
      if (link_valid[c] && link_ready[c]) link_valid[c] <= 1'b0;
      if ((!link_valid[c] || link_ready[c]) && link_queue.size() != 0 && int'(rand32() % 100) < link_percent) begin
        link_t l;
        l = link_queue.pop_front();
        link_valid[c] <= 1'b1;
        link_buf[c] <= l.buffer;
        link_ref[12*c +: 12] <= l.ref_index;
        link_end[c] <= l.last;
        link_next[12*c +: 12] <= l.next;
      end
    end
  end

  // return FIFOs
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (ret_valid[c] && ret_ready[c]) begin
        void'(beat_queue[c].pop_front());
        ret_valid[c] <= 1'b0;
      end
      if ((!ret_valid[c] || ret_ready[c]) && beat_queue[c].size() != 0 && int'(rand32() % 100) < ret_percent) begin
        ret_valid[c] <= 1'b1;
        ret_data[72*c +: 72] <= beat_queue[c][0];
      end
    end
  end

  // reduce_array stand-in: random ready, idle four cycles after a reference
  longint cycle = 0, last_ref = -100, first_ref = -1;
  bit     batch_running = 0, stopping = 0;
  int     failed_seen = 0, done_seen = 0;
  int     rows_seen [4];

  always @(posedge clk) begin
    cycle++;
    if (ref_valid && ref_ready) begin
      ref_key_t key;
      key = {ref_buf, ref_bag, ref_mult, ref_elem};
      checks++;
      if (!batch_running) fail("reference with no batch running");
      else if (!expected.exists(key) || expected[key] == 0) begin
        if (!stopping) fail($sformatf("unexpected reference: buffer %0d bag %0d mult %0d elem[63:0] %h", ref_buf, ref_bag, ref_mult, ref_elem[63:0]));
        else fail("reference after stop that was never planned");
      end else expected[key]--;
      received++;
      if (first_ref < 0) first_ref = cycle;
      last_ref = cycle;
    end
    array_idle <= (cycle - last_ref) >= 3 && !(ref_valid && ref_ready);
    ref_ready <= int'(rand32() % 100) < ready_percent;
    for (int c = 0; c < 4; c++) if (ev_row[c]) rows_seen[c]++;
    if (failed) begin
      failed_seen++;
      checks++;
      check(failed_reason == REASON_SDRAM_RESET, $sformatf("failed_reason %0d", failed_reason));
    end
    if (done) done_seen++;
  end

  // Runs one planned batch to its done pulse and checks what came out. A stop
  // is raised at the failure pulse, or after stop_after references.
  task automatic run_batch(input logic b, input logic acc, input logic [11:0] epoch,
                           input bit expect_failure, input int stop_after);
    int guard, failures_before, done_before;
    bit stopped;
    failures_before = failed_seen;
    done_before = done_seen;
    for (int c = 0; c < 4; c++) rows_seen[c] = 0;
    received = 0;
    first_ref = -1;
    stopped = 0;

    // Bag/weight writes have no pending flag, because the segmenter makes
    // them long before a close. Link writes may still be queued at the start.
    guard = 0;
    while (rw_queue.size() != 0 && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    // From the start on, the writes still queued are offered back to back,
    // as a bank offers its queue, so links_pending covers them.
    @(negedge clk);
    link_percent = 100;
    start_valid = 1;
    start_buf = b;
    start_acc_buf = acc;
    start_epoch = epoch;
    guard = 0;
    while (!(start_valid && start_ready) && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 1000, "start never taken");
    batch_running = 1;
    @(negedge clk);
    start_valid = 0;
    guard = 0;
    while (done_seen == done_before && guard < 200000) begin
      @(negedge clk);
      guard++;
      if (!stopped && ((expect_failure && failed_seen > failures_before) || (stop_after > 0 && received >= stop_after))) begin
        stop = 1;
        stopping = 1;
        stopped = 1;
      end
    end
    checks++;
    check(guard < 200000, $sformatf("epoch %0d never finished", epoch));
    check(done_epoch == epoch, $sformatf("done_epoch %0d, expected %0d", done_epoch, epoch));
    check(done_dropped == (expect_failure || stop_after > 0), $sformatf("epoch %0d done_dropped %b", epoch, done_dropped));
    check(failed_seen - failures_before == int'(expect_failure), $sformatf("epoch %0d: %0d failure pulses", epoch, failed_seen - failures_before));
    for (int c = 0; c < 4; c++)
      check(beat_queue[c].size() == 0 || beat_queue[c][0][71:70] == 2'd0 && beat_queue[c][0][68:57] != epoch,
            $sformatf("epoch %0d done with channel %0d beats of the batch still waiting", epoch, c));
    if (!stopped) begin
      int missing;
      missing = 0;
      foreach (expected[key]) missing += expected[key];
      check(missing == 0, $sformatf("epoch %0d done with %0d of %0d references never sent", epoch, missing, expected_total));
      check(array_idle, "done while the reduction array was busy");
      for (int c = 0; c < 4; c++) begin
        check(rows_seen[c] == rows_planned[c], $sformatf("ev_row[%0d] pulsed %0d times for %0d rows", c, rows_seen[c], rows_planned[c]));
        check(int'(rows_batch[13*c +: 13]) == rows_planned[c], $sformatf("rows_batch[%0d] %0d, expected %0d", c, rows_batch[13*c +: 13], rows_planned[c]));
      end
    end
    stop = 0;
    stopping = 0;
    batch_running = 0;
    link_percent = 10;
    repeat (3) @(negedge clk);
    checks++;
    check(received <= expected_total, "more references than planned");
  endtask

  initial begin
    #50000000;
    fail("global time-out");
    verdict("scatter", checks);
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);

    // lists of up to 20 references on every channel
    plan_batch(1, 0, 12'd1, 0, 30, 20, -1);
    run_batch(1, 0, 12'd1, 0, 0);

    // one row in every lookup: a single 4096-entry list at one per cycle
    ready_percent = 100;
    plan_batch(0, 1, 12'd2, 1, 0, 0, -1);
    repeat (20) @(posedge clk);
    run_batch(0, 1, 12'd2, 0, 0);
    checks++;
    check(last_ref - first_ref == 4095, $sformatf("4096 references took %0d cycles", last_ref - first_ref + 1));

    // many one- and two-entry lists, random back-pressure
    ready_percent = 70;
    ret_percent = 95;
    plan_batch(1, 0, 12'd3, 0, 200, 2, -1);
    run_batch(1, 0, 12'd3, 0, 0);

    // a dropped END fails the batch, the rest is discarded after the stop
    plan_batch(0, 1, 12'd4, 0, 40, 10, 2);
    run_batch(0, 1, 12'd4, 1, 0);

    // stop in the middle of a clean batch
    plan_batch(1, 0, 12'd5, 0, 40, 10, -1);
    run_batch(1, 0, 12'd5, 0, 200);

    // clean batches afterwards, the next one written while returns queue up
    plan_batch(0, 1, 12'd6, 0, 25, 30, -1);
    run_batch(0, 1, 12'd6, 0, 0);
    plan_batch(1, 1, 12'd7, 0, 10, 3, -1);
    run_batch(1, 1, 12'd7, 0, 0);

    verdict("scatter", checks);
    $finish;
  end

endmodule

// Dedup bank: inserts with in-flight forwarding, probes, close scans, drops
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;
  import fe_pkg::BANK_INSERT, fe_pkg::BANK_CLOSE, fe_pkg::BANK_DROP;

  int checks = 0;
  logic [31:0] rng = 32'h5EED0001;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;

  logic        cmd_valid = 0, cmd_ready, cmd_buf = 0;
  logic [1:0]  cmd_op = 0, scan_stop = 0;
  logic [19:0] cmd_key = 0;
  logic [11:0] cmd_ref = 0, cmd_epoch = 0;
  logic        link_valid, link_ready = 1, link_buf, link_end;
  logic [11:0] link_ref, link_next;
  logic        req_valid, req_ready = 1;
  logic [45:0] req_data;
  logic        scan_done, scan_done_buf, ev_probe;
  logic [1:0]  bank_idle;

  dedup_bank #(.CHANNEL(2)) dut (.*);

  function automatic logic [8:0] group_of(input logic [19:0] s);
    return s[8:0] ^ s[17:9] ^ {s[19:18], 7'b0};
  endfunction

  // a key whose home group is g, upper bits random
  function automatic logic [19:0] key_in_group(input logic [8:0] g);
    logic [19:0] s;
    s = 20'(rand32());
    s[8:0] = g ^ s[17:9] ^ {s[19:18], 7'b0};
    return s;
  endfunction

  // commands
  typedef struct packed { logic [1:0] op; logic buffer; logic [19:0] key; logic [11:0] ref_index; logic [11:0] epoch; } command_t;
  command_t command_queue [$];
  int cmd_percent = 100, link_percent = 100, req_percent = 100;

  // Model of one buffer: head per key, expected link per reference, and the
  // group occupancy that decides how many extra probes an insert costs.
  logic [11:0] head_of   [2][logic [19:0]];
  logic [8:0]  group_at  [2][logic [19:0]];
  int          fill      [2][512];
  logic [12:0] link_expect [2][int];
  int          links_left [2];
  int          probes_expected = 0, probes_seen = 0;
  int          inserted [2];

  // scans in progress, by epoch
  typedef struct { logic buffer; bit drop; logic [11:0] heads [logic [19:0]]; int seen; bit stopped; } scan_t;
  scan_t scans [int];
  int    ends_seen = 0, done_seen = 0;
  logic  done_buffer [$];

  function automatic void model_insert(input logic b, input logic [19:0] key, input logic [11:0] r);
    if (head_of[b].exists(key)) begin
      // a hit on a key that spilled over passes the full groups before it
      probes_expected += int'(9'(group_at[b][key] - group_of(key)));
      link_expect[b][int'(r)] = {1'b0, head_of[b][key]};
    end else begin
      logic [8:0] g;
      g = group_of(key);
      while (fill[b][g] == 8) begin
        g = g + 9'd1;
        probes_expected++;
      end
      fill[b][g]++;
      group_at[b][key] = g;
      link_expect[b][int'(r)] = {1'b1, 12'd0};
    end
    head_of[b][key] = r;
    links_left[b]++;
    inserted[b]++;
  endfunction

  function automatic void model_scan(input logic b, input logic [11:0] epoch, input bit drop);
    scan_t s;
    s.buffer = b;
    s.drop = drop;
    s.seen = 0;
    s.stopped = 0;
    if (!drop) foreach (head_of[b][key]) s.heads[key] = head_of[b][key];
    scans[int'(epoch)] = s;
    head_of[b].delete();
    group_at[b].delete();
    for (int g = 0; g < 512; g++) fill[b][g] = 0;
    inserted[b] = 0;
  endfunction

  always @(posedge clk) begin
    // command accepted
    if (cmd_valid && cmd_ready) begin
      if (cmd_op == BANK_INSERT) model_insert(cmd_buf, cmd_key, cmd_ref);
      else begin
        if (inserted[cmd_buf] != 0) begin
          checks++;
          check(!bank_idle[cmd_buf], $sformatf("bank_idle[%0d] high with %0d inserts in the buffer", cmd_buf, inserted[cmd_buf]));
        end
        model_scan(cmd_buf, cmd_epoch, cmd_op == BANK_DROP);
      end
      void'(command_queue.pop_front());
    end

    // link write accepted
    if (link_valid && link_ready) begin
      checks++;
      if (!link_expect[link_buf].exists(int'(link_ref)))
        fail($sformatf("link for buffer %0d ref %0d that was never inserted or was linked twice", link_buf, link_ref));
      else begin
        logic [12:0] e;
        e = link_expect[link_buf][int'(link_ref)];
        if (link_end !== e[12] || (!e[12] && link_next !== e[11:0]))
          fail($sformatf("link buffer %0d ref %0d: end %b next %0d, expected end %b next %0d",
                         link_buf, link_ref, link_end, link_next, e[12], e[11:0]));
        link_expect[link_buf].delete(int'(link_ref));
        links_left[link_buf]--;
      end
    end

    // request accepted
    if (req_valid && req_ready) begin
      int epoch;
      epoch = int'(req_data[43:32]);
      checks++;
      if (!scans.exists(epoch)) fail($sformatf("request for epoch %0d with no scan open", epoch));
      else if (req_data[45] == 1'b0) begin
        logic [19:0] key;
        key = req_data[31:12];
        if (scans[epoch].drop) fail($sformatf("request from a dropped buffer, epoch %0d", epoch));
        else if (!scans[epoch].heads.exists(key)) fail($sformatf("epoch %0d: request for slot %0d that is not in the batch or was sent twice", epoch, key));
        else begin
          check(req_data[11:0] == scans[epoch].heads[key], $sformatf("epoch %0d slot %0d: head %0d, expected %0d", epoch, key, req_data[11:0], scans[epoch].heads[key]));
          check(req_data[44] == 1'b0, "request with the dropped flag set");
          scans[epoch].heads.delete(key);
        end
        scans[epoch].seen++;
      end else begin
        bit dropped_expected;
        dropped_expected = scans[epoch].drop || scans[epoch].stopped;
        ends_seen++;
        check(req_data[44] == dropped_expected, $sformatf("epoch %0d END dropped %b, expected %b", epoch, req_data[44], dropped_expected));
        check(int'(req_data[24:12]) == scans[epoch].seen, $sformatf("epoch %0d END count %0d, %0d requests sent", epoch, req_data[24:12], scans[epoch].seen));
        if (!dropped_expected)
          check(scans[epoch].heads.size() == 0, $sformatf("epoch %0d END with %0d slots never requested", epoch, scans[epoch].heads.size()));
        if (scans[epoch].stopped)
          check(scans[epoch].heads.size() != 0, $sformatf("epoch %0d requested every slot although scan_stop was set", epoch));
        done_buffer.push_back(scans[epoch].buffer);
        scans.delete(epoch);
      end
    end

    // scan_done follows its END, and the buffer is then empty and linked
    if (scan_done) begin
      checks++;
      done_seen++;
      if (done_buffer.size() == 0) fail("scan_done with no END accepted");
      else begin
        logic b;
        b = done_buffer.pop_front();
        check(scan_done_buf == b, $sformatf("scan_done_buf %0d, expected %0d", scan_done_buf, b));
        check(links_left[b] <= int'(link_valid && link_buf == b),
              $sformatf("scan_done on buffer %0d with %0d link writes not yet offered", b, links_left[b]));
      end
    end

    if (ev_probe) probes_seen++;

    // random back-pressure and command gaps
    link_ready <= int'(rand32() % 100) < link_percent;
    req_ready  <= int'(rand32() % 100) < req_percent;
    if (!cmd_valid || cmd_ready) begin
      cmd_valid <= 1'b0;
      if (command_queue.size() != 0 && int'(rand32() % 100) < cmd_percent) begin
        cmd_valid <= 1'b1;
        {cmd_op, cmd_buf, cmd_key, cmd_ref, cmd_epoch} <= command_queue[0];
      end
    end
  end

  // stimulus tasks
  logic [11:0] next_ref [2] = '{0, 0};
  logic [11:0] epoch_counter = 12'd1;

  task automatic insert(input logic b, input logic [19:0] key);
    command_queue.push_back({BANK_INSERT, b, key, next_ref[b], 12'd0});
    next_ref[b]++;
  endtask

  task automatic close_buffer(input logic b, input bit drop);
    command_queue.push_back({drop ? BANK_DROP : BANK_CLOSE, b, 20'd0, 12'd0, epoch_counter});
    epoch_counter++;
    next_ref[b] = 0;
  endtask

  task automatic wait_commands();
    int guard;
    guard = 0;
    while ((command_queue.size() != 0 || cmd_valid) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 400000, "commands stopped being accepted");
  endtask

  task automatic wait_scans();
    int guard;
    guard = 0;
    wait_commands();
    while ((scans.size() != 0 || done_seen != ends_seen) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 400000, $sformatf("%0d scans never finished", scans.size()));
    repeat (4) @(posedge clk);
  endtask

  task automatic check_quiet();
    int guard;
    guard = 0;
    while ((links_left[0] != 0 || links_left[1] != 0) && guard < 10000) begin
      @(posedge clk);
      guard++;
    end
    repeat (8) @(posedge clk);
    checks++;
    check(links_left[0] == 0 && links_left[1] == 0, $sformatf("%0d and %0d link writes missing", links_left[0], links_left[1]));
    check(bank_idle == 2'b11, $sformatf("bank_idle %b after every scan finished", bank_idle));
    check(probes_seen == probes_expected, $sformatf("ev_probe pulsed %0d times, expected %0d", probes_seen, probes_expected));
    check(!req_valid && !link_valid, "output valid with nothing left to send");
  endtask

  // Zipf-like draw over a pool of distinct keys: rank k is picked with a
  // weight of 1/(k+1), so a few keys take most of the references.
  task automatic zipf_batch(input logic b, input int lookups, input int ratio);
    logic [19:0] pool [];
    real weight [];
    real total, pick;
    int  distinct;
    distinct = (lookups + ratio - 1) / ratio;
    pool = new[distinct];
    weight = new[distinct];
    total = 0.0;
    for (int k = 0; k < distinct; k++) begin
      pool[k] = 20'(rand32());
      total += 1.0 / real'(k + 1);
      weight[k] = total;
    end
    // every key once, then the rest by weight
    for (int k = 0; k < lookups; k++) begin
      if (k < distinct && ratio > 1 && k % ratio == 0) insert(b, pool[k / ratio]);
      else begin
        int lo, hi;
        pick = total * real'(rand32() % 1000000) / 1000000.0;
        lo = 0; hi = distinct - 1;
        while (lo < hi) begin
          int mid;
          mid = (lo + hi) / 2;
          if (weight[mid] < pick) lo = mid + 1; else hi = mid;
        end
        insert(b, pool[lo]);
      end
    end
  endtask

  initial begin
    #40000000;
    fail("global time-out");
    verdict("dedup_bank", checks);
    $finish;
  end

  initial begin
    links_left = '{0, 0};
    inserted = '{0, 0};
    for (int b = 0; b < 2; b++) for (int g = 0; g < 512; g++) fill[b][g] = 0;
    repeat (4) @(posedge clk);
    rst_n = 1;
    begin
      int guard;
      guard = 0;
      while (bank_idle != 2'b11 && guard < 10000) begin
        @(posedge clk);
        guard++;
      end
      checks++;
      check(bank_idle == 2'b11, "bank not idle after reset");
    end

    // duplicates 1 to 4 commands apart at full rate
    for (int n = 0; n < 40; n++)
      for (int d = 1; d <= 4; d++) begin
        logic [19:0] key;
        key = 20'(rand32());
        insert(0, key);
        for (int k = 1; k < d; k++) insert(0, 20'(rand32()));
        insert(0, key);
        if (n % 4 == 0) begin
          insert(0, key);
          insert(0, key);
        end
      end
    close_buffer(0, 0);
    wait_scans();
    check_quiet();

    // a full group spills into the next, and group 511 wraps to group 0
    for (int k = 0; k < 11; k++) insert(1, key_in_group(9'd100));
    for (int k = 0; k < 3; k++) insert(1, key_in_group(9'd101));
    for (int k = 0; k < 10; k++) insert(1, key_in_group(9'd511));
    for (int k = 0; k < 8; k++) insert(1, key_in_group(9'd0));
    for (int k = 0; k < 5; k++) insert(1, key_in_group(9'd1));
    begin
      command_t copies [$];
      copies = command_queue;
      foreach (copies[k]) insert(1, copies[k].key);
      for (int k = copies.size() - 1; k >= 0; k--) insert(1, copies[k].key);
    end
    close_buffer(1, 0);
    wait_scans();
    check_quiet();

    // Zipf streams on alternating buffers with back-pressure. Each close is
    // followed at once by inserts into the other buffer.
    link_percent = 70;
    req_percent = 50;
    cmd_percent = 80;
    begin
      int ratios [4];
      ratios = '{1, 2, 4, 16};
      for (int n = 0; n < 8; n++) begin
        logic b;
        b = n[0];
        wait_commands();
        while (scans.size() > 1) @(posedge clk);
        zipf_batch(b, 200 + int'(rand32() % 1800), ratios[n % 4]);
        close_buffer(b, 0);
      end
    end
    wait_scans();
    check_quiet();

    // drop, then the same keys again must start fresh lists
    for (int k = 0; k < 300; k++) insert(0, 20'(k * 7919));
    close_buffer(0, 1);
    wait_scans();
    for (int k = 0; k < 300; k++) insert(0, 20'(k * 7919));
    close_buffer(0, 0);
    wait_scans();
    check_quiet();

    // scan_stop in mid-scan: the rest is cleared, END is dropped with the
    // number of requests already sent, and the buffer comes back empty
    req_percent = 30;
    for (int k = 0; k < 400; k++) insert(1, 20'(k * 104729 + 5));
    close_buffer(1, 0);
    for (int k = 0; k < 100; k++) insert(0, 20'(rand32()));
    wait_commands();
    begin
      int guard, watched;
      guard = 0;
      watched = int'(epoch_counter) - 1;
      while (scans.exists(watched) && scans[watched].seen < 60 && guard < 100000) begin
        @(posedge clk);
        guard++;
      end
    end
    @(negedge clk);
    scan_stop[1] = 1'b1;
    foreach (scans[e]) if (scans[e].buffer == 1'b1) scans[e].stopped = 1;
    close_buffer(0, 0);
    wait_scans();
    scan_stop[1] = 1'b0;
    for (int k = 0; k < 400; k++) insert(1, 20'(k * 104729 + 5));
    close_buffer(1, 0);
    wait_scans();
    check_quiet();

    // one batch of 4096 distinct slots fills the bank completely
    req_percent = 100;
    link_percent = 100;
    for (int k = 0; k < 4096; k++) insert(0, 20'(rand32()));
    close_buffer(0, 0);
    wait_scans();
    check_quiet();

    verdict("dedup_bank", checks);
    $finish;
  end

endmodule

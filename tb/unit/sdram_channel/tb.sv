// Four SDRAM channels and the update pool against the SDRAM device models
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;
  import fe_pkg::*;

  int checks = 0;
  logic [31:0] rng = 32'h5EED0D2A;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  // 133.33 MHz and the read-capture phase 2.5 ns later
  logic clk = 0, clk_capture = 0, rst_n = 0;
  always #3.75 clk = ~clk;
  always @(clk) clk_capture <= #2.5 clk;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // channel ports
  logic        req_valid [4], req_ready [4];
  logic [45:0] req_data [4];
  logic        ret_valid [4], ret_ready [4];
  logic [71:0] ret_data [4];
  logic [9:0]  ret_space [4];
  logic [3:0]  q_valid, q_pop, pool_rd_valid, pool_rd_grant, pool_rd_data_valid, pool_free_valid;
  logic [7:0]  q_kind;
  logic [47:0] q_data;
  logic [27:0] pool_rd_slot;
  logic [87:0] upd_slot_g;
  logic [127:0] pool_rd_data;
  logic [27:0] pool_free_slot;
  logic        flush = 0, reset_req = 0, close_req = 0, refresh_waiver = 0;
  logic [3:0]  flush_ack, idle_at_boundary, init_done, ev_update_written, cke, cut, cut_open;
  logic        sd_clk [4], sd_ras_n [4], sd_cas_n [4], sd_we_n [4];
  logic [12:0] sd_a [4];
  logic [1:0]  sd_ba [4];
  wire  [127:0] sd_dq;

  // update stream
  logic        upd_valid, upd_ready, pool_flush_done, pool_idle, ev_update_lost;
  logic [33:0] upd_data;
  logic [31:0] freed_count;

  for (genvar c = 0; c < 4; c++) begin : channel
    sdram_channel #(.CHANNEL(c)) dut (
      .clk, .clk_capture, .rst_n,
      .req_valid(req_valid[c]), .req_ready(req_ready[c]), .req_data(req_data[c]),
      .ret_valid(ret_valid[c]), .ret_ready(ret_ready[c]), .ret_data(ret_data[c]), .ret_space(ret_space[c]),
      .q_valid(q_valid[c]), .q_pop(q_pop[c]), .q_kind(q_kind[2*c +: 2]), .q_data(q_data[12*c +: 12]),
      .upd_slot_g(upd_slot_g[22*c +: 22]),
      .pool_rd_valid(pool_rd_valid[c]), .pool_rd_slot(pool_rd_slot[7*c +: 7]), .pool_rd_grant(pool_rd_grant[c]),
      .pool_rd_data_valid(pool_rd_data_valid[c]), .pool_rd_data(pool_rd_data[32*c +: 32]),
      .pool_free_valid(pool_free_valid[c]), .pool_free_slot(pool_free_slot[7*c +: 7]),
      .flush, .flush_ack(flush_ack[c]), .reset_req, .close_req, .idle_at_boundary(idle_at_boundary[c]),
      .init_done(init_done[c]), .cut(cut[c]), .cut_open(cut_open[c]), .ev_update_written(ev_update_written[c]),
      .sd_clk(sd_clk[c]), .sd_a(sd_a[c]), .sd_ba(sd_ba[c]), .sd_ras_n(sd_ras_n[c]),
      .sd_cas_n(sd_cas_n[c]), .sd_we_n(sd_we_n[c]), .sd_dq(sd_dq[32*c +: 32]), .cke(cke[c])
    );

    sdram_device #(.CHANNEL(c)) memory (
      .clk(sd_clk[c]), .cke(cke[c]), .a(sd_a[c]), .ba(sd_ba[c]), .ras_n(sd_ras_n[c]),
      .cas_n(sd_cas_n[c]), .we_n(sd_we_n[c]), .dq(sd_dq[32*c +: 32]), .refresh_waiver
    );
  end

  // As in the top level, the pool discards its queue only for an SDRAM soft
  // reset; a service flush reaches the channels alone.
  logic pool_discard = 0;

  update_pool pool (
    .clk, .rst_n, .upd_valid, .upd_ready, .upd_data,
    .q_valid, .q_pop, .q_kind, .q_data, .upd_slot_g,
    .pool_rd_valid, .pool_rd_slot, .pool_rd_grant, .pool_rd_data_valid, .pool_rd_data,
    .pool_free_valid, .pool_free_slot, .freed_count, .written_total(), .idle(pool_idle),
    .flush(pool_discard), .flush_done(pool_flush_done), .ev_update_lost,
    .stream_cut(1'b0), .filling()
  );

  // address map of the specification
  function automatic logic [23:0] map_slot(input logic [19:0] s);
    int page;
    page = int'(s) / 28;
    return {2'(page % 4), 13'(page / 4), 9'(18 * (int'(s) % 28))};
  endfunction

  // what the device model returns for a word never written
  function automatic logic [575:0] blank_slot(input logic [19:0] s);
    logic [23:0] at;
    logic [575:0] words;
    at = map_slot(s);
    for (int w = 0; w < 18; w++) words[32*w +: 32] = 32'hDEADBEEF ^ {8'd0, at[23:9], 9'(at[8:0] + 9'(w))};
    return words;
  endfunction

  function automatic logic [575:0] random_slot();
    logic [575:0] words;
    for (int w = 0; w < 16; w++) words[32*w +: 32] = rand32();
    words[575:512] = {56'd0, 8'(rand32())};
    return words;
  endfunction

  // Expected contents: every update is kept with its place in the update
  // stream, and a read of epoch e sees the last update placed before marker e.
  typedef struct { longint position; logic [575:0] data; } version_t;
  version_t history [int][$];
  longint   stream_position = 0;
  longint   marker_position [int];
  bit       marker_accepted [int];

  typedef struct { int g; longint position; } queued_update_t;
  queued_update_t unwritten [4][$];
  int updates_written [4];

  function automatic logic [575:0] expected_slot(input int channel_index, input logic [19:0] s, input int epoch);
    int g;
    logic [575:0] data;
    g = 4 * int'(s) + channel_index;
    data = blank_slot(s);
    if (history.exists(g)) begin
      version_t versions [$];
      versions = history[g];
      foreach (versions[k]) if (versions[k].position < marker_position[epoch]) data = versions[k].data;
    end
    return data;
  endfunction

  // update stream driver
  logic [33:0] stream [$];

  always_comb begin
    upd_valid = stream.size() != 0;
    upd_data  = upd_valid ? stream[0] : '0;
  end

  always @(posedge clk) if (upd_valid && upd_ready && rst_n) begin
    if (stream[0][33:32] == UPD_MARKER) marker_accepted[int'(stream[0][11:0])] = 1;
    void'(stream.pop_front());
  end

  task automatic send_update(input int g, input logic [575:0] data);
    stream.push_back({UPD_HDR, 10'd0, 22'(g)});
    for (int w = 0; w < 18; w++) stream.push_back({UPD_WORD, data[32*w +: 32]});
    if (!history.exists(g)) history[g] = {};
    history[g].push_back('{stream_position, data});
    unwritten[g % 4].push_back('{g, stream_position});
    stream_position++;
  endtask

  task automatic send_marker(input int epoch);
    stream.push_back({UPD_MARKER, 20'd0, 12'(epoch)});
    marker_position[epoch] = stream_position;
    marker_accepted[epoch] = 0;
    stream_position++;
  endtask

  task automatic send_resync();
    stream.push_back({UPD_RESYNC, 32'd0});
    stream_position++;
  endtask

  // written updates leave the unwritten list in channel order
  always @(posedge clk) for (int c = 0; c < 4; c++) if (ev_update_written[c]) begin
    if (unwritten[c].size() == 0) fail($sformatf("channel %0d wrote an update nobody sent", c));
    else void'(unwritten[c].pop_front());
    updates_written[c]++;
  end

  // An update that was never written is forgotten, so later reads expect
  // what is really in the device.
  function automatic void forget_unwritten(input int channel_index);
    foreach (unwritten[channel_index][k]) begin
      int g;
      g = unwritten[channel_index][k].g;
      for (int v = history[g].size() - 1; v >= 0; v--)
        if (history[g][v].position == unwritten[channel_index][k].position) history[g].delete(v);
    end
    unwritten[channel_index].delete();
  endfunction

  // request drivers
  logic [45:0] requests [4][$];
  int          next_head [4];
  int          row_slot [4][int];
  int          rows_left [4][int];
  typedef struct { int epoch; int count; bit dropped; } end_t;
  end_t        ends_due [4][$];
  int          end_count [4][int];

  // An empty request FIFO still shows the entry it gave last, as the
  // output register of the top level's FIFO can.
  logic [45:0] last_request [4] = '{default: '0};

  always_comb for (int c = 0; c < 4; c++) begin
    req_valid[c] = requests[c].size() != 0;
    req_data[c]  = req_valid[c] ? requests[c][0] : last_request[c];
  end

  longint first_request_cycle [4];
  always @(posedge clk) for (int c = 0; c < 4; c++) if (req_valid[c] && req_ready[c] && rst_n) begin
    if (first_request_cycle[c] < 0) first_request_cycle[c] = cycle;
    last_request[c] = requests[c].pop_front();
  end

  function automatic int key_of(input int epoch, input int head);
    return epoch * 4096 + head;
  endfunction

  task automatic send_read(input int c, input int epoch, input logic [19:0] s);
    int head;
    head = next_head[c];
    next_head[c] = (next_head[c] + 1) % 4096;
    requests[c].push_back({REQ_ROW, 1'b0, 12'(epoch), s, 12'(head)});
    row_slot[c][key_of(epoch, head)] = int'(s);
    if (!rows_left[c].exists(epoch)) rows_left[c][epoch] = 0;
    rows_left[c][epoch]++;
    if (!end_count[c].exists(epoch)) end_count[c][epoch] = 0;
    end_count[c][epoch]++;
  endtask

  task automatic send_end(input int c, input int epoch);
    int count;
    count = end_count[c].exists(epoch) ? end_count[c][epoch] : 0;
    if (!rows_left[c].exists(epoch)) rows_left[c][epoch] = 0;
    requests[c].push_back({REQ_END, 1'b0, 12'(epoch), 7'd0, 13'(count), 12'd0});
    ends_due[c].push_back('{epoch, count, 0});
  endtask

  // Return FIFOs, 512 beats each. The channel sees the free space as it
  // stood at the last falling edge, which is the write side's view.
  logic [71:0] fifo [4][$];
  int          pop_percent [4];
  bit          voiding = 0;
  int          rows_checked = 0, ends_checked = 0;
  int          beat_index [4];
  bit          header_pushed [4];

  always @(negedge clk) for (int c = 0; c < 4; c++) begin
    ret_ready[c] = fifo[c].size() < 512;
    ret_space[c] = 10'(512 - fifo[c].size());
  end

  always @(posedge clk) for (int c = 0; c < 4; c++) if (ret_valid[c]) begin
    if (!rst_n) fail($sformatf("channel %0d returned a beat in reset", c));
    if (fifo[c].size() >= 512 || !ret_ready[c]) fail($sformatf("channel %0d wrote a full return FIFO", c));
    else begin
      if (ret_data[c][71:70] == RET_ROW && !header_pushed[c] && fifo[c].size() > 502)
        fail($sformatf("channel %0d started a ROW with room for %0d beats", c, 512 - fifo[c].size()));
      fifo[c].push_back(ret_data[c]);
    end
    // writer position, to tell header beats from data beats
    if (header_pushed[c]) begin
      if (beat_index[c] == 8) header_pushed[c] = 0;
      beat_index[c]++;
    end else if (ret_data[c][71:70] == RET_ROW) begin
      header_pushed[c] = 1;
      beat_index[c] = 0;
    end
  end

  // reader and checker
  int          read_beat [4];
  logic [71:0] read_header [4];
  logic [575:0] read_expected [4];
  longint      last_end_cycle [4];
  int          read_slot [4], first_bad_beat [4];
  logic [71:0] first_bad_data [4];

  always @(posedge clk) for (int c = 0; c < 4; c++) begin
    if (fifo[c].size() != 0 && int'(rand32() % 100) < pop_percent[c]) check_beat(c, fifo[c].pop_front());
  end

  function automatic void check_beat(input int c, input logic [71:0] beat);
    int epoch, head, key;
    if (read_beat[c] > 0) begin
      int k;
      k = 9 - read_beat[c];
      if (beat !== {8'd0, read_expected[c][64*k +: 64]} && first_bad_beat[c] < 0) begin
        first_bad_beat[c] = k;
        first_bad_data[c] = beat;
      end
      read_beat[c]--;
      if (read_beat[c] == 0) begin
        rows_checked++;
        checks++;
        if (first_bad_beat[c] >= 0)
          fail($sformatf("channel %0d epoch %0d head %0d slot %0d: data beat %0d is %h, expected %h", c,
                         read_header[c][68:57], read_header[c][11:0], read_slot[c], first_bad_beat[c],
                         first_bad_data[c], {8'd0, read_expected[c][64*first_bad_beat[c] +: 64]}));
      end
      return;
    end
    epoch = int'(beat[68:57]);
    checks++;
    if (beat[71:70] == RET_ROW) begin
      head = int'(beat[11:0]);
      key = key_of(epoch, head);
      if (!row_slot[c].exists(key)) begin
        fail($sformatf("channel %0d returned ROW epoch %0d head %0d that was not requested", c, epoch, head));
        read_expected[c] = 'x;
      end else begin
        if (ends_due[c].size() == 0 || ends_due[c][0].epoch != epoch)
          fail($sformatf("channel %0d ROW of epoch %0d ahead of the END of an older epoch", c, epoch));
        if (!marker_accepted.exists(epoch) || !marker_accepted[epoch])
          fail($sformatf("channel %0d ROW of epoch %0d before its marker", c, epoch));
        if (beat[69] !== 1'b0 || beat[56:12] !== 45'd0)
          fail($sformatf("channel %0d ROW header %h has stray bits", c, beat));
        read_expected[c] = expected_slot(c, 20'(row_slot[c][key]), epoch);
        read_slot[c] = row_slot[c][key];
        row_slot[c].delete(key);
        rows_left[c][epoch]--;
      end
      read_header[c] = beat;
      read_beat[c] = 9;
      first_bad_beat[c] = -1;
    end else if (beat[71:70] == RET_END) begin
      if (ends_due[c].size() == 0) fail($sformatf("channel %0d END epoch %0d not requested", c, epoch));
      else begin
        end_t due;
        due = ends_due[c].pop_front();
        ends_checked++;
        last_end_cycle[c] = cycle;
        if (epoch != due.epoch || int'(beat[56:44]) != due.count)
          fail($sformatf("channel %0d END epoch %0d count %0d, expected epoch %0d count %0d", c,
                         epoch, beat[56:44], due.epoch, due.count));
        if (voiding) begin
          if (!beat[69]) fail($sformatf("channel %0d END epoch %0d in a flush not marked dropped", c, epoch));
          foreach (row_slot[c][k]) if (k / 4096 == epoch) row_slot[c].delete(k);
          rows_left[c][epoch] = 0;
        end else begin
          if (beat[69] !== due.dropped) fail($sformatf("channel %0d END epoch %0d dropped %b", c, epoch, beat[69]));
          if (rows_left[c][epoch] != 0)
            fail($sformatf("channel %0d END epoch %0d with %0d rows missing", c, epoch, rows_left[c][epoch]));
        end
      end
    end else fail($sformatf("channel %0d header beat of kind %0d", c, beat[71:70]));
  endfunction

  // no port takes a transfer in reset
  always @(posedge clk) if (!rst_n) begin
    for (int c = 0; c < 4; c++) if (req_valid[c] && req_ready[c]) fail($sformatf("channel %0d took a request in reset", c));
    if (upd_valid && upd_ready) fail("update pool takes an update while in reset (upd_ready high)");
  end

  // Every command of the power-up sequence carries bank 0, because the mode
  // register takes BA as reserved bits. A channel is in that sequence from
  // its reset to its LOAD MODE.
  bit initialising [4] = '{1, 1, 1, 1};
  int mode_loads [4] = '{0, 0, 0, 0};

  for (genvar c = 0; c < 4; c++) begin : init_bank
    always @(posedge sd_clk[c]) begin
      logic [2:0] pins;
      pins = {sd_ras_n[c], sd_cas_n[c], sd_we_n[c]};
      if (!rst_n) initialising[c] = 1;
      else if (cke[c] && initialising[c] && (pins == 3'b010 || pins == 3'b001 || pins == 3'b000)) begin
        if (sd_ba[c] !== 2'b00)
          fail($sformatf("channel %0d: power-up command %b with BA %0d", c, pins, sd_ba[c]));
        if (pins == 3'b000) begin
          mode_loads[c]++;
          initialising[c] = 0;
        end
      end
    end
  end

  // Within the close bound of the specification, from the request at the
  // channel's input to its flag.
  localparam int CLOSE_CYCLES = 30;

  bit cut_seen = 0;
  always @(posedge clk) if (cut != '0 || cut_open != '0) cut_seen = 1;

  // command monitor at the device pins
  localparam logic [2:0] CMD_REFRESH = 3'b001, CMD_WRITE = 3'b100;
  int     refreshes [4], refresh_intervals [4];
  longint first_refresh [4], last_refresh [4], refresh_span [4];
  bit     refresh_counting = 0;
  int     write_commands [4];

  // read-to-write turnaround, in clk_sdram cycles from the BURST TERMINATE
  // of a read burst. A write burst leaves nothing to turn round, so a WRITE
  // may follow its terminate at once.
  localparam logic [2:0] CMD_TERMINATE = 3'b110, CMD_READ = 3'b101;
  localparam int TURNAROUND_MIN = 4;
  int     since_terminate [4] = '{1000, 1000, 1000, 1000};
  int     turnarounds [4];
  bit     read_burst [4];

  for (genvar c = 0; c < 4; c++) begin : monitor
    always @(posedge sd_clk[c]) if (cke[c] === 1'b1) begin
      if (since_terminate[c] < 1000) since_terminate[c]++;
      case ({sd_ras_n[c], sd_cas_n[c], sd_we_n[c]})
        CMD_READ: read_burst[c] = 1'b1;
        CMD_TERMINATE: if (read_burst[c]) since_terminate[c] = 0;
        CMD_REFRESH: if (refresh_counting) begin
          if (refreshes[c] == 0) first_refresh[c] = longint'($realtime * 1000);
          last_refresh[c] = longint'($realtime * 1000);
          refreshes[c]++;
        end
        CMD_WRITE: begin
          read_burst[c] = 1'b0;
          write_commands[c]++;
          if (since_terminate[c] < TURNAROUND_MIN)
            fail($sformatf("channel %0d: WRITE %0d cycles after BURST TERMINATE", c, since_terminate[c]));
          if (since_terminate[c] < 12) turnarounds[c]++;
        end
        default: ;
      endcase
    end
  end

  // A reset ends one measuring window of the refresh average.
  task automatic close_refresh_window();
    refresh_counting = 0;
    for (int c = 0; c < 4; c++) begin
      if (refreshes[c] > 1) begin
        refresh_intervals[c] += refreshes[c] - 1;
        refresh_span[c] += last_refresh[c] - first_refresh[c];
      end
      refreshes[c] = 0;
    end
  endtask

  // waits
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit all_done();
    for (int c = 0; c < 4; c++)
      if (requests[c].size() != 0 || ends_due[c].size() != 0 || fifo[c].size() != 0 || read_beat[c] != 0) return 0;
    return stream.size() == 0;
  endfunction

  task automatic wait_done(input string what, input int limit);
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (!all_done()) begin
      fail($sformatf("%s did not finish in %0d cycles", what, limit));
      for (int c = 0; c < 4; c++)
        $display("  channel %0d: %0d requests, %0d ENDs due, %0d beats, stream %0d", c,
                 requests[c].size(), ends_due[c].size(), fifo[c].size(), stream.size());
    end
  endtask

  task automatic wait_updates_written(input string what, input int limit);
    int waited;
    waited = 0;
    while ((unwritten[0].size() + unwritten[1].size() + unwritten[2].size() + unwritten[3].size() != 0
            || stream.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (waited >= limit)
      fail($sformatf("%s: updates left unwritten %0d %0d %0d %0d", what,
                     unwritten[0].size(), unwritten[1].size(), unwritten[2].size(), unwritten[3].size()));
  endtask

  function automatic logic [19:0] random_channel_slot();
    return 20'(rand32() % 917504);
  endfunction

  // a random slot in one SDRAM bank (page = slot / 28, bank = page mod 4)
  function automatic logic [19:0] random_bank_slot(input int bank);
    return 20'(28 * (4 * (rand32() % 8192) + bank) + rand32() % 28);
  endfunction

  task automatic reset_bookkeeping();
    for (int c = 0; c < 4; c++) begin
      requests[c].delete();
      ends_due[c].delete();
      row_slot[c].delete();
      rows_left[c].delete();
      end_count[c].delete();
      fifo[c].delete();
      read_beat[c] = 0;
      beat_index[c] = 0;
      header_pushed[c] = 0;
    end
    marker_position.delete();
    marker_accepted.delete();
  endtask

  // global time-out
  initial begin
    #40ms;
    fail("global time-out");
    finish();
  end

  task automatic finish();
    for (int c = 0; c < 4; c++) begin
      checks++;
      if (mode_loads[c] < 4) fail($sformatf("channel %0d: %0d LOAD MODE commands seen", c, mode_loads[c]));
    end
    channel[0].memory.check_end();
    channel[1].memory.check_end();
    channel[2].memory.check_end();
    channel[3].memory.check_end();
    if (tb_pkg::tb_errors() != 0)
      fail($sformatf("%0d SDRAM model violations, first: %s", tb_pkg::tb_errors(), tb_pkg::tb_first_error()));
    $display("rows checked %0d, ENDs checked %0d", rows_checked, ends_checked);
    verdict("sdram_channel", checks);
    $finish;
  endtask

  // test sequence
  int x_slot, page;
  int written_before;

  initial begin
    print_limit = 40;
    for (int c = 0; c < 4; c++) begin
      pop_percent[c] = 100;
      next_head[c] = 0;
      updates_written[c] = 0;
      first_request_cycle[c] = -1;
      refreshes[c] = 0;
      refresh_intervals[c] = 0;
      refresh_span[c] = 0;
      write_commands[c] = 0;
      read_beat[c] = 0;
      beat_index[c] = 0;
      header_pushed[c] = 0;
    end

    // Reset and init: a marker and reads wait at the ports through reset
    // and are taken from the first cycle after it.
    wait_cycles(10);
    send_marker(0);
    for (int c = 0; c < 4; c++) begin
      send_read(c, 0, random_channel_slot());
      send_end(c, 0);
    end
    wait_cycles(10);
    @(posedge clk) rst_n = 1;
    wait_cycles(26667);
    fork : init_wait
      wait (init_done == 4'hF);
      wait_cycles(2000);
    join_any
    disable init_wait;
    checks++;
    if (init_done != 4'hF) fail($sformatf("init_done %b 215 us after reset", init_done));
    refresh_counting = 1;
    wait_done("first epoch after init", 20000);

    // preload: whole slots written through the pool, a full page on channel 1
    page = int'(rand32() % 32768);
    for (int k = 0; k < 28; k++) send_update(4 * (28 * page + k) + 1, random_slot());
    for (int k = 0; k < 120; k++) send_update(int'(rand32() % 3670016), random_slot());
    wait_updates_written("preload", 200000);

    // random reads and the bus efficiency
    begin
      int g_written [$];
      foreach (history[g]) g_written.push_back(g);
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 300; k++) begin
          if (k % 3 == 0) begin
            int g;
            g = g_written[rand32() % g_written.size()];
            send_read(g % 4, 1, 20'(g / 4));
          end else send_read(c, 1, random_channel_slot());
        end
      end
      for (int c = 0; c < 4; c++) send_end(c, 1);
      for (int c = 0; c < 4; c++) first_request_cycle[c] = -1;
      wait_cycles(50);
      send_marker(1);
      wait_done("random reads", 100000);
      for (int c = 0; c < 4; c++) begin
        real efficiency;
        efficiency = 100.0 * 18.0 * real'(end_count[c][1]) / real'(last_end_cycle[c] - first_request_cycle[c]);
        $display("channel %0d: %0d random-slot reads in %0d cycles, bus efficiency %.1f%%", c,
                 end_count[c][1], last_end_cycle[c] - first_request_cycle[c], efficiency);
        checks++;
        if (efficiency < 70.0) fail($sformatf("channel %0d bus efficiency %.1f%% below 70%%", c, efficiency));
      end
    end

    // Ordering: channel 0 stalls on a full return FIFO while channel 2 has an
    // update for a row that epoch 2 reads and epoch 3 reads again.
    x_slot = int'(random_channel_slot());
    pop_percent[0] = 0;
    for (int k = 0; k < 200; k++) send_read(0, 2, random_channel_slot());
    for (int k = 0; k < 20; k++) send_read(2, 2, random_channel_slot());
    send_read(2, 2, 20'(x_slot));
    for (int c = 0; c < 4; c++) send_end(c, 2);
    send_marker(2);
    send_update(4 * int'(random_channel_slot()), random_slot());
    send_update(4 * x_slot + 2, random_slot());
    send_marker(3);
    send_read(2, 3, 20'(x_slot));
    for (int c = 0; c < 4; c++) send_end(c, 3);
    begin
      int waited;
      waited = 0;
      while (waited < 50000 && ends_due[2].size() != 0) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (ends_due[2].size() != 0) fail("channel 2 held up by the stalled channel 0");
      checks++;
      if (ends_due[0].size() != 2) fail($sformatf("channel 0 returned ENDs while stalled (%0d due)", ends_due[0].size()));
    end
    pop_percent[0] = 100;
    wait_done("ordering case", 100000);
    wait_updates_written("ordering case", 50000);

    // Flush: channel 1 stalls with epoch 4 open, an update behind marker 4,
    // marker 5 behind that, and requests of epoch 6 whose marker never comes.
    pop_percent[1] = 0;
    for (int k = 0; k < 150; k++) send_read(1, 4, random_channel_slot());
    for (int c = 0; c < 4; c++) send_end(c, 4);
    send_marker(4);
    send_update(4 * x_slot + 1, random_slot());
    send_marker(5);
    for (int k = 0; k < 10; k++) send_read(1, 5, random_channel_slot());
    for (int c = 0; c < 4; c++) send_end(c, 5);
    for (int c = 0; c < 4; c++) if (c != 1) begin
      for (int k = 0; k < 10; k++) send_read(c, 6, random_channel_slot());
      send_end(c, 6);
    end
    wait_cycles(3000);
    written_before = updates_written[1];
    @(posedge clk) flush = 1;
    voiding = 1;
    wait_cycles(5);
    pop_percent[1] = 100;
    begin
      int waited;
      waited = 0;
      while (waited < 20000 && !(all_done() && flush_ack == 4'hF)) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (!all_done()) fail("requests not answered during the flush");
      checks++;
      if (flush_ack != 4'hF) fail($sformatf("flush_ack %b", flush_ack));
    end
    wait_cycles(2000);
    checks++;
    if (updates_written[1] != written_before + 1)
      fail($sformatf("flush: the update queued on channel 1 was not written (%0d written)",
                     updates_written[1] - written_before));
    for (int c = 0; c < 4; c++) forget_unwritten(c);
    @(posedge clk) flush = 0;
    voiding = 0;
    marker_position.delete();
    marker_accepted.delete();
    wait_cycles(10);

    // After the flush: RESYNC, then epoch 0 again. Epoch 1 must wait for its
    // own marker, not the stale marker 5.
    send_resync();
    send_marker(0);
    send_read(1, 0, 20'(x_slot));
    for (int c = 0; c < 4; c++) send_end(c, 0);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 5; k++) send_read(c, 1, random_channel_slot());
      send_end(c, 1);
    end
    wait_cycles(4000);
    send_marker(1);
    wait_done("epochs after the flush", 50000);

    // Flush with stalled reads and no requests left to void: the update is
    // taken while reads still wait in the window, so its WRITE follows the
    // last read burst across the bus turnaround. The reads are on bank 0 and
    // the update on bank 1, so its ACTIVATE hides under the last burst and
    // only the turnaround is left between them.
    pop_percent[3] = 0;
    for (int k = 0; k < 60; k++) send_read(3, 2, random_bank_slot(0));
    for (int c = 0; c < 4; c++) send_end(c, 2);
    send_marker(2);
    send_update(4 * int'(random_bank_slot(1)) + 3, random_slot());
    wait_cycles(3000);
    written_before = updates_written[3];
    @(posedge clk) flush = 1;
    voiding = 1;
    wait_cycles(5);
    pop_percent[3] = 100;
    begin
      int waited;
      waited = 0;
      while (waited < 20000 && !(all_done() && flush_ack == 4'hF)) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (!all_done()) fail("turnaround flush: requests not answered");
      checks++;
      if (flush_ack != 4'hF) fail($sformatf("turnaround flush: flush_ack %b", flush_ack));
    end
    wait_cycles(2000);
    checks++;
    if (updates_written[3] != written_before + 1)
      fail($sformatf("turnaround flush: %0d updates written on channel 3, 1 expected",
                     updates_written[3] - written_before));
    checks++;
    if (turnarounds[3] == 0) fail("turnaround flush: no WRITE close behind a BURST TERMINATE");
    for (int c = 0; c < 4; c++) forget_unwritten(c);
    @(posedge clk) flush = 0;
    voiding = 0;
    marker_position.delete();
    marker_accepted.delete();
    wait_cycles(10);
    send_resync();
    wait_cycles(100);

    // Soft reset during an update write: every slot of the page is written
    // again, the reset is asked for in the middle of one burst, and the page
    // is read back after the channel has come up again.
    for (int k = 0; k < 28; k++) send_update(4 * (28 * page + k) + 1, random_slot());
    begin
      int before_writes, waited;
      before_writes = write_commands[1];
      waited = 0;
      while (write_commands[1] < before_writes + 5 && waited < 100000) begin
        @(posedge sd_clk[1]);
        waited++;
      end
      checks++;
      if (waited >= 100000) fail("no update write seen on channel 1");
    end
    repeat (6) @(posedge clk);
    @(negedge clk) reset_req = 1;
    begin
      int waited;
      waited = 0;
      while (idle_at_boundary != 4'hF && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      checks++;
      if (idle_at_boundary != 4'hF) fail($sformatf("idle_at_boundary %b 2000 cycles after reset_req", idle_at_boundary));
    end
    refresh_waiver = 1;
    close_refresh_window();
    // The reset leaves a flop just after a clock edge in the top level, so
    // the testbench moves it 1 ns off the edge as well.
    @(posedge clk) #1ns rst_n = 0;
    wait_cycles(2);
    reset_req = 0;
    stream.delete();
    for (int c = 0; c < 4; c++) forget_unwritten(c);
    reset_bookkeeping();
    wait_cycles(20);
    checks++;
    if (updates_written[1] == 0) fail("no update written before the reset");

    // first cycle after the reset: marker and reads already waiting
    send_marker(0);
    for (int k = 0; k < 28; k++) send_read(1, 0, 20'(28 * page + k));
    for (int c = 0; c < 4; c++) send_end(c, 0);
    @(posedge clk) #1ns rst_n = 1;
    wait (init_done == 4'hF);
    wait_cycles(3000);
    refresh_waiver = 0;
    refresh_counting = 1;
    wait_done("page read after the soft reset", 50000);

    // Board-reset close while updates are written. Every bank must be
    // precharged within the close bound, and the page then reads back with
    // the updates written before it.
    for (int trial = 0; trial < 2; trial++) begin
      for (int k = 0; k < 28; k++) send_update(4 * (28 * page + k) + 1, random_slot());
      begin
        int before_writes, waited;
        before_writes = write_commands[1];
        waited = 0;
        while (write_commands[1] < before_writes + 3 && waited < 100000) begin
          @(posedge sd_clk[1]);
          waited++;
        end
        checks++;
        if (waited >= 100000) fail("no update write seen on channel 1 before the close");
      end

      // The first close arrives in the middle of a write burst, which must end
      // whole. The second arrives while the next update is fetched from the
      // pool, which a soft stop would wait for and a close must not.
      if (trial == 0) wait (channel[1].dut.scheduler.burst_active && channel[1].dut.scheduler.burst_write);
      else            wait (channel[1].dut.take_update);
      repeat (3) @(posedge clk);
      @(negedge clk) begin
        close_req = 1;
        reset_req = 1;
      end
      begin
        int waited;
        waited = 0;
        while (idle_at_boundary != 4'hF && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        $display("close %0d: every channel closed %0d cycles after the request", trial, waited);
        checks++;
        if (waited > CLOSE_CYCLES) fail($sformatf("close took %0d cycles, the bound is %0d", waited, CLOSE_CYCLES));
      end
      refresh_waiver = 1;
      close_refresh_window();
      @(posedge clk) #1ns rst_n = 0;
      wait_cycles(2);
      close_req = 0;
      reset_req = 0;
      stream.delete();
      for (int c = 0; c < 4; c++) forget_unwritten(c);
      reset_bookkeeping();
      wait_cycles(20);

      send_marker(0);
      for (int k = 0; k < 28; k++) send_read(1, 0, 20'(28 * page + k));
      for (int c = 0; c < 4; c++) send_end(c, 0);
      cut_seen = 0;
      @(posedge clk) #1ns rst_n = 1;
      wait (init_done == 4'hF);
      checks++;
      if (cut_seen) fail("a channel reported a cut after a clean close");
      wait_cycles(3000);
      refresh_waiver = 0;
      refresh_counting = 1;
      wait_done("page read after the close", 50000);
    end

    // run on for the refresh average
    for (int round = 0; round < 40; round++) begin
      send_marker(round + 1);
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 40; k++) send_read(c, round + 1, random_channel_slot());
        send_end(c, round + 1);
      end
      send_update(int'(rand32() % 3670016), random_slot());
      wait_done("closing traffic", 50000);
    end

    // A head that the epoch window does not allow arrives one cycle after
    // the queue emptied, while the FIFO output still shows the ROW taken
    // last, which the window allowed. The registered check was made from
    // that ROW, so the head must wait for its own check, and then for its
    // marker, which never comes. The head stands outside the request order
    // on purpose, because in order the two checks always agree.
    send_marker(41);
    send_read(2, 41, random_channel_slot());
    wait (requests[2].size() == 0);
    @(posedge clk);
    @(negedge clk) requests[2].push_back({REQ_ROW, 1'b0, 12'd42, random_channel_slot(), 12'(next_head[2])});
    wait_cycles(40);
    checks++;
    if (requests[2].size() != 1) fail("channel 2 took a ROW of epoch 42 ahead of marker 42");
    requests[2].delete();
    for (int c = 0; c < 4; c++) send_end(c, 41);
    wait_done("epoch window probe", 50000);

    close_refresh_window();
    for (int c = 0; c < 4; c++) begin
      real average;
      average = real'(refresh_span[c]) / real'(refresh_intervals[c]) / 1000.0;
      $display("channel %0d: %0d refresh intervals outside resets, average %.3f us", c,
               refresh_intervals[c], average / 1000.0);
      checks++;
      if (refresh_intervals[c] < 50 || average > 7000.0)
        fail($sformatf("channel %0d refresh average %.1f ns over %0d intervals", c, average, refresh_intervals[c]));
    end
    finish();
  end

endmodule

`timescale 1ps/1ps
// Top-level testbench: runs one case from tests/cases against fulton_emb_top.
//
// The stimulus drives the ASIC link model, the QSPI master and the resets in
// file order. Every frame the FPGA sends back is checked for CRC and format
// by the link model, and the bag, end, drop and flush frames are matched in
// order against the expect file. The last line printed is the verdict.
module tb_top;

  import tb_pkg::*;

  //--------------------------------------------------------------------------
  // pins

  logic        clk_osc;
  logic        reset_n;
  wire         irq_n;
  wire  [1:0]  led;
  wire         rx_clk;
  wire  [7:0]  rx_data;
  wire         tx_clk;
  wire  [11:0] tx_data;
  wire  [1:0]  sd_cke;
  wire         qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;

  wire         sd0_clk, sd0_ras_n, sd0_cas_n, sd0_we_n;
  wire  [12:0] sd0_a;
  wire  [1:0]  sd0_ba;
  wire  [31:0] sd0_dq;
  wire         sd1_clk, sd1_ras_n, sd1_cas_n, sd1_we_n;
  wire  [12:0] sd1_a;
  wire  [1:0]  sd1_ba;
  wire  [31:0] sd1_dq;
  wire         sd2_clk, sd2_ras_n, sd2_cas_n, sd2_we_n;
  wire  [12:0] sd2_a;
  wire  [1:0]  sd2_ba;
  wire  [31:0] sd2_dq;
  wire         sd3_clk, sd3_ras_n, sd3_cas_n, sd3_we_n;
  wire  [12:0] sd3_a;
  wire  [1:0]  sd3_ba;
  wire  [31:0] sd3_dq;

  logic        refresh_waiver;

  localparam longint OSC_HALF_PERIOD = 20000;

  initial begin
    clk_osc = 1'b0;
    forever #(OSC_HALF_PERIOD) clk_osc = ~clk_osc;
  end

  //--------------------------------------------------------------------------
  // design and models

  fulton_emb_top dut (
    .clk_osc, .reset_n, .irq_n, .led,
    .rx_clk, .rx_data, .tx_clk, .tx_data,
    .sd0_clk, .sd0_a, .sd0_ba, .sd0_ras_n, .sd0_cas_n, .sd0_we_n, .sd0_dq,
    .sd1_clk, .sd1_a, .sd1_ba, .sd1_ras_n, .sd1_cas_n, .sd1_we_n, .sd1_dq,
    .sd2_clk, .sd2_a, .sd2_ba, .sd2_ras_n, .sd2_cas_n, .sd2_we_n, .sd2_dq,
    .sd3_clk, .sd3_a, .sd3_ba, .sd3_ras_n, .sd3_cas_n, .sd3_we_n, .sd3_dq,
    .sd_cke,
    .qspi_sck, .qspi_cs_n, .qspi_io
  );

  sdram_device #(.CHANNEL(0)) sdram0 (
    .clk(sd0_clk), .cke(sd_cke[0]), .a(sd0_a), .ba(sd0_ba), .ras_n(sd0_ras_n), .cas_n(sd0_cas_n),
    .we_n(sd0_we_n), .dq(sd0_dq), .refresh_waiver
  );
  sdram_device #(.CHANNEL(1)) sdram1 (
    .clk(sd1_clk), .cke(sd_cke[0]), .a(sd1_a), .ba(sd1_ba), .ras_n(sd1_ras_n), .cas_n(sd1_cas_n),
    .we_n(sd1_we_n), .dq(sd1_dq), .refresh_waiver
  );
  sdram_device #(.CHANNEL(2)) sdram2 (
    .clk(sd2_clk), .cke(sd_cke[1]), .a(sd2_a), .ba(sd2_ba), .ras_n(sd2_ras_n), .cas_n(sd2_cas_n),
    .we_n(sd2_we_n), .dq(sd2_dq), .refresh_waiver
  );
  sdram_device #(.CHANNEL(3)) sdram3 (
    .clk(sd3_clk), .cke(sd_cke[1]), .a(sd3_a), .ba(sd3_ba), .ras_n(sd3_ras_n), .cas_n(sd3_cas_n),
    .we_n(sd3_we_n), .dq(sd3_dq), .refresh_waiver
  );

  asic_link asic (.rx_clk, .rx_data, .tx_clk, .tx_data);

  qspi_master host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

`ifdef GATE_LEVEL
  // DQ pad enables of the netlist against the SDRAM models' read bursts
  wire [127:0] dq_enable;

  dq_pad_probe probe (.enable(dq_enable));
  dq_pad_monitor dq_monitor (
    .enable(dq_enable), .model_drives({sdram3.dq_drive, sdram2.dq_drive, sdram1.dq_drive, sdram0.dq_drive})
  );
`endif

  //--------------------------------------------------------------------------
  // verdict

  string case_name;
  string first_failure;
  string activity;
  int    frames_checked;

  function automatic void fail(input string reason);
    tb_error(reason);
  endfunction

  task automatic finish_run();
    sdram0.check_end();
    sdram1.check_end();
    sdram2.check_end();
    sdram3.check_end();
`ifdef GATE_LEVEL
    dq_monitor.summary();
`endif
    if (tb_errors() > 0) first_failure = tb_first_error();
    if (tb_errors() > 0 && first_failure.len() == 0)
      first_failure = $sformatf("%0d errors reported by the models", tb_errors());
    $display("[%0t] %0d errors, %0d frames sent, %0d received, %0d totals rewritten, %0d receive relocks",
             $time, tb_errors(), asic.frames_sent, frames_checked, asic.totals_rewritten, asic.relocks);
    if (first_failure.len() == 0) $display("RESULT %s PASS", case_name);
    else $display("RESULT %s FAIL %s", case_name, first_failure);
    $finish;
  endtask

  // global time-out
  longint timeout_us;

  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 3000;
    #(timeout_us * 1000000);
    fail($sformatf("time-out after %0d us while %s", timeout_us, activity));
    finish_run();
  end

  //--------------------------------------------------------------------------
  // tokens

  string tokens [$];

  function automatic void split(input string line);
    string current;
    logic [7:0] c;
    tokens.delete();
    current = "";
    for (int k = 0; k < line.len(); k++) begin
      c = line[k];
      if (c == 8'h23) break;
      if (c == 8'h20 || c == 8'h09 || c == 8'h0A || c == 8'h0D) begin
        if (current.len() > 0) tokens.push_back(current);
        current = "";
      end else begin
        current = {current, string'(c)};
      end
    end
    if (current.len() > 0) tokens.push_back(current);
  endfunction

  bit parse_ok;
  string parse_where;

  function automatic longint number(input int index);
    logic [64:0] parsed;
    bit negative;
    string text;
    if (index >= tokens.size()) begin
      parse_ok = 0;
      return 0;
    end
    text = tokens[index];
    negative = text.len() > 1 && text[0] == 8'h2D;
    if (negative) text = text.substr(1, text.len() - 1);
    parsed = parse_number(text);
    if (!parsed[64]) parse_ok = 0;
    return negative ? -longint'(parsed[63:0]) : longint'(parsed[63:0]);
  endfunction

  function automatic logic [63:0] hex_word(input int index);
    logic [64:0] parsed;
    if (index >= tokens.size()) begin
      parse_ok = 0;
      return 0;
    end
    parsed = parse_hex(tokens[index]);
    if (!parsed[64]) parse_ok = 0;
    return parsed[63:0];
  endfunction

  //--------------------------------------------------------------------------
  // expect file

  localparam int EXPECT_COMPLETE = 0;
  localparam int EXPECT_DROP     = 1;
  localparam int EXPECT_EITHER   = 2;
  localparam int EXPECT_FLUSH    = 3;

  int          expect_kind [$];
  int          expect_id [$];
  int          expect_bags [$];
  int          expect_reason [$];
  // reasons of FLUSH frames that may come once each beyond the listed ones
  int          optional_flushes [$];
  // a second drop reason of an either batch, -1 when there is none
  int          expect_reason_also [$];
  // batch opened in mean mode, marked on its batch line
  bit          expect_mean [$];
  int          expect_bag_base [$];
  logic [63:0] expect_rows [$];
  bit          expect_has_rows [$];
  int          expect_references [$];

  logic [1031:0] bag_values [$];
  bit            bag_present [$];

  string  counter_names [$];
  longint counter_values [$];
  longint counter_highs [$];
  bit     latency_given, rate_given, resume_given;
  real    latency_limit_us, rate_limit_mlps, resume_limit_us;
  bit     flush_resume_given;
  real    flush_resume_limit_us;

  function automatic int latest_batch_entry(input int id);
    for (int e = expect_kind.size() - 1; e >= 0; e--)
      if (expect_kind[e] != EXPECT_FLUSH && expect_id[e] == id) return e;
    return -1;
  endfunction

  task automatic load_expect(input string path);
    int fd, line_number, entry, slot;
    string line, word;
    logic [1031:0] value;
    longint bag;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    line_number = 0;
    latency_given = 0;
    rate_given = 0;
    resume_given = 0;
    flush_resume_given = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split(line);
      if (tokens.size() == 0) continue;
      parse_ok = 1;
      word = tokens[0];
      if (word == "batch" && tokens.size() >= 4) begin
        expect_mean.push_back(tokens[3] == "mean");
        if (tokens[3] == "mean") tokens.delete(3);
        expect_id.push_back(int'(number(1)));
        expect_bags.push_back(int'(number(2)));
        expect_bag_base.push_back(bag_values.size());
        expect_rows.push_back(64'd0);
        expect_has_rows.push_back(0);
        expect_references.push_back(-1);
        expect_reason_also.push_back(-1);
        if (tokens[3] == "complete" && tokens.size() == 4) begin
          expect_kind.push_back(EXPECT_COMPLETE);
          expect_reason.push_back(0);
        end else if (tokens[3] == "drop" && tokens.size() == 5) begin
          expect_kind.push_back(EXPECT_DROP);
          expect_reason.push_back(int'(number(4)));
        end else if (tokens[3] == "either" && (tokens.size() == 5 || tokens.size() == 6)) begin
          expect_kind.push_back(EXPECT_EITHER);
          expect_reason.push_back(int'(number(4)));
          if (tokens.size() == 6) expect_reason_also[expect_reason_also.size()-1] = int'(number(5));
        end else begin
          parse_ok = 0;
          expect_kind.push_back(EXPECT_COMPLETE);
          expect_reason.push_back(0);
        end
        if (expect_kind[expect_kind.size()-1] != EXPECT_DROP)
          for (int b = 0; b < expect_bags[expect_bags.size()-1]; b++) begin
            bag_values.push_back('0);
            bag_present.push_back(0);
          end
      end else if (word == "flush_optional" && tokens.size() == 2) begin
        optional_flushes.push_back(int'(number(1)));
      end else if (word == "flush" && tokens.size() == 2) begin
        expect_kind.push_back(EXPECT_FLUSH);
        expect_mean.push_back(0);
        expect_id.push_back(-1);
        expect_reason_also.push_back(-1);
        expect_bags.push_back(0);
        expect_reason.push_back(int'(number(1)));
        expect_bag_base.push_back(bag_values.size());
        expect_rows.push_back(64'd0);
        expect_has_rows.push_back(0);
        expect_references.push_back(-1);
      end else if (word == "bag" && tokens.size() == 68) begin
        entry = latest_batch_entry(int'(number(1)));
        bag = number(2);
        value = '0;
        value[1031:1024] = 8'(number(3));
        for (int j = 0; j < 64; j++) value[16*j +: 16] = 16'(hex_word(4 + j));
        if (entry < 0 || expect_kind[entry] == EXPECT_DROP || bag < 0 || bag >= expect_bags[entry]) begin
          parse_ok = 0;
        end else begin
          slot = expect_bag_base[entry] + int'(bag);
          bag_values[slot] = value;
          bag_present[slot] = 1;
        end
      end else if (word == "rows" && tokens.size() == 6) begin
        entry = latest_batch_entry(int'(number(1)));
        if (entry < 0) parse_ok = 0;
        else begin
          expect_rows[entry] = {16'(number(5)), 16'(number(4)), 16'(number(3)), 16'(number(2))};
          expect_has_rows[entry] = 1;
        end
      end else if (word == "references" && tokens.size() == 3) begin
        entry = latest_batch_entry(int'(number(1)));
        if (entry < 0) parse_ok = 0;
        else expect_references[entry] = int'(number(2));
      end else if (word == "counter" && tokens.size() == 3) begin
        counter_names.push_back(tokens[1]);
        counter_values.push_back(number(2));
        counter_highs.push_back(number(2));
        if (register_address(tokens[1]) < 0) parse_ok = 0;
      end else if (word == "counter_range" && tokens.size() == 4) begin
        counter_names.push_back(tokens[1]);
        counter_values.push_back(number(2));
        counter_highs.push_back(number(3));
        if (register_address(tokens[1]) < 0 || number(3) < number(2)) parse_ok = 0;
      end else if (word == "resume_us" && tokens.size() == 2) begin
        resume_given = 1;
        resume_limit_us = real'(number(1));
      end else if (word == "latency_us" && tokens.size() == 2) begin
        latency_given = 1;
        latency_limit_us = real'(number(1));
      end else if (word == "rate_mlps" && tokens.size() == 2) begin
        rate_given = 1;
        rate_limit_mlps = real'(number(1));
      end else if (word == "flush_resume_us" && tokens.size() == 2) begin
        flush_resume_given = 1;
        flush_resume_limit_us = real'(number(1));
      end else begin
        parse_ok = 0;
      end
      if (!parse_ok) begin
        fail($sformatf("%s line %0d cannot be parsed: %s", path, line_number, line));
        finish_run();
      end
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------
  // stimulus file

  string stim_lines [$];

  task automatic load_stim(input string path);
    int fd, line_number, words;
    string line, word;
    bit ok;
    longint value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split(line);
      if (tokens.size() == 0) continue;
      parse_ok = 1;
      word = tokens[0];
      if (word == "reg_write" || word == "reg_expect") begin
        ok = tokens.size() == 3;
        value = number(1);
        value = number(2);
      end else if (word == "reg_expect_set") begin
        ok = tokens.size() >= 4;
        for (int k = 1; k < tokens.size(); k++) value = number(k);
      end else if (word == "frame") begin
        words = int'(number(3));
        ok = tokens.size() == 4 + words && words >= 1;
        for (int k = 0; k < words && k + 4 < tokens.size(); k++) void'(hex_word(4 + k));
        value = number(1);
        value = number(2);
      end else if (word == "corrupt_next" || word == "corrupt_nop") begin
        ok = tokens.size() == 3;
        value = number(1);
        value = number(2);
      end else if (word == "go_back" || word == "corrupt_flush" || word == "expect_window_stop"
                   || word == "train_next" || word == "wrong_number_next") begin
        ok = tokens.size() == 1;
      end else if (word == "replay_timer" || word == "cut_next" || word == "expect_go_back") begin
        ok = tokens.size() == 2 && number(1) >= 0;
      end else if (word == "beyond_credit" || word == "record_overrun") begin
        ok = (tokens.size() == 3 || (word == "record_overrun" && tokens.size() == 4 && tokens[3] == "last"))
             && number(1) >= 1 && number(2) >= 0;
      end else if (word == "gap") begin
        ok = tokens.size() == 2 && number(1) >= 1;
      end else if (word == "wait_idle") begin
        ok = tokens.size() == 1;
      end else if (word == "mark") begin
        ok = tokens.size() == 2;
      end else if (word == "event" && tokens.size() >= 2) begin
        if (tokens[1] == "reset")
          ok = (tokens.size() == 4 && reset_domain(tokens[2]) >= 0 && number(3) >= 1)
               || (tokens.size() == 5 && tokens[2] == "rx" && number(3) >= 1 && number(4) >= 0);
        else if (tokens[1] == "reset_walk_end")
          ok = tokens.size() == 6 && (tokens[2] == "rx" || tokens[2] == "sdram") && number(3) >= 1
               && number(4) >= 1;
        else if (tokens[1] == "link_loss")
          ok = tokens.size() == 3 && number(2) >= 1;
        else if (tokens[1] == "rx_drift")
          ok = tokens.size() == 3 && number(2) > -10000 && number(2) < 10000;
        else if (tokens[1] == "retrain" || tokens[1] == "retrain_request")
          ok = tokens.size() == 2;
        else if (tokens[1] == "reset_hold" || tokens[1] == "reset_release")
          ok = tokens.size() == 3 && (tokens[2] == "tx" || tokens[2] == "sdram");
        else if (tokens[1] == "lock_loss")
          ok = ((tokens.size() == 5 && tokens[2] == "core") || (tokens.size() == 6 && tokens[2] == "sdram"))
               && number(3) >= 1 && (tokens[4] == "stop" || tokens[4] == "slow")
               && (tokens.size() == 5 || (number(5) >= 0 && number(5) <= 15));
        else if (tokens[1] == "rx_lane")
          ok = tokens.size() == 5 && number(2) >= 0 && number(2) < 8 && number(3) >= 0 && number(3) < 2000
               && number(4) >= 0 && number(4) < 800;
        // The link model keeps one clock edge of each direction in flight,
        // so the insertion and its 1000 ps pin offset stay under two bits.
        else if (tokens[1] == "rx_insertion")
          ok = tokens.size() == 3 && number(2) >= 0 && number(2) < 2300;
        else if (tokens[1] == "wait_us")
          ok = tokens.size() == 3 && number(2) >= 1;
        else if (tokens[1] == "wait_bags")
          ok = tokens.size() == 3 && number(2) >= 1;
        else if (tokens[1] == "reset_pulse")
          ok = tokens.size() == 4 && number(2) >= 1 && number(3) >= 0 && number(3) < 7500;
        else if (tokens[1] == "reset_in_write")
          ok = tokens.size() == 6 && number(2) >= 0 && number(4) >= 0 && number(5) >= 1;
        else
          ok = 0;
      end else begin
        ok = 0;
      end
      if (!ok || !parse_ok) begin
        fail($sformatf("%s line %0d cannot be parsed: %s", path, line_number, line));
        finish_run();
      end
      stim_lines.push_back(line);
    end
    $fclose(fd);
  endtask

  //--------------------------------------------------------------------------
  // registers

  localparam int REG_CONTROL          = 'h002;
  localparam int REG_IRQ_ENABLE       = 'h005;
  localparam int REG_ROWS_READ        = 'h020;
  localparam int REG_LAST_BATCH_ROWS  = 'h024;
  localparam int QSPI_ATTEMPTS        = 2000;

  logic [31:0] control_shadow;
  logic [31:0] irq_enable_shadow;

  function automatic int register_address(input string name);
    string base;
    int index, open_at;
    base = name;
    index = 0;
    open_at = -1;
    for (int k = 0; k < name.len(); k++) if (name[k] == 8'h5B) open_at = k;
    if (open_at > 0 && name[name.len()-1] == 8'h5D && name.len() - open_at == 3) begin
      base = name.substr(0, open_at - 1);
      index = name[open_at + 1] - 8'h30;
      if (index < 0 || index > 3) return -1;
    end
    // an if chain, because Icarus mishandles case on strings
    if (base == "ID") return 'h000;
    else if (base == "VERSION") return 'h001;
    else if (base == "CONTROL") return 'h002;
    else if (base == "STATUS") return 'h003;
    else if (base == "IRQ_STATUS") return 'h004;
    else if (base == "IRQ_ENABLE") return 'h005;
    else if (base == "RX_DELAY") return 'h006;
    else if (base == "UPDATE_SEQ_EXPECTED") return 'h007;
    else if (base == "TABLE_SUSPECT") return 'h008;
    else if (base == "LOOKUPS_IN") return 'h010;
    else if (base == "BATCHES_DONE") return 'h011;
    else if (base == "BATCHES_DROPPED") return 'h012;
    else if (base == "OUT_OF_RANGE") return 'h013;
    else if (base == "CRC_ERRORS") return 'h014;
    else if (base == "HEADER_ERRORS") return 'h015;
    else if (base == "RETRAINS") return 'h016;
    else if (base == "UPDATES_IN") return 'h017;
    else if (base == "UPDATES_LOST") return 'h018;
    else if (base == "FRAMES_DISCARDED") return 'h019;
    else if (base == "UPDATE_FRAMES_OUT_OF_ORDER") return 'h01A;
    else if (base == "ROWS_READ") return 'h020 + index;
    else if (base == "LAST_BATCH_ROWS") return 'h024 + index;
    else if (base == "UPDATES_WRITTEN") return 'h028 + index;
    else if (base == "ERRLOG_COUNT") return 'h030;
    return -1;
  endfunction

  task automatic register_write(input int address, input logic [31:0] value);
    bit ok;
    activity = $sformatf("writing register 0x%03h", address);
    host.write_register(16'(address), value, QSPI_ATTEMPTS, ok);
    if (!ok) fail($sformatf("register 0x%03h write never acknowledged", address));
    if (address == REG_CONTROL) control_shadow = value & ~32'h0000_0701;
    if (address == REG_IRQ_ENABLE) irq_enable_shadow = value;
  endtask

  task automatic register_read(input int address, output logic [31:0] value);
    bit ok;
    activity = $sformatf("reading register 0x%03h", address);
    host.read_register(16'(address), value, QSPI_ATTEMPTS, ok);
    if (!ok) fail($sformatf("register 0x%03h read never acknowledged", address));
  endtask

  //--------------------------------------------------------------------------
  // batch bookkeeping from the frames sent

  bit     opened [0:65535];
  longint last_lookup_time [0:65535];
  int     batch_lookups [0:65535];
  int     frame_batch [$];
  int     current_batch;
  longint lookups_sent;
  longint first_lookup_time;
  int     flush_events;

  initial begin
    for (int k = 0; k < 65536; k++) begin
      opened[k] = 0;
      last_lookup_time[k] = -1;
      batch_lookups[k] = 0;
    end
    current_batch = -1;
    lookups_sent = 0;
    first_lookup_time = -1;
    flush_events = 0;
  end

  // pairs each frame's end on the wire with the batch its lookups belong to
  always @(asic.frames_sent) begin
    while (asic.frame_end_time.size() > 0 && frame_batch.size() > 0) begin
      if (frame_batch[0] >= 0) begin
        last_lookup_time[frame_batch[0]] = asic.frame_end_time[0];
        if (first_lookup_time < 0) first_lookup_time = asic.frame_end_time[0];
      end
      void'(frame_batch.pop_front());
      void'(asic.frame_end_time.pop_front());
    end
  end

  //--------------------------------------------------------------------------
  // output checker

  // flush and LINK_UP times behind the resume time
  longint flush_frame_time;
  longint resume_link_up_time;
  real    resume_us;

  initial begin
    flush_frame_time = -1;
    resume_link_up_time = -1;
    resume_us = -1.0;
  end

  int     expect_position;
  int     next_bag;
  int     last_complete_entry;
  // latest batch whose rows the monitor saw written, which can be a batch
  // that a transmit reset then reports dropped
  int     last_rows_entry;
  bit     rows_cleared;
  longint last_bag_time;
  longint first_bag_time;
  real    spacing_sum_ns;
  real    slowest_spacing_ns;
  int     spacing_batches;
  longint last_end_time;
  longint first_end_time;
  longint steady_lookups;
  real    worst_latency_us;
  int     flushes_seen;
  int     bags_received;
  int     rows_position;
  int     rows_checked;
  int     scatter_position;
  int     scatters_checked;

  // The core reports a flush when it leaves reset, also after a board
  // reset when nothing was in flight. The expect file need not list that
  // one, so the first FLUSH (8) after a board reset is let through.
  bit     power_up_flush;

  initial begin
    expect_position = 0;
    next_bag = 0;
    frames_checked = 0;
    last_complete_entry = -1;
    last_rows_entry = -1;
    rows_cleared = 0;
    last_bag_time = -1;
    first_bag_time = -1;
    spacing_sum_ns = 0.0;
    slowest_spacing_ns = 0.0;
    spacing_batches = 0;
    last_end_time = -1;
    first_end_time = -1;
    steady_lookups = 0;
    worst_latency_us = 0.0;
    flushes_seen = 0;
    bags_received = 0;
    rows_position = 0;
    rows_checked = 0;
    scatter_position = 0;
    scatters_checked = 0;
    power_up_flush = 1;
  end

  function automatic string describe(input int entry);
    if (entry >= expect_kind.size()) return "the end of the expect file";
    case (expect_kind[entry])
      EXPECT_COMPLETE: return $sformatf("batch %0d complete", expect_id[entry]);
      EXPECT_DROP:     return $sformatf("batch %0d dropped (%0d)", expect_id[entry], expect_reason[entry]);
      EXPECT_EITHER:   return $sformatf("batch %0d complete or dropped (%0d)", expect_id[entry], expect_reason[entry]);
      default:         return $sformatf("FLUSH (%0d)", expect_reason[entry]);
    endcase
  endfunction

  function automatic void check_bag(input logic [1151:0] frame, input longint at);
    int id, bag, entry, slot;
    logic [1031:0] wanted;
    entry = expect_position;
    id = int'(frame[31:16]);
    bag = int'(frame[39:32]);
    if (entry >= expect_kind.size() || expect_kind[entry] == EXPECT_FLUSH
        || expect_kind[entry] == EXPECT_DROP || expect_id[entry] != id) begin
      fail($sformatf("BAG %0d of batch %0d arrived, expected %s", bag, id, describe(entry)));
      return;
    end
    if (bag != next_bag) begin
      fail($sformatf("batch %0d sent bag %0d, expected bag %0d", id, bag, next_bag));
      next_bag = bag;
    end
    next_bag++;
    asic.check_mode(frame, expect_mean[entry]);
    if (bag >= expect_bags[entry]) begin
      fail($sformatf("batch %0d sent bag %0d of %0d", id, bag, expect_bags[entry]));
      return;
    end
    slot = expect_bag_base[entry] + bag;
    if (!bag_present[slot]) begin
      fail($sformatf("no expected values for batch %0d bag %0d", id, bag));
      return;
    end
    wanted = bag_values[slot];
    if (frame[47:40] != wanted[1031:1024])
      fail($sformatf("batch %0d bag %0d status %0d, expected %0d", id, bag, frame[47:40], wanted[1031:1024]));
    for (int j = 0; j < 64; j++)
      if (frame[96 + 16*j +: 16] != wanted[16*j +: 16]) begin
        fail($sformatf("batch %0d bag %0d element %0d is %04h, expected %04h", id, bag, j,
                       frame[96 + 16*j +: 16], wanted[16*j +: 16]));
        break;
      end
    if (bag == 0) first_bag_time = at;
    last_bag_time = at;
    bags_received++;
  endfunction

  function automatic void check_end_frame(input logic [1151:0] frame, input longint at);
    int id, entry;
    real latency, spacing;
    entry = expect_position;
    id = int'(frame[31:16]);
    if (entry >= expect_kind.size() || (expect_kind[entry] != EXPECT_COMPLETE && expect_kind[entry] != EXPECT_EITHER)
        || expect_id[entry] != id) begin
      fail($sformatf("BATCH_END of batch %0d arrived, expected %s", id, describe(entry)));
      return;
    end
    asic.check_mode(frame, expect_mean[entry]);
    if (next_bag != expect_bags[entry] || frame[95:64] != 32'(expect_bags[entry]))
      fail($sformatf("batch %0d ended after %0d bags (frame says %0d), expected %0d", id, next_bag,
                     frame[95:64], expect_bags[entry]));
    if (last_lookup_time[id] >= 0 && last_bag_time >= 0) begin
      latency = real'(last_bag_time - last_lookup_time[id]) / 1.0e6;
      if (latency > worst_latency_us) worst_latency_us = latency;
    end
    // BAG frame spacing of long readouts, which the mean divider paces
    if (expect_bags[entry] >= 64 && next_bag == expect_bags[entry] && first_bag_time >= 0) begin
      spacing = real'(last_bag_time - first_bag_time) / 1.0e3 / real'(expect_bags[entry] - 1);
      spacing_sum_ns += spacing;
      spacing_batches++;
      if (spacing > slowest_spacing_ns) slowest_spacing_ns = spacing;
    end
    last_complete_entry = entry;
    rows_cleared = 0;
    note_resume(at);
    last_end_time = at;
    if (first_end_time < 0) first_end_time = at;
    else steady_lookups += longint'(batch_lookups[id]);
    expect_position++;
    next_bag = 0;
  endfunction

  function automatic void check_drop_frame(input logic [1151:0] frame);
    int id, entry, reason;
    entry = expect_position;
    id = int'(frame[31:16]);
    reason = int'(frame[55:48]);
    if (entry >= expect_kind.size() || (expect_kind[entry] != EXPECT_DROP && expect_kind[entry] != EXPECT_EITHER)
        || expect_id[entry] != id) begin
      fail($sformatf("BATCH_DROP of batch %0d (%0d) arrived, expected %s", id, reason, describe(entry)));
      return;
    end
    asic.check_mode(frame, expect_mean[entry]);
    if (reason != expect_reason[entry] && reason != expect_reason_also[entry])
      fail($sformatf("batch %0d dropped with reason %0d, expected %0d", id, reason, expect_reason[entry]));
    // Bags already on the wire before a transmit reset are allowed.
    if (next_bag != 0 && expect_kind[entry] != EXPECT_EITHER && reason != 10)
      fail($sformatf("batch %0d dropped after %0d of its bags", id, next_bag));
    expect_position++;
    next_bag = 0;
  endfunction

  function automatic void check_flush_frame(input logic [1151:0] frame);
    int entry, reason;
    reason = int'(frame[55:48]);
    entry = expect_position;
    while (entry < expect_kind.size() && expect_kind[entry] == EXPECT_EITHER) entry++;
    if ((entry >= expect_kind.size() || expect_kind[entry] != EXPECT_FLUSH) && power_up_flush && reason == 8) begin
      $display("[%0t] FLUSH (8) after a board reset, not in the expect file, accepted", $time);
      power_up_flush = 0;
      return;
    end
    if (entry >= expect_kind.size() || expect_kind[entry] != EXPECT_FLUSH || reason != expect_reason[entry]) begin
      for (int k = 0; k < optional_flushes.size(); k++)
        if (optional_flushes[k] == reason) begin
          $display("[%0t] FLUSH (%0d) that the expect file allows once more, accepted", $time, reason);
          optional_flushes.delete(k);
          return;
        end
    end
    if (entry >= expect_kind.size() || expect_kind[entry] != EXPECT_FLUSH) begin
      fail($sformatf("FLUSH (%0d) arrived, expected %s", reason, describe(expect_position)));
      return;
    end
    if (reason != expect_reason[entry])
      fail($sformatf("FLUSH reason %0d, expected %0d", reason, expect_reason[entry]));
    for (int e = expect_position; e < entry; e++)
      $display("[%0t] %s covered by the flush", $time, describe(e));
    flushes_seen++;
    flush_frame_time = $time;
    resume_link_up_time = -1;
    resume_us = -1.0;
    power_up_flush = 0;
    expect_position = entry + 1;
    if (rows_position < entry + 1) rows_position = entry + 1;
    if (scatter_position < entry + 1) scatter_position = entry + 1;
    next_bag = 0;
  endfunction

  initial begin
    logic [1151:0] frame;
    longint at;
    forever begin
      wait (asic.received_count != frames_checked);
      frame = asic.received_frames.pop_front();
      at = asic.received_times.pop_front();
      frames_checked++;
      case (frame[15:8])
        8'h11: check_bag(frame, at);
        8'h12: check_end_frame(frame, at);
        8'h13: check_drop_frame(frame);
        8'h15: check_flush_frame(frame);
        8'h14, 8'h16: ;
        default: fail($sformatf("frame type %02h from the FPGA", frame[15:8]));
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // rows of each batch

  function automatic string rows_text(input logic [63:0] rows);
    return $sformatf("%0d %0d %0d %0d", rows[15:0], rows[31:16], rows[47:32], rows[63:48]);
  endfunction

  function automatic logic [63:0] rows_of(input logic [51:0] written);
    logic [63:0] rows;
    for (int c = 0; c < 4; c++) rows[16*c +: 16] = 16'(written[13*c +: 13]);
    return rows;
  endfunction

  function automatic bit batch_entry(input int entry);
    return expect_kind[entry] == EXPECT_COMPLETE || expect_kind[entry] == EXPECT_EITHER;
  endfunction

  // A batch dropped by a flush (RX_RESET, CORE_RESET, SDRAM_RESET) was
  // closed, so its scatter may have started and then ends dropped.
  function automatic bit flush_drop_entry(input int entry);
    return expect_kind[entry] == EXPECT_DROP && expect_reason[entry] >= 7 && expect_reason[entry] <= 9;
  endfunction

  // A write is seen as a change of value, so batches in between that wrote
  // the same rows again pass unseen. A batch marked either may never write.
  function automatic void check_rows_write(input logic [51:0] written, input logic [51:0] earlier);
    logic [63:0] rows, previous;
    rows = rows_of(written);
    previous = rows_of(earlier);
    while (rows_position < expect_kind.size()
           && (!batch_entry(rows_position) || expect_rows[rows_position] == previous
               || (expect_kind[rows_position] == EXPECT_EITHER && expect_rows[rows_position] != rows)))
      rows_position++;
    if (rows_position >= expect_kind.size()) begin
      fail($sformatf("LAST_BATCH_ROWS written as %s with no batch left to write it", rows_text(rows)));
      return;
    end
    if (!expect_has_rows[rows_position])
      fail($sformatf("no rows line for batch %0d", expect_id[rows_position]));
    else if (expect_rows[rows_position] != rows)
      fail($sformatf("LAST_BATCH_ROWS written as %s, expected %s of batch %0d", rows_text(rows),
                     rows_text(expect_rows[rows_position]), expect_id[rows_position]));
    else
      last_rows_entry = rows_position;
    rows_position++;
    rows_checked++;
  endfunction

  // Scatters end in batch order, dropped or not, and a flush drops every
  // batch whose scatter has not ended, so the scatters that end before a
  // FLUSH are the first ones of its group. The FLUSH moves past them all.
  function automatic void check_scatter_end(input bit dropped, input longint references);
    while (scatter_position < expect_kind.size() && !batch_entry(scatter_position)
           && !flush_drop_entry(scatter_position))
      scatter_position++;
    if (scatter_position >= expect_kind.size()) begin
      fail($sformatf("a scatter ended with %0d references and no batch left to end", references));
      return;
    end
    if (dropped && expect_kind[scatter_position] == EXPECT_COMPLETE)
      fail($sformatf("the scatter of batch %0d ended dropped", expect_id[scatter_position]));
    else if (!dropped && expect_kind[scatter_position] == EXPECT_DROP)
      fail($sformatf("the scatter of batch %0d ended normally, the batch must be dropped", expect_id[scatter_position]));
    else if (!dropped && expect_references[scatter_position] < 0)
      fail($sformatf("no references line for batch %0d", expect_id[scatter_position]));
    else if (!dropped && references != expect_references[scatter_position])
      fail($sformatf("batch %0d put %0d references into the reduction array, expected %0d",
                     expect_id[scatter_position], references, expect_references[scatter_position]));
    scatter_position++;
    scatters_checked++;
  endfunction

  function automatic void check_walk_end();
    for (int e = scatter_position; e < expect_kind.size(); e++)
      if (expect_kind[e] == EXPECT_COMPLETE) begin
        fail($sformatf("batch %0d completed but the end of its scatter was never seen", expect_id[e]));
        return;
      end
    $display("[%0t] %0d scatter ends and %0d LAST_BATCH_ROWS writes checked", $time, scatters_checked,
             rows_checked);
  endfunction

  //--------------------------------------------------------------------------
  // walk and readout at the reduction array

  bit     scatter_running;
  bit     scatter_acc_buf;
  longint references_walked;
  longint references_at_stop;
  int     read_wait;
  int     urgent_age;
  bit     read_urgent_seen;
  logic [7:0] reads_accepted;
  bit     stop_before;
  logic [51:0] rows_before;
  int     stop_watch_bit;
  longint stop_watch_start;
  longint stop_latency_ps [0:3];

  initial begin
    scatter_running = 0;
    scatter_acc_buf = 0;
    references_walked = 0;
    references_at_stop = -1;
    read_wait = 0;
    urgent_age = 0;
    read_urgent_seen = 0;
    reads_accepted = '0;
    stop_before = 0;
    rows_before = '0;
    stop_watch_bit = -1;
    stop_watch_start = 0;
    for (int k = 0; k < 4; k++) stop_latency_ps[k] = -1;
  end

  // LAST_BATCH_ROWS can change once a batch, often faster than the register
  // port can read it, so the register is checked here as it changes, beside
  // the checks on the array's ports. A netlist has none of these names.
`ifndef GATE_LEVEL
`ifdef READOUT_URGENT
  wire reference_taken = dut.ref_valid;
`else
  wire reference_taken = dut.ref_valid && dut.ref_ready;
`endif

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      scatter_running = 0;
      reads_accepted = '0;
      read_wait = 0;
      urgent_age = 0;
      read_urgent_seen = 0;
    end else begin
      // scatter
      if (reference_taken && !scatter_running) fail("a reference reached the reduction array with no scatter running");
      if (reference_taken) references_walked++;
      if (dut.scat_done) check_scatter_end(dut.scat_done_dropped, references_walked);
      if (dut.scat_start_valid && dut.scat_start_ready) begin
        scatter_running = 1;
        scatter_acc_buf = dut.scat_start_acc_buf;
        references_walked = 0;
      end else if (dut.scat_done) begin
        scatter_running = 0;
      end

      // readout
`ifdef READOUT_URGENT
      if (dut.rd_urgent) begin
        if (read_urgent_seen) fail($sformatf("rd_urgent raised twice for the read of bag %0d", dut.rd_bag));
        read_urgent_seen = 1;
      end
`endif
      if (dut.rd_valid && dut.rd_ready) begin
        if (reference_taken) fail("a readout read and a reference at the reduction array in one cycle");
        if (scatter_running && dut.rd_buf == scatter_acc_buf)
          fail($sformatf("bag %0d read from accumulator buffer %0d while its scatter runs", dut.rd_bag, dut.rd_buf));
        read_wait = 0;
        read_urgent_seen = 0;
      end else if (dut.rd_valid) begin
        read_wait++;
`ifdef READOUT_URGENT
        // A read waits while the vector FIFO keeps the link busy, and once
        // it raises rd_urgent the walk frees the port four cycles later.
        if (read_urgent_seen) urgent_age++;
        if (urgent_age == 5)
          fail($sformatf("a read of bag %0d was not taken four cycles after its rd_urgent", dut.rd_bag));
        if (read_wait == 601) fail($sformatf("a read of bag %0d waited more than 600 cycles", dut.rd_bag));
`else
        if (read_wait == 13) fail($sformatf("a read of bag %0d waited more than 12 cycles", dut.rd_bag));
`endif
      end
      if (!dut.rd_valid || dut.rd_ready) urgent_age = 0;
      reads_accepted = {reads_accepted[6:0], dut.rd_valid && dut.rd_ready};
      if (dut.rd_data_valid != reads_accepted[dut.READ_LATENCY])
        fail($sformatf("rd_data_valid is %b, expected %b %0d cycles after the read", dut.rd_data_valid,
                       reads_accepted[dut.READ_LATENCY], dut.READ_LATENCY));
    end

    // LAST_BATCH_ROWS, which only a board reset clears
    if (dut.rst_core_hard_n && dut.registers.rows_batch != rows_before)
      check_rows_write(dut.registers.rows_batch, rows_before);
    rows_before = dut.registers.rows_batch;

    // stop latency of a soft reset, for reset_walk_end
    if (dut.scat_stop && !stop_before) begin
      references_at_stop = references_walked;
      if (stop_watch_bit >= 0) stop_latency_ps[stop_watch_bit] = $time - stop_watch_start;
      stop_watch_bit = -1;
    end
    if (stop_watch_bit >= 0 && $time - stop_watch_start > 5000000) stop_watch_bit = -1;
    stop_before = dut.scat_stop;
  end
`endif

  // Where the walk stands when a reset or a link loss is raised is printed,
  // so a log shows whether the event hit the walk it was aimed at.
  function automatic void report_walk(input string what);
`ifndef GATE_LEVEL
    if (scatter_running)
      $display("[%0t] %s with a scatter running, %0d references walked, return FIFOs held %b",
               $time, what, references_walked, dut.fifo_ret_valid & ~dut.fifo_ret_ready);
    else
      $display("[%0t] %s with no scatter running", $time, what);
`endif
  endfunction

  // +rx_log_trace prints every receive cycle in which one of the
  // receiver's four log sources writes, the record queue refuses an entry
  // or the link goes down, so a log shows which of them fell in one cycle.
`ifndef GATE_LEVEL
  bit     rx_log_trace;
  longint rx_cycle;

  initial begin
    rx_log_trace = $test$plusargs("rx_log_trace");
    rx_cycle = 0;
  end

  always @(posedge dut.clk_rx) begin
    rx_cycle++;
    if (rx_log_trace && (dut.receiver.core.parser.log_arrive != '0 || dut.receiver.core.parser.queue_overflow
                         || dut.receiver.core.parser.go_down))
      $display("[%0t] rx cycle %0d %s: log sources %b (protocol 7, count, frame, link loss), queue refused %b, link down %b, batch open %b",
               $time, rx_cycle, dut.receiver.core.parser.w_cycle ? "W" : "O",
               dut.receiver.core.parser.log_arrive, dut.receiver.core.parser.queue_overflow,
               dut.receiver.core.parser.go_down, dut.receiver.core.parser.batch_open);
  end

  // +sdram_reset_trace prints each state change of the SDRAM reset control
  // with its two requests, so a log shows where a board reset met a soft one.
  bit sdram_reset_trace;

  initial sdram_reset_trace = $test$plusargs("sdram_reset_trace");

  always @(posedge dut.clk_sdram)
    if (sdram_reset_trace && dut.sdram_reset.state_next != dut.sdram_reset.state)
      $display("[%0t] SDRAM reset control %s to %s, soft request %b, board reset %b", $time,
               dut.sdram_reset.state.name(), dut.sdram_reset.state_next.name(),
               dut.sdram_reset.soft_req, dut.sdram_reset.hard_req);
`endif

  // slot reads seen by the SDRAM devices since the last counter clear
  longint reads_at_clear [4];

  initial for (int c = 0; c < 4; c++) reads_at_clear[c] = 0;

  function automatic longint device_reads_total(input int channel);
    case (channel)
      0: return sdram0.slot_reads;
      1: return sdram1.slot_reads;
      2: return sdram2.slot_reads;
      default: return sdram3.slot_reads;
    endcase
  endfunction

  function automatic longint device_reads(input int channel);
    return device_reads_total(channel) - reads_at_clear[channel];
  endfunction

  //--------------------------------------------------------------------------
  // four-state check of the control outputs after reset

  bit  xcheck_armed;
  int  xcheck_reports;
  longint xcheck_start;

  initial begin
    xcheck_armed = 0;
    xcheck_reports = 0;
  end

  // A reduction XOR is used because Icarus 13 reports $isunknown true on
  // some fully known concatenations.
  always @(posedge clk_osc) begin
    if (xcheck_armed && $time >= xcheck_start && xcheck_reports < 5) begin
      if (^{irq_n, led, sd_cke, tx_clk, tx_data} === 1'bx) begin
        fail($sformatf("unknown value on irq_n, led, sd_cke or the transmit pins (%b %b %b %b %h)",
                       irq_n, led, sd_cke, tx_clk, tx_data));
        xcheck_reports++;
      end
      if (^{sd0_clk, sd0_ras_n, sd0_cas_n, sd0_we_n, sd1_clk, sd1_ras_n, sd1_cas_n, sd1_we_n,
            sd2_clk, sd2_ras_n, sd2_cas_n, sd2_we_n, sd3_clk, sd3_ras_n, sd3_cas_n, sd3_we_n} === 1'bx) begin
        fail("unknown value on an SDRAM clock or command pin");
        xcheck_reports++;
      end
    end
  end

  // The outputs are checked from a little after the PLLs lock, which the
  // reset synchronizers need before any domain leaves reset.
  task automatic arm_xcheck();
    longint lock_ps;
    if (!$value$plusargs("pll_lock_ps=%d", lock_ps)) lock_ps = 5000000;
    xcheck_start = $time + lock_ps + 20000000;
    xcheck_armed = 1;
  endtask

  //--------------------------------------------------------------------------
  // resume after a retrain

  real    worst_resume_us;
  int     resumes_measured;

  initial begin
    worst_resume_us = 0.0;
    resumes_measured = 0;
  end

  function automatic longint device_reads_all();
    return sdram0.slot_reads + sdram1.slot_reads + sdram2.slot_reads + sdram3.slot_reads;
  endfunction

  // first expect entry of a batch not yet answered
  function automatic int pending_entry(input int id);
    for (int e = expect_position; e < expect_kind.size(); e++)
      if (expect_kind[e] != EXPECT_FLUSH && expect_id[e] == id) return e;
    return -1;
  endfunction

  // Slot reads of every batch before the entry. A batch that may have been
  // cut by a reset read an unknown number of rows, so it leaves this at -1.
  function automatic longint reads_before(input int entry);
    longint total;
    logic [63:0] rows;
    total = 0;
    for (int e = 0; e < entry; e++) begin
      if (expect_kind[e] == EXPECT_EITHER || flush_drop_entry(e)) return -1;
      rows = expect_rows[e];
      if (expect_kind[e] == EXPECT_COMPLETE)
        for (int c = 0; c < 4; c++) total += longint'(rows[16*c +: 16]);
    end
    return total;
  endfunction

  // Each retrain after the link has been up is timed from the ASIC's first
  // TRAIN word to the first SDRAM read of the first batch it opens after the
  // retrain. That read is the one that takes the device count past the rows
  // of every batch before it.
  initial begin
    longint start, link_up_at, open_at, threshold;
    int id, entry;
    real resume_us;

    wait (asic.link_up);
    forever begin
      @(posedge asic.training);
      start = $time;
      link_up_at = -1;

      do begin
        @(posedge asic.sending or posedge asic.link_up);
        if (asic.link_up && link_up_at < 0) link_up_at = $time;
      end while (!(asic.sending && asic.send_buffer[0][15:8] == 8'h01));
      open_at = $time;
      id = int'(asic.send_buffer[2][15:0]);
      entry = pending_entry(id);
      threshold = entry < 0 ? -1 : reads_before(entry);

      if (entry < 0 || expect_kind[entry] != EXPECT_COMPLETE || threshold < 0
          || expect_rows[entry] == 64'd0) begin
        $display("[%0t] resume after the retrain at %0t not measured: batch %0d does not read a known row count",
                 $time, start, id);
      end else begin
        while (device_reads_all() <= threshold) #(1000);
        resume_us = real'($time - start) / 1.0e6;
        resumes_measured++;
        if (resume_us > worst_resume_us) worst_resume_us = resume_us;
        $display("[%0t] resume after the retrain at %0t: %0.2f us, LINK_UP after %0.2f us, batch %0d opened at %0.2f us",
                 $time, start, resume_us, real'(link_up_at - start) / 1.0e6, id,
                 real'(open_at - start) / 1.0e6);
      end
    end
  end

  function automatic void check_resume();
    if (!resume_given) return;
    if (resumes_measured == 0) fail("no resume after a retrain was measured");
    else if (worst_resume_us > resume_limit_us)
      fail($sformatf("resume after a retrain took %0.2f us, above %0.0f us", worst_resume_us, resume_limit_us));
    else $display("[%0t] worst resume after a retrain %0.2f us", $time, worst_resume_us);
  endfunction

  // numbered updates: slots, writes and the resume time

  localparam int SLOT_TABLE = 16384;
  // updates at or beyond this global slot are dropped by the receiver
  localparam int DEVICE_SLOTS = 3670016;

  bit     stim_batch_open;
  int     core_resets;
  int     board_resets;
  int          slot_key [0:SLOT_TABLE-1];
  logic [575:0] slot_newest [0:SLOT_TABLE-1];
  int     slots_noted;
  longint device_writes [0:3];

  initial begin
    stim_batch_open = 0;
    core_resets = 0;
    board_resets = 0;
    slots_noted = 0;
    for (int k = 0; k < SLOT_TABLE; k++) slot_key[k] = -1;
    for (int c = 0; c < 4; c++) device_writes[c] = 0;
  end

  function automatic void clear_slot_table();
    for (int k = 0; k < SLOT_TABLE; k++) slot_key[k] = -1;
    slots_noted = 0;
  endfunction

  function automatic int slot_entry(input int g);
    int index;
    index = int'((32'(g) * 32'h9E3779B1) >> 18);
    while (slot_key[index] >= 0 && slot_key[index] != g) index = (index + 1) % SLOT_TABLE;
    return index;
  endfunction

  // newest contents of every slot, in the order the stimulus first sends them
  function automatic void note_update_frame(input int words);
    int g, entry;
    logic [575:0] data;
    for (int u = 0; 2 + 10 * u + 10 <= words - 1; u++) begin
      g = int'(hex_word(4 + 2 + 10 * u) & 64'h3FFFFF);
      if (g >= DEVICE_SLOTS) continue;
      for (int w = 0; w < 9; w++) data[64*w +: 64] = hex_word(4 + 3 + 10 * u + w);
      entry = slot_entry(g);
      if (slot_key[entry] < 0) begin
        if (slots_noted >= SLOT_TABLE / 2) begin
          fail("more updated slots than the slot table holds");
          return;
        end
        slot_key[entry] = g;
        slots_noted++;
      end
      slot_newest[entry] = data;
    end
  endfunction

  function automatic logic [31:0] device_word(input int channel, input int bank, input int row, input int column);
    case (channel)
      0: return sdram0.read_word(bank, row, column);
      1: return sdram1.read_word(bank, row, column);
      2: return sdram2.read_word(bank, row, column);
      default: return sdram3.read_word(bank, row, column);
    endcase
  endfunction

  // Every slot the run updated must hold its newest update, which shows
  // that no update was lost or written out of order after it.
  function automatic void check_slots();
    int g, slot, page, bad;
    logic [31:0] word;
    bad = 0;
    for (int k = 0; k < SLOT_TABLE; k++) begin
      if (slot_key[k] < 0) continue;
      g = slot_key[k];
      slot = g / 4;
      page = slot / 28;
      for (int w = 0; w < 18; w++) begin
        word = device_word(g % 4, page % 4, page / 4, 18 * (slot % 28) + w);
        if (word != slot_newest[k][32*w +: 32]) begin
          if (bad == 0)
            fail($sformatf("slot %0d word %0d holds %08h, its newest update wrote %08h", g, w, word,
                           slot_newest[k][32*w +: 32]));
          bad++;
          break;
        end
      end
    end
    $display("[%0t] %0d updated slots compared with the SDRAM, %0d wrong", $time, slots_noted, bad);
  endfunction

  // WRITE commands seen on the SDRAM pins, one per slot
  always @(posedge sd0_clk) if (sd_cke[0] === 1'b1 && {sd0_ras_n, sd0_cas_n, sd0_we_n} === 3'b100) count_write(0);
  always @(posedge sd1_clk) if (sd_cke[0] === 1'b1 && {sd1_ras_n, sd1_cas_n, sd1_we_n} === 3'b100) count_write(1);
  always @(posedge sd2_clk) if (sd_cke[1] === 1'b1 && {sd2_ras_n, sd2_cas_n, sd2_we_n} === 3'b100) count_write(2);
  always @(posedge sd3_clk) if (sd_cke[1] === 1'b1 && {sd3_ras_n, sd3_cas_n, sd3_we_n} === 3'b100) count_write(3);

  function automatic void count_write(input int channel);
    device_writes[channel]++;
    asic.device_writes++;
  endfunction

  function automatic void check_go_back(input int number);
    bit found;
    found = 0;
    while (asic.go_back_numbers.size() > 0) begin
      if (asic.go_back_numbers[0] == number) found = 1;
      void'(asic.go_back_numbers.pop_front());
    end
    if (!found) fail($sformatf("the ASIC never went back to update frame %0d on a CREDIT frame", number));
  endfunction

  // resume time, from the LINK_UP after a FLUSH to the next BATCH_END
  always @(asic.last_link_up_time)
    if (flush_frame_time >= 0 && resume_link_up_time < 0 && asic.last_link_up_time > flush_frame_time)
      resume_link_up_time = asic.last_link_up_time;

  function automatic void note_resume(input longint at);
    if (resume_link_up_time >= 0 && resume_us < 0) resume_us = real'(at - resume_link_up_time) / 1.0e6;
  endfunction

  // end of a case: registers against the ASIC's own count and the SDRAM
  task automatic check_numbering();
    logic [31:0] value;
    bit settled;
    asic.check_end();
    check_slots();
    if (flush_resume_given) begin
      if (resume_us < 0) fail("no BATCH_END after a LINK_UP that followed a FLUSH, so no resume time");
      else if (resume_us > flush_resume_limit_us)
        fail($sformatf("serving resumed %0.1f us after LINK_UP, above %0.1f us", resume_us, flush_resume_limit_us));
      else $display("[%0t] serving resumed %0.1f us after LINK_UP", $time, resume_us);
    end

    if (asic.unnumbered) return;
    register_read(register_address("UPDATE_SEQ_EXPECTED"), value);
    if (value != {23'd0, asic.credit_restart, asic.credit_expected})
      fail($sformatf("UPDATE_SEQ_EXPECTED reads %03h, the last CREDIT showed E %0d and restart %0d", value,
                     asic.credit_expected, asic.credit_restart));

    // Without a flush or a core reset, every update taken was written once.
    settled = flush_events == 0 && board_resets == 0;
    if (settled && core_resets == 0) begin
      register_read(register_address("UPDATES_IN"), value);
      if (value != 32'(asic.updates_accepted))
        fail($sformatf("UPDATES_IN reads %0d, the ASIC saw %0d updates taken", value, asic.updates_accepted));
      register_read(register_address("UPDATE_FRAMES_OUT_OF_ORDER"), value);
      if (value > 32'(asic.update_copies - asic.frames_taken))
        fail($sformatf("UPDATE_FRAMES_OUT_OF_ORDER reads %0d, above the %0d copies not taken", value,
                       asic.update_copies - asic.frames_taken));
    end
    if (settled) begin
      for (int c = 0; c < 4; c++) begin
        register_read(register_address($sformatf("UPDATES_WRITTEN[%0d]", c)), value);
        if (value != 32'(asic.channel_accepted[c]) || device_writes[c] != asic.channel_accepted[c])
          fail($sformatf("channel %0d wrote %0d updates (%0d WRITE commands), the ASIC saw %0d taken", c, value,
                         device_writes[c], asic.channel_accepted[c]));
      end
    end else begin
      $display("[%0t] UPDATES_WRITTEN and UPDATES_IN not compared, a flush may write an update twice", $time);
    end

  endtask

  //--------------------------------------------------------------------------
  // stimulus commands

  localparam longint CORE_PERIOD  = 11111;
  localparam longint SDRAM_PERIOD = 7500;
  localparam longint LINK_PERIOD  = 6667;
  localparam longint QSPI_PERIOD  = 50000;
  localparam int     POLL         = 100000;

  function automatic int reset_domain(input string name);
    if (name == "core") return 0;
    if (name == "sdram") return 1;
    if (name == "rx") return 2;
    if (name == "tx") return 3;
    if (name == "board") return 4;
    if (name == "qspi") return 5;
    if (name == "core_sdram") return 6;
    if (name == "sdram_board") return 7;
    if (name == "rx_with_retrain") return 8;
    if (name == "rx_retrain") return 9;
    if (name == "core_retrain") return 10;
    if (name == "sdram_board_cut") return 11;
    if (name == "rx_streaming") return 12;
    return -1;
  endfunction

  task automatic drain_link(input int left = 0);
    activity = "sending frames";
    while (asic.pending() > left) begin
      activity = asic.link_up ? "sending frames (waiting for credit with the link up)"
                              : "sending frames (waiting for the link to come up)";
      #(POLL);
    end
  endtask

  function automatic bit entry_pending(input int entry);
    if (entry >= expect_kind.size()) return 0;
    if (expect_kind[entry] == EXPECT_FLUSH) return flush_events > flushes_seen;
    return opened[expect_id[entry]];
  endfunction

  task automatic wait_idle();
    logic [31:0] value;
    logic [63:0] rows;
    int          entry;
    drain_link();
    activity = "waiting for the frames expected so far";
    while (entry_pending(expect_position)) begin
      activity = $sformatf("waiting for %s", describe(expect_position));
      #(POLL);
    end

    // Every UPDATE frame below E, and with no batch open every update
    // confirmed, because the model takes this point as settled.
    while (asic.unaccepted() != 0 || asic.sending || (!stim_batch_open && asic.kept_count != 0)) begin
      activity = $sformatf("waiting for %0d UPDATE frames below E and %0d confirmed", asic.unaccepted(),
                           asic.kept_count);
      #(POLL);
    end

    // rows of the latest complete batch, zero after a core lock loss
    if (rows_cleared) begin
      for (int c = 0; c < 4; c++) begin
        register_read(REG_LAST_BATCH_ROWS + c, value);
        if (value != 0)
          fail($sformatf("LAST_BATCH_ROWS[%0d] after the core PLL lost its lock is %0d, expected 0", c, value));
      end
    end else begin
      entry = last_rows_entry > last_complete_entry ? last_rows_entry : last_complete_entry;
      if (entry >= 0 && expect_has_rows[entry]) begin
        rows = expect_rows[entry];
        for (int c = 0; c < 4; c++) begin
          register_read(REG_LAST_BATCH_ROWS + c, value);
          if (value != {16'd0, rows[16*c +: 16]})
            fail($sformatf("LAST_BATCH_ROWS[%0d] after batch %0d is %0d, expected %0d", c,
                           expect_id[entry], value, rows[16*c +: 16]));
        end
      end
    end
  endtask

  // The write that raises a level reset also updates the shadow, so the
  // value to restore is taken before it.
  task automatic soft_reset(input int bit_index, input longint hold, input bit hold_link_after = 0);
    logic [31:0] restore;
    restore = control_shadow;
    report_walk($sformatf("soft reset %0d write starting", bit_index));
    stop_watch_bit = bit_index;
    stop_watch_start = $time;
    references_at_stop = -1;
    register_write(REG_CONTROL, restore | (32'd1 << bit_index));
    if (hold_link_after) begin
      if (asic.sending)
        $display("[%0t] receive reset set at word %0d of %0d of a frame, %0d frames still to send", $time,
                 asic.send_position, asic.send_length, asic.pending() - 1);
      else
        $display("[%0t] receive reset set between frames, %0d frames still to send", $time, asic.pending());
      asic.hold_link();
      asic.receiver_reset();
    end
    #(hold);
    if (bit_index != 0) register_write(REG_CONTROL, restore);
  endtask

  task automatic qspi_abort(input int clocks);
    logic [31:0] changed, value;
    changed = irq_enable_shadow ^ 32'h1;
    activity = "aborting a QSPI write";
    host.abort_write(16'(REG_IRQ_ENABLE), changed, clocks);
    register_read(REG_IRQ_ENABLE, value);
    // Cut before the last data nibble, the write must not happen. Cut
    // later, the port may or may not perform it, so only the readback is
    // logged and the register restored.
    if (clocks < 14 && value != irq_enable_shadow)
      fail($sformatf("QSPI write cut after %0d clocks was performed", clocks));
    if (clocks >= 14) $display("[%0t] IRQ_ENABLE after a write cut at %0d clocks reads %h", $time, clocks, value);
    if (value != irq_enable_shadow) register_write(REG_IRQ_ENABLE, irq_enable_shadow);
  endtask

  // A core reset sets serve enable and clears the mean mode, so the later
  // writes made from the shadow must not set the mode again.
  function automatic void core_reset_control();
    control_shadow = (control_shadow & ~32'h20) | 32'h10;
  endfunction

  // bookkeeping around any low pulse on reset_n
  task automatic board_reset_begin();
    core_resets++;
    board_resets++;
    clear_slot_table();
    asic.clear_update_tallies(1);
    asic.hold_link();
    asic.receiver_reset();
    asic.allow_cut();
    refresh_waiver = 1;
    xcheck_armed = 0;
  endtask

  task automatic board_reset_end();
    power_up_flush = 1;
    refresh_waiver = 0;
    control_shadow = 32'h10;
    irq_enable_shadow = 32'h0;
    arm_xcheck();
  endtask

  task automatic reset_event(input string domain, input longint cycles, input bit in_stream = 0);
    logic [31:0] restore;
    case (reset_domain(domain))
      0: begin
        flush_events++;
        core_resets++;
        asic.hold_link();
        // The core soft reset bit is a self-clearing pulse of at least 16
        // cycles, so the requested length cannot be set from the port.
        $display("[%0t] core soft reset, a fixed pulse (%0d cycles asked)", $time, cycles);
        asic.allow_core_cut();
        soft_reset(0, 16 * CORE_PERIOD);
        core_reset_control();
      end
      1: begin
        flush_events++;
        asic.hold_link();
        refresh_waiver = 1;
        soft_reset(1, cycles * SDRAM_PERIOD);
        refresh_waiver = 0;
      end
      2: begin
        flush_events++;
        if (in_stream) begin
          soft_reset(2, cycles * LINK_PERIOD, 1);
        end else begin
          asic.hold_link();
          asic.receiver_reset();
          soft_reset(2, cycles * LINK_PERIOD);
        end
      end
      3: begin
        asic.allow_cut();
        asic.expect_tx_reset();
        soft_reset(3, cycles * LINK_PERIOD);
      end
      4, 7, 11: begin
        // An SDRAM soft reset set just before the board reset meets the
        // SDRAM reset control in its stop or its discard.
        if (reset_domain(domain) == 7) begin
          report_walk("soft reset 1 write starting, board reset behind it");
          register_write(REG_CONTROL, control_shadow | 32'h2);
        end
        // The port performs a write cut after its last data nibble. The cut
        // skips the dummy clocks and the status nibble (0.45 us), so this
        // board reset reaches the SDRAM reset control early in the stop of
        // the soft one, where after a full write it can already be in the discard.
        if (reset_domain(domain) == 11) begin
          report_walk("soft reset 1 write cut after its data, board reset behind it");
          host.abort_write(16'(REG_CONTROL), control_shadow | 32'h2, 14);
          #(100000);
        end
        board_reset_begin();
        reset_n = 0;
        #(cycles * 2 * OSC_HALF_PERIOD);
        reset_n = 1;
        board_reset_end();
      end
      // CONTROL[0] and CONTROL[1] in one write. The core reset clears
      // CONTROL[1] after the status nibble, which can be before the
      // channels have stopped.
      6: begin
        flush_events++;
        core_resets++;
        asic.hold_link();
        refresh_waiver = 1;
        restore = control_shadow;
        asic.allow_core_cut();
        report_walk("soft reset 0 and 1 write starting");
        register_write(REG_CONTROL, restore | 32'h3);
        control_shadow = restore;
        core_reset_control();
        #(cycles * CORE_PERIOD);
        refresh_waiver = 0;
      end
      // A retrain request in the write that sets the receive reset, in the
      // write that clears it, or with the core soft reset
      8, 9: begin
        flush_events++;
        asic.hold_link();
        asic.receiver_reset();
        restore = control_shadow;
        report_walk("soft reset 2 write starting");
        register_write(REG_CONTROL, restore | (reset_domain(domain) == 8 ? 32'h104 : 32'h4));
        #(cycles * LINK_PERIOD);
        register_write(REG_CONTROL, restore | (reset_domain(domain) == 9 ? 32'h100 : 32'h0));
      end
      10: begin
        flush_events++;
        core_resets++;
        asic.hold_link();
        asic.allow_core_cut();
        report_walk("soft reset 0 write starting, with a retrain request");
        register_write(REG_CONTROL, control_shadow | 32'h101);
        core_reset_control();
        #(cycles * CORE_PERIOD);
      end
      // The frames queued before it keep going out during the write, so
      // the reset lands in the frame on the link. Only then does the ASIC
      // hold its later frames.
      12: begin
        flush_events++;
        restore = control_shadow;
        report_walk("soft reset 2 write starting, frames still going out");
        register_write(REG_CONTROL, restore | 32'h4);
        asic.hold_link();
        asic.receiver_reset();
        #(cycles * LINK_PERIOD);
        register_write(REG_CONTROL, restore);
      end
      default: qspi_abort(int'(cycles));
    endcase
  endtask

  // A domain reset held across later stimulus lines, for resets that must
  // contain other events. Only the transmit reset is held this way.
  task automatic reset_hold(input string domain);
    if (reset_domain(domain) == 3) begin
      asic.allow_cut();
      asic.expect_tx_reset();
      report_walk("soft reset 3 write starting");
      register_write(REG_CONTROL, control_shadow | 32'h8);
    end else if (reset_domain(domain) == 1) begin
      asic.hold_link();
      refresh_waiver = 1;
      report_walk("soft reset 1 write starting");
      register_write(REG_CONTROL, control_shadow | 32'h2);
    end else begin
      fail($sformatf("reset_hold of %s, only tx and sdram are held across stimulus lines", domain));
    end
  endtask

  // A board reset also releases a held domain, because it clears CONTROL.
  task automatic reset_release(input string domain);
    logic [31:0] bit_value;
    bit_value = reset_domain(domain) == 3 ? 32'h8 : 32'h2;
    if ((reset_domain(domain) != 3 && reset_domain(domain) != 1) || (control_shadow & bit_value) == 0) begin
      fail($sformatf("reset_release of %s, which is not held", domain));
      return;
    end
    if (reset_domain(domain) == 1) flush_events++;
    register_write(REG_CONTROL, control_shadow & ~bit_value);
    refresh_waiver = 0;
  endtask

  // The reset write starts when the walk has so many references left that,
  // with the latency measured at the last reset of that domain, the stop
  // reaches the scatter with LEFT references still to walk.
  task automatic reset_at_walk_end(input string domain, input longint cycles, input longint references,
                                   input longint left);
    int bit_index;
    longint target;
    bit_index = domain == "rx" ? 2 : 1;
    if (stop_latency_ps[bit_index] < 0) begin
      fail($sformatf("reset_walk_end of %s before any %s reset showed its latency", domain, domain));
      return;
    end
`ifdef GATE_LEVEL
    fail("reset_walk_end needs the RTL to watch the walk");
`else
    target = references - left - stop_latency_ps[bit_index] / CORE_PERIOD;
    activity = "waiting for the walk to reach the reset point";
    while (!scatter_running) @(posedge dut.clk_core);
    while (scatter_running && references_walked < target) @(posedge dut.clk_core);
    if (!scatter_running) begin
      fail($sformatf("the walk ended after %0d references, before the reset point at %0d", references_walked, target));
      return;
    end
    reset_event(domain, cycles);
    if (references_at_stop < 0)
      $display("[%0t] no stop reached a running scatter (%0d of %0d references aimed at)", $time,
               references - left, references);
    else
      $display("[%0t] stop reached the scatter with %0d of %0d references walked (%0d aimed at)", $time,
               references_at_stop, references, references - left);
`endif
  endtask

  //--------------------------------------------------------------------------
  // short reset_n pulses

  localparam int     REG_STATUS           = 'h003;
  localparam int     REG_UPDATES_WRITTEN  = 'h028;
  localparam longint CLOSE_LIMIT_PS       = 40 * SDRAM_PERIOD;
  localparam longint INIT_LIMIT_PS        = 250000000;
  localparam longint STATUS_POLL_PS       = 10000000;
  localparam longint READY_LIMIT_PS       = 10000000;
  localparam longint QSPI_FAST_PERIOD     = 40000;
  localparam int     STATUS_NIBBLE_CLOCK  = 22;

  function automatic int mode_loads(input int channel);
    case (channel)
      0: return sdram0.mode_loads;
      1: return sdram1.mode_loads;
      2: return sdram2.mode_loads;
      default: return sdram3.mode_loads;
    endcase
  endfunction

  function automatic longint precharge_all_at(input int channel);
    case (channel)
      0: return sdram0.precharge_all_at;
      1: return sdram1.precharge_all_at;
      2: return sdram2.precharge_all_at;
      default: return sdram3.precharge_all_at;
    endcase
  endfunction

  function automatic bit banks_idle(input int channel);
    case (channel)
      0: return sdram0.all_idle();
      1: return sdram1.all_idle();
      2: return sdram2.all_idle();
      default: return sdram3.all_idle();
    endcase
  endfunction

  // A pulse on reset_n of any width must close and reset the SDRAM domain
  // as a long board reset does. The pulse starts PHASE ps after a rising
  // edge of the SDRAM clock pin, so it can fall between two edges of the
  // domain clock.
  task automatic reset_pulse(input longint width, input longint phase);
    int          loads_before [4];
    bit          open_before [4];
    longint      fall_at, cke_low_at, start;
    logic [31:0] value;
    bit          loaded, early_ready;

    @(posedge sd0_clk);
    #(phase);
    report_walk($sformatf("reset_n pulse of %0d ps, %0d ps after an SDRAM clock edge,", width, phase));
    board_reset_begin();
    for (int c = 0; c < 4; c++) begin
      loads_before[c] = mode_loads(c);
      open_before[c] = !banks_idle(c);
    end
    fall_at = $time;
    reset_n = 0;
    #(width);
    reset_n = 1;
    board_reset_end();

    // close: PRECHARGE ALL on every channel with a bank open, then sd_cke low
    activity = "waiting for sd_cke to fall after a reset_n pulse";
    while (sd_cke !== 2'b00 && $time - fall_at < CLOSE_LIMIT_PS) #(100);
    cke_low_at = $time;
    if (sd_cke !== 2'b00)
      fail($sformatf("sd_cke is %b %0d ns after a reset_n pulse of %0d ps, the SDRAM domain was not reset",
                     sd_cke, CLOSE_LIMIT_PS / 1000, width));
    else
      for (int c = 0; c < 4; c++)
        if (open_before[c] && precharge_all_at(c) < fall_at)
          fail($sformatf("channel %0d had a bank open and no PRECHARGE ALL between the reset_n pulse and sd_cke falling", c));
    $display("[%0t] reset_n pulse of %0d ps: sd_cke %b after %0d ps", $time, width, sd_cke, cke_low_at - fall_at);

    // registers of the SDRAM domain while it initialises
    register_read(REG_STATUS, value);
    if (value[2]) fail($sformatf("STATUS reads %08h after a reset_n pulse, bit 2 must be clear", value));
    for (int c = 0; c < 4; c++) begin
      register_read(REG_UPDATES_WRITTEN + c, value);
      if (value != 0) fail($sformatf("UPDATES_WRITTEN[%0d] reads %0d after a reset_n pulse, expected 0", c, value));
    end

    // power-up sequence again, with STATUS[2] clear until it ends
    activity = "waiting for the channels to load their mode registers again";
    start = $time;
    early_ready = 0;
    do begin
      register_read(REG_STATUS, value);
      loaded = 1;
      for (int c = 0; c < 4; c++) if (mode_loads(c) == loads_before[c]) loaded = 0;
      if (value[2] && !loaded && !early_ready) begin
        fail($sformatf("STATUS reads %08h before every channel loaded its mode register again", value));
        early_ready = 1;
      end
      if (!loaded) #(STATUS_POLL_PS);
    end while (!loaded && $time - start < INIT_LIMIT_PS);
    for (int c = 0; c < 4; c++)
      if (mode_loads(c) == loads_before[c])
        fail($sformatf("channel %0d did not load its mode register within %0d us of the reset_n pulse", c,
                       INIT_LIMIT_PS / 1000000));
    start = $time;
    do register_read(REG_STATUS, value);
    while (!value[2] && $time - start < READY_LIMIT_PS);
    if (!value[2])
      fail($sformatf("STATUS reads %08h %0d us after the channels loaded their mode registers", value,
                     READY_LIMIT_PS / 1000000));
  endtask

  // A write at 25 MHz with reset_n low for HOLD ps from START ps after
  // qspi_cs_n falls. A reset that falls before the status nibble must be
  // answered 0x5, and the register then reads its reset value, 0.
  task automatic reset_in_write(input int address, input logic [31:0] data, input longint start,
                                input longint hold);
    logic [3:0]  status;
    logic [31:0] value;
    activity = $sformatf("writing register 0x%03h with reset_n low %0d ns into the access", address, start / 1000);
    fork
      host.write_at_period(16'(address), data, QSPI_FAST_PERIOD, status);
      begin
        wait (qspi_cs_n === 1'b0);
        #(start);
        board_reset_begin();
        reset_n = 0;
        #(hold);
        reset_n = 1;
        board_reset_end();
      end
    join
    if (start < STATUS_NIBBLE_CLOCK * QSPI_FAST_PERIOD && status !== 4'h5)
      fail($sformatf("write of %08h to 0x%03h with reset_n falling %0d ns into the access answered %h, expected 5",
                     data, address, start / 1000, status));
    register_read(address, value);
    if (value != 0)
      fail($sformatf("register 0x%03h reads %08h after a reset_n pulse %0d ns into its write, expected 0",
                     address, value, start / 1000));
  endtask

  //--------------------------------------------------------------------------
  // PLL lock loss

  localparam longint LOCK_SETTLE_PS   = 1000000;
  localparam longint READ_RECENT_PS   = 60000;
  localparam longint AIM_LIMIT_PS     = 500000000;
  localparam longint EARLY_WINDOW_PS  = 2000000;
  localparam int     EARLY_CLOCK      = 6;

`ifndef GATE_LEVEL
  function automatic longint last_read_at(input int channel);
    case (channel)
      0: return sdram0.last_read_at;
      1: return sdram1.last_read_at;
      2: return sdram2.last_read_at;
      default: return sdram3.last_read_at;
    endcase
  endfunction

  function automatic bit banks_closed(input int channel);
    case (channel)
      0: return sdram0.all_idle();
      1: return sdram1.all_idle();
      2: return sdram2.all_idle();
      default: return sdram3.all_idle();
    endcase
  endfunction

  // Every channel of the mask within a read burst, every other one closed.
  function automatic bit channels_as_aimed(input int open_mask);
    for (int c = 0; c < 4; c++) begin
      if (open_mask[c] && !(last_read_at(c) >= 0 && $time - last_read_at(c) <= READ_RECENT_PS)) return 0;
      if (!open_mask[c] && !banks_closed(c)) return 0;
    end
    return 1;
  endfunction

  function automatic void allow_cut(input bit allowed);
    if (allowed) begin
      sdram0.begin_cut();
      sdram1.begin_cut();
      sdram2.begin_cut();
      sdram3.begin_cut();
    end else begin
      sdram0.end_cut();
      sdram1.end_cut();
      sdram2.end_cut();
      sdram3.end_cut();
    end
  endfunction

  task automatic first_command_after_cke(input int channel, output longint rise, output longint first,
                                         output logic [2:0] code, output bit all_banks);
    case (channel)
      0: begin rise = sdram0.cke_rise_cycle; first = sdram0.first_command_cycle;
               code = sdram0.first_command; all_banks = sdram0.first_command_all; end
      1: begin rise = sdram1.cke_rise_cycle; first = sdram1.first_command_cycle;
               code = sdram1.first_command; all_banks = sdram1.first_command_all; end
      2: begin rise = sdram2.cke_rise_cycle; first = sdram2.first_command_cycle;
               code = sdram2.first_command; all_banks = sdram2.first_command_all; end
      default: begin rise = sdram3.cke_rise_cycle; first = sdram3.first_command_cycle;
                     code = sdram3.first_command; all_banks = sdram3.first_command_all; end
    endcase
  endtask

  // A channel cut with a page open puts PRECHARGE ALL on its pins at the
  // sixth clock with CKE high after the relock. Every other channel starts
  // its 200 us wait.
  task automatic check_early_precharge(input int open_mask);
    longint rise, first;
    logic [2:0] code;
    bit all_banks;
    for (int c = 0; c < 4; c++) begin
      first_command_after_cke(c, rise, first, code, all_banks);
      if (rise < 0)
        fail($sformatf("CKE of channel %0d did not rise again after the SDRAM PLL relocked", c));
      else if (open_mask[c] && (first < 0 || code != 3'b010 || !all_banks))
        fail($sformatf("channel %0d was cut with a page open and sent no PRECHARGE ALL after the relock", c));
      else if (open_mask[c] && first - rise + 1 != EARLY_CLOCK)
        fail($sformatf("channel %0d sent PRECHARGE ALL at clock %0d with CKE high, expected at clock %0d", c,
                       first - rise + 1, EARLY_CLOCK));
      else if (open_mask[c])
        $display("[%0t] channel %0d: PRECHARGE ALL at clock %0d with CKE high after the relock", $time, c,
                 first - rise + 1);
      else if (first >= 0)
        fail($sformatf("channel %0d sent command %b at clock %0d after the relock, inside its power-up wait", c,
                       code, first - rise + 1));
    end
  endtask
`endif

  // An SDRAM lock loss waits until the channels are as the case aimed, so
  // that the cut flags it expects do not depend on where traffic stands.
  task automatic lock_loss(input string pll, input longint hold_ns, input string mode, input int open_mask);
    longint start;
    int mode_code;
    mode_code = mode == "slow" ? 1 : 0;
`ifdef GATE_LEVEL
    fail("lock_loss needs the PLL instances of the RTL");
`else
    if (pll == "sdram") begin
      activity = $sformatf("waiting for read bursts on channels %b and the rest closed", 4'(open_mask));
      start = $time;
      while (!channels_as_aimed(open_mask)) begin
        if ($time - start > AIM_LIMIT_PS) begin
          fail($sformatf("the channels never had read bursts on %b and the rest closed", 4'(open_mask)));
          return;
        end
        #(1000);
      end
      report_walk($sformatf("SDRAM PLL lock loss (%s, %0d ns, read bursts on %b)", mode, hold_ns, 4'(open_mask)));
      flush_events++;
      asic.hold_link();
      refresh_waiver = 1;
      allow_cut(1);
      activity = "in the SDRAM PLL lock loss";
      dut.clocks.pll_sdram.drop_lock(hold_ns * 1000, mode_code, LOCK_SETTLE_PS);
      refresh_waiver = 0;
      #(EARLY_WINDOW_PS);
      check_early_precharge(open_mask);
      allow_cut(0);
    end else begin
      report_walk($sformatf("core PLL lock loss (%s, %0d ns)", mode, hold_ns));
      flush_events++;
      core_resets++;
      asic.hold_link();
      asic.allow_core_cut();
      activity = "in the core PLL lock loss";
      dut.clocks.pll_core.drop_lock(hold_ns * 1000, mode_code, LOCK_SETTLE_PS);
      control_shadow = 32'h10;
      irq_enable_shadow = 32'h0;
      rows_cleared = 1;
      last_complete_entry = -1;
      last_rows_entry = -1;
    end
`endif
  endtask

  // Reads the register once per listed value and takes the values in any
  // order, for error-log entries whose order the specification leaves free.
  // Every read is made even after a mismatch, so the reads behind stay in
  // step with the log.
  task automatic check_register_set(input int address);
    logic [31:0] wanted [$];
    logic [31:0] read_value;
    int reads, found;
    for (int k = 2; k < tokens.size(); k++) wanted.push_back(32'(number(k)));
    reads = wanted.size();
    for (int k = 0; k < reads; k++) begin
      register_read(address, read_value);
      found = -1;
      for (int w = 0; w < wanted.size() && found < 0; w++) if (wanted[w] == read_value) found = w;
      if (found < 0)
        fail($sformatf("register 0x%03h reads %08h, not one of the %0d values still expected", address,
                       read_value, wanted.size()));
      else
        wanted.delete(found);
    end
  endtask

  task automatic run_line(input string line);
    string word;
    longint value, address;
    logic [31:0] read_value;
    logic [63:0] frame_word;
    logic [7:0] frame_type;
    int words, batch;

    split(line);
    parse_ok = 1;
    word = tokens[0];
    if (word == "reg_write") begin
      drain_link();
      register_write(int'(number(1)), 32'(number(2)));
      // CONTROL bit 9 clears ROWS_READ, so the device counts start again too
      if (int'(number(1)) == REG_CONTROL && ((number(2) >> 9) & 1) == 1) begin
        for (int c = 0; c < 4; c++) reads_at_clear[c] = device_reads_total(c);
        asic.clear_update_tallies(0);
      end
    end else if (word == "reg_expect") begin
      drain_link();
      address = number(1);
      register_read(int'(address), read_value);
      if (read_value != 32'(number(2)))
        fail($sformatf("register 0x%03h reads %08h, expected %08h", address, read_value, 32'(number(2))));
    end else if (word == "reg_expect_set") begin
      drain_link();
      address = number(1);
      check_register_set(int'(address));
    end else if (word == "frame") begin
      words = int'(number(3));
      batch = -1;
      frame_type = hex_word(4) >> 8;
      for (int k = 0; k < words; k++) begin
        frame_word = hex_word(4 + k);
        asic.push_word(frame_word);
        if (k == 2 && frame_type == 8'h01) begin
          current_batch = int'(frame_word[15:0]);
          opened[current_batch] = 1;
          batch_lookups[current_batch] = 0;
        end
        if (k == 2 && frame_type == 8'h02) begin
          batch = current_batch;
          lookups_sent += longint'(frame_word[8:0]);
          if (current_batch >= 0) batch_lookups[current_batch] += int'(frame_word[8:0]);
        end
      end
      frame_batch.push_back(batch);
      if (frame_type == 8'h01) stim_batch_open = 1;
      if (frame_type == 8'h03) stim_batch_open = 0;
      if (frame_type == 8'h04) note_update_frame(words);
      asic.push_frame(words, int'(number(1)), int'(number(2)));
    end else if (word == "corrupt_next") begin
      asic.push_corrupt(int'(number(1)), int'(number(2)));
    end else if (word == "corrupt_nop") begin
      asic.push_corrupt_nop(int'(number(1)), int'(number(2)));
    end else if (word == "go_back") begin
      asic.push_go_back();
    end else if (word == "replay_timer") begin
      asic.push_replay_timer(int'(number(1)));
    end else if (word == "beyond_credit" || word == "record_overrun") begin
      asic.push_beyond_credit(int'(number(1)));
    end else if (word == "cut_next") begin
      asic.push_cut(int'(number(1)));
    end else if (word == "train_next") begin
      asic.push_train();
    end else if (word == "wrong_number_next") begin
      asic.push_wrong_number();
    end else if (word == "corrupt_flush") begin
      asic.damage_next_flush();
    end else if (word == "expect_go_back") begin
      check_go_back(int'(number(1)));
    end else if (word == "expect_window_stop") begin
      if (asic.window_stops == 0) fail("the window never stopped the ASIC");
    end else if (word == "gap") begin
      asic.push_gap(int'(number(1)));
    end else if (word == "wait_idle") begin
      wait_idle();
    end else if (word == "mark") begin
      $display("[%0t] mark %s", $time, tokens[1]);
    end else if (word == "event") begin
      // A receive reset with a frame count is written while that many
      // frames are still to send, and the ASIC stops only once it is set.
      if (tokens[1] == "reset" && tokens.size() > 4) begin
        drain_link(int'(number(4)));
        reset_event(tokens[2], number(3), 1);
      end else begin
        if (!(tokens[1] == "reset" && tokens[2] == "rx_streaming")) drain_link();
        if (tokens[1] == "reset") reset_event(tokens[2], number(3));
        else if (tokens[1] == "reset_walk_end") reset_at_walk_end(tokens[2], number(3), number(4), number(5));
        else if (tokens[1] == "reset_hold") reset_hold(tokens[2]);
        else if (tokens[1] == "reset_release") reset_release(tokens[2]);
        else if (tokens[1] == "retrain_request") begin
          report_walk("retrain request");
          register_write(REG_CONTROL, control_shadow | 32'h100);
        end
        else if (tokens[1] == "link_loss") begin
          report_walk("link loss");
          asic.lose_link(int'(number(2)));
        end
        else if (tokens[1] == "rx_drift") asic.set_drift(int'(number(2)));
        else if (tokens[1] == "lock_loss")
          lock_loss(tokens[2], number(3), tokens[4], tokens.size() > 5 ? int'(number(5)) : 0);
        else if (tokens[1] == "rx_lane") asic.set_lane(int'(number(2)), int'(number(3)), int'(number(4)));
        else if (tokens[1] == "rx_insertion") asic.set_insertion(int'(number(2)));
        else if (tokens[1] == "wait_bags") begin
          activity = $sformatf("waiting for %0d more BAG frames", number(2));
          value = bags_received + number(2);
          while (bags_received < value) #(1000);
        end
        else if (tokens[1] == "reset_pulse") reset_pulse(number(2), number(3));
        else if (tokens[1] == "reset_in_write")
          reset_in_write(int'(number(2)), 32'(number(3)), number(4), number(5));
        else if (tokens[1] == "wait_us") begin
          activity = "waiting as the stimulus asks";
          #(number(2) * 1000000);
        end
        else asic.retrain();
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // run

  initial begin
    string cases_dir;
    logic [31:0] value;
    int address;
    real whole_rate, steady_rate;

    reset_n = 0;
    refresh_waiver = 0;
    control_shadow = 32'h10;
    irq_enable_shadow = 32'h0;
    first_failure = "";
    activity = "loading the case";
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "unnamed";
      fail("no +case= given");
      finish_run();
    end
    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases";
    load_stim({cases_dir, "/", case_name, ".stim"});
    load_expect({cases_dir, "/", case_name, ".expect"});
    $display("[%0t] case %s: %0d stimulus lines, %0d expected batches or flushes", $time, case_name,
             stim_lines.size(), expect_kind.size());

    activity = "in board reset";
    #(1000000);
    reset_n = 1;
    arm_xcheck();

    for (int k = 0; k < stim_lines.size(); k++) begin
      run_line(stim_lines[k]);
    end

    // final drain, then a quiet spell to catch stray frames
    wait_idle();
    activity = "in the final quiet spell";
    #(20000000);
    if (expect_position < expect_kind.size())
      fail($sformatf("never received %s", describe(expect_position)));
    if (next_bag != 0) fail($sformatf("a batch stopped after %0d bags", next_bag));

    // counters, and the device reads behind ROWS_READ
    for (int k = 0; k < counter_names.size(); k++) begin
      if (asic.unnumbered && (counter_names[k] == "UPDATE_SEQ_EXPECTED"
                              || counter_names[k] == "UPDATE_FRAMES_OUT_OF_ORDER")) continue;
      register_read(register_address(counter_names[k]), value);
      if (counter_highs[k] == counter_values[k] && value != 32'(counter_values[k]))
        fail($sformatf("counter %s reads %0d, expected %0d", counter_names[k], value, counter_values[k]));
      else if (longint'(value) < counter_values[k] || longint'(value) > counter_highs[k])
        fail($sformatf("counter %s reads %0d, expected %0d to %0d", counter_names[k], value, counter_values[k],
                       counter_highs[k]));
      address = register_address(counter_names[k]) - REG_ROWS_READ;
      if (address >= 0 && address < 4 && device_reads(address) != counter_values[k])
        fail($sformatf("SDRAM channel %0d saw %0d slot reads, expected %0d", address, device_reads(address),
                       counter_values[k]));
    end
    check_numbering();
`ifndef GATE_LEVEL
    check_walk_end();
`else
    $display("[%0t] LAST_BATCH_ROWS checked only at drain points in a gate-level run", $time);
`endif

    // full-run figures
    if (latency_given || rate_given)
      $display("[%0t] worst last-in to last-out latency %0.1f us", $time, worst_latency_us);
    if ((latency_given || rate_given) && spacing_batches > 0)
      $display("[%0t] BAG frames every %0.1f ns (%0.1f transmit cycles) in %0d readouts of 64 bags or more, slowest %0.1f ns",
               $time, spacing_sum_ns / spacing_batches, spacing_sum_ns / spacing_batches * 1.0e3 / LINK_PERIOD,
               spacing_batches, slowest_spacing_ns);
    if (latency_given) begin
      if (worst_latency_us > latency_limit_us)
        fail($sformatf("latency %0.1f us above %0.1f us", worst_latency_us, latency_limit_us));
    end
    check_resume();

    // The target applies to the steady state, which starts at the first
    // BATCH_END because the SDRAM power-up and the first batch are behind it.
    if (rate_given) begin
      if (first_lookup_time < 0 || last_end_time <= first_end_time || steady_lookups == 0) begin
        fail("no lookup rate could be measured, it needs two complete batches");
      end else begin
        whole_rate = real'(lookups_sent) * 1.0e6 / real'(last_end_time - first_lookup_time);
        steady_rate = real'(steady_lookups) * 1.0e6 / real'(last_end_time - first_end_time);
        $display("[%0t] steady-state rate %0.2f M lookups/s, %0d lookups in %0.1f us", $time, steady_rate,
                 steady_lookups, real'(last_end_time - first_end_time) / 1.0e6);
        $display("[%0t] whole-run rate %0.2f M lookups/s, %0d lookups in %0.1f us", $time, whole_rate,
                 lookups_sent, real'(last_end_time - first_lookup_time) / 1.0e6);
        if (steady_rate < rate_limit_mlps)
          fail($sformatf("steady-state rate %0.2f M lookups/s below %0.2f (whole run %0.2f)", steady_rate,
                         rate_limit_mlps, whole_rate));
      end
    end

    finish_run();
  end

endmodule

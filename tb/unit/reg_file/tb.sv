// Register file: QSPI accesses, control, descriptors, counters, error log, interrupts
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  int checks = 0;
  logic [31:0] rng = 32'h5EED00F1;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  localparam logic [3:0] ACK  = 4'hA;
  localparam logic [3:0] NACK = 4'h5;
  localparam realtime SCK_HALF = 20.0;

  // core clock, 90 MHz
  logic clk = 0, rst_n = 0;
  always #5.5555 clk = ~clk;

  logic        qspi_sck = 0, qspi_cs_n = 1;
  logic [3:0]  qspi_io_in, qspi_io_out;
  logic        qspi_io_oe;
  logic [3:0]  soft_reset;
  logic        serve_enable, mean_mode, retrain_req;
  logic [6:0]  rx_delay;
  logic [8:0]  rx_train;
  logic [127:0] rx_eye;
  logic        desc_wr, desc_enable;
  logic [5:0]  desc_table;
  logic [21:0] desc_base, desc_count;
  logic        rx_up = 0, tx_up = 0, sdram_init_done = 0, lock_core = 0, lock_sdram = 0, lock_tx = 0, flushing = 0;
  logic        ev_lookup, ev_batch_done, ev_batch_drop, ev_out_of_range, ev_crc_error;
  logic        ev_header_error, ev_retrain, ev_update_in, ev_update_lost, ev_frame_discarded;
  logic        ev_update_out_of_order;
  logic [3:0]  ev_row;
  logic [8:0]  update_sequence = 9'h1A5;
  logic [51:0] rows_batch = 0;
  logic [127:0] updates_written = 0;
  logic [3:0]  err_valid = 0, err_lost = 0;
  logic [3:0]  err_ready;
  logic [127:0] err_data = 0;
  logic [7:0]  table_suspect = 0;
  logic        suspect_clear;
  logic        irq_n;

  // a fixed value in place of the commit hash
  localparam logic [31:0] BUILD_ID = 32'h9C4E_17B3;

  reg_file #(.BUILD_ID(BUILD_ID)) dut (.*);

  // lane eyes: centre, width and incomplete flag of each lane
  logic [6:0] eye_centre [8];
  logic [7:0] eye_width [8];
  logic       eye_incomplete [8];

  initial
    for (int k = 0; k < 8; k++) begin
      eye_centre[k]     = 7'(13 * k + 5);
      eye_width[k]      = 8'(128 - 9 * k);
      eye_incomplete[k] = k[0];
      rx_eye[16 * k +: 16] = {eye_incomplete[k], eye_width[k], eye_centre[k]};
    end

  // bus: master drives or the slave does, never both
  logic [3:0] master_io = 0;
  logic       master_drive = 0;
  assign qspi_io_in = master_drive ? master_io : (qspi_io_oe ? qspi_io_out : 4'hz);

  always @(posedge qspi_sck) if (master_drive && qspi_io_oe) fail("QSPI bus driven by both ends");

  // QSPI master
  int clocks_sent;

  task automatic clock_out(input logic [3:0] nibble);
    master_drive = 1;
    master_io = nibble;
    #(SCK_HALF) qspi_sck = 1;
    clocks_sent++;
    #(SCK_HALF) qspi_sck = 0;
  endtask

  task automatic clock_in(output logic [3:0] nibble);
    master_drive = 0;
    #(SCK_HALF) qspi_sck = 1;
    nibble = qspi_io_in;
    clocks_sent++;
    #(SCK_HALF) qspi_sck = 0;
  endtask

  task automatic deselect();
    master_drive = 0;
    #(SCK_HALF) qspi_cs_n = 1;
    #(3 * SCK_HALF);
  endtask

  // Runs one access and stops after `limit` clocks when that is shorter.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        input int limit, output logic [3:0] status, output logic [31:0] rdata);
    logic [7:0] command;
    logic [3:0] nibble;
    int length;
    command = write ? 8'h02 : 8'h0B;
    length = write ? 2 + 4 + 8 + 8 + 1 : 2 + 4 + 8 + 1 + 8;
    status = 4'hx;
    rdata = 'x;
    clocks_sent = 0;
    qspi_cs_n = 0;
    for (int k = 1; k >= 0; k--) if (clocks_sent < limit) clock_out(command[4*k +: 4]);
    for (int k = 3; k >= 0; k--) if (clocks_sent < limit) clock_out(address[4*k +: 4]);
    if (write) for (int k = 7; k >= 0; k--) if (clocks_sent < limit) clock_out(wdata[4*k +: 4]);
    for (int k = 0; k < 8; k++) if (clocks_sent < limit) clock_in(nibble);
    if (clocks_sent < limit) clock_in(status);
    if (!write) begin
      rdata = 0;
      for (int k = 0; k < 8; k++) if (clocks_sent < limit) begin
        clock_in(nibble);
        rdata = {rdata[27:0], nibble};
      end
    end
    deselect();
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] unused;
    access(1, address, data, 99, status, unused);
    checks++;
    if (status !== ACK) fail($sformatf("write 0x%03h status %h, expected %h", address, status, ACK));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] status;
    access(0, address, 0, 99, status, data);
    checks++;
    if (status !== ACK) fail($sformatf("read 0x%03h status %h, expected %h", address, status, ACK));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    checks++;
    if (value !== expected) fail($sformatf("%s: 0x%03h read %h, expected %h", what, address, value, expected));
  endtask

  // descriptor writes seen on desc_*
  typedef struct packed { logic [5:0] table_index; logic enable; logic [21:0] base; logic [21:0] count; } desc_t;
  desc_t desc_seen [$];

  always @(posedge clk) if (desc_wr) desc_seen.push_back({desc_table, desc_enable, desc_base, desc_count});

  // soft-reset pulse and retrain pulse lengths
  int core_reset_cycles = 0, core_reset_pulses = 0, retrain_pulses = 0;
  logic core_reset_q = 0, retrain_q = 0;

  always @(posedge clk) begin
    if (soft_reset[0]) core_reset_cycles++;
    if (soft_reset[0] && !core_reset_q) core_reset_pulses++;
    if (retrain_req && !retrain_q) retrain_pulses++;
    core_reset_q <= soft_reset[0];
    retrain_q <= retrain_req;
  end

  // event pulses, counted by the testbench as they are sent
  localparam int EVENTS = 15;
  int event_sent [EVENTS];
  logic [EVENTS-1:0] event_pulse = 0;
  localparam logic [15:0] EVENT_ADDRESS [EVENTS] = '{16'h010, 16'h011, 16'h012, 16'h013, 16'h014, 16'h015,
    16'h016, 16'h017, 16'h018, 16'h019, 16'h020, 16'h021, 16'h022, 16'h023, 16'h01A};

  always_comb begin
    {ev_frame_discarded, ev_update_lost, ev_update_in, ev_retrain, ev_header_error, ev_crc_error,
     ev_out_of_range, ev_batch_drop, ev_batch_done, ev_lookup} = event_pulse[9:0];
    ev_row = event_pulse[13:10];
    ev_update_out_of_order = event_pulse[14];
  end

  task automatic pulse_events(input int cycles, input int percent);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int e = 0; e < EVENTS; e++) begin
        event_pulse[e] = (rand32() % 100) < percent;
        if (event_pulse[e]) event_sent[e]++;
      end
    end
    @(negedge clk) event_pulse = 0;
  endtask

  // a long run of back-to-back events beside the main sequence
  bit burst_on = 0;

  initial forever begin
    wait (burst_on);
    pulse_events(75000, 100);
    burst_on = 0;
  end

  // error-log pushes
  logic [31:0] log_expected [$];

  task automatic log_push(input int source, input logic [31:0] data);
    @(negedge clk);
    err_valid[source] = 1;
    err_data[32*source +: 32] = data;
    @(negedge clk) err_valid = 0;
  endtask

  // time-out
  initial begin
    #20ms;
    fail("global time-out");
    verdict("reg_file", checks);
    $finish;
  end

  logic [31:0] value, value2;
  logic [3:0]  status;

  initial begin
    for (int e = 0; e < EVENTS; e++) event_sent[e] = 0;

    // Accesses while the core is in reset are answered 0x5 and have no effect.
    repeat (5) @(posedge clk);
    access(1, 16'h0102, 32'h8000_1234, 99, status, value);
    checks++;
    if (status !== NACK) fail($sformatf("write in reset answered %h, expected %h", status, NACK));
    access(0, 16'h0000, 0, 99, status, value);
    checks++;
    if (status !== NACK) fail($sformatf("read in reset answered %h, expected %h", status, NACK));
    checks++;
    if (desc_seen.size() != 0) fail("descriptor write while in reset");

    // first access in the first core cycle after the reset ends
    @(posedge clk);
    rst_n = 1;
    read_reg(16'h0000, value);
    checks++;
    if (value !== 32'h46454D42) fail($sformatf("first read after reset: ID %h", value));
    expect_reg(16'h0102, 0, "descriptor written during reset");

    // a write as the first access after a second reset
    @(posedge clk) rst_n = 0;
    repeat (4) @(posedge clk);
    rst_n = 1;
    write_reg(16'h0005, 32'h0000_0009);
    expect_reg(16'h0005, 32'h9, "IRQ_ENABLE written first after reset");
    write_reg(16'h0005, 0);

    // identity and reset values
    expect_reg(16'h0000, 32'h46454D42, "ID");
    expect_reg(16'h0001, 32'h00020001, "VERSION");
    expect_reg(16'h000A, BUILD_ID, "BUILD_ID");
    write_reg(16'h000A, ~BUILD_ID);
    expect_reg(16'h000A, BUILD_ID, "BUILD_ID after a write");
    expect_reg(16'h000B, 0, "unmapped above BUILD_ID");
    expect_reg(16'h0002, 32'h0000_0010, "CONTROL after reset");
    expect_reg(16'h0004, 0, "IRQ_STATUS after reset");
    expect_reg(16'h0006, 0, "RX_DELAY after reset");
    expect_reg(16'h0009, 32'h0000_1003, "RX_TRAIN after reset");
    expect_reg(16'h0040, 0, "unmapped");
    expect_reg(16'h8000, 0, "unmapped");
    checks++;
    if (irq_n !== 1'b1 || soft_reset !== 0 || serve_enable !== 1'b1 || retrain_req !== 1'b0)
      fail("control outputs after reset");

    // status inputs
    for (int k = 0; k < 7; k++) begin
      {flushing, lock_tx, lock_sdram, lock_core, sdram_init_done, tx_up, rx_up} = 7'(1 << k);
      repeat (4) @(posedge clk);
      expect_reg(16'h0003, 32'(1 << k), "STATUS bit");
    end
    {flushing, lock_tx, lock_sdram, lock_core, sdram_init_done, tx_up, rx_up} = 7'b0111111;

    // control bits
    write_reg(16'h0002, 32'h0000_0001);
    repeat (40) @(posedge clk);
    checks++;
    if (core_reset_pulses != 1 || core_reset_cycles < 16)
      fail($sformatf("core soft reset: %0d pulses, %0d cycles", core_reset_pulses, core_reset_cycles));
    checks++;
    if (soft_reset[0] !== 1'b0) fail("core soft reset did not clear itself");
    expect_reg(16'h0002, 32'h0000_0000, "CONTROL after core reset pulse");
    checks++;
    if (serve_enable !== 1'b0) fail("serve_enable not cleared by CONTROL write");
    write_reg(16'h0002, 32'h0000_011E);
    repeat (20) @(posedge clk);
    checks++;
    if (soft_reset !== 4'b1110 || !serve_enable || retrain_pulses != 1 || retrain_req)
      fail($sformatf("CONTROL 0x11E: soft_reset %b serve %b retrain pulses %0d", soft_reset, serve_enable, retrain_pulses));
    expect_reg(16'h0002, 32'h0000_001E, "CONTROL level bits");
    write_reg(16'h0002, 32'h0000_0030);
    expect_reg(16'h0002, 32'h0000_0030, "CONTROL mean mode");
    checks++;
    if (!mean_mode || soft_reset !== 0) fail("mean_mode or soft reset levels wrong");
    write_reg(16'h0002, 32'h0000_0010);
    write_reg(16'h0006, 32'hFFFF_FF55);
    expect_reg(16'h0006, 32'h55, "RX_DELAY");
    checks++;
    if (rx_delay !== 7'h55) fail("rx_delay output");
    write_reg(16'h0009, 32'hFFFF_FFFF);
    expect_reg(16'h0009, 32'h0000_7F03, "RX_TRAIN all ones");
    checks++;
    if (rx_train !== 9'h1FF) fail("rx_train output all ones");
    write_reg(16'h0009, 32'h0000_0802);
    expect_reg(16'h0009, 32'h0000_0802, "RX_TRAIN");
    checks++;
    if (rx_train !== {7'd8, 2'b10}) fail("rx_train output");
    for (int k = 0; k < 8; k++)
      expect_reg(16'(16'h0038 + k), 32'(eye_centre[k]) | 32'(eye_width[k]) << 8 | 32'(eye_incomplete[k]) << 16,
                 $sformatf("RX_EYE[%0d]", k));

    // descriptors
    desc_seen.delete();
    for (int t = 0; t < 64; t += 9) begin
      logic [21:0] base, count;
      base = 22'(rand32());
      count = 22'(rand32());
      write_reg(16'(16'h100 + 2 * t), {1'b1, 9'h1FF, base});
      write_reg(16'(16'h101 + 2 * t), {10'h3FF, count});
      repeat (4) @(posedge clk);
      checks++;
      if (desc_seen.size() != 2) fail($sformatf("table %0d: %0d descriptor writes, expected 2", t, desc_seen.size()));
      else begin
        checks++;
        if (desc_seen[0] !== {6'(t), 1'b1, base, 22'd0})
          fail($sformatf("table %0d base write gave %p", t, desc_seen[0]));
        if (desc_seen[1] !== {6'(t), 1'b1, base, count})
          fail($sformatf("table %0d count write gave %p", t, desc_seen[1]));
      end
      desc_seen.delete();
      expect_reg(16'(16'h100 + 2 * t), {1'b1, 9'd0, base}, "DESC_BASE readback");
      expect_reg(16'(16'h101 + 2 * t), {10'd0, count}, "DESC_COUNT readback");
      write_reg(16'(16'h100 + 2 * t), {1'b0, 9'd0, base});
      repeat (4) @(posedge clk);
      checks++;
      if (desc_seen.size() != 1 || desc_seen[0] !== {6'(t), 1'b0, base, count})
        fail($sformatf("table %0d disable write wrong", t));
      desc_seen.delete();
    end

    // counters count pulses
    write_reg(16'h0002, 32'h0000_0210);
    for (int e = 0; e < EVENTS; e++) event_sent[e] = 0;
    pulse_events(3000, 30);
    for (int e = 0; e < EVENTS; e++) expect_reg(EVENT_ADDRESS[e], 32'(event_sent[e]), "event counter");
    expect_reg(16'h0007, {23'd0, update_sequence}, "UPDATE_SEQ_EXPECTED");

    // a counter read while it counts every cycle is taken whole
    burst_on = 1;
    read_while_counting();
    wait (!burst_on);
    expect_reg(16'h0010, 32'(event_sent[0]), "LOOKUPS_IN after the burst");
    checks++;
    if (event_sent[0] < 65536) fail("counter burst did not cross bit 16");

    // clear counters
    write_reg(16'h0002, 32'h0000_0210);
    for (int e = 0; e < EVENTS; e++) expect_reg(EVENT_ADDRESS[e], 0, "counter after clear");

    // held inputs
    for (int c = 0; c < 4; c++) begin
      rows_batch[13*c +: 13] = 13'(rand32());
      updates_written[32*c +: 32] = rand32();
    end
    repeat (4) @(posedge clk);
    for (int c = 0; c < 4; c++) begin
      expect_reg(16'(16'h024 + c), {19'd0, rows_batch[13*c +: 13]}, "LAST_BATCH_ROWS");
      expect_reg(16'(16'h028 + c), updates_written[32*c +: 32], "UPDATES_WRITTEN");
    end

    // error log, one source at a time and all at once
    write_reg(16'h0004, 32'hF);
    write_reg(16'h0005, 32'h1);
    expect_reg(16'h0030, 0, "ERRLOG_COUNT empty");
    for (int k = 0; k < 20; k++) begin
      value = rand32();
      log_push(k % 4, value);
      log_expected.push_back(value);
    end
    repeat (6) @(posedge clk);
    expect_reg(16'h0030, 20, "ERRLOG_COUNT");
    expect_reg(16'h0003, 32'h0000_00BF, "STATUS with log entries");
    expect_reg(16'h0004, 32'h1, "IRQ_STATUS error logged");
    checks++;
    if (irq_n !== 1'b0) fail("IRQ_N not asserted for an enabled interrupt");
    for (int k = 0; k < 20; k++) expect_reg(16'h0031, log_expected[k], "ERRLOG_DATA in order");
    log_expected.delete();
    expect_reg(16'h0030, 0, "ERRLOG_COUNT after pops");
    expect_reg(16'h0031, 0, "ERRLOG_DATA when empty");

    // simultaneous sources: all four kept, order free
    @(negedge clk);
    for (int s = 0; s < 4; s++) err_data[32*s +: 32] = 32'(s + 32'h1000);
    err_valid = 4'hF;
    @(negedge clk) err_valid = 0;
    repeat (10) @(posedge clk);
    expect_reg(16'h0030, 4, "ERRLOG_COUNT after four at once");
    begin
      bit seen [4];
      for (int s = 0; s < 4; s++) seen[s] = 0;
      for (int s = 0; s < 4; s++) begin
        read_reg(16'h0031, value);
        checks++;
        if (value < 32'h1000 || value > 32'h1003 || seen[value - 32'h1000])
          fail($sformatf("simultaneous log entry %h", value));
        else seen[value - 32'h1000] = 1;
      end
    end

    // a read of ERRLOG_DATA cut short pops nothing
    log_push(1, 32'hCAFE0001);
    log_push(2, 32'hCAFE0002);
    repeat (6) @(posedge clk);
    for (int cut = 1; cut < 23; cut++) access(0, 16'h0031, 0, cut, status, value);
    expect_reg(16'h0030, 2, "ERRLOG_COUNT after cut reads");
    expect_reg(16'h0031, 32'hCAFE0001, "log head after cut reads");
    expect_reg(16'h0031, 32'hCAFE0002, "log second after cut reads");

    // an entry logged at every core cycle of a read of the empty log
    read_empty_log_race();

    // writes cut count_before the last data nibble do nothing
    write_reg(16'h0002, 32'h0000_0010);
    desc_seen.delete();
    core_reset_pulses = 0;
    for (int cut = 1; cut < 14; cut++) begin
      access(1, 16'h0005, 32'h0000_000F, cut, status, value);
      access(1, 16'h0106, 32'h8000_0777, cut, status, value);
      access(1, 16'h0002, 32'h0000_013F, cut, status, value);
    end
    repeat (30) @(posedge clk);
    expect_reg(16'h0005, 32'h1, "IRQ_ENABLE after cut writes");
    expect_reg(16'h0002, 32'h10, "CONTROL after cut writes");
    checks++;
    if (desc_seen.size() != 0 || core_reset_pulses != 0 || soft_reset !== 0)
      fail("a cut write had an effect");

    // A source held behind another one is not ready, and an entry flagged
    // as coming after lost entries sets the overflow.
    @(negedge clk);
    err_data[63:0] = {32'h2001, 32'h2000};
    err_valid = 4'b0011;
    @(negedge clk) err_valid = 0;
    checks++;
    if (err_ready[1:0] !== 2'b01) fail($sformatf("err_ready %b with two sources held", err_ready));
    @(negedge clk);
    checks++;
    if (err_ready[1:0] !== 2'b11) fail($sformatf("err_ready %b once the first entry is written", err_ready));
    expect_reg(16'h0031, 32'h2000, "ERRLOG_DATA first of two held");
    expect_reg(16'h0031, 32'h2001, "ERRLOG_DATA second of two held");
    read_reg(16'h0003, value);
    checks++;
    if (value[8] !== 1'b0) fail($sformatf("STATUS %h before an entry flagged lost", value));
    @(negedge clk);
    err_data[63:32] = 32'h2002;
    err_lost = 4'b0010;
    err_valid = 4'b0010;
    @(negedge clk);
    err_valid = 0;
    err_lost = 0;
    repeat (6) @(posedge clk);
    read_reg(16'h0003, value);
    checks++;
    if (value[8] !== 1'b1) fail($sformatf("STATUS %h after an entry flagged lost", value));
    expect_reg(16'h0031, 32'h2002, "ERRLOG_DATA of an entry flagged lost");

    // overflow: the log keeps its first 512 entries
    write_reg(16'h0004, 32'hF);
    write_reg(16'h0005, 32'h8);
    for (int k = 0; k < 530; k++) begin
      value = {8'd4, 16'(k), 8'(rand32())};
      log_push(k % 4, value);
      if (k < 512) log_expected.push_back(value);
    end
    repeat (6) @(posedge clk);
    expect_reg(16'h0030, 512, "ERRLOG_COUNT when full");
    read_reg(16'h0003, value);
    checks++;
    if (value[8:7] !== 2'b11) fail($sformatf("STATUS %h after overflow", value));
    read_reg(16'h0004, value);
    checks++;
    if (value[3] !== 1'b1 || value[0] !== 1'b1) fail($sformatf("IRQ_STATUS %h after overflow", value));
    checks++;
    if (irq_n !== 1'b0) fail("IRQ_N after overflow");
    for (int k = 0; k < 512; k++) expect_reg(16'h0031, log_expected[k], "ERRLOG_DATA after overflow");
    log_expected.delete();
    expect_reg(16'h0030, 0, "ERRLOG_COUNT drained");

    // IRQ_STATUS is write-one-to-clear
    write_reg(16'h0004, 32'h8);
    expect_reg(16'h0004, 32'h1, "IRQ_STATUS after clearing bit 3");
    repeat (4) @(posedge clk);
    checks++;
    if (irq_n !== 1'b1) fail("IRQ_N still asserted after clear");
    write_reg(16'h0004, 32'h1);
    write_reg(16'h0005, 32'h6);
    pulse_one_drop();
    repeat (4) @(posedge clk);
    expect_reg(16'h0004, 32'h2, "IRQ_STATUS batch dropped");
    checks++;
    if (irq_n !== 1'b0) fail("IRQ_N for batch dropped");
    write_reg(16'h0004, 32'h2);
    rx_up = 0;
    repeat (6) @(posedge clk);
    expect_reg(16'h0004, 32'h4, "IRQ_STATUS link down");
    write_reg(16'h0004, 32'h4);
    expect_reg(16'h0004, 32'h0, "IRQ_STATUS cleared");
    repeat (4) @(posedge clk);
    checks++;
    if (irq_n !== 1'b1) fail("IRQ_N after all cleared");

    // SDRAM cut: status bit, register, one entry per newly cut channel, and
    // the clear as a level of seven cycles
    table_suspect = 8'h5F;
    repeat (6) @(posedge clk);
    read_reg(16'h0003, value);
    checks++;
    if (value[9] !== 1'b1) fail($sformatf("STATUS %h with TABLE_SUSPECT set", value));
    expect_reg(16'h0008, 32'h5F, "TABLE_SUSPECT");
    expect_reg(16'h0030, 1, "ERRLOG_COUNT after a cut");
    expect_reg(16'h0031, 32'h0B00005F, "SDRAM_CUT entry");
    table_suspect = 8'h7F;
    repeat (6) @(posedge clk);
    expect_reg(16'h0030, 0, "ERRLOG_COUNT after a page bit without a new channel");
    clear_cycles = 0;
    write_reg(16'h0002, 32'h410);
    repeat (12) @(posedge clk);
    checks++;
    if (clear_cycles != 7) fail($sformatf("TABLE_SUSPECT clear high for %0d cycles", clear_cycles));
    expect_reg(16'h0002, 32'h10, "CONTROL after the clear");
    table_suspect = 8'h00;
    repeat (6) @(posedge clk);
    read_reg(16'h0003, value);
    checks++;
    if (value[9] !== 1'b0) fail($sformatf("STATUS %h after the clear", value));

    reset_in_first_access();
    reset_during_access();

    verdict("reg_file", checks);
    $finish;
  end

  // A core reset of 100 ns that starts at any point of an access from its
  // first SCK edge to just before the status nibble. Both reads and writes
  // are answered 0x5, and a write leaves IRQ_ENABLE at its reset value.
  task automatic reset_during_access();
    logic [3:0]  answer;
    logic [31:0] data;
    int          writes_cut, reads_cut;
    realtime     start;
    writes_cut = 0;
    reads_cut = 0;
    for (start = SCK_HALF + 1.0; start < 44 * SCK_HALF; start += 17.0) begin
      fork
        access(1, 16'h0005, 32'h0000_000C, 99, answer, data);
        begin
          #(start) rst_n = 0;
          #100 rst_n = 1;
        end
      join
      writes_cut++;
      checks++;
      if (answer !== NACK) fail($sformatf("write cut by a reset at %0.1f ns answered %h", start, answer));
      expect_reg(16'h0005, 0, $sformatf("IRQ_ENABLE after a reset at %0.1f ns", start));
    end

    for (start = SCK_HALF + 1.0; start < 28 * SCK_HALF; start += 17.0) begin
      fork
        access(0, 16'h0000, 0, 99, answer, data);
        begin
          #(start) rst_n = 0;
          #100 rst_n = 1;
        end
      join
      reads_cut++;
      checks++;
      if (answer !== NACK) fail($sformatf("read cut by a reset at %0.1f ns answered %h", start, answer));
    end

    checks++;
    if (writes_cut < 50 || reads_cut < 30) fail("reset sweep ran too few accesses");
  endtask

  // A core reset while CS_N is high, then a second one that begins after
  // the first rising SCK edge of the next access.
  task automatic reset_in_first_access();
    logic [3:0]  answer;
    logic [31:0] data;
    realtime     start;
    for (start = SCK_HALF + 1.0; start < 12 * SCK_HALF; start += 10.0) begin
      rst_n = 0;
      #100 rst_n = 1;
      #200;
      fork
        access(1, 16'h0005, 32'h0000_000C, 99, answer, data);
        begin
          #(start) rst_n = 0;
          #100 rst_n = 1;
        end
      join
      checks++;
      if (answer !== NACK) fail($sformatf("first access, reset at %0.1f ns answered %h", start, answer));
      read_reg(16'h0005, data);
      if (data !== 0) fail($sformatf("first access, reset at %0.1f ns: IRQ_ENABLE %h", start, data));
      write_reg(16'h0005, 0);
    end
  endtask

  int clear_cycles = 0;
  always @(posedge clk) if (suspect_clear) clear_cycles++;

  task automatic read_while_counting();
    logic [31:0] value;
    int count_before, count_after, last_value;
    last_value = 0;
    repeat (200) begin
      count_before = event_sent[0];
      read_reg(16'h0010, value);
      count_after = event_sent[0];
      checks++;
      if (int'(value) < count_before || int'(value) > count_after || int'(value) < last_value)
        fail($sformatf("LOOKUPS_IN read %h while the count went %h to %h", value, count_before, count_after));
      last_value = int'(value);
    end
  endtask

  // A read of ERRLOG_DATA on an empty log, with one entry logged a set number
  // of core cycles after CS_N falls. The sweep runs past the end of the
  // access, so it covers every cycle from the request reaching the core to
  // its acknowledge. Each read starts on a core clock edge, so an offset
  // means the same cycle of the access every time.
  localparam int RACE_CYCLES = 96;

  task automatic read_empty_log_race();
    logic [31:0] old_entry, new_entry, value, count, next;
    logic [3:0]  status;
    int          first_empty, returned, left;
    first_empty = -1;
    returned = 0;
    left = 0;
    for (int offset = 0; offset <= RACE_CYCLES; offset++) begin
      // a popped entry still in the head register
      old_entry = {8'd1, 16'(offset), 8'hA5};
      new_entry = {8'd6, 16'(offset), 8'd3};
      log_push(offset % 4, old_entry);
      repeat (6) @(posedge clk);
      expect_reg(16'h0031, old_entry, "entry ahead of the race");
      expect_reg(16'h0030, 0, "ERRLOG_COUNT ahead of the race");

      @(posedge clk);
      fork
        access(0, 16'h0031, 0, 99, status, value);
        begin
          repeat (offset) @(posedge clk);
          log_push(offset % 4, new_entry);
        end
      join
      checks++;
      if (status !== ACK) fail($sformatf("race read at offset %0d status %h", offset, status));
      read_reg(16'h0030, count);
      read_reg(16'h0031, next);

      // returned and popped, or left in the log whole
      checks++;
      if (value === new_entry) begin
        returned++;
        if (first_empty >= 0)
          fail($sformatf("offset %0d returned the entry, offset %0d earlier had left it", offset, first_empty));
        if (count !== 0 || next !== 0)
          fail($sformatf("offset %0d returned %h without its pop: ERRLOG_COUNT %0d, next read %h",
                         offset, value, count, next));
      end else if (value === 0) begin
        left++;
        if (first_empty < 0) first_empty = offset;
        if (count !== 1 || next !== new_entry)
          fail($sformatf("offset %0d returned 0: ERRLOG_COUNT %0d, next read %h, expected 1 and %h",
                         offset, count, next, new_entry));
      end else if (value === old_entry)
        fail($sformatf("offset %0d returned the entry popped before, %h", offset, value));
      else
        fail($sformatf("offset %0d returned %h, expected 0 or %h", offset, value, new_entry));
      expect_reg(16'h0030, 0, "ERRLOG_COUNT after the race");
    end

    // The sweep must cross the cycle where the read takes its value.
    $display("empty-log race: entry returned for %0d offsets, left for %0d, first left at %0d",
             returned, left, first_empty);
    checks++;
    if (returned == 0 || left == 0) fail("empty-log race sweep missed the read's decision cycle");
  endtask

  task automatic pulse_one_drop();
    @(negedge clk) event_pulse[2] = 1;
    @(negedge clk) event_pulse[2] = 0;
  endtask

endmodule

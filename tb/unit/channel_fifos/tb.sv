// A channel with its own request and return FIFOs, in a flush that returns
// long runs of ENDs back to back while the core side reads the return FIFO
// slowly or not at all. The channel writes an END on its room check alone,
// so every END must come out, in order, and the return FIFO's own check
// must stay quiet.
`timescale 1ns/1ps
module tb;
  import fe_pkg::*;
  import unit_pkg::*;

  logic clk_core = 0, clk_sdram = 0, rst_core_n = 0, rst_sdram_n = 0;
  logic flush = 0;
  logic req_valid = 0, req_ready, ch_req_valid, ch_req_ready;
  logic [45:0] req_data, ch_req_data;
  logic ret_valid, ret_ready;
  logic [71:0] ret_data;
  logic [9:0] ret_space;
  logic word_valid, word_ready = 0;
  logic [143:0] word_data;
  wire  [31:0] sd_dq;

  always #3.75 clk_sdram = ~clk_sdram;
  always #5.55 clk_core  = ~clk_core;

  cdc_async_fifo #(.WIDTH(46), .DEPTH_LOG2(9), .OUT_REG(4), .HEAD_BITS(14)) request_fifo (
    .clk_wr(clk_core), .rst_wr_n(rst_core_n), .wr_valid(req_valid), .wr_ready(req_ready),
    .wr_data(req_data), .wr_space(), .rd_popped(),
    .clk_rd(clk_sdram), .rst_rd_n(rst_sdram_n), .rd_valid(ch_req_valid), .rd_ready(ch_req_ready),
    .rd_data(ch_req_data), .rd_empty()
  );

  row_return_fifo return_fifo (
    .clk_sdram, .rst_sdram_n, .ret_valid, .ret_ready, .ret_data, .ret_space,
    .clk_core, .rst_core_n, .word_valid, .word_ready, .word_data, .empty()
  );

  sdram_channel #(.PRIMITIVES(1'b0), .INIT_CYCLES(200)) channel (
    .clk(clk_sdram), .clk_capture(clk_sdram), .rst_n(rst_sdram_n),
    .req_valid(ch_req_valid), .req_ready(ch_req_ready), .req_data(ch_req_data),
    .ret_valid, .ret_ready, .ret_data, .ret_space,
    .q_valid(1'b0), .q_pop(), .q_kind(2'd0), .q_data(12'd0), .upd_slot_g(22'd0),
    .pool_rd_valid(), .pool_rd_slot(), .pool_rd_grant(1'b0), .pool_rd_data_valid(1'b0),
    .pool_rd_data(32'd0), .pool_free_valid(), .pool_free_slot(),
    .flush, .flush_ack(), .reset_req(1'b0), .close_req(1'b0), .idle_at_boundary(), .init_done(),
    .cut(), .cut_open(), .ev_update_written(),
    .sd_clk(), .sd_a(), .sd_ba(), .sd_ras_n(), .sd_cas_n(), .sd_we_n(), .sd_dq, .cke()
  );

  // ENDs of consecutive epochs, each read back once in order
  int          sent = 0, received = 0, read_percent = 0, checks = 0;
  logic [31:0] seed = 32'd7;

  assign req_data = {REQ_END, 1'b0, 12'(sent), 1'b0, 19'd0, 12'd0};

  always @(posedge clk_core) begin
    if (req_valid && req_ready) sent <= sent + 1;
    seed       <= next_random(seed);
    word_ready <= int'(seed % 100) < read_percent;
    if (word_valid && word_ready) begin
      checks++;
      if (word_data[71:70] != RET_END || word_data[68:57] != 12'(received))
        fail($sformatf("word %0d is kind %0d epoch %0d", received, word_data[71:70], word_data[68:57]));
      received <= received + 1;
    end
  end

  initial begin
    #100 rst_core_n = 1; rst_sdram_n = 1;
    repeat (300) @(posedge clk_sdram);
    @(negedge clk_sdram) flush = 1'b1;
    repeat (10) @(posedge clk_core);

    // 600 ENDs with the reader off, then at 20, 40 and 60 % of core cycles
    for (int pass = 0; pass < 4; pass++) begin
      read_percent = 20 * pass;
      @(negedge clk_core) req_valid = 1'b1;
      while (sent < 600 * (pass + 1)) @(negedge clk_core);
      req_valid = 1'b0;
      read_percent = 100;
      repeat (3000) @(posedge clk_core);
      checks++;
      if (received != sent) fail($sformatf("reader at %0d %%: %0d ENDs sent, %0d read", 20 * pass, sent, received));
    end

    verdict("channel_fifos", checks);
    $finish;
  end
endmodule

// Clock and reset block: a board reset glitch reaches the SDRAM reset controller
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  int checks = 0;

  logic clk_osc = 0, rx_clk = 0, reset_n = 0;
  always #20.0 clk_osc = ~clk_osc;
  always #3.3333 rx_clk = ~rx_clk;

  logic clk_core, clk_sdram, clk_sdram_capture, clk_rx, clk_rx_edge, clk_tx, clk_tx_edge;
  logic lock_core, lock_sdram, lock_tx;
  logic rst_core_hard_n, rst_core_n, rst_sdram_lock_n, board_reset_sdram;
  logic rst_sdram_n, rst_sdram_pool_n, rst_rx_n, rst_rx_link_n, rst_tx_n;
  logic [3:0] rst_sdram_channel_n;

  clock_reset dut (
    .clk_osc, .rx_clk_pad(rx_clk), .reset_n,
    .soft_core(1'b0), .soft_sdram(1'b0), .soft_rx(1'b0), .soft_tx(1'b0), .*
  );

  int level_cycles = 0;
  always @(posedge clk_sdram) if (board_reset_sdram) level_cycles++;

  // A 1 ns glitch at every 0.3 ns step of a clk_sdram period must give the
  // controller a level of three to four cycles.
  initial begin
    #1000 reset_n = 1;
    wait (lock_sdram && lock_core && lock_tx);
    repeat (20) @(posedge clk_sdram);
    checks++;
    if (board_reset_sdram) fail("board reset level still high after release");

    for (int step = 0; step < 25; step++) begin
      level_cycles = 0;
      @(posedge clk_sdram);
      #(0.3 * step) reset_n = 0;
      #1.0 reset_n = 1;
      repeat (10) @(posedge clk_sdram);
      checks++;
      if (level_cycles < 3 || level_cycles > 4)
        fail($sformatf("1 ns glitch %.1f ns after the clk_sdram edge: level high for %0d cycles",
                       0.3 * step, level_cycles));
    end

    verdict("clock_reset", checks);
    $finish;
  end

  initial begin
    #100us;
    fail("global time-out");
    verdict("clock_reset", checks);
    $finish;
  end

endmodule

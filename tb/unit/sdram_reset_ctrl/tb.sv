// SDRAM reset control against a model of the channels' stop and the pool's discard
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  int checks = 0;
  logic [31:0] rng = 32'h5D2A0C17;

  function automatic int pick(input int low, input int high);
    rng = next_random(rng);
    return low + int'(rng % 32'(high - low + 1));
  endfunction

  logic clk = 0;
  always #3.75 clk = ~clk;

  logic rst_n = 0, soft_req = 0, hard_req = 0, channels_idle, pool_flushed;
  logic reset_req, close_req, pool_discard, reset_now;

  sdram_reset_ctrl dut (
    .clk, .rst_n, .soft_req, .hard_req, .channels_idle, .pool_flushed,
    .reset_req, .close_req, .pool_discard, .reset_now
  );

  // Channel model. A stop or close takes stop_cycles from the request
  // reaching the channels, and the idle flag comes back through six
  // registers, as in the top level. The domain reset clears the flag tree.
  localparam int FLAG_DELAY = 6;

  int   stop_cycles = 20, discard_cycles = 10;
  int   request_age = 0, discard_age = 0, domain_reset = 0;
  logic [FLAG_DELAY-1:0] idle_line = '0;

  assign channels_idle = idle_line[FLAG_DELAY-1];

  always @(posedge clk) begin
    if (reset_now) domain_reset <= 4;
    else if (domain_reset != 0) domain_reset <= domain_reset - 1;

    request_age <= (reset_req || close_req) ? request_age + 1 : 0;
    if (domain_reset != 0) idle_line <= '0;
    else idle_line <= {idle_line[FLAG_DELAY-2:0], (reset_req || close_req) && request_age >= stop_cycles};

    discard_age  <= (pool_discard && domain_reset == 0) ? discard_age + 1 : 0;
    pool_flushed <= pool_discard && domain_reset == 0 && discard_age >= discard_cycles;
  end

  // Rules checked every cycle
  // A stop drops the channels' queued reads, so once reset_req has risen it
  // must not fall before the domain has been reset.
  bit stop_open = 0;
  int idle_seen_for = 0, stop_seen_for = 0, flushed_seen = 0;
  int resets_seen = 0;
  logic discard_before = 0, reset_before = 0;

  always @(posedge clk) begin
    discard_before <= pool_discard;
    reset_before   <= reset_now;
    if (rst_n) begin
      checks++;
      check(!reset_now || reset_req, "domain reset without a stop or close request");
      check(!pool_discard || reset_req, "pool discard without a stop request");
      if (reset_req && !stop_open && !reset_now) stop_open <= 1;
      if (reset_now) stop_open <= 0;
      if (stop_open && !reset_req && !reset_now) begin
        fail("stop request withdrawn before the domain was reset");
        stop_open <= 0;
      end

      stop_seen_for <= reset_req ? stop_seen_for + 1 : 0;
      idle_seen_for <= (reset_req && channels_idle) ? idle_seen_for + 1 : 0;
      if (pool_discard && !discard_before && !close_req) begin
        checks++;
        check(stop_seen_for >= 8 && idle_seen_for >= 1,
              $sformatf("discard after %0d cycles of stop, idle seen %0d", stop_seen_for, idle_seen_for));
      end
      flushed_seen <= pool_discard ? flushed_seen + int'(pool_flushed) : 0;
      if (reset_now && !reset_before) begin
        resets_seen++;
        checks++;
        if (close_req)
          check(stop_seen_for >= 8 && idle_seen_for >= 1, "domain reset before the channels were closed");
        else
          check(flushed_seen >= 1, "domain reset before the pool had discarded");
      end
    end
  end

  task automatic settle_idle(input int limit);
    int waited = 0;
    while ((reset_req || close_req || pool_discard || reset_now) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    check(!(reset_req || close_req || pool_discard || reset_now),
          $sformatf("outputs still up %0d cycles after every request fell", limit));
    repeat (FLAG_DELAY + 4) @(posedge clk);
  endtask

  task automatic soft_withdrawn(input int after);
    int resets_before = resets_seen;
    @(negedge clk) soft_req = 1;
    repeat (after) @(negedge clk);
    soft_req = 0;
    settle_idle(stop_cycles + discard_cycles + 40);
    checks++;
    check(resets_seen == resets_before + 1,
          $sformatf("soft request withdrawn after %0d cycles gave %0d domain resets", after, resets_seen - resets_before));
  endtask

  task automatic board_during_soft(input int after, input int length);
    int resets_before = resets_seen;
    @(negedge clk) soft_req = 1;
    repeat (after) @(negedge clk);
    hard_req = 1;
    repeat (length) @(negedge clk);
    checks++;
    check(close_req, $sformatf("board reset %0d cycles into a soft reset, no close request", after));
    hard_req = 0;
    soft_req = 0;
    settle_idle(stop_cycles + discard_cycles + 40);
    checks++;
    check(resets_seen == resets_before + 1,
          $sformatf("board reset %0d cycles into a soft reset gave %0d domain resets", after, resets_seen - resets_before));
  endtask

  // A board reset glitch reaches the controller as the synchronizer's
  // shortest level, a few cycles, and must still close and reset once.
  task automatic board_alone(input int length);
    int resets_before = resets_seen;
    @(negedge clk) hard_req = 1;
    repeat (length) @(negedge clk);
    hard_req = 0;
    settle_idle(stop_cycles + 40);
    checks++;
    check(resets_seen == resets_before + 1,
          $sformatf("board reset of %0d cycles gave %0d domain resets", length, resets_seen - resets_before));
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1;
    settle_idle(10);

    // soft request withdrawn in every cycle of the stop and the discard
    for (int after = 1; after <= 60; after++) soft_withdrawn(after);

    // board reset in every cycle of a soft reset, the hold included
    for (int after = 0; after <= 60; after++) board_during_soft(after, 50);

    // short board resets alone
    for (int length = 1; length <= 6; length++) board_alone(length);

    // random stop and discard times, requests and withdrawals
    for (int round = 0; round < 400; round++) begin
      stop_cycles    = pick(0, 40);
      discard_cycles = pick(0, 30);
      if (pick(0, 3) == 0) board_during_soft(pick(0, 90), pick(1, 60));
      else soft_withdrawn(pick(1, 90));
    end

    verdict("sdram_reset_ctrl", checks);
    $finish;
  end

endmodule

// Output modes of the crossing FIFO and the pair buffer
`timescale 1ns/1ps

// One FIFO with its own writer, reader and scoreboard
module fifo_bench #(
  parameter int          WIDTH      = 32,
  parameter int          DEPTH_LOG2 = 4,
  parameter int          OUT_REG    = 0,
  parameter int          SLICE      = 0,
  parameter int          HEAD_BITS  = 0,
  parameter logic [31:0] SEED       = 32'h1
) (
  input  logic clk_wr,
  input  logic clk_rd,
  input  logic rst_wr_n,
  input  logic rst_rd_n,
  input  bit   traffic,
  input  int   write_percent,
  input  int   read_percent,
  input  bit   measure,
  input  bit   settle,
  output int   checks,
  output int   words,
  output int   windows,
  output int   pressure
);
  import unit_pkg::*;

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // wr_space and rd_popped follow the words that leave the memory, so they
  // run ahead of the reader by as many words as the output stages hold
  localparam int STAGES = OUT_REG == 0 ? 1 : OUT_REG == 4 ? 6 : OUT_REG == 3 ? 4 : 3;

  string tag;
  initial tag = $sformatf("OUT_REG %0d SLICE %0d HEAD_BITS %0d", OUT_REG, SLICE, HEAD_BITS);

  logic [31:0] rng = SEED;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  // random bits above a serial number, so a stale word never matches
  function automatic logic [WIDTH-1:0] fresh_word(input logic [19:0] number);
    logic [63:0] bits;
    bits = {rand32(), rand32()};
    bits[19:0] = number;
    return bits[WIDTH-1:0];
  endfunction

  // device
  logic                wr_valid = 0, wr_ready, rd_valid, rd_ready = 0, rd_empty;
  logic [WIDTH-1:0]    wr_data, rd_data;
  logic [DEPTH_LOG2:0] wr_space;
  logic [31:0]         rd_popped;

  cdc_async_fifo #(
    .WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUT_REG(OUT_REG), .SLICE(SLICE), .HEAD_BITS(HEAD_BITS)
  ) fifo (
    .clk_wr, .rst_wr_n, .wr_valid, .wr_ready, .wr_data, .wr_space, .rd_popped,
    .clk_rd, .rst_rd_n, .rd_valid, .rd_ready, .rd_data, .rd_empty
  );

  // scoreboard
  // published holds, for each word in flight, the read cycle count at which
  // its write pointer left the write side (-1 until then).
  logic [WIDTH-1:0] expected [$];
  int               published [$];
  logic [19:0]      serial = 1;
  int               pushes = 0, pops = 0, write_cycles = 0, read_cycles = 0;
  int               measured = 0, stalls = 0;
  bit               started = 0, holding = 0;
  logic [WIDTH-1:0] held_data;
  int               write_checks = 0, read_checks = 0, event_checks = 0;
  int               written = 0, rate_windows = 0, write_waits = 0, read_waits = 0;

  // +seed=N draws another stimulus
  initial begin
    logic [31:0] offset;
    if ($value$plusargs("seed=%d", offset)) rng = SEED ^ offset;
    wr_data = fresh_word(serial);
  end

  assign checks   = write_checks + read_checks + event_checks;
  assign words    = written;
  assign windows  = rate_windows;
  assign pressure = write_waits < read_waits ? write_waits : read_waits;

  // The read side leaves reset on its third edge after both resets are high,
  // and the pointer then needs three more edges to clear rd_empty. One edge
  // of slack covers edges that coincide with the write.
  function automatic int visible_by(input int cycle);
    return (cycle > 3 ? cycle : 3) + 4;
  endfunction

  // reset of either side
  always @(negedge rst_wr_n or negedge rst_rd_n) begin
    expected.delete();
    published.delete();
    pushes = 0;
    pops = 0;
    write_cycles = 0;
    read_cycles = 0;
    holding = 0;
    started = 1;
    #0.05;
    event_checks++;
    check(wr_ready === 1'b0 && rd_valid === 1'b0,
          $sformatf("%s: wr_ready %b rd_valid %b just after a reset", tag, wr_ready, rd_valid));
  end

  // writer
  always @(posedge clk_wr) begin
    if (rst_wr_n && rst_rd_n) write_cycles++;
    if (!rst_wr_n || !rst_rd_n) begin
      write_checks++;
      check(wr_ready === 1'b0, $sformatf("%s: wr_ready high while a side is in reset (wr %b rd %b)",
                                         tag, rst_wr_n, rst_rd_n));
    end
    // Icarus returns 1 from $isunknown of a concatenation whatever its bits
    // are, so an unknown bit is found through the reduction XOR instead.
    if (started) begin
      write_checks++;
      check((^{wr_ready, wr_space, rd_popped}) !== 1'bx, $sformatf("%s: unknown write-side output", tag));
      check(int'(wr_space) <= DEPTH + STAGES - (pushes - pops),
            $sformatf("%s: wr_space %0d with %0d words not yet read", tag, wr_space, pushes - pops));
      check(rd_popped <= 32'(pops + STAGES), $sformatf("%s: rd_popped %0d ahead of %0d reads", tag, rd_popped, pops));
    end

    // open again once the reset synchronizer lets go (three edges and the enable flop)
    if (started && pushes == 0 && write_cycles > 5) begin
      write_checks++;
      check(wr_ready === 1'b1, $sformatf("%s: wr_ready low %0d write cycles after a reset", tag, write_cycles));
    end

    // a sliced FIFO publishes its pointer one write cycle after the push
    if (published.size() > 0 && published[published.size() - 1] < 0)
      published[published.size() - 1] = read_cycles;

    if (wr_valid && !wr_ready && rst_wr_n && rst_rd_n) write_waits++;
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      published.push_back(SLICE > 0 ? -1 : read_cycles);
      pushes++;
      written++;
      serial = serial + 1;
      wr_data <= fresh_word(serial);
    end
    wr_valid <= (wr_valid && !wr_ready) || (traffic && int'(rand32() % 100) < write_percent);
  end

  // reader
  always @(posedge clk_rd) begin
    if (rst_wr_n && rst_rd_n) read_cycles++;
    if (!rst_wr_n || !rst_rd_n) begin
      read_checks++;
      check(rd_valid === 1'b0, $sformatf("%s: rd_valid high while a side is in reset", tag));
    end

    // empty flag against the scoreboard
    if (started) begin
      read_checks++;
      check((^{rd_valid, rd_empty}) !== 1'bx, $sformatf("%s: unknown read-side output", tag));
      if (rd_empty === 1'b0)
        check(expected.size() > 0, $sformatf("%s: rd_empty low with nothing written", tag));
      else if (expected.size() > 0 && published[0] >= 0 && read_cycles > visible_by(published[0]))
        fail($sformatf("%s: rd_empty high with a word published %0d read cycles ago",
                       tag, read_cycles - published[0]));
    end

    // output held until read
    if (holding) begin
      read_checks++;
      check(rd_valid === 1'b1 && rd_data === held_data,
            $sformatf("%s: output %b %h changed to %b %h before it was read",
                      tag, 1'b1, held_data, rd_valid, rd_data));
    end

    // oldest word on every valid cycle
    if (rd_valid === 1'b1 && rst_wr_n && rst_rd_n) begin
      read_checks++;
      if (expected.size() > 0)
        check(rd_data === expected[0], $sformatf("%s: shows %h, oldest word %h", tag, rd_data, expected[0]));
    end
    holding = rd_valid && !rd_ready && rst_wr_n && rst_rd_n;
    if (holding) read_waits++;
    held_data = rd_data;

    if (rd_valid && rd_ready) begin
      read_checks++;
      if (expected.size() == 0) begin
        fail($sformatf("%s: read %h with nothing written", tag, rd_data));
      end else begin
        check(rd_data === expected[0], $sformatf("%s: read %h, expected %h", tag, rd_data, expected[0]));
        void'(expected.pop_front());
        void'(published.pop_front());
      end
      pops++;
    end

    // full-rate window
    if (measure) begin
      measured++;
      if (!(rd_valid && rd_ready)) stalls++;
    end else if (measured > 0) begin
      read_checks++;
      check(stalls == 0, $sformatf("%s: %0d empty read cycles out of %0d at full rate", tag, stalls, measured));
      $display("[%0t] %s: %0d words in %0d read cycles at full rate", $time, tag, measured - stalls, measured);
      rate_windows++;
      measured = 0;
      stalls = 0;
    end

    rd_ready <= int'(rand32() % 100) < read_percent;
  end

  // drained
  always @(posedge settle) begin
    event_checks++;
    check(expected.size() == 0, $sformatf("%s: %0d words never came out", tag, expected.size()));
    check(pushes > 0, $sformatf("%s: no word written since the last reset", tag));
    check(int'(wr_space) == DEPTH, $sformatf("%s: wr_space %0d after the drain", tag, wr_space));
    check(rd_popped == 32'(pops), $sformatf("%s: rd_popped %0d after %0d reads", tag, rd_popped, pops));
    check(rd_empty === 1'b1, $sformatf("%s: rd_empty low after the drain", tag));
  end

endmodule

// The pair buffer with its own writer, reader and scoreboard
module pair_bench #(
  parameter int          WIDTH     = 34,
  parameter int          HEAD_BITS = 0,
  parameter logic [31:0] SEED      = 32'h1
) (
  input  logic clk,
  input  logic rst_n,
  input  bit   traffic,
  input  bit   offer_in_reset,
  input  int   write_percent,
  input  int   read_percent,
  input  bit   measure,
  input  bit   settle,
  input  bit   done,
  output int   checks,
  output int   words,
  output int   windows,
  output int   pressure
);
  import unit_pkg::*;

  string tag;
  initial tag = $sformatf("pair HEAD_BITS %0d of %0d", HEAD_BITS, WIDTH);

  logic [31:0] rng = SEED;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  function automatic logic [WIDTH-1:0] fresh_word(input logic [19:0] number);
    logic [63:0] bits;
    bits = {rand32(), rand32()};
    bits[19:0] = number;
    return bits[WIDTH-1:0];
  endfunction

  // device
  logic             in_valid = 0, in_ready, out_valid, out_ready = 0, empty;
  logic [WIDTH-1:0] in_data, out_data;

  pair_buffer #(.WIDTH(WIDTH), .HEAD_BITS(HEAD_BITS)) pair (
    .clk, .rst_n, .in_valid, .in_ready, .in_data, .out_valid, .out_ready, .out_data, .empty
  );

  // scoreboard
  logic [WIDTH-1:0] expected [$];
  logic [19:0]      serial = 1;
  int               loads = 0, measured = 0, stalls = 0;
  bit               started = 0, holding = 0, reset_seen = 0;
  logic [WIDTH-1:0] held_data;
  int               clock_checks = 0, event_checks = 0;
  int               written = 0, rate_windows = 0, write_waits = 0, read_waits = 0;

  // pattern counts
  int load_empty = 0, load_take = 0, load_behind = 0, take_last = 0, take_full = 0, full_held = 0;
  int reset_loaded = 0, reset_full = 0, first_load = 0;

  initial begin
    logic [31:0] offset;
    if ($value$plusargs("seed=%d", offset)) rng = SEED ^ offset;
    in_data = fresh_word(serial);
  end

  assign checks   = clock_checks + event_checks;
  assign words    = written;
  assign windows  = rate_windows;
  assign pressure = write_waits < read_waits ? write_waits : read_waits;

  always @(negedge rst_n) begin
    if (expected.size() > 0) reset_loaded++;
    if (expected.size() == 2) reset_full++;
    expected.delete();
    loads = 0;
    holding = 0;
    started = 1;
    reset_seen = 1;
    #0.05;
    event_checks++;
    check(out_valid === 1'b0 && empty === 1'b1,
          $sformatf("%s: out_valid %b empty %b just after a reset", tag, out_valid, empty));
  end

  // The pair shows in_ready high during its own reset. In the top level its
  // writer is held in the same reset, so in_ready is only compared with the
  // fill outside reset. A word offered through the reset must not be taken
  // until the reset ends.
  always @(posedge clk) begin
    bit load, take;

    if (!rst_n) begin
      clock_checks++;
      check(out_valid === 1'b0, $sformatf("%s: out_valid high in reset", tag));
    end

    // flags against the fill
    if (started) begin
      clock_checks++;
      check((^{in_ready, out_valid, empty}) !== 1'bx, $sformatf("%s: unknown output", tag));
      if (rst_n)
        check(in_ready === (expected.size() < 2),
              $sformatf("%s: in_ready %b with %0d words held", tag, in_ready, expected.size()));
      check(out_valid === (expected.size() > 0),
            $sformatf("%s: out_valid %b with %0d words held", tag, out_valid, expected.size()));
      check(empty === !out_valid, $sformatf("%s: empty %b with out_valid %b", tag, empty, out_valid));
    end

    // oldest word on every valid cycle, all bits
    if (out_valid === 1'b1 && expected.size() > 0) begin
      clock_checks++;
      check(out_data === expected[0],
            $sformatf("%s: shows %h with %0d held, oldest word %h (bits %h differ)",
                      tag, out_data, expected.size(), expected[0], out_data ^ expected[0]));
    end

    // output held until read
    if (holding) begin
      clock_checks++;
      check(out_valid === 1'b1 && out_data === held_data,
            $sformatf("%s: output %h changed to %b %h before it was read", tag, held_data, out_valid, out_data));
    end
    holding = out_valid && !out_ready && rst_n;
    if (holding) read_waits++;
    held_data = out_data;

    load = rst_n && in_valid && in_ready;
    take = rst_n && out_valid && out_ready;
    if (load && expected.size() == 0) load_empty++;
    if (load && take) load_take++;
    if (load && !take && expected.size() == 1) load_behind++;
    if (take && !load && expected.size() == 1) take_last++;
    if (take && expected.size() == 2) take_full++;
    if (rst_n && !take && expected.size() == 2) full_held++;
    if (load && reset_seen) first_load++;
    if (rst_n) reset_seen = 0;

    if (take) begin
      clock_checks++;
      if (expected.size() == 0) begin
        fail($sformatf("%s: read %h with nothing written", tag, out_data));
      end else begin
        check(out_data === expected[0], $sformatf("%s: read %h, expected %h", tag, out_data, expected[0]));
        void'(expected.pop_front());
      end
    end

    if (rst_n && in_valid && !in_ready) write_waits++;
    if (load) begin
      expected.push_back(in_data);
      loads++;
      written++;
      serial = serial + 1;
      in_data <= fresh_word(serial);
    end

    // full-rate window
    if (measure) begin
      measured++;
      if (!take) stalls++;
    end else if (measured > 0) begin
      clock_checks++;
      check(stalls == 0, $sformatf("%s: %0d empty cycles out of %0d at full rate", tag, stalls, measured));
      $display("[%0t] %s: %0d words in %0d cycles at full rate", $time, tag, measured - stalls, measured);
      rate_windows++;
      measured = 0;
      stalls = 0;
    end

    in_valid  <= (rst_n || offer_in_reset)
                 && ((in_valid && !load) || (traffic && int'(rand32() % 100) < write_percent));
    out_ready <= int'(rand32() % 100) < read_percent;
  end

  always @(posedge settle) begin
    event_checks++;
    check(expected.size() == 0, $sformatf("%s: %0d words never came out", tag, expected.size()));
    check(loads > 0, $sformatf("%s: no word written since the last reset", tag));
    check(empty === 1'b1 && in_ready === 1'b1,
          $sformatf("%s: empty %b in_ready %b after the drain", tag, empty, in_ready));
  end

  // Every head update and reset case must have been met, or the checks above
  // prove little about the head register.
  always @(posedge done) begin
    event_checks++;
    check(load_empty > 100 && load_take > 100 && load_behind > 100 && take_last > 100 && take_full > 100
          && full_held > 100 && reset_loaded >= 3 && reset_full >= 1 && first_load >= 2,
          $sformatf("%s: patterns too rare", tag));
    $display("%s: %0d loads into empty, %0d with a take, %0d behind a word", tag, load_empty, load_take, load_behind);
    $display("%s: %0d last takes, %0d takes from full, %0d full cycles", tag, take_last, take_full, full_held);
    $display("%s: %0d resets with words held, %0d of them full, %0d loads in the first cycle after a reset",
             tag, reset_loaded, reset_full, first_load);
  end

endmodule

module tb;
  import unit_pkg::*;

  localparam int BENCHES = 11;

  // pairs make one full-rate window and FIFOs four
  function automatic bit is_pair(input int bench);
    return bench == 5 || bench >= 8;
  endfunction

  // clocks
  realtime half_wr = 5.0, half_rd = 5.0, half_pair = 4.0;
  logic clk_wr = 0, clk_rd = 0, clk_pair = 0;
  always #(half_wr) clk_wr = ~clk_wr;
  always #(half_rd) clk_rd = ~clk_rd;
  always #(half_pair) clk_pair = ~clk_pair;

  // resets start high and fall at 1 ns, so a four-state simulator sees the edge
  logic rst_wr_n = 1, rst_rd_n = 1, rst_pair_n = 1;

  bit traffic = 0, measure = 0, settle = 0;
  int write_percent = 70, read_percent = 70;
  bit pair_traffic = 0, pair_offer = 0, pair_measure = 0, pair_settle = 0, pair_done = 0;
  int pair_write_percent = 70, pair_read_percent = 70;

  int checks [BENCHES];
  int words [BENCHES];
  int windows [BENCHES];
  int pressure [BENCHES];

  // benches
  fifo_bench #(.WIDTH(32), .OUT_REG(0), .SEED(32'h5EED0000)) mode_0 (
    .clk_wr, .clk_rd, .rst_wr_n, .rst_rd_n, .traffic, .write_percent, .read_percent, .measure, .settle,
    .checks(checks[0]), .words(words[0]), .windows(windows[0]), .pressure(pressure[0])
  );
  fifo_bench #(.WIDTH(50), .OUT_REG(1), .SEED(32'h5EED0001)) mode_1 (
    .clk_wr, .clk_rd, .rst_wr_n, .rst_rd_n, .traffic, .write_percent, .read_percent, .measure, .settle,
    .checks(checks[1]), .words(words[1]), .windows(windows[1]), .pressure(pressure[1])
  );
  fifo_bench #(.WIDTH(34), .OUT_REG(2), .SEED(32'h5EED0002)) mode_2 (
    .clk_wr, .clk_rd, .rst_wr_n, .rst_rd_n, .traffic, .write_percent, .read_percent, .measure, .settle,
    .checks(checks[2]), .words(words[2]), .windows(windows[2]), .pressure(pressure[2])
  );
  fifo_bench #(.WIDTH(46), .OUT_REG(3), .SEED(32'h5EED0003)) mode_3 (
    .clk_wr, .clk_rd, .rst_wr_n, .rst_rd_n, .traffic, .write_percent, .read_percent, .measure, .settle,
    .checks(checks[3]), .words(words[3]), .windows(windows[3]), .pressure(pressure[3])
  );
  fifo_bench #(.WIDTH(46), .OUT_REG(4), .SEED(32'h5EED0006)) mode_4 (
    .clk_wr, .clk_rd, .rst_wr_n, .rst_rd_n, .traffic, .write_percent, .read_percent, .measure, .settle,
    .checks(checks[6]), .words(words[6]), .windows(windows[6]), .pressure(pressure[6])
  );
  // 14 registered head bits, as in the request FIFOs of the top level
  fifo_bench #(.WIDTH(46), .OUT_REG(4), .HEAD_BITS(14), .SEED(32'h5EED0007)) mode_4_head (
    .clk_wr, .clk_rd, .rst_wr_n, .rst_rd_n, .traffic, .write_percent, .read_percent, .measure, .settle,
    .checks(checks[7]), .words(words[7]), .windows(windows[7]), .pressure(pressure[7])
  );
  // 34 bits leave a last slice of two
  fifo_bench #(.WIDTH(34), .OUT_REG(2), .SLICE(4), .SEED(32'h5EED0004)) mode_2_sliced (
    .clk_wr, .clk_rd, .rst_wr_n, .rst_rd_n, .traffic, .write_percent, .read_percent, .measure, .settle,
    .checks(checks[4]), .words(words[4]), .windows(windows[4]), .pressure(pressure[4])
  );
  // pairs with no head register, a one-bit head, the top level's 14 of 46 and every bit registered
  pair_bench #(.WIDTH(34), .SEED(32'h5EED0005)) pair (
    .clk(clk_pair), .rst_n(rst_pair_n), .traffic(pair_traffic), .offer_in_reset(pair_offer),
    .write_percent(pair_write_percent), .read_percent(pair_read_percent),
    .measure(pair_measure), .settle(pair_settle), .done(pair_done),
    .checks(checks[5]), .words(words[5]), .windows(windows[5]), .pressure(pressure[5])
  );
  pair_bench #(.WIDTH(34), .HEAD_BITS(1), .SEED(32'h5EED0008)) pair_head_1 (
    .clk(clk_pair), .rst_n(rst_pair_n), .traffic(pair_traffic), .offer_in_reset(pair_offer),
    .write_percent(pair_write_percent), .read_percent(pair_read_percent),
    .measure(pair_measure), .settle(pair_settle), .done(pair_done),
    .checks(checks[8]), .words(words[8]), .windows(windows[8]), .pressure(pressure[8])
  );
  pair_bench #(.WIDTH(46), .HEAD_BITS(14), .SEED(32'h5EED0009)) pair_head_14 (
    .clk(clk_pair), .rst_n(rst_pair_n), .traffic(pair_traffic), .offer_in_reset(pair_offer),
    .write_percent(pair_write_percent), .read_percent(pair_read_percent),
    .measure(pair_measure), .settle(pair_settle), .done(pair_done),
    .checks(checks[9]), .words(words[9]), .windows(windows[9]), .pressure(pressure[9])
  );
  pair_bench #(.WIDTH(34), .HEAD_BITS(34), .SEED(32'h5EED000A)) pair_head_all (
    .clk(clk_pair), .rst_n(rst_pair_n), .traffic(pair_traffic), .offer_in_reset(pair_offer),
    .write_percent(pair_write_percent), .read_percent(pair_read_percent),
    .measure(pair_measure), .settle(pair_settle), .done(pair_done),
    .checks(checks[10]), .words(words[10]), .windows(windows[10]), .pressure(pressure[10])
  );

  // FIFO steps
  task automatic run(input realtime wr, input realtime rd, input int wp, input int rp, input int cycles);
    half_wr = wr;
    half_rd = rd;
    write_percent = wp;
    read_percent = rp;
    traffic = 1;
    repeat (cycles) @(posedge clk_wr);
  endtask

  task automatic drain();
    traffic = 0;
    read_percent = 100;
    repeat (40) @(posedge clk_wr);
    repeat (40) @(posedge clk_rd);
    settle = 1;
    #1;
    settle = 0;
  endtask

  task automatic full_rate(input realtime wr, input realtime rd);
    half_wr = wr;
    half_rd = rd;
    write_percent = 100;
    read_percent = 100;
    traffic = 1;
    repeat (64) @(posedge clk_rd);
    measure = 1;
    repeat (500) @(posedge clk_rd);
    measure = 0;
    repeat (2) @(posedge clk_rd);
  endtask

  // Resets fall and rise off the clock edges, and the writer keeps its word
  // offered through the reset, so it is taken in the first cycle the FIFO
  // opens again.
  task automatic reset_side(input bit write_side, input int cycles, input int wp, input int rp);
    write_percent = wp;
    read_percent = rp;
    traffic = 1;
    repeat (40) @(posedge clk_wr);
    #0.37;
    if (write_side) rst_wr_n = 0; else rst_rd_n = 0;
    if (write_side) repeat (cycles) @(posedge clk_wr); else repeat (cycles) @(posedge clk_rd);
    #0.41;
    if (write_side) rst_wr_n = 1; else rst_rd_n = 1;
    repeat (100) @(posedge clk_wr);
    drain();
  endtask

  // pair steps
  task automatic pair_run(input int wp, input int rp, input int cycles);
    pair_write_percent = wp;
    pair_read_percent = rp;
    pair_traffic = 1;
    repeat (cycles) @(posedge clk_pair);
  endtask

  task automatic pair_drain();
    pair_traffic = 0;
    pair_read_percent = 100;
    repeat (10) @(posedge clk_pair);
    pair_settle = 1;
    #1;
    pair_settle = 0;
  endtask

  // With offer set the writer keeps its word offered through the reset, so
  // it is taken in the first cycle after the reset ends.
  task automatic pair_reset(input int cycles, input int wp, input int rp, input bit offer);
    pair_run(wp, rp, 30);
    pair_offer = offer;
    #0.37;
    rst_pair_n = 0;
    repeat (cycles) @(posedge clk_pair);
    #0.41;
    rst_pair_n = 1;
    pair_run(wp, rp, 60);
    pair_offer = 0;
    pair_drain();
  endtask

  initial begin
    #2000000;
    fail("global time-out");
    verdict("fifo_modes", 1);
    $finish;
  end

  // pair buffer
  initial begin
    #1;
    rst_pair_n = 0;
    repeat (3) @(posedge clk_pair);
    #0.41;
    rst_pair_n = 1;

    pair_run(70, 70, 2000);
    pair_run(95, 30, 2000);
    pair_run(30, 95, 2000);
    pair_run(50, 50, 2000);
    pair_drain();

    pair_write_percent = 100;
    pair_read_percent = 100;
    pair_traffic = 1;
    repeat (8) @(posedge clk_pair);
    pair_measure = 1;
    repeat (500) @(posedge clk_pair);
    pair_measure = 0;
    repeat (2) @(posedge clk_pair);
    pair_drain();

    // resets in mid-traffic, some shorter than a clock period
    pair_reset(1, 90, 20, 0);
    pair_reset(3, 60, 60, 0);
    pair_reset(2, 100, 100, 0);
    pair_reset(5, 30, 90, 0);
    pair_reset(1, 90, 20, 1);
    pair_reset(2, 100, 100, 1);
    pair_reset(0, 80, 50, 1);
    pair_reset(4, 100, 10, 1);
    pair_reset(0, 100, 0, 0);
    pair_done = 1;
  end

  // FIFOs
  initial begin
    int total_checks;
    logic [31:0] seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    $display("seed %0d", seed);
    #1;
    rst_wr_n = 0;
    rst_rd_n = 0;
    repeat (5) @(posedge clk_wr);
    rst_wr_n = 1;
    rst_rd_n = 1;
    repeat (5) @(posedge clk_rd);

    // random traffic: equal clocks, reader faster, reader slower
    run(5.0, 5.0, 70, 70, 1500);
    run(5.0, 3.1, 80, 60, 1500);
    run(3.3, 7.1, 90, 95, 1500);
    run(2.5, 9.7, 100, 50, 1000);
    run(9.7, 2.5, 60, 30, 1000);
    run(4.0, 4.0, 40, 90, 1500);
    run(4.0, 4.03, 95, 95, 1500);
    drain();

    // full rate with the writer at least as fast
    full_rate(5.0, 5.0);
    full_rate(4.95, 5.0);
    full_rate(3.3, 5.0);
    full_rate(2.5, 9.7);
    drain();

    // each reset alone, with the FIFO filling and with it flowing
    half_wr = 5.0; half_rd = 3.75;
    reset_side(1, 4, 80, 30);
    reset_side(0, 4, 80, 30);
    reset_side(1, 1, 50, 100);
    reset_side(0, 1, 50, 100);
    half_wr = 3.3; half_rd = 7.1;
    reset_side(1, 1, 90, 40);
    reset_side(0, 9, 90, 40);
    reset_side(0, 2, 60, 100);
    half_wr = 7.1; half_rd = 3.3;
    reset_side(1, 9, 70, 20);
    reset_side(0, 1, 70, 20);
    reset_side(1, 3, 100, 100);
    half_wr = 5.0; half_rd = 5.0;
    reset_side(1, 2, 80, 50);
    reset_side(0, 2, 80, 50);

    // pulses shorter than a clock period
    half_wr = 4.0; half_rd = 6.1;
    reset_side(1, 0, 90, 60);
    reset_side(0, 0, 60, 90);

    wait (pair_done);
    #1;

    // every bench moved words, met back-pressure on both sides and measured its full rate
    total_checks = 0;
    for (int b = 0; b < BENCHES; b++) begin
      total_checks += checks[b];
      check(words[b] > 3000, $sformatf("bench %0d moved only %0d words", b, words[b]));
      check(windows[b] == (is_pair(b) ? 1 : 4), $sformatf("bench %0d made %0d full-rate windows", b, windows[b]));
      check(pressure[b] > 500, $sformatf("bench %0d was held up on only %0d cycles", b, pressure[b]));
      $display("bench %0d: %0d words, %0d checks, held up on %0d cycles", b, words[b], checks[b], pressure[b]);
    end
    verdict("fifo_modes", total_checks);
    $finish;
  end

endmodule

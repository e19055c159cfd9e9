// Mean divider: model vectors through back-to-back bags, stalls and resets
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  int checks = 0;
  logic [31:0] rng = 32'h5EED0017;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  function automatic bit percent(input int chance);
    return int'(rand32() % 100) < chance;
  endfunction

  // 150 MHz transmit clock
  logic clk = 0, rst_n = 0;
  always #3.3333 clk = ~clk;

  logic        advance = 0, divisor_load = 0, element_valid = 0;
  logic [10:0] divisor_m = 0;
  logic [3:0]  divisor_k = 0;
  logic [31:0] element = 0;
  logic        result_valid;
  logic [15:0] result;

  out_mean_divider dut (.*);

  int latency;
  initial latency = dut.LATENCY;

  // Vector records
  typedef struct {
    bit          descriptor;
    logic [31:0] word;      // {k, M[10:0]} of a descriptor, the dividend word of an element
    logic [15:0] value;     // count of a descriptor, expected bf16 of an element
    logic [35:0] total;
  } record_t;

  int      vectors;
  record_t upcoming;
  bit      have_upcoming = 0;
  record_t replay [$];
  int      file_elements = 0;

  task automatic fetch();
    int kind, fields;
    if (replay.size() != 0) begin
      upcoming = replay.pop_front();
      have_upcoming = 1;
      return;
    end
    fields = $fscanf(vectors, "%d %h %h %h\n", kind, upcoming.word, upcoming.value, upcoming.total);
    have_upcoming = fields == 4;
    upcoming.descriptor = kind == 0;
    if (have_upcoming && !upcoming.descriptor) file_elements++;
  endtask

  // Elements inside the divider, with the bag they belong to
  typedef struct {
    longint      step;
    record_t     element;
    record_t     bag;
  } pending_t;

  pending_t pending [$];
  record_t  bag;
  longint   step = 0;
  int       results = 0, bags = 0, resets = 0, stalled = 0, cycles = 0, zeros = 0, overlaps = 0;

  function automatic string describe(input pending_t entry);
    return $sformatf("sum %0d / count %0d (word %h, M %h, k %0d)", $signed(entry.element.total),
                     entry.bag.value, entry.element.word, {1'b1, entry.bag.word[10:0]}, entry.bag.word[14:11]);
  endfunction

  // A result is taken on every advancing edge that sees result_valid, and
  // it must be the oldest element's, exactly LATENCY advancing edges after
  // the element entered.
  task automatic take_result();
    pending_t head;
    if (pending.size() != 0 && pending[0].step + longint'(latency) < step) begin
      head = pending.pop_front();
      checks++;
      fail($sformatf("no result %0d advancing cycles after %s entered", step - head.step, describe(head)));
    end
    if (!result_valid) return;
    checks++;
    if (pending.size() == 0) begin
      fail($sformatf("result_valid with %h and no element in the divider", result));
      return;
    end
    head = pending.pop_front();
    results++;
    if (head.element.value == 16'h0000) zeros++;
    if (step - head.step != longint'(latency))
      fail($sformatf("result %0d advancing cycles after entry, LATENCY is %0d, for %s",
                     step - head.step, latency, describe(head)));
    else if (result !== head.element.value)
      fail($sformatf("%s gave %h, expected %h", describe(head), result, head.element.value));
  endtask

  task automatic drive_noise();
    divisor_load  = rand32() % 2 == 0;
    element_valid = rand32() % 2 == 0;
    {divisor_k, divisor_m} = 15'(rand32());
    element = rand32();
  endtask

  // One advancing edge: take a result, then offer the next record unless
  // the cycle is left idle.
  task automatic advance_edge(input bit idle);
    advance = 1;
    step++;
    take_result();
    drive_noise();
    divisor_load  = 0;
    element_valid = 0;
    if (idle || !have_upcoming) return;
    if (upcoming.descriptor) begin
      if (pending.size() != 0 && pending[$].bag.word[14:0] != upcoming.word[14:0]) overlaps++;
      divisor_load = 1;
      {divisor_k, divisor_m} = upcoming.word[14:0];
      bag = upcoming;
      bags++;
    end else begin
      element_valid = 1;
      element = upcoming.word;
      pending.push_back('{step: step, element: upcoming, bag: bag});
    end
    fetch();
  endtask

  // Elements caught in the divider by a reset are offered again, each behind
  // its own bag's descriptor, so that every vector is checked once. They go
  // ahead of any replay that an earlier reset left unfinished.
  task automatic reset_pulse();
    bit first = 1;
    record_t last;
    record_t again [$];
    resets++;
    rst_n = 0;
    #1;
    checks++;
    check(result_valid === 1'b0, "result_valid not cleared at once by reset");
    foreach (pending[i]) begin
      if (first || pending[i].bag.word != last.word || pending[i].bag.value != last.value) again.push_back(pending[i].bag);
      again.push_back(pending[i].element);
      last = pending[i].bag;
      first = 0;
    end
    if (have_upcoming && !upcoming.descriptor && (first || bag.word != last.word || bag.value != last.value))
      again.push_back(bag);
    if (have_upcoming) again.push_back(upcoming);
    replay = {again, replay};
    pending.delete();
    fetch();

    repeat (1 + rand32() % 3) begin
      @(negedge clk);
      checks++;
      check(result_valid === 1'b0, "result_valid in reset");
      advance = rand32() % 2 == 0;
      drive_noise();
    end
    @(negedge clk);
    rst_n = 1;
  endtask

  logic held_valid;
  logic [15:0] held_result;
  bit   last_advanced = 1;
  int   stall_chance = 0, idle_chance = 0;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      fail($sformatf("cannot open the vector file %s", path));
      verdict("mean_divider", checks);
      $finish;
    end
    checks++;
    check(latency > 0, $sformatf("LATENCY is %0d", latency));
    fetch();

    repeat (4) @(negedge clk);
    rst_n = 1;

    // the first record, a descriptor, goes in the first cycle out of reset
    @(negedge clk);
    advance_edge(0);

    while (have_upcoming || pending.size() != 0) begin
      @(negedge clk);
      cycles++;

      // nothing moves on an edge that does not advance
      if (!last_advanced) begin
        checks++;
        if (result_valid !== held_valid || result !== held_result)
          fail($sformatf("result_valid %b result %h changed from %b %h on a stalled edge",
                         result_valid, result, held_valid, held_result));
      end
      held_valid  = result_valid;
      held_result = result;

      if (cycles % 2048 == 0) begin
        case (rand32() % 8)
          0, 1, 2: stall_chance = 0;
          3:       stall_chance = 5;
          4:       stall_chance = 25;
          5:       stall_chance = 60;
          6:       stall_chance = 95;
          default: stall_chance = 40;
        endcase
        idle_chance = (rand32() % 3 == 0) ? int'(rand32() % 30) : 0;
      end

      if (rand32() % 40000 == 0) begin
        reset_pulse();
        advance_edge(0);
        last_advanced = 1;
        held_valid = result_valid;
        held_result = result;
      end else if (percent(stall_chance)) begin
        advance = 0;
        drive_noise();
        stalled++;
        last_advanced = 0;
      end else begin
        advance_edge(percent(idle_chance));
        last_advanced = 1;
      end
    end

    // nothing more comes out
    repeat (2 * latency + 8) begin
      @(negedge clk);
      advance_edge(1);
    end

    checks++;
    check(results == file_elements, $sformatf("%0d results for %0d elements", results, file_elements));
    $display("mean_divider: %0d elements (%0d zero) in %0d bags, %0d with the bag before still inside",
             results, zeros, bags, overlaps);
    $display("mean_divider: %0d resets, %0d of %0d cycles stalled, LATENCY %0d", resets, stalled, cycles, latency);

    // the run must have reached the cases it is meant for
    checks++;
    check(overlaps > 0 && resets > 0 && stalled > 0, "no overlapping bags, resets or stalls");
    verdict("mean_divider", checks);
    $finish;
  end

endmodule

// Reduction array: accumulate with forwarding, touched bits and readout
`timescale 1ns/1ps
module tb;
  import unit_pkg::*;

  int checks = 0;
  logic [31:0] rng = 32'h5EED0003;

  function automatic logic [31:0] rand32();
    rng = next_random(rng);
    return rng;
  endfunction

  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;

  logic          ref_valid = 0, ref_buf = 0;
  logic [7:0]    ref_bag = 0;
  logic [15:0]   ref_mult = 0;
  logic [511:0]  ref_elem = 0;
  logic          idle;
  logic          rd_valid = 0, rd_ready, rd_buf = 0;
  logic [7:0]    rd_bag = 0;
  logic          rd_data_valid, rd_touched;
  logic [2303:0] rd_sum;

  // The read latency is the module's own parameter, so we take its default.
  reduce_array dut (.*);

  int latency;
  initial latency = dut.READ_LATENCY;

  // model
  logic signed [35:0] model_sum [2][256][64];
  logic               model_touched [2][256];

  typedef struct {
    logic         buffer;
    logic [7:0]   bag;
    logic [15:0]  mult;
    logic [511:0] elem;
  } reference_t;

  typedef struct {
    logic [8:0]    address;
    longint        due;
    logic          touched;
    logic [2303:0] sum;
  } readout_t;

  reference_t ref_queue [$];
  logic [8:0] rd_queue [$];
  readout_t   rd_expected [$];
  int  ref_percent = 100, rd_percent = 0, follow_percent = 0;
  longint cycle = 0, last_ref_cycle = -100, last_rd_cycle = -100;
  bit     was_running = 0;

  function automatic logic [511:0] random_elements();
    logic [511:0] e;
    for (int j = 0; j < 16; j++) e[32*j +: 32] = rand32();
    return e;
  endfunction

  task automatic add_reference(input logic b, input logic [7:0] bag, input logic [15:0] mult, input logic [511:0] elem);
    reference_t r;
    r.buffer = b; r.bag = bag; r.mult = mult; r.elem = elem;
    ref_queue.push_back(r);
  endtask

  task automatic add_random_reference(input logic b, input logic [7:0] bag);
    add_reference(b, bag, 16'(rand32() % 65026), random_elements());
  endtask

  always @(posedge clk) begin
    cycle++;

    // every reference is taken and updates the model
    if (ref_valid) begin
      for (int j = 0; j < 64; j++) begin
        logic signed [35:0] product;
        product = 36'(signed'(ref_elem[8*j +: 8])) * signed'({20'd0, ref_mult});
        if (model_touched[ref_buf][ref_bag]) model_sum[ref_buf][ref_bag][j] += product;
        else model_sum[ref_buf][ref_bag][j] = product;
      end
      model_touched[ref_buf][ref_bag] = 1'b1;
      last_ref_cycle = cycle;
      void'(ref_queue.pop_front());
      if (int'(rand32() % 100) < follow_percent) rd_queue.push_front({ref_buf, ref_bag});
    end

    // A read goes only into a cycle with no reference, from the second
    // cycle after reset on.
    if (rst_n && was_running) begin
      checks++;
      if (rd_ready !== !ref_valid) fail($sformatf("rd_ready %b with ref_valid %b", rd_ready, ref_valid));
    end
    if (!rst_n && rd_ready) fail("rd_ready in reset");
    was_running = rst_n;

    // accepted readout takes a snapshot and clears the touched bit
    if (rd_valid && rd_ready) begin
      readout_t x;
      x.address = {rd_buf, rd_bag};
      x.due     = cycle + longint'(latency);
      x.touched = model_touched[rd_buf][rd_bag];
      for (int j = 0; j < 64; j++) x.sum[36*j +: 36] = x.touched ? model_sum[rd_buf][rd_bag][j] : 36'd0;
      model_touched[rd_buf][rd_bag] = 1'b0;
      rd_expected.push_back(x);
      last_rd_cycle = cycle;
      void'(rd_queue.pop_front());
    end

    // returned sums
    if (rd_expected.size() != 0 && rd_expected[0].due == cycle) begin
      readout_t x;
      x = rd_expected.pop_front();
      checks++;
      if (!rd_data_valid) fail($sformatf("no rd_data_valid %0d cycles after reading buffer %0d bag %0d", latency, x.address[8], x.address[7:0]));
      else if (rd_touched !== x.touched || rd_sum !== x.sum) begin
        int lane;
        lane = 0;
        for (int j = 63; j >= 0; j--) if (rd_sum[36*j +: 36] !== x.sum[36*j +: 36]) lane = j;
        fail($sformatf("buffer %0d bag %0d: touched %b sum[%0d] %0d, expected touched %b sum %0d",
                       x.address[8], x.address[7:0], rd_touched, lane, signed'(rd_sum[36*lane +: 36]),
                       x.touched, signed'(x.sum[36*lane +: 36])));
      end
    end else if (rd_data_valid) begin
      checks++;
      fail("rd_data_valid with no readout due");
    end

    // Idle counts references only. It drops behind every reference and is
    // high again five cycles after the last, whatever the readout does.
    if (cycle <= last_ref_cycle + 4) begin
      checks++;
      check(!idle, $sformatf("idle high %0d cycles after a reference was taken", cycle - last_ref_cycle));
    end else begin
      checks++;
      check(idle, $sformatf("idle still low %0d cycles after the last reference", cycle - last_ref_cycle));
    end

    // references are never refused, reads are held until taken
    begin
      ref_valid <= 1'b0;
      if (ref_queue.size() != 0 && int'(rand32() % 100) < ref_percent) begin
        ref_valid <= 1'b1;
        ref_buf   <= ref_queue[0].buffer;
        ref_bag   <= ref_queue[0].bag;
        ref_mult  <= ref_queue[0].mult;
        ref_elem  <= ref_queue[0].elem;
      end
    end
    if (!rd_valid || rd_ready) begin
      rd_valid <= 1'b0;
      if (rd_queue.size() != 0 && int'(rand32() % 100) < rd_percent) begin
        rd_valid <= 1'b1;
        {rd_buf, rd_bag} <= rd_queue[0];
      end
    end
  end

  task automatic drain();
    int guard;
    guard = 0;
    while ((ref_queue.size() != 0 || rd_queue.size() != 0 || rd_expected.size() != 0 || ref_valid || rd_valid) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, "traffic never drained");
    repeat (10) @(posedge clk);
  endtask

  task automatic read_everything();
    for (int a = 0; a < 512; a++) rd_queue.push_back(9'(a));
    rd_percent = 100;
    drain();
  endtask

  initial begin
    #20000000;
    fail("global time-out");
    verdict("reduce_array", checks);
    $finish;
  end

  initial begin
    for (int b = 0; b < 2; b++)
      for (int g = 0; g < 256; g++) begin
        model_touched[b][g] = 1'b0;
        for (int j = 0; j < 64; j++) model_sum[b][g][j] = '0;
      end
    repeat (4) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);

    // every bag reads out untouched after reset
    read_everything();

    // same-bag patterns at full rate: A A, A B A, A B C A, a long run
    for (int n = 0; n < 50; n++) begin
      logic [7:0] a, b, c;
      logic       x;
      a = 8'(rand32()); b = a + 8'd1 + 8'(rand32() % 16); c = b + 8'd1; x = 1'(rand32());
      add_random_reference(x, a); add_random_reference(x, a);
      add_random_reference(x, a); add_random_reference(x, b); add_random_reference(x, a);
      add_random_reference(x, a); add_random_reference(x, b); add_random_reference(x, c); add_random_reference(x, a);
      add_random_reference(x, b); add_random_reference(!x, b); add_random_reference(x, b);
    end
    for (int k = 0; k < 300; k++) add_random_reference(1'b0, 8'd77);
    drain();
    read_everything();

    // both buffers interleaved on the same bags
    for (int k = 0; k < 2000; k++) add_random_reference(1'(rand32()), 8'(rand32() % 4));
    drain();
    read_everything();

    // readout competing for the port, often right after the last reference
    ref_percent = 90;
    rd_percent = 60;
    follow_percent = 20;
    for (int k = 0; k < 20000; k++) begin
      if (rand32() % 3 == 0) add_random_reference(1'(rand32()), 8'(rand32() % 8));
      else add_random_reference(1'(rand32()), 8'(rand32()));
      if (rand32() % 16 == 0) rd_queue.push_back(9'(rand32()));
    end
    drain();
    follow_percent = 0;
    read_everything();

    // 36-bit extremes: 4096 references in one bag, mult 65025, elements -128 and 127
    ref_percent = 100;
    begin
      logic [511:0] extreme;
      for (int j = 0; j < 64; j++) extreme[8*j +: 8] = (j % 2 == 0) ? 8'h80 : 8'h7F;
      for (int k = 0; k < 4096; k++) add_reference(1'b1, 8'd255, 16'd65025, extreme);
      for (int k = 0; k < 4096; k++) add_reference(1'b0, 8'd0, 16'd65025, ~extreme);
    end
    drain();
    checks++;
    check(model_sum[1][255][0] == -36'sd34091827200 && model_sum[1][255][1] == 36'sd33825484800,
          "extreme sums are not the expected 36-bit values in the model");
    rd_queue.push_back({1'b1, 8'd255});
    rd_queue.push_back({1'b0, 8'd0});
    drain();
    read_everything();

    verdict("reduce_array", checks);
    $finish;
  end

endmodule

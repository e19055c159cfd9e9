// Reduction array: eight engines, touched bits and the readout port
//
// References and readout reads share the accumulator port. A reference is
// always taken, and a read is accepted only in a cycle with no reference.
// Each (buffer, bag) has a touched bit that the first reference sets and the
// readout read clears, so the first reference writes its product and an
// untouched bag reads out as zero. A readout returns its sums READ_LATENCY
// cycles after the cycle in which it was accepted.
module reduce_array #(
  parameter int READ_LATENCY = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ref_valid,
  input  logic          ref_buf,
  input  logic [7:0]    ref_bag,
  input  logic [15:0]   ref_mult,
  input  logic [511:0]  ref_elem,
  output logic          idle,

  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic          rd_buf,
  input  logic [7:0]    rd_bag,
  output logic          rd_data_valid,
  output logic          rd_touched,
  output logic [2303:0] rd_sum
);

  if (READ_LATENCY != 4) begin : g_latency_check
    $error("reduce_array: the pipeline gives a read latency of 4");
  end

  // accumulator port
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  logic       in_valid;
  logic       in_add;
  logic [8:0] in_address;

  assign rd_ready   = running && !ref_valid;
  assign in_valid   = ref_valid || (rd_valid && rd_ready);
  assign in_add     = ref_valid;
  assign in_address = ref_valid ? {ref_buf, ref_bag} : {rd_buf, rd_bag};

  // Touched bits, looked up and updated in stage A and handed to the engines
  // in stage B
  logic [511:0] touched;
  logic         a_valid, a_add;
  logic [8:0]   a_address;
  logic         b_valid, b_add, b_touched;
  logic         c_valid, c_add, c_touched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid       <= 1'b0;
      b_valid       <= 1'b0;
      c_valid       <= 1'b0;
      touched       <= '0;
      rd_data_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      if (a_valid) touched[a_address] <= a_add;
      rd_data_valid <= c_valid && !c_add;
    end
  end

  always_ff @(posedge clk) begin
    a_add      <= in_add;
    a_address  <= in_address;
    b_add      <= a_add;
    b_touched  <= touched[a_address];
    c_add      <= b_add;
    c_touched  <= b_touched;
    rd_touched <= c_touched;
  end

  // Idle counts references only, so a readout of the other buffer does not
  // hold up the end of a scatter. A reference is in the accumulator RAM four
  // cycles after it enters.
  logic [3:0] adds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) adds <= '0;
    else        adds <= {adds[2:0], ref_valid};
  end

  assign idle = adds == '0 && !ref_valid;

  // engines

  for (genvar e = 0; e < 8; e++) begin : g_engine
    reduce_engine engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid),
      .in_add     (in_add),
      .in_address (in_address),
      .in_mult    (ref_mult),
      .in_elem    (ref_elem[64*e +: 64]),
      .touched    (b_touched),
      .sum        (rd_sum[288*e +: 288]),
      .idle       ()
    );
  end

endmodule

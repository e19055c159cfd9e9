// Mean-mode divider of the transmit side. Each element's aligned magnitude
// is divided by its bag's aligned count in ten non-restoring steps, one a
// register stage, and the 10-bit quotient is rounded once to bf16 with the
// remainder and the dropped bits as sticky. Every stage carries its own
// divisor, so a bag can follow the one before it without a gap.
module out_mean_divider #(
  parameter int LATENCY = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        divisor_load,
  input  logic [10:0] divisor_m,
  input  logic [3:0]  divisor_k,
  input  logic        element_valid,
  input  logic [31:0] element,
  output logic        result_valid,
  output logic [15:0] result
);

  localparam int STEPS = 10;

  // the steps, a rounding stage and the result register
  if (LATENCY != STEPS + 2) begin : g_latency
    $error("out_mean_divider: LATENCY must be %0d", STEPS + 2);
  end

  logic unused_element;
  assign unused_element = ^element[31:29];

  // bag divisor and exponent base 126 - k
  logic [10:0] bag_m;
  logic [7:0]  bag_base;

  always_ff @(posedge clk)
    if (advance && divisor_load) begin
      bag_m    <= divisor_m;
      bag_base <= 8'd126 - 8'(divisor_k);
    end

  // steps, each shifting its remainder sign in below the dividend bits left
  logic [STEPS:1] valid;
  logic [12:0]    remainder [STEPS+1];
  logic [9:0]     rest      [STEPS+1];
  logic [10:0]    m         [STEPS+1];
  logic [7:0]     exponent  [STEPS+1];
  logic [STEPS:1] sign, nonzero, dropped;
  logic [12:0]    next      [STEPS+1];

  // The first remainder is D[20:10], below any divisor, so every step is
  // alike and the first one always subtracts.
  logic [12:0] remainder_in [STEPS+1];
  logic [9:0]  rest_in      [STEPS+1];
  logic [10:0] m_in         [STEPS+1];

  assign remainder_in[1] = {3'b001, element[19:10]};
  assign rest_in[1]      = element[9:0];
  assign m_in[1]         = bag_m;

  for (genvar k = 2; k <= STEPS; k++) begin : g_link
    assign remainder_in[k] = remainder[k-1];
    assign rest_in[k]      = rest[k-1];
    assign m_in[k]         = m[k-1];
  end

  // Each step is one 13-bit carry chain, which adds the divisor to a
  // negative remainder and subtracts it from any other. Each LUT gives
  // A ^ B ^ ~C with D tied high (INIT 69AA) and generates A, and the first
  // half-cell only injects the carry-in ~C, so the sign drives the cells as
  // it is and no LUT outside the chain picks the operation.
  for (genvar k = 1; k <= STEPS; k++) begin : g_step
    logic [13:0] a, b;
    wire  [13:0] s;
    wire  [6:0]  carry;
    logic        minus;

    assign minus   = remainder_in[k][12];
    assign a       = {remainder_in[k][11:0], rest_in[k][9], minus};
    assign b       = {2'b01, m_in[k], 1'b0};
    assign next[k] = s[13:1];

    for (genvar j = 0; j < 7; j++) begin : g_cell
      localparam int LOW = 2 * j;
      wire carry_in = j == 0 ? 1'b0 : carry[j == 0 ? 0 : j - 1];

      CCU2C #(
        .INIT0(j == 0 ? 16'h0005 : 16'h69AA), .INIT1(16'h69AA),
        .INJECT1_0("NO"), .INJECT1_1("NO")
      ) adder (
        .CIN(carry_in),
        .A0(a[LOW]),   .B0(b[LOW]),   .C0(minus), .D0(1'b1),
        .A1(a[LOW+1]), .B1(b[LOW+1]), .C1(minus), .D1(1'b1),
        .S0(s[LOW]),   .S1(s[LOW+1]), .COUT(carry[j])
      );
    end

    logic unused;
    assign unused = ^{s[0], carry[6]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       valid <= '0;
    else if (advance) valid <= {valid[STEPS-1:1], element_valid};

  always_ff @(posedge clk)
    if (advance) begin
      exponent[1] <= 8'(element[25:20]) + bag_base;
      sign[1]     <= element[27];
      nonzero[1]  <= element[28];
      dropped[1]  <= element[26];
      for (int k = 1; k <= STEPS; k++) begin
        remainder[k] <= next[k];
        rest[k]      <= {rest_in[k][8:0], next[k][12]};
        m[k]         <= m_in[k];
      end
      for (int k = 2; k <= STEPS; k++) begin
        exponent[k] <= exponent[k-1];
        sign[k]     <= sign[k-1];
        nonzero[k]  <= nonzero[k-1];
        dropped[k]  <= dropped[k-1];
      end
    end

  // A negative last remainder falls short of the true one by M, so the
  // quotient is exact when the last remainder is 0 or -M. The second test
  // is r + M == 0, written as (r ^ M) == (r | M) << 1 to need no adder.
  logic [9:0]  quotient;
  logic [12:0] last, divisor_last;
  logic        exact;

  assign quotient     = ~rest[STEPS];
  assign last         = remainder[STEPS];
  assign divisor_last = {2'b01, m[STEPS]};
  assign exact        = last == '0 || (last ^ divisor_last) == {last[11:0] | divisor_last[11:0], 1'b0};

  // rounding fields
  logic       valid_round, sign_round, nonzero_round, top, guard, sticky;
  logic [6:0] kept;
  logic [7:0] exponent_round;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       valid_round <= 1'b0;
    else if (advance) valid_round <= valid[STEPS];

  always_ff @(posedge clk)
    if (advance) begin
      top            <= quotient[9];
      kept           <= quotient[9] ? quotient[8:2] : quotient[7:1];
      guard          <= quotient[9] ? quotient[1] : quotient[0];
      sticky         <= !exact || dropped[STEPS] || (quotient[9] && quotient[0]);
      exponent_round <= exponent[STEPS];
      sign_round     <= sign[STEPS];
      nonzero_round  <= nonzero[STEPS];
    end

  // The top quotient bit enters at bit 7, so it raises the exponent, and a
  // carry out of the rounded mantissa does the same.
  logic round_up;
  assign round_up = guard && (sticky || kept[0]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       result_valid <= 1'b0;
    else if (advance) result_valid <= valid_round;

  always_ff @(posedge clk)
    if (advance) begin
      if (!nonzero_round) result <= '0;
      else                result <= {sign_round, {exponent_round, 7'd0} + {7'd0, top, kept} + 15'(round_up)};
    end

endmodule

// One 36-bit bag sum to bf16, round to nearest even, five register stages.
// In mean mode the partly normalized magnitude leaves as a dividend word
// instead, and the value is held at zero.
module out_round (
  input  logic        clk,
  input  logic [35:0] sum,
  input  logic        mean,
  input  logic        dividend_keep,
  output logic [15:0] value,
  output logic [31:0] dividend
);

  // sign and magnitude
  logic        sign1;
  logic [34:0] magnitude1;

  // A bag sum stays below 2^35 in magnitude, so 35 bits always hold it.
  always_ff @(posedge clk) begin
    sign1      <= sum[35];
    magnitude1 <= sum[35] ? 35'(-sum) : sum[34:0];
  end

  // The leading one is brought to bit 34 in three stages of two shifts each,
  // to keep each stage within a core clock.
  logic        sign2, nonzero2;
  logic [1:0]  leading2;
  logic [34:0] shifted2;

  always_ff @(posedge clk) begin
    logic [34:0] m;
    m = magnitude1;
    leading2[1] <= m[34:3] == '0;
    if (m[34:3] == '0) m = m << 32;
    leading2[0] <= m[34:19] == '0;
    if (m[34:19] == '0) m = m << 16;
    shifted2 <= m;
    sign2    <= sign1;
    nonzero2 <= |magnitude1;
  end

  logic        sign3, nonzero3;
  logic [3:0]  leading3;
  logic [34:0] shifted3;

  always_ff @(posedge clk) begin
    logic [34:0] m;
    m = shifted2;
    leading3[1] <= m[34:27] == '0;
    if (m[34:27] == '0) m = m << 8;
    leading3[0] <= m[34:31] == '0;
    if (m[34:31] == '0) m = m << 4;
    shifted3 <= m;
    leading3[3:2] <= leading2;
    sign3    <= sign2;
    nonzero3 <= nonzero2;
  end

  logic        sign4, nonzero4, guard4, sticky4, dropped4;
  logic [7:0]  exponent4;
  logic [6:0]  mantissa4;
  logic [5:0]  leading4;
  logic [22:0] coarse4;

  always_ff @(posedge clk) begin
    logic [34:0] m;
    logic [5:0]  leading;
    m = shifted3;
    leading = {leading3, 2'b00};
    if (m[34:33] == '0) begin m = m << 2; leading[1] = 1'b1; end
    if (!m[34])         begin m = m << 1; leading[0] = 1'b1; end
    exponent4 <= 8'd161 - 8'(leading);
    mantissa4 <= m[33:27];
    guard4    <= m[26];
    sticky4   <= |m[25:0];
    sign4     <= sign3;
    nonzero4  <= nonzero3;
    leading4  <= leading;
    coarse4   <= shifted3[33:11];
    dropped4  <= |shifted3[10:0];
  end

  // round, carry runs into the exponent
  logic round_up;
  assign round_up = guard4 & (sticky4 | mantissa4[0]);

  always_ff @(posedge clk) begin
    if (!nonzero4 || mean) value <= 16'h0000;
    else                   value <= {sign4, exponent4, mantissa4} + 16'(round_up);
  end

  // The last shift of up to three places is left to the transmit side, which
  // does it once for all lanes. A word that is not taken, or of a zero sum,
  // is all zero, so the FIFO word can OR it with the values.
  always_ff @(posedge clk) begin
    if (!nonzero4 || !dividend_keep) dividend <= '0;
    else                             dividend <= {nonzero4, sign4, dropped4, leading4, coarse4};
  end

endmodule

`timescale 1ps/1ps
// 4:1 input gearbox: D is sampled on both ECLK edges and the four samples
// before each SCLK rising edge appear on Q0 (earliest) to Q3 one SCLK later
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  reg [7:0] samples = 8'd0;
  time last_sample = 0;
  integer slip = 0;

  always @(ECLK) begin
    samples = {samples[6:0], D};
    last_sample = $time;
  end

  // A sample taken at this very instant belongs to the next word, whichever
  // of the two clock processes runs first.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'd0;
      slip = 0;
    end else begin
      if (ALIGNWD) slip = (slip + 1) % 4;
      if (last_sample == $time) {Q0, Q1, Q2, Q3} <= samples[slip + 4 -: 4];
      else                      {Q0, Q1, Q2, Q3} <= samples[slip + 3 -: 4];
    end
  end

endmodule

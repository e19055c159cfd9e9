`timescale 1ps/1ps
// Edge clock divider, DIV "2.0" only; ALIGNWD holds the output for one input cycle
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided = 1'b0;
  reg align_seen = 1'b0;

  initial if (DIV != "2.0") $error("CLKDIVF model supports DIV \"2.0\" only, got %s", DIV);

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      divided <= 1'b0;
      align_seen <= 1'b0;
    end else if (ALIGNWD && !align_seen) begin
      align_seen <= 1'b1;
    end else begin
      if (!ALIGNWD) align_seen <= 1'b0;
      divided <= ~divided;
    end
  end

  assign CDIVX = divided;

endmodule

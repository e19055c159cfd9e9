`timescale 1ps/1ps
// 2:1 output register: D0 while SCLK is high, D1 while it is low
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output reg Q
);

  reg d1_held = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q <= 1'b0;
      d1_held <= 1'b0;
    end else begin
      Q <= D0;
      d1_held <= D1;
    end
  end

  always @(negedge SCLK) if (!RST) Q <= d1_held;

endmodule

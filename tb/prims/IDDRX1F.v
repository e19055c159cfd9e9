`timescale 1ps/1ps
// 2:1 input register: Q0 is the previous rising-edge sample, Q1 the falling-edge sample after it
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  always @(negedge SCLK) fall_sample = D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
      rise_sample = D;
    end
  end

endmodule

`timescale 1ps/1ps
// Edge clock bridge and clock select
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule

`timescale 1ps/1ps
// I/O cell: T high releases the pad
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  assign B = (DIR == "INPUT" || T) ? 1'bz : I;
  assign O = B;

endmodule

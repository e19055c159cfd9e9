// I/O cell read as a black box ahead of the yosys ECP5 library, whose
// simulation model of it would otherwise be elaborated into fabric
(* blackbox *)
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";
endmodule

// Carry cell, so that the chains placed by hand in the mean divider stay
// CCU2C cells instead of being elaborated into LUTs
(* blackbox *)
module CCU2C (
  input  CIN,
  input  A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";
endmodule

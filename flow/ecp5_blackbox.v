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

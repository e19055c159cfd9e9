`timescale 1ps/1ps
// Two-bit carry cell: each half is a LUT4 whose output propagates the carry,
// and INIT[3:0] over A and B generates it when the LUT4 output is 0
module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1,
  output COUT
);

  wire propagate0 = INIT0[{D0, C0, B0, A0}];
  wire generate0  = INIT0[{B0, A0}];
  wire propagate1 = INIT1[{D1, C1, B1, A1}];
  wire generate1  = INIT1[{B1, A1}];

  wire carry_in0 = INJECT1_0 == "YES" ? 1'b0 : CIN;
  wire carry0    = INJECT1_0 == "YES" ? CIN & propagate0 : (propagate0 ? CIN : generate0);
  wire carry_in1 = INJECT1_1 == "YES" ? 1'b0 : carry0;

  assign S0   = propagate0 ^ carry_in0;
  assign S1   = propagate1 ^ carry_in1;
  assign COUT = INJECT1_1 == "YES" ? carry0 & propagate1 : (propagate1 ? carry0 : generate1);

endmodule

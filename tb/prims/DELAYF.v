`timescale 1ps/1ps
// Input delay line: 128 taps of about 25 ps, LOADN reloads DEL_VALUE,
// a MOVE rising edge steps one tap (DIRECTION 0 adds delay)
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output reg CFLAG
);

  localparam integer TAP_PS = 25;
  localparam integer TAPS = 128;

  integer taps;

  initial begin
    taps = DEL_VALUE;
    CFLAG = 1'b0;
    Z = 1'b0;
  end

  always @(negedge LOADN) begin
    taps = DEL_VALUE;
    CFLAG = 1'b0;
  end

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION) begin
        if (taps < TAPS - 1) taps = taps + 1;
        CFLAG = (taps == TAPS - 1);
      end else begin
        if (taps > 0) taps = taps - 1;
        CFLAG = (taps == 0);
      end
    end
  end

  // transport delay, so every edge survives a change of taps
  always @(A) Z <= #(taps * TAP_PS) A;

endmodule

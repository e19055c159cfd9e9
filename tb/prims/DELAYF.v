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

  // Transport delay, so every edge survives a change of taps. Verilator
  // drops a delayed assignment still pending when the next one to the same
  // variable is made, so the edges take four copies in turn, each with at
  // most one edge in flight, and the newest edge that has arrived drives Z.
  integer edges;
  reg [32:0] copy0, copy1, copy2, copy3;

  initial begin
    edges = 0;
    copy0 = 33'd0;
    copy1 = 33'd0;
    copy2 = 33'd0;
    copy3 = 33'd0;
  end

  always @(A) begin
    edges = edges + 1;
    case (edges % 4)
      0: copy0 <= #(taps * TAP_PS) {edges[31:0], A};
      1: copy1 <= #(taps * TAP_PS) {edges[31:0], A};
      2: copy2 <= #(taps * TAP_PS) {edges[31:0], A};
      default: copy3 <= #(taps * TAP_PS) {edges[31:0], A};
    endcase
  end

  always @(copy0 or copy1 or copy2 or copy3) begin
    if (copy0[32:1] >= copy1[32:1] && copy0[32:1] >= copy2[32:1] && copy0[32:1] >= copy3[32:1]) Z = copy0[0];
    else if (copy1[32:1] >= copy2[32:1] && copy1[32:1] >= copy3[32:1])                          Z = copy1[0];
    else if (copy2[32:1] >= copy3[32:1])                                                        Z = copy2[0];
    else                                                                                        Z = copy3[0];
  end

endmodule

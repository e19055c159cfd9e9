`timescale 1ps/1ps
// 4:1 output gearbox: D0..D3 taken at each SCLK rising edge and sent on the
// following four ECLK half periods, D0 first
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q
);

  time last_rise = 0;
  time half = 0;

  initial Q = 1'b0;

  always @(posedge ECLK) begin
    if (last_rise != 0) half = ($time - last_rise) / 2;
    last_rise = $time;
  end

  // The four bits are scheduled from the SCLK edge with the measured ECLK
  // half period, so the model never races the ECLK process.
  always @(posedge SCLK) begin
    if (RST) begin
      Q <= 1'b0;
    end else if (half != 0) begin
      Q <= D0;
      Q <= #(half) D1;
      Q <= #(2 * half) D2;
      Q <= #(3 * half) D3;
    end
  end

endmodule

// Transmit pads: one ODDRX2F per data lane and one for the forwarded clock
module out_tx_phy (
  input  logic        clk,
  input  logic        clk_edge,
  input  logic [47:0] lane_bits,
  output logic [11:0] tx_data_pad,
  output logic        tx_clk_pad
);

  // The gearing cells take no reset: the framer drives training words from
  // its own reset, and a reset net to every pad cell was the longest path
  // of the transmit domain in the first full placement.
  for (genvar k = 0; k < 12; k++) begin : g_lane
    ODDRX2F serializer (
      .D0(lane_bits[4*k]), .D1(lane_bits[4*k+1]), .D2(lane_bits[4*k+2]), .D3(lane_bits[4*k+3]),
      .SCLK(clk), .ECLK(clk_edge), .RST(1'b0), .Q(tx_data_pad[k])
    );
  end

  // The 1010 pattern gives a 300 MHz clock whose edges line up with the
  // data transitions. The far end centers it.
  ODDRX2F forward_clock (
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .SCLK(clk), .ECLK(clk_edge), .RST(1'b0), .Q(tx_clk_pad)
  );

endmodule

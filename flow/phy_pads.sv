// The four SDRAM PHYs alone on their pins, for the routes between pads and flops
module phy_pads (
  input  logic clk_osc,
  output logic result,
  output logic sd0_clk, output logic [12:0] sd0_a, output logic [1:0] sd0_ba, output logic sd0_ras_n, sd0_cas_n, sd0_we_n, inout wire [31:0] sd0_dq,
  output logic sd1_clk, output logic [12:0] sd1_a, output logic [1:0] sd1_ba, output logic sd1_ras_n, sd1_cas_n, sd1_we_n, inout wire [31:0] sd1_dq,
  output logic sd2_clk, output logic [12:0] sd2_a, output logic [1:0] sd2_ba, output logic sd2_ras_n, sd2_cas_n, sd2_we_n, inout wire [31:0] sd2_dq,
  output logic sd3_clk, output logic [12:0] sd3_a, output logic [1:0] sd3_ba, output logic sd3_ras_n, sd3_cas_n, sd3_we_n, inout wire [31:0] sd3_dq
);
  logic clk_sdram, clk_capture, lock;
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333", FREQUENCY_PIN_CLKOS = "133.333", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(0),
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP")
  ) pll_sdram (
    .CLKI(clk_osc), .CLKFB(clk_sdram), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram), .CLKOS(clk_capture), .CLKOS2(), .CLKOS3(), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  // Each channel takes its own bits, so that no flops are shared between
  // channels as they would not be in the design.
  logic [255:0] state;
  logic rst_n;
  always_ff @(posedge clk_sdram) begin
    rst_n <= lock;
    state <= {state[254:0], state[255] ^ state[253] ^ state[250] ^ state[245] ^ !lock};
  end
  logic [31:0] dq_in [4];
  sdram_phy phy0 (
    .clk(clk_sdram), .clk_capture(clk_capture), .rst_n(rst_n),
    .ras_n(state[32]), .cas_n(state[33]), .we_n(state[34]), .ba(state[35+:2]), .addr(state[37+:13]),
    .dq_out(state[0+:32]), .dq_release(state[50]), .dq_in(dq_in[0]),
    .sd_clk(sd0_clk), .sd_a(sd0_a), .sd_ba(sd0_ba), .sd_ras_n(sd0_ras_n), .sd_cas_n(sd0_cas_n), .sd_we_n(sd0_we_n), .sd_dq(sd0_dq)
  );
  sdram_phy phy1 (
    .clk(clk_sdram), .clk_capture(clk_capture), .rst_n(rst_n),
    .ras_n(state[96]), .cas_n(state[97]), .we_n(state[98]), .ba(state[99+:2]), .addr(state[101+:13]),
    .dq_out(state[64+:32]), .dq_release(state[114]), .dq_in(dq_in[1]),
    .sd_clk(sd1_clk), .sd_a(sd1_a), .sd_ba(sd1_ba), .sd_ras_n(sd1_ras_n), .sd_cas_n(sd1_cas_n), .sd_we_n(sd1_we_n), .sd_dq(sd1_dq)
  );
  sdram_phy phy2 (
    .clk(clk_sdram), .clk_capture(clk_capture), .rst_n(rst_n),
    .ras_n(state[160]), .cas_n(state[161]), .we_n(state[162]), .ba(state[163+:2]), .addr(state[165+:13]),
    .dq_out(state[128+:32]), .dq_release(state[178]), .dq_in(dq_in[2]),
    .sd_clk(sd2_clk), .sd_a(sd2_a), .sd_ba(sd2_ba), .sd_ras_n(sd2_ras_n), .sd_cas_n(sd2_cas_n), .sd_we_n(sd2_we_n), .sd_dq(sd2_dq)
  );
  sdram_phy phy3 (
    .clk(clk_sdram), .clk_capture(clk_capture), .rst_n(rst_n),
    .ras_n(state[224]), .cas_n(state[225]), .we_n(state[226]), .ba(state[227+:2]), .addr(state[229+:13]),
    .dq_out(state[192+:32]), .dq_release(state[242]), .dq_in(dq_in[3]),
    .sd_clk(sd3_clk), .sd_a(sd3_a), .sd_ba(sd3_ba), .sd_ras_n(sd3_ras_n), .sd_cas_n(sd3_cas_n), .sd_we_n(sd3_we_n), .sd_dq(sd3_dq)
  );
  always_ff @(posedge clk_sdram) result <= ^{dq_in[0], dq_in[1], dq_in[2], dq_in[3]};
endmodule

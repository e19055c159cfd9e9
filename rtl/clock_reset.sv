// Clock generation and per-domain reset synchronizers
module clock_reset #(
  parameter int SDRAM_CAPTURE_CPHASE = 6
) (
  input  logic clk_osc,
  input  logic rx_clk_pad,
  input  logic reset_n,

  // soft resets, clk_core
  input  logic soft_core,
  input  logic soft_sdram,
  input  logic soft_rx,
  input  logic soft_tx,

  output logic clk_core,
  output logic clk_sdram,
  output logic clk_sdram_capture,
  output logic clk_rx,
  output logic clk_rx_edge,
  output logic clk_tx,
  output logic clk_tx_edge,

  output logic lock_core,
  output logic lock_sdram,
  output logic lock_tx,

  output logic rst_core_hard_n,
  output logic rst_core_n,
  output logic rst_sdram_lock_n,
  output logic board_reset_sdram,
  output logic rst_sdram_n,
  output logic rst_sdram_pool_n,
  output logic [3:0] rst_sdram_channel_n,
  output logic rst_rx_n,
  output logic rst_rx_link_n,
  output logic rst_tx_n
);

  // PLL A: 25 MHz x 18 / 5, VCO 720 MHz
  (* BEL = "X124/Y94/EHXPLL_LR", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP")
  ) pll_core (
    .CLKI(clk_osc), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_core), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // PLL B: 25 MHz x 16 / 3, VCO 800 MHz
  // CLKOS captures the read data one VCO step (1.25 ns) after CLKOP. The
  // window at the IDDRX1F centres there for the devices' unloaded hold time.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333", FREQUENCY_PIN_CLKOS = "133.333", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_DIV(6), .CLKOS_CPHASE(SDRAM_CAPTURE_CPHASE), .CLKOS_FPHASE(0),
    .CLKI_DIV(3), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP")
  ) pll_sdram (
    .CLKI(clk_osc), .CLKFB(clk_sdram), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram), .CLKOS(clk_sdram_capture), .CLKOS2(), .CLKOS3(), .LOCK(lock_sdram),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL C: 25 MHz x 12, VCO 600 MHz, transmit edge clock
  logic tx_pll_out, tx_bridged;

  (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "300", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP")
  ) pll_tx (
    .CLKI(clk_osc), .CLKFB(tx_pll_out), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_pll_out), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_tx), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // The right side has one clock divider per edge-clock index, and the
  // receive clock takes index 0 of bank 2. The transmit edge clock comes
  // from the lower-left PLL through the edge-clock bridge, which puts it on
  // index 1 of bank 3 and so on the second divider.
  ECLKBRIDGECS tx_bridge (.CLK0(tx_pll_out), .CLK1(tx_pll_out), .SEL(1'b0), .ECSOUT(tx_bridged));
  ECLKSYNCB tx_eclk (.ECLKI(tx_bridged), .STOP(1'b0), .ECLKO(clk_tx_edge));
  CLKDIVF #(.DIV("2.0")) tx_div (.CLKI(clk_tx_edge), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  // receive gearing clocks from the forwarded clock
  ECLKSYNCB rx_eclk (.ECLKI(rx_clk_pad), .STOP(1'b0), .ECLKO(clk_rx_edge));
  CLKDIVF #(.DIV("2.0")) rx_div (.CLKI(clk_rx_edge), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_rx));

  // resets
  logic core_hard_in_n, core_in_n, sdram_in_n, rx_in_n, tx_in_n;

  // The board reset reaches the SDRAM domain only through its reset
  // controller (soft_sdram), which closes the devices first. Only a lock
  // loss resets the domain at once, because then no clock is left to close
  // them with.
  assign core_hard_in_n = reset_n & lock_core;
  assign core_in_n      = core_hard_in_n & ~soft_core;
  assign sdram_in_n     = lock_sdram & ~soft_sdram;
  assign rx_in_n        = reset_n & ~soft_rx;
  assign tx_in_n        = reset_n & lock_tx & ~soft_tx;

  cdc_reset_sync sync_core_hard (.clk(clk_core),  .rst_in_n(core_hard_in_n), .rst_out_n(rst_core_hard_n));
  cdc_reset_sync sync_core      (.clk(clk_core),  .rst_in_n(core_in_n),      .rst_out_n(rst_core_n));
  cdc_reset_sync sync_sdram_lock (.clk(clk_sdram), .rst_in_n(lock_sdram), .rst_out_n(rst_sdram_lock_n));
  cdc_reset_sync sync_tx        (.clk(clk_tx),    .rst_in_n(tx_in_n),        .rst_out_n(rst_tx_n));

  // The SDRAM channels sit at the left and top banks and the receiver at the
  // right, so each of them, and the update pool, gets its own copy of the
  // last stage, released in the same cycle as the crossings' copy.
  cdc_reset_sync #(.COPIES(6)) sync_sdram (
    .clk(clk_sdram), .rst_in_n(sdram_in_n),
    .rst_out_n({rst_sdram_channel_n, rst_sdram_pool_n, rst_sdram_n})
  );
  cdc_reset_sync #(.COPIES(2)) sync_rx (
    .clk(clk_rx), .rst_in_n(rx_in_n), .rst_out_n({rst_rx_link_n, rst_rx_n})
  );

  // Board reset for the SDRAM reset controller. It is taken asynchronously
  // like every other reset, because a glitch between two clk_sdram edges
  // would slip through a level synchronizer, and the held flop then passes
  // a level synchronizer, because its asynchronous set would otherwise land
  // on the controller's state bits unevenly. The controller finishes its
  // close even if the level lasts only the three release cycles.
  logic board_sdram_n;

  cdc_reset_sync sync_board_sdram (
    .clk(clk_sdram), .rst_in_n(reset_n & lock_sdram), .rst_out_n(board_sdram_n)
  );
  cdc_sync #(.RESET_VALUE(1'b1)) settle_board_sdram (
    .clk(clk_sdram), .rst_n(rst_sdram_lock_n), .d(!board_sdram_n), .q(board_reset_sdram)
  );

endmodule

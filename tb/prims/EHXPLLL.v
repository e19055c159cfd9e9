`timescale 1ps/1ps
// ECP5 PLL simulation model: output frequencies and phases from the divider settings
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);

  // Lock time is far shorter than the silicon's so that a run does not
  // spend milliseconds waiting; +pll_lock_ps overrides it.
  longint lock_delay_ps;
  initial if (!$value$plusargs("pll_lock_ps=%d", lock_delay_ps)) lock_delay_ps = 5000000;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // feedback divider taken from the output named by FEEDBK_PATH
  function integer feedback_output_div(input integer unused);
    if (FEEDBK_PATH == "CLKOS") feedback_output_div = CLKOS_DIV;
    else if (FEEDBK_PATH == "CLKOS2") feedback_output_div = CLKOS2_DIV;
    else if (FEEDBK_PATH == "CLKOS3") feedback_output_div = CLKOS3_DIV;
    else feedback_output_div = CLKOP_DIV;
  endfunction

  real input_period, vco_period, start_time, period_scale;
  realtime last_rise;
  integer rises, epoch;
  reg running, stopped;

  initial begin
    CLKOP = 0; CLKOS = 0; CLKOS2 = 0; CLKOS3 = 0; LOCK = 0;
    running = 0;
    stopped = 0;
    period_scale = 1.0;
    epoch = 0;
    rises = 0;
  end

  // Measure the reference over two edges, then run open loop. The reference
  // is a fixed oscillator, so drift on it is not tracked.
  always @(posedge CLKI) begin
    if (RST) begin
      rises = 0;
    end else begin
      rises = rises + 1;
      if (rises == 2) begin
        input_period = $realtime - last_rise;
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_output_div(0));
        start_time = $realtime;
        running = 1;
      end
      last_rise = $realtime;
    end
  end

  always @(posedge RST) begin
    running = 0;
    LOCK = 0;
  end

  always @(posedge running) begin : lock_timer
    #(lock_delay_ps);
    if (running) LOCK = 1;
  end

  // Lock loss, called by the testbench. LOCK falls at once and the outputs
  // stop low (mode 0) or run with 30 % longer periods (mode 1) for hold_ps.
  // They then run at their set frequency again, on a new phase grid shared
  // by every output, and LOCK rises settle_ps later, as a PLL flags lock
  // only once its outputs have settled.
  localparam real SLOW_SCALE = 1.3;

  task automatic drop_lock(input longint hold_ps, input integer mode, input longint settle_ps);
    LOCK = 0;
    if (mode == 0) begin
      stopped = 1;
    end else begin
      period_scale = SLOW_SCALE;
      start_time = $realtime;
      epoch = epoch + 1;
    end
    #(hold_ps);

    stopped = 0;
    period_scale = 1.0;
    start_time = $realtime;
    epoch = epoch + 1;
    #(settle_ps);
    LOCK = 1;
  endtask

  // CPHASE = DIV - 1 is zero phase; each CPHASE step is one VCO period and
  // each FPHASE step an eighth of one. An output leaves its grid at its next
  // edge, so a stop or a change of frequency ends on a whole pulse.
  task automatic run_output(input integer div, input integer cphase, input integer fphase,
                            input integer which);
    real half, step, edge_time;
    longint wait_ps;
    integer grid;
    forever begin
      wait (running && !stopped);
      grid = epoch;
      step = vco_period * period_scale;
      half = step * div / 2.0;
      edge_time = start_time + step * ((cphase - (div - 1)) + fphase / 8.0);
      while (edge_time < $realtime) edge_time = edge_time + 2.0 * half;
      while (running && !stopped && epoch == grid) begin
        wait_ps = longint'(edge_time - $realtime);
        if (wait_ps > 0) #(wait_ps);
        if (running && !stopped && epoch == grid) begin
          case (which)
            0: CLKOP  = ~CLKOP;
            1: CLKOS  = ~CLKOS;
            2: CLKOS2 = ~CLKOS2;
            default: CLKOS3 = ~CLKOS3;
          endcase
        end
        edge_time = edge_time + half;
      end
      CLKOP = (which == 0) ? 1'b0 : CLKOP;
      CLKOS = (which == 1) ? 1'b0 : CLKOS;
      CLKOS2 = (which == 2) ? 1'b0 : CLKOS2;
      CLKOS3 = (which == 3) ? 1'b0 : CLKOS3;
    end
  endtask

  initial run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  initial if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule

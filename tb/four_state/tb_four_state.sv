`timescale 1ps/1ps
// Four-state run of fulton_emb_top: no control output may be unknown once every reset has released
module tb_four_state;

  import tb_pkg::*;

  //--------------------------------------------------------------------------
  // pins

  logic        clk_osc;
  logic        reset_n;
  wire         irq_n;
  wire  [1:0]  led;
  wire         rx_clk;
  wire  [7:0]  rx_data;
  wire         tx_clk;
  wire  [11:0] tx_data;
  wire  [1:0]  sd_cke;
  wire         qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;

  wire         sd0_clk, sd0_ras_n, sd0_cas_n, sd0_we_n;
  wire  [12:0] sd0_a;
  wire  [1:0]  sd0_ba;
  wire  [31:0] sd0_dq;
  wire         sd1_clk, sd1_ras_n, sd1_cas_n, sd1_we_n;
  wire  [12:0] sd1_a;
  wire  [1:0]  sd1_ba;
  wire  [31:0] sd1_dq;
  wire         sd2_clk, sd2_ras_n, sd2_cas_n, sd2_we_n;
  wire  [12:0] sd2_a;
  wire  [1:0]  sd2_ba;
  wire  [31:0] sd2_dq;
  wire         sd3_clk, sd3_ras_n, sd3_cas_n, sd3_we_n;
  wire  [12:0] sd3_a;
  wire  [1:0]  sd3_ba;
  wire  [31:0] sd3_dq;

  logic        refresh_waiver;

  //--------------------------------------------------------------------------
  // board

  initial begin
    clk_osc = 1'b0;
    forever #20000 clk_osc = ~clk_osc;
  end

  initial begin
    refresh_waiver = 1'b0;
    reset_n = 1'b0;
    #1000000;
    reset_n = 1'b1;
  end

  fulton_emb_top dut (
    .clk_osc, .reset_n, .irq_n, .led,
    .rx_clk, .rx_data, .tx_clk, .tx_data,
    .sd0_clk, .sd0_a, .sd0_ba, .sd0_ras_n, .sd0_cas_n, .sd0_we_n, .sd0_dq,
    .sd1_clk, .sd1_a, .sd1_ba, .sd1_ras_n, .sd1_cas_n, .sd1_we_n, .sd1_dq,
    .sd2_clk, .sd2_a, .sd2_ba, .sd2_ras_n, .sd2_cas_n, .sd2_we_n, .sd2_dq,
    .sd3_clk, .sd3_a, .sd3_ba, .sd3_ras_n, .sd3_cas_n, .sd3_we_n, .sd3_dq,
    .sd_cke,
    .qspi_sck, .qspi_cs_n, .qspi_io
  );

  sdram_device #(.CHANNEL(0)) sdram0 (
    .clk(sd0_clk), .cke(sd_cke[0]), .a(sd0_a), .ba(sd0_ba), .ras_n(sd0_ras_n), .cas_n(sd0_cas_n),
    .we_n(sd0_we_n), .dq(sd0_dq), .refresh_waiver
  );
  sdram_device #(.CHANNEL(1)) sdram1 (
    .clk(sd1_clk), .cke(sd_cke[0]), .a(sd1_a), .ba(sd1_ba), .ras_n(sd1_ras_n), .cas_n(sd1_cas_n),
    .we_n(sd1_we_n), .dq(sd1_dq), .refresh_waiver
  );
  sdram_device #(.CHANNEL(2)) sdram2 (
    .clk(sd2_clk), .cke(sd_cke[1]), .a(sd2_a), .ba(sd2_ba), .ras_n(sd2_ras_n), .cas_n(sd2_cas_n),
    .we_n(sd2_we_n), .dq(sd2_dq), .refresh_waiver
  );
  sdram_device #(.CHANNEL(3)) sdram3 (
    .clk(sd3_clk), .cke(sd_cke[1]), .a(sd3_a), .ba(sd3_ba), .ras_n(sd3_ras_n), .cas_n(sd3_cas_n),
    .we_n(sd3_we_n), .dq(sd3_dq), .refresh_waiver
  );

  asic_link asic (.rx_clk, .rx_data, .tx_clk, .tx_data);

  qspi_master host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  //--------------------------------------------------------------------------
  // pin check

  bit     armed;
  int     unknown_count;
  longint checks;
  string  first_unknown;

  initial begin
    armed = 0;
    unknown_count = 0;
    checks = 0;
    first_unknown = "";
  end

  // The enable clears in the same time step as CS_N rises, which a check
  // woken by another pin in that step can see before the clear, so the
  // floating rule waits for CS_N to have been high for 1 ps.
  wire cs_n_settled;

  assign #1 cs_n_settled = qspi_cs_n;

  function automatic void report(input string pin, input string value);
    string message;
    message = $sformatf("%s is %s at %0t ps", pin, value, $time);
    if (unknown_count == 0) first_unknown = message;
    if (unknown_count < 20) $display("[%0t] unknown output: %s", $time, message);
    unknown_count++;
  endfunction

  // A reduction XOR is used because Icarus 13 reports $isunknown true on
  // some fully known concatenations.
  function automatic void check_channel(input int channel, input logic clk, input logic ras_n,
                                        input logic cas_n, input logic we_n, input logic [12:0] a,
                                        input logic [1:0] ba, input logic [31:0] dq, input bit model_drives);
    if (^{clk, ras_n, cas_n, we_n} === 1'bx)
      report($sformatf("sd%0d clk/ras_n/cas_n/we_n", channel), $sformatf("%b%b%b%b", clk, ras_n, cas_n, we_n));
    if (^a === 1'bx) report($sformatf("sd%0d_a", channel), $sformatf("%b", a));
    if (^ba === 1'bx) report($sformatf("sd%0d_ba", channel), $sformatf("%b", ba));
    // Z is legal on DQ, and the model's own read data is not the FPGA's.
    if (!model_drives)
      for (int i = 0; i < 32; i++)
        if (dq[i] === 1'bx) begin
          report($sformatf("sd%0d_dq", channel), $sformatf("%b", dq));
          break;
        end
  endfunction

  function automatic void check_pins();
    checks++;
    if (irq_n !== 1'b0 && irq_n !== 1'b1) report("irq_n", $sformatf("%b", irq_n));
    if (^led === 1'bx) report("led", $sformatf("%b", led));
    if (^sd_cke === 1'bx) report("sd_cke", $sformatf("%b", sd_cke));
    if (tx_clk !== 1'b0 && tx_clk !== 1'b1) report("tx_clk", $sformatf("%b", tx_clk));
    if (^tx_data === 1'bx) report("tx_data", $sformatf("%b", tx_data));
    check_channel(0, sd0_clk, sd0_ras_n, sd0_cas_n, sd0_we_n, sd0_a, sd0_ba, sd0_dq, sdram0.dq_drive);
    check_channel(1, sd1_clk, sd1_ras_n, sd1_cas_n, sd1_we_n, sd1_a, sd1_ba, sd1_dq, sdram1.dq_drive);
    check_channel(2, sd2_clk, sd2_ras_n, sd2_cas_n, sd2_we_n, sd2_a, sd2_ba, sd2_dq, sdram2.dq_drive);
    check_channel(3, sd3_clk, sd3_ras_n, sd3_cas_n, sd3_we_n, sd3_a, sd3_ba, sd3_dq, sdram3.dq_drive);

    // QSPI data may float, but never go unknown, and must float while CS_N is high
    for (int i = 0; i < 4; i++)
      if (qspi_io[i] === 1'bx) begin
        report("qspi_io", $sformatf("%b", qspi_io));
        break;
      end
    if (qspi_cs_n === 1'b1 && cs_n_settled === 1'b1 && qspi_io !== 4'bzzzz)
      report("qspi_io with qspi_cs_n high", $sformatf("%b", qspi_io));
  endfunction

  // every change of a checked pin, looked at 1 ps later when it has settled
  always @(irq_n or led or sd_cke or tx_clk or tx_data or qspi_io or qspi_cs_n
           or sd0_clk or sd0_ras_n or sd0_cas_n or sd0_we_n or sd0_a or sd0_ba or sd0_dq
           or sd1_clk or sd1_ras_n or sd1_cas_n or sd1_we_n or sd1_a or sd1_ba or sd1_dq
           or sd2_clk or sd2_ras_n or sd2_cas_n or sd2_we_n or sd2_a or sd2_ba or sd2_dq
           or sd3_clk or sd3_ras_n or sd3_cas_n or sd3_we_n or sd3_a or sd3_ba or sd3_dq) begin
    #1;
    if (armed) check_pins();
  end

  // and every 10 ns, in case a pin stops moving
  initial forever begin
    #10000;
    if (armed) check_pins();
  end

  //--------------------------------------------------------------------------
  // planted unknown

  // +inject_x puts X into the framer's training counter as the transmit
  // reset releases, as if that register had no reset.
  initial begin
    if ($test$plusargs("inject_x")) begin
      @(posedge dut.rst_tx_n);
      force dut.output_unit.framer.train_count = 'x;
      #1;
      release dut.output_unit.framer.train_count;
      $display("[%0t] planted X in output_unit.framer.train_count", $time);
    end
  end

  //--------------------------------------------------------------------------
  // run

  wire all_released = dut.rst_core_hard_n === 1'b1 && dut.rst_core_n === 1'b1 && dut.rst_sdram_lock_n === 1'b1
                   && dut.rst_sdram_n === 1'b1 && dut.rst_rx_n === 1'b1 && dut.rst_tx_n === 1'b1;

  longint check_us, release_limit_us, released_at, pll_lock_ps;
  string  failure, link_state;

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    bit ok;
    host.read_register(address, value, 100, ok);
    if (!ok) failure = $sformatf("register 0x%03h was not answered", address);
    else if (^value === 1'bx) failure = $sformatf("register 0x%03h read %h", address, value);
    $display("[%0t] register 0x%03h reads %h", $time, address, value);
  endtask

  initial begin
    logic [31:0] value;
    bit ok;
    failure = "";
    if (!$value$plusargs("check_us=%d", check_us)) check_us = 240;
    if (!$value$plusargs("release_limit_us=%d", release_limit_us)) release_limit_us = 50;
    if (!$value$plusargs("pll_lock_ps=%d", pll_lock_ps)) pll_lock_ps = 5000000;
    $display("PLL lock after %0d ps, pins checked for %0d us from the release of every reset", pll_lock_ps, check_us);

    fork
      wait (all_released);
      #(release_limit_us * 1000000);
    join_any
    disable fork;
    if (!all_released) begin
      $display("RESULT four_state FAIL resets still asserted after %0d us", release_limit_us);
      $finish;
    end
    released_at = $time;
    armed = 1;
    $display("[%0t] every reset released, pin check armed", $time);

    // one read, one write and read-back on the register port, so the QSPI
    // data pins are driven and released
    #20000000;
    register_read(16'h000, value);
    host.write_register(16'h005, 32'hFFFF_FFFF, 100, ok);
    if (!ok) failure = "IRQ_ENABLE write was not answered";
    register_read(16'h005, value);
    register_read(16'h003, value);

    if ($time < released_at + check_us * 1000000) #(released_at + check_us * 1000000 - $time);
    armed = 0;
    link_state = "down";
    if (asic.link_up) link_state = "up";
    $display("[%0t] %0d pin checks, %0d unknown, link %s, SDRAM mode set %b%b%b%b, irq_n %b, led %b",
             $time, checks, unknown_count, link_state,
             sdram0.mode_set, sdram1.mode_set, sdram2.mode_set, sdram3.mode_set, irq_n, led);

    // The run must also have reached normal operation. The SDRAM power-up
    // wait alone is 200 us, so shorter runs skip that part.
    if (unknown_count > 0) failure = $sformatf("%0d unknown outputs, first: %s", unknown_count, first_unknown);
    else if (tb_errors() > 0) failure = tb_first_error();
    else if (failure.len() == 0 && !asic.link_up) failure = "the link never came up";
    else if (failure.len() == 0 && check_us >= 240
             && !(sdram0.mode_set && sdram1.mode_set && sdram2.mode_set && sdram3.mode_set))
      failure = "SDRAM power-up did not finish";
    if (failure.len() == 0) $display("RESULT four_state PASS");
    else $display("RESULT four_state FAIL %s", failure);
    $finish;
  end

endmodule

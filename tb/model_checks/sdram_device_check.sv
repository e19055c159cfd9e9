`timescale 1ps/1ps
// Directed checks of the SDRAM device model: a legal sequence must pass and
// every broken rule must raise at least one error
module sdram_device_check;
  import tb_pkg::*;
  logic clk = 0, sd_clk, cke = 1;
  logic [12:0] a = 0; logic [1:0] ba = 0; logic [2:0] cmd = 3'b111;

  localparam logic [2:0] LOAD_MODE = 3'b000, REFRESH = 3'b001, PRECHARGE = 3'b010, ACTIVE = 3'b011;
  localparam logic [2:0] WRITE = 3'b100, READ = 3'b101, TERMINATE = 3'b110, NOP = 3'b111;

  logic [31:0] dq_out = 0; logic dq_oe = 0; logic waiver = 0;
  wire [31:0] dq;
  assign dq = dq_oe ? dq_out : 32'bz;
  always #3750 clk = ~clk;
  assign sd_clk = ~clk;   // device clock half a period after the commands
  sdram_device #(.CHANNEL(9), .LOG_CAPACITY(12)) dev (.clk(sd_clk), .cke, .a, .ba,
    .ras_n(cmd[2]), .cas_n(cmd[1]), .we_n(cmd[0]), .dq, .refresh_waiver(waiver));

  task automatic c(input logic [2:0] code, input int b = 0, input int addr = 0);
    @(posedge clk); cmd <= code; ba <= 2'(b); a <= 13'(addr);
    @(posedge clk); cmd <= NOP;
  endtask
  task automatic nop(input int n); repeat (n) @(posedge clk); endtask
  task automatic write_slot(input int b, input int column, input int words, input logic [31:0] base);
    @(posedge clk); cmd <= WRITE; ba <= 2'(b); a <= 13'(column); dq_oe <= 1; dq_out <= base;
    for (int k = 1; k < words; k++) begin @(posedge clk); cmd <= NOP; dq_out <= base + k; end
    @(posedge clk); cmd <= TERMINATE; dq_oe <= 0;
    @(posedge clk); cmd <= NOP;
  endtask

  int baseline, failures;
  task automatic expect_errors(input string name, input bit want);
    int got;
    got = tb_errors() - baseline;
    if ((got > 0) != want) begin failures++; $display("CHECK %s: %0d errors, expected %s", name, got, want ? "some" : "none"); end
    else $display("check %s: %0d errors as expected", name, got);
    baseline = tb_errors();
  endtask

  // read data at the FPGA pin
  logic [31:0] seen [0:31];
  initial begin
    failures = 0; baseline = 0;
    // power-up wait and init
    nop(26700);
    c(PRECHARGE, 0, 13'h400); nop(2);
    c(REFRESH); nop(8); c(REFRESH); nop(8);
    c(LOAD_MODE, 0, 13'h037); nop(2);
    // legal: activate, write a slot, read it back
    c(ACTIVE, 1, 100); nop(1);
    write_slot(1, 36, 18, 32'h1000); nop(2);
    @(posedge clk); cmd <= READ; ba <= 1; a <= 36;
    fork
      begin
        // the device edge is 3.75 ns after this edge; word k is due at its
        // edge k+3 plus the 6.2 ns round trip
        #(3750 + 2 * 7500 + 6200 + 6000);
        for (int k = 0; k < 18; k++) begin seen[k] = dq; #7500; end
      end
      begin
        for (int k = 1; k < 18; k++) begin @(posedge clk); cmd <= NOP; end
        @(posedge clk); cmd <= TERMINATE; @(posedge clk); cmd <= NOP;
      end
    join
    for (int k = 0; k < 18; k++) if (seen[k] !== 32'h1000 + k) begin failures++; $display("CHECK read word %0d is %h", k, seen[k]); end
    nop(4); c(PRECHARGE, 1, 0); nop(4);
    expect_errors("legal sequence", 0);

    // tRCD: read one cycle after activate
    @(posedge clk); cmd <= ACTIVE; ba <= 2; a <= 5; @(posedge clk); cmd <= READ; ba <= 2; a <= 0; @(posedge clk); cmd <= TERMINATE; @(posedge clk); cmd <= NOP;
    nop(8); c(PRECHARGE, 2, 0); nop(4);
    expect_errors("tRCD", 1);

    // tRAS and tRP: precharge right away, activate right after
    c(ACTIVE, 3, 7); c(PRECHARGE, 3, 0); c(ACTIVE, 3, 7); nop(8); c(PRECHARGE, 3, 0); nop(4);
    expect_errors("tRAS/tRP", 1);

    // partial slot write
    c(ACTIVE, 0, 9); nop(2); write_slot(0, 0, 10, 32'h2000); nop(3); c(PRECHARGE, 0, 0); nop(4);
    expect_errors("partial slot write", 1);

    // write burst left running past the slot
    c(ACTIVE, 0, 9); nop(2);
    @(posedge clk); cmd <= WRITE; ba <= 0; a <= 18; dq_oe <= 1; dq_out <= 1;
    for (int k = 1; k < 21; k++) begin @(posedge clk); cmd <= NOP; end
    @(posedge clk); cmd <= TERMINATE; dq_oe <= 0; @(posedge clk); cmd <= NOP; nop(3); c(PRECHARGE, 0, 0); nop(4);
    expect_errors("write burst overrun", 1);

    // tWR: precharge in the cycle after the last data
    c(ACTIVE, 0, 11); nop(2);
    @(posedge clk); cmd <= WRITE; ba <= 0; a <= 0; dq_oe <= 1;
    for (int k = 1; k < 18; k++) begin @(posedge clk); cmd <= NOP; end
    @(posedge clk); cmd <= PRECHARGE; a <= 0; dq_oe <= 0; @(posedge clk); cmd <= NOP; nop(4);
    expect_errors("tWR", 1);

    // write while read data is due
    c(ACTIVE, 1, 100); nop(2);
    @(posedge clk); cmd <= READ; ba <= 1; a <= 36; @(posedge clk); cmd <= TERMINATE;
    @(posedge clk); cmd <= NOP; write_slot(1, 36, 18, 32'h1000); nop(3); c(PRECHARGE, 1, 0); nop(4);
    expect_errors("write into read data", 1);

    // refresh with a bank open
    c(ACTIVE, 2, 1); nop(6); c(REFRESH); nop(9); c(PRECHARGE, 2, 0); nop(4);
    expect_errors("refresh with an open bank", 1);

    // setup: command changing at the device clock edge
    @(negedge clk); cmd <= ACTIVE; ba <= 0; a <= 3; @(posedge clk); cmd <= NOP; nop(8); c(PRECHARGE, 0, 0); nop(4);
    expect_errors("setup/hold", 1);

    // LOAD MODE must carry bank 0 and the reserved bits clear
    c(LOAD_MODE, 1, 13'h037); nop(4);
    expect_errors("LOAD MODE bank address", 1);
    c(LOAD_MODE, 0, 13'h437); nop(4);
    expect_errors("LOAD MODE reserved bits", 1);
    c(LOAD_MODE, 0, 13'h037); nop(4);
    expect_errors("LOAD MODE legal", 0);

    // refresh interval: 64 refreshes at 7.0 us are fine, then a 20 us gap is not
    for (int k = 0; k < 70; k++) begin c(REFRESH); nop(931); end
    expect_errors("refresh at 7.0 us", 0);
    for (int k = 0; k < 70; k++) begin c(REFRESH); nop(990); end
    expect_errors("refresh average 7.4 us", 1);
    nop(2700); c(REFRESH); nop(8);
    expect_errors("refresh gap 20 us", 1);
    waiver = 1; nop(2700); waiver = 0; c(REFRESH); nop(8);
    expect_errors("refresh gap 20 us under a reset", 0);

    // retention: data two rows ahead of the refresh counter, 7 ms without refresh
    c(ACTIVE, 1, dev.refresh_row + 2); nop(2); write_slot(1, 0, 18, 32'h5000); nop(3); c(PRECHARGE, 1, 0);
    waiver = 1;
    #(64'd7000000000);
    waiver = 0;
    for (int k = 0; k < 8192; k++) begin @(posedge clk); cmd <= REFRESH; @(posedge clk); cmd <= NOP; nop(8); end
    expect_errors("7 ms without refresh", 1);

    // the same with 6 ms, inside the slack
    c(ACTIVE, 1, dev.refresh_row + 2); nop(2); write_slot(1, 0, 18, 32'h6000); nop(3); c(PRECHARGE, 1, 0);
    waiver = 1;
    #(64'd6000000000);
    waiver = 0;
    for (int k = 0; k < 8; k++) begin @(posedge clk); cmd <= REFRESH; @(posedge clk); cmd <= NOP; nop(8); end
    expect_errors("6 ms without refresh", 0);

    $display("%0d check failures", failures);
    if (failures == 0) $display("SDRAM CHECKS PASS");
    else $display("SDRAM CHECKS FAIL");
    $finish;
  end
endmodule

// SDRAM pad logic for one channel: command and address in ODDRX1F output
// registers, a forwarded inverted clock, write data and its enable in fabric
// flops beside the pads, and read data captured by IDDRX1F on the capture
// phase and moved back to clk.
//
// The forwarded clock is clk inverted (ODDRX1F with D0 = 0, D1 = 1), so the
// devices sample command, address and write data half a period (3.75 ns)
// after we launch them, which gives equal setup and hold margins.
//
// DQ cannot use ODDRX1F for write data, because one IOLOGIC has one clock and
// the IDDRX1F on the same pin runs on clk_capture. Write data and the output
// enable therefore come from fabric flops that must be placed next to the
// pads, and the routed delay from those flops to the pad must stay below
// 1.5 ns (setup at the device is then 3.75 - 1.5 - 0.5 skew = 1.75 ns against
// tIS = 1.5 ns).
//
// Read capture budget (clk at 133.33 MHz, T = 7.5 ns, CL3, all board and
// buffer figures assumed until the board layout exists):
//   clock pad delay after its ODDRX1F edge  3.5 to 4.5 ns (assumed)
//   clock flight to the devices            0.4 to 0.8 ns (assumed)
//   device tAC / tOH                        5.4 / 2.7 ns
//   DQ flight back to the FPGA             0.4 to 0.8 ns (assumed)
//   pad to IDDRX1F input                   0.8 to 1.2 ns (assumed)
// A word launched by device clock edge k is valid at the IDDRX1F from
// E + 3.75 + 4.5 + 0.8 + 5.4 + 0.8 + 1.2 = E + 16.45 ns until
// E + 11.25 + 3.5 + 0.4 + 2.7 + 0.4 + 0.8 = E + 19.05 ns, where E is the clk
// rising edge whose falling edge produced edge k. The 2.6 ns window is centred
// at E + 2T + 2.75 ns. We capture at E + 2T + 2.5 ns, which is clk_capture
// 2.5 ns (120 degrees, two 1.25 ns VCO steps) after clk, leaving 1.05 ns of
// setup and 1.55 ns of hold for the input register. The capture register
// output reaches the clk re-time flop 5 ns later.
//
// A READ decided in scheduler cycle t is held in the scheduler's register in
// t+1, leaves the ODDRX1F in t+2, and its first word is in dq_in in cycle t+8.
// This assumes IDDRX1F Q0 presents the sample of the previous SCLK rising
// edge, as the silicon does.
module sdram_phy #(
  parameter bit PRIMITIVES = 1'b1
) (
  input  logic        clk,
  input  logic        clk_capture,
  input  logic        rst_n,

  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [31:0] dq_out,
  input  logic        dq_drive,
  output logic [31:0] dq_in,

  output logic        sd_clk,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_ba,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  inout  wire  [31:0] sd_dq
);

  localparam int COMMAND_PINS = 18;

  logic [COMMAND_PINS-1:0] command_bits, command_pins;
  assign command_bits = {ras_n, cas_n, we_n, ba, addr};
  assign {sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a} = command_pins;

  // write data and enable beside the pads, one enable flop per pin
  (* keep *) logic [31:0] dq_out_pad;
  (* keep *) logic [31:0] dq_enable_pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_out_pad    <= '0;
      dq_enable_pad <= '0;
    end else begin
      dq_out_pad    <= dq_out;
      dq_enable_pad <= {32{dq_drive}};
    end
  end

  logic [31:0] dq_captured;

  if (PRIMITIVES) begin : g_io
    for (genvar i = 0; i < COMMAND_PINS; i++) begin : g_command
      ODDRX1F command_register (
        .D0(command_bits[i]), .D1(command_bits[i]), .SCLK(clk), .RST(1'b0), .Q(command_pins[i])
      );
    end

    ODDRX1F clock_register (.D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(1'b0), .Q(sd_clk));

    for (genvar i = 0; i < 32; i++) begin : g_dq
      logic pad_in;

      // A plain tristate, which synthesis turns into the pad's own enable.
      // An instantiated BB was elaborated from its simulation model and left
      // the enable stuck on.
      assign sd_dq[i] = dq_enable_pad[i] ? dq_out_pad[i] : 1'bz;
      assign pad_in   = sd_dq[i];

      // The falling-edge sample is not used in single data rate.
      /* verilator lint_off PINCONNECTEMPTY */
      IDDRX1F capture_register (
        .D(pad_in), .SCLK(clk_capture), .RST(1'b0), .Q0(dq_captured[i]), .Q1()
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end else begin : g_fabric
    // Fabric stand-in used only for out-of-context timing of the channel,
    // where no pad primitive can be placed. The pads are only read here,
    // because the write data flops end the timed paths anyway.
    logic [COMMAND_PINS-1:0] command_q;
    logic [31:0]             capture_q, capture_hold;

    always_ff @(posedge clk) command_q <= command_bits;
    assign command_pins = command_q;
    assign sd_clk       = !clk;

    always_ff @(posedge clk_capture) begin
      capture_q    <= sd_dq;
      capture_hold <= capture_q;
    end
    assign dq_captured = capture_hold;
  end

  // re-time into clk
  always_ff @(posedge clk) dq_in <= dq_captured;

endmodule

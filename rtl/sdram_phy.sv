// SDRAM pad logic of one channel. Command, address and the forwarded clock
// leave through ODDRX1F cells on clk, and read data is captured by an IDDRX1F
// on clk_capture and moved back to clk. The forwarded clock is clk inverted,
// so the devices sample half a period after we launch.
//
// An I/O cell has one clock, and the DQ cells already take clk_capture for the
// read capture, so write data and its enable stay in fabric. Each pad has its
// own data and enable flop, and flow/pad_flops.py fixes them to the slice
// beside the pad, because the route from these flops to the pad must stay
// under 1.5 ns.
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
  input  logic        dq_release,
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

  // write data and tristate control, one pair per pad
  // The pad's T input releases the pad when high, so the flop holds the
  // inverse of the drive and feeds T with no inverter between them. The
  // inverse comes from the scheduler's own flop, because a LUT in front of
  // these flops would be packed with one of them, which the pad placement
  // fixes alone.
  logic [31:0] dq_out_pad, dq_release_pad;

  for (genvar i = 0; i < 32; i++) begin : g_write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) dq_out_pad[i] <= 1'b0;
      else        dq_out_pad[i] <= dq_out[i];
    end

    // Synthesis merges equal flops, and keep on the wire alone does not stop
    // it, so the attribute sits on each release flop's own process.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) dq_release_pad[i] <= 1'b1;
      else        dq_release_pad[i] <= dq_release;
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

      // The I/O cell itself, because a plain tristate gets an inverter in
      // front of T. Synthesis reads it as a black box (flow/ecp5_blackbox.v).
      TRELLIS_IO #(.DIR("BIDIR")) dq_buffer (
        .B(sd_dq[i]), .I(dq_out_pad[i]), .T(dq_release_pad[i]), .O(pad_in)
      );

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

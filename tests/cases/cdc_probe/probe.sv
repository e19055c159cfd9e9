// Two-clock probe for the crossing check: one crossing of each kind and a
// multiplier block on clk_b, with a parameter for each bad variant
module cdc_probe #(
  parameter bit DIRECT_BUS = 1'b0,
  parameter bit RAW_OPERANDS = 1'b0,
  parameter bit SPLIT_MULTIPLIER = 1'b0,
  parameter bit TIED_PLAIN_CLOCK = 1'b0
) (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic [7:0] out_data,
  output logic       out_flag
);

  // resets
  logic rst_a_n, rst_b_n;

  cdc_reset_sync reset_a (.clk(clk_a), .rst_in_n(reset_n), .rst_out_n(rst_a_n));
  cdc_reset_sync reset_b (.clk(clk_b), .rst_in_n(reset_n), .rst_out_n(rst_b_n));

  // source side
  logic [7:0] count_a, word_a;
  logic       level_a;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      count_a <= '0;
      word_a  <= '0;
      level_a <= 1'b0;
    end else begin
      count_a <= count_a + 1'b1;
      if (in_valid) word_a <= in_data;
      level_a <= count_a[7];
    end
  end

  // crossings
  logic       fifo_valid, level_b, event_b, word_update;
  logic [7:0] fifo_data, word_b;

  cdc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
    .clk_wr(clk_a), .rst_wr_n(rst_a_n), .wr_valid(in_valid), .wr_ready(), .wr_data(in_data),
    .wr_space(), .rd_popped(),
    .clk_rd(clk_b), .rst_rd_n(rst_b_n), .rd_valid(fifo_valid), .rd_ready(1'b1),
    .rd_data(fifo_data), .rd_empty()
  );

  cdc_handshake #(.WIDTH(8)) word (
    .clk_src(clk_a), .rst_src_n(rst_a_n), .src_data(word_a),
    .clk_dst(clk_b), .rst_dst_n(rst_b_n), .dst_data(word_b), .dst_update(word_update)
  );

  cdc_pulse #(.WIDTH(4)) wrap (
    .clk_src(clk_a), .rst_src_n(rst_a_n), .event_in(count_a == 8'hFF),
    .clk_dst(clk_b), .rst_dst_n(rst_b_n), .event_out(event_b)
  );

  cdc_sync level (.clk(clk_b), .rst_n(rst_b_n), .d(level_a), .q(level_b));

  // destination side
  logic [7:0] sum_b, direct_b;

  if (DIRECT_BUS) begin : g_direct
    always_ff @(posedge clk_b) direct_b <= count_a;
  end else begin : g_no_direct
    assign direct_b = '0;
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      sum_b    <= '0;
      out_flag <= 1'b0;
    end else begin
      if (fifo_valid) sum_b <= sum_b + fifo_data;
      else if (word_update) sum_b <= sum_b ^ word_b;
      out_flag <= level_b ^ event_b;
    end
  end

  // multipliers on clk_b
  // With RAW_OPERANDS the operands come straight from clk_a flops into the
  // input registers, and with SPLIT_MULTIPLIER the output register runs on clk_a.
  // The unregistered multiplier is placed in the same block, whose two
  // multipliers share their clock, enable and reset wires. Its clock pin is
  // given clk_b, because with the pin tied low (TIED_PLAIN_CLOCK, as yosys ties
  // an inferred multiplier) nextpnr puts the low level on the block's CLK0 and
  // moves clk_b to CLK1, where nextpnr does not time it.
  logic [7:0]  operand_a, operand_b, scaled_b;
  logic [15:0] product, plain_product;

  assign operand_a = RAW_OPERANDS ? word_a : word_b;
  assign operand_b = RAW_OPERANDS ? count_a : sum_b;

  probe_multiplier #(
    .OUTPUT_CLOCK(SPLIT_MULTIPLIER ? "CLK1" : "CLK0"), .PLACE("X59/Y58/MULT18_1")
  ) multiplier (
    .clk(clk_b), .clk_output(SPLIT_MULTIPLIER ? clk_a : 1'b0),
    .operand_a, .operand_b, .product
  );

  probe_multiplier #(.INPUT_CLOCK("NONE"), .OUTPUT_CLOCK("NONE"), .PLACE("X58/Y58/MULT18_0")) plain (
    .clk(TIED_PLAIN_CLOCK ? 1'b0 : clk_b), .clk_output(1'b0),
    .operand_a(word_b), .operand_b(sum_b), .product(plain_product)
  );

  always_ff @(posedge clk_b) scaled_b <= plain_product[15:8];

  assign out_data = sum_b ^ direct_b ^ product[15:8] ^ scaled_b;

endmodule

// MULT18X18D with input registers on INPUT_CLOCK and the output register on
// OUTPUT_CLOCK, placed at PLACE
module probe_multiplier #(
  parameter INPUT_CLOCK = "CLK0",
  parameter OUTPUT_CLOCK = "CLK0",
  parameter string PLACE = ""
) (
  input  logic        clk,
  input  logic        clk_output,
  input  logic [7:0]  operand_a,
  input  logic [7:0]  operand_b,
  output logic [15:0] product
);

  (* BEL = PLACE *)
  MULT18X18D #(
    .REG_INPUTA_CLK(INPUT_CLOCK), .REG_INPUTB_CLK(INPUT_CLOCK), .REG_PIPELINE_CLK("NONE"),
    .REG_OUTPUT_CLK(OUTPUT_CLOCK), .GSR("DISABLED"), .RESETMODE("SYNC")
  ) multiplier (
    .A0(operand_a[0]), .A1(operand_a[1]), .A2(operand_a[2]), .A3(operand_a[3]),
    .A4(operand_a[4]), .A5(operand_a[5]), .A6(operand_a[6]), .A7(operand_a[7]),
    .A8(1'b0), .A9(1'b0), .A10(1'b0), .A11(1'b0), .A12(1'b0), .A13(1'b0), .A14(1'b0),
    .A15(1'b0), .A16(1'b0), .A17(1'b0),
    .B0(operand_b[0]), .B1(operand_b[1]), .B2(operand_b[2]), .B3(operand_b[3]),
    .B4(operand_b[4]), .B5(operand_b[5]), .B6(operand_b[6]), .B7(operand_b[7]),
    .B8(1'b0), .B9(1'b0), .B10(1'b0), .B11(1'b0), .B12(1'b0), .B13(1'b0), .B14(1'b0),
    .B15(1'b0), .B16(1'b0), .B17(1'b0),
    .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CLK1(clk_output), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]),
    .P4(product[4]), .P5(product[5]), .P6(product[6]), .P7(product[7]),
    .P8(product[8]), .P9(product[9]), .P10(product[10]), .P11(product[11]),
    .P12(product[12]), .P13(product[13]), .P14(product[14]), .P15(product[15])
  );

endmodule

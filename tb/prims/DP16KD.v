`timescale 1ps/1ps
// 18 Kb true dual-port block RAM, widths 1, 2, 4, 9 and 18, and the 512 x 36
// pseudo dual-port mode, with the write modes, output register, chip select
// and reset of the silicon
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter integer WID = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  csa = {CSA2, CSA1, CSA0};
  wire [2:0]  csb = {CSB2, CSB1, CSB0};
  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // In the 36-bit mode port A only writes, with DIA on bits 17..0 and DIB
  // on bits 35..18, and ADA3..ADA0 are the byte enables. Port B only reads,
  // and the word leaves on DOA (bits 17..0) and DOB (bits 35..18) under the
  // clock, enables, reset and output register of port B. This is the wiring
  // of the yosys ECP5 memory mapping.
  localparam WIDE = DATA_WIDTH_B == 36;

  reg  [17:0] latch_a, out_a;
  reg  [35:0] latch_b, out_b;
  wire [17:0] port_a_out = (REGMODE_A == "OUTREG") ? out_a : latch_a;
  wire [35:0] port_b_out = (REGMODE_B == "OUTREG") ? out_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? port_b_out[17:0] : port_a_out;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? port_b_out[35:18] : port_b_out[17:0];

  // The silicon's placement of narrow words inside an 18-bit row is not
  // modelled. Widths 1, 2 and 4 fill the 16 data bits in order and widths
  // 9, 18 and 36 use all 18, so mixing the two groups on one block is
  // refused. A 36-bit word is the even row (bits 17..0) and the odd row
  // above it, as in the yosys initial-value layout.
  reg [17:0] mem [0:1023];

  task automatic load_init(input integer index, input [319:0] value);
    for (int k = 0; k < 16; k++) mem[index * 16 + k] = value[k * 20 +: 18];
  endtask

  function automatic [2:0] chip_select(input [8*5-1:0] decode);
    chip_select = {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  initial begin
    load_init(0, INITVAL_00);
    load_init(1, INITVAL_01);
    load_init(2, INITVAL_02);
    load_init(3, INITVAL_03);
    load_init(4, INITVAL_04);
    load_init(5, INITVAL_05);
    load_init(6, INITVAL_06);
    load_init(7, INITVAL_07);
    load_init(8, INITVAL_08);
    load_init(9, INITVAL_09);
    load_init(10, INITVAL_0A);
    load_init(11, INITVAL_0B);
    load_init(12, INITVAL_0C);
    load_init(13, INITVAL_0D);
    load_init(14, INITVAL_0E);
    load_init(15, INITVAL_0F);
    load_init(16, INITVAL_10);
    load_init(17, INITVAL_11);
    load_init(18, INITVAL_12);
    load_init(19, INITVAL_13);
    load_init(20, INITVAL_14);
    load_init(21, INITVAL_15);
    load_init(22, INITVAL_16);
    load_init(23, INITVAL_17);
    load_init(24, INITVAL_18);
    load_init(25, INITVAL_19);
    load_init(26, INITVAL_1A);
    load_init(27, INITVAL_1B);
    load_init(28, INITVAL_1C);
    load_init(29, INITVAL_1D);
    load_init(30, INITVAL_1E);
    load_init(31, INITVAL_1F);
    load_init(32, INITVAL_20);
    load_init(33, INITVAL_21);
    load_init(34, INITVAL_22);
    load_init(35, INITVAL_23);
    load_init(36, INITVAL_24);
    load_init(37, INITVAL_25);
    load_init(38, INITVAL_26);
    load_init(39, INITVAL_27);
    load_init(40, INITVAL_28);
    load_init(41, INITVAL_29);
    load_init(42, INITVAL_2A);
    load_init(43, INITVAL_2B);
    load_init(44, INITVAL_2C);
    load_init(45, INITVAL_2D);
    load_init(46, INITVAL_2E);
    load_init(47, INITVAL_2F);
    load_init(48, INITVAL_30);
    load_init(49, INITVAL_31);
    load_init(50, INITVAL_32);
    load_init(51, INITVAL_33);
    load_init(52, INITVAL_34);
    load_init(53, INITVAL_35);
    load_init(54, INITVAL_36);
    load_init(55, INITVAL_37);
    load_init(56, INITVAL_38);
    load_init(57, INITVAL_39);
    load_init(58, INITVAL_3A);
    load_init(59, INITVAL_3B);
    load_init(60, INITVAL_3C);
    load_init(61, INITVAL_3D);
    load_init(62, INITVAL_3E);
    load_init(63, INITVAL_3F);
    latch_a = 18'd0;
    latch_b = 36'd0;
    out_a = 18'd0;
    out_b = 36'd0;
    if ((DATA_WIDTH_A >= 9) != (DATA_WIDTH_B >= 9))
      $error("DP16KD model: widths %0d and %0d on one block are not supported", DATA_WIDTH_A, DATA_WIDTH_B);
    if (WIDE && DATA_WIDTH_A != 36)
      $error("DP16KD model: a 36-bit read port needs the 36-bit write port A, not width %0d", DATA_WIDTH_A);
    if (WIDE && REGMODE_A != REGMODE_B)
      $error("DP16KD model: the 36-bit mode has one output register mode, REGMODE_A and REGMODE_B differ");
  end

  function automatic integer data_bit(input integer index);
    data_bit = index < 8 ? index : index + 1;
  endfunction

  function automatic integer log2_width(input integer width);
    log2_width = (width == 1) ? 0 : (width == 2) ? 1 : 2;
  endfunction

  function automatic [17:0] read_word(input integer width, input [13:0] address);
    reg [17:0] row, result;
    integer element;
    row = mem[address[13:4]];
    result = 18'd0;
    if (width == 18) begin
      result = row;
    end else if (width == 9) begin
      result[8:0] = address[3] ? row[17:9] : row[8:0];
    end else begin
      element = address[3:0] >> log2_width(width);
      for (int k = 0; k < width; k++) result[k] = row[data_bit(element * width + k)];
    end
    return result;
  endfunction

  // Writes land after every read of the same instant, so a read on the
  // other port sees the old word. Width 18 uses address bits 1 and 0 as
  // byte enables.
  task automatic write_word(input integer width, input [13:0] address, input [17:0] data);
    integer element;
    if (width == 18) begin
      if (address[0]) mem[address[13:4]][8:0]  <= data[8:0];
      if (address[1]) mem[address[13:4]][17:9] <= data[17:9];
    end else if (width == 9) begin
      if (address[3]) mem[address[13:4]][17:9] <= data[8:0];
      else            mem[address[13:4]][8:0]  <= data[8:0];
    end else begin
      element = address[3:0] >> log2_width(width);
      for (int k = 0; k < width; k++) mem[address[13:4]][data_bit(element * width + k)] <= data[k];
    end
  endtask

  function automatic [35:0] read_wide(input [13:0] address);
    read_wide = {mem[{address[13:5], 1'b1}], mem[{address[13:5], 1'b0}]};
  endfunction

  task automatic write_wide(input [13:0] address, input [35:0] data);
    if (address[0]) mem[{address[13:5], 1'b0}][8:0]  <= data[8:0];
    if (address[1]) mem[{address[13:5], 1'b0}][17:9] <= data[17:9];
    if (address[2]) mem[{address[13:5], 1'b1}][8:0]  <= data[26:18];
    if (address[3]) mem[{address[13:5], 1'b1}][17:9] <= data[35:27];
  endtask

  function automatic [17:0] width_mask(input integer width);
    width_mask = (width == 18) ? 18'h3FFFF : ((18'd1 << width) - 18'd1);
  endfunction

  // port A
  wire async_reset_a = (RESETMODE == "ASYNC") && RSTA;

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a) begin
      latch_a <= 18'd0;
      out_a <= 18'd0;
    end else begin
      if (REGMODE_A == "OUTREG") begin
        if (RSTA) out_a <= 18'd0;
        else if (OCEA) out_a <= latch_a;
      end
      if (RSTA) begin
        latch_a <= 18'd0;
      end else if (CEA && csa == chip_select(CSDECODE_A)) begin
        if (DATA_WIDTH_A == 36) begin
          if (WEA) write_wide(ada, {dib, dia});
        end else if (WEA) begin
          if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, ada);
          else if (WRITEMODE_A == "WRITETHROUGH") latch_a <= dia & width_mask(DATA_WIDTH_A);
          write_word(DATA_WIDTH_A, ada, dia);
        end else begin
          latch_a <= read_word(DATA_WIDTH_A, ada);
        end
      end
    end
  end

  // port B
  wire async_reset_b = (RESETMODE == "ASYNC") && RSTB;

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b) begin
      latch_b <= 36'd0;
      out_b <= 36'd0;
    end else begin
      if (REGMODE_B == "OUTREG") begin
        if (RSTB) out_b <= 36'd0;
        else if (OCEB) out_b <= latch_b;
      end
      if (RSTB) begin
        latch_b <= 36'd0;
      end else if (CEB && csb == chip_select(CSDECODE_B)) begin
        if (WIDE) begin
          if (WEB) $error("DP16KD model: write on the read port of the 36-bit mode");
          latch_b <= read_wide(adb);
        end else if (WEB) begin
          if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= {18'd0, read_word(DATA_WIDTH_B, adb)};
          else if (WRITEMODE_B == "WRITETHROUGH") latch_b <= {18'd0, dib & width_mask(DATA_WIDTH_B)};
          write_word(DATA_WIDTH_B, adb, dib);
        end else begin
          latch_b <= {18'd0, read_word(DATA_WIDTH_B, adb)};
        end
      end
    end
  end

endmodule

`timescale 1ps/1ps
// Testbench error count and link checksums, kept apart from the RTL package
package tb_pkg;

  int unsigned error_count;
  string first_error;

  // Every model reports through here so that the final verdict sees it.
  function automatic void tb_error(input string message);
    if (error_count == 0) first_error = message;
    error_count++;
    $error("%s", message);
  endfunction

  function automatic string tb_first_error();
    return first_error;
  endfunction

  // counted like an error but not printed, for repeats of one check
  function automatic void tb_error_quiet();
    error_count++;
  endfunction

  function automatic int unsigned tb_errors();
    return error_count;
  endfunction

  // CRC-32 as zlib, register kept inverted between calls
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'd0};
    for (int i = 0; i < 8; i++) c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  function automatic logic [15:0] header_check(input logic [63:0] word0, input logic [63:0] word1);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int b = 0; b < 6; b++) c = crc16_step(c, word0[8*b +: 8]);
    for (int b = 0; b < 8; b++) c = crc16_step(c, word1[8*b +: 8]);
    return c;
  endfunction

  // Decimal or 0x-prefixed hex token, bit 64 set when it parsed. Icarus has
  // no getc, no output arguments on functions and a %h that does not skip
  // a prefix, so the digits are walked by hand.
  function automatic logic [64:0] parse_number(input string token);
    bit ok;
    logic [63:0] value;
    logic [7:0] c;
    int start;
    bit hex;
    value = 0;
    ok = token.len() > 0;
    hex = token.len() > 2 && token[0] == 8'h30 && (token[1] == 8'h78 || token[1] == 8'h58);
    start = hex ? 2 : 0;
    if (hex && token.len() == 2) ok = 0;
    for (int k = start; k < token.len(); k++) begin
      c = token[k];
      if (c >= 8'h30 && c <= 8'h39) value = (hex ? value << 4 : value * 10) + 64'(c - 8'h30);
      else if (hex && c >= 8'h61 && c <= 8'h66) value = (value << 4) + 64'(c - 8'h61 + 10);
      else if (hex && c >= 8'h41 && c <= 8'h46) value = (value << 4) + 64'(c - 8'h41 + 10);
      else ok = 0;
    end
    return {ok, value};
  endfunction

  // Bare hex token (frame words, bf16 values), bit 64 set when it parsed
  function automatic logic [64:0] parse_hex(input string token);
    bit ok;
    logic [63:0] value;
    logic [7:0] c;
    value = 0;
    ok = token.len() > 0 && token.len() <= 16;
    for (int k = 0; k < token.len(); k++) begin
      c = token[k];
      if (c >= 8'h30 && c <= 8'h39) value = (value << 4) + 64'(c - 8'h30);
      else if (c >= 8'h61 && c <= 8'h66) value = (value << 4) + 64'(c - 8'h61 + 10);
      else if (c >= 8'h41 && c <= 8'h46) value = (value << 4) + 64'(c - 8'h41 + 10);
      else ok = 0;
    end
    return {ok, value};
  endfunction

endpackage

// Parallel CRC matrices for the receive link
package rx_crc_pkg;

  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;
  localparam logic [15:0] CRC16_POLY = 16'h1021;

  // CRC-32 as zlib, stepped over one 64-bit link word (byte 0 first, each
  // byte from bit 0). Row j (bits [96j+95:96j]) lists the state bits
  // [31:0] and word bits [95:32] whose XOR is next-state bit j. The register is kept un-inverted.
  function automatic logic [32*96-1:0] crc32_word_matrix();
    logic [95:0] row [32];
    logic [32*96-1:0] flat;
    logic [95:0] feedback;
    for (int j = 0; j < 32; j++) row[j] = 96'b1 << j;
    for (int i = 0; i < 64; i++) begin
      feedback = row[0] ^ (96'b1 << (32 + i));
      for (int j = 0; j < 31; j++) row[j] = row[j + 1];
      row[31] = '0;
      for (int j = 0; j < 32; j++)
        if (CRC32_POLY[j]) row[j] = row[j] ^ feedback;
    end
    for (int j = 0; j < 32; j++) flat[96 * j +: 96] = row[j];
    return flat;
  endfunction

  // CRC-16/CCITT-FALSE stepped over the first `bytes` bytes of a word, each
  // byte from bit 7. Row j (80 bits) lists state bits [15:0] and word bits
  // [79:16].
  function automatic logic [16*80-1:0] crc16_word_matrix(input int bytes);
    logic [79:0] row [16];
    logic [16*80-1:0] flat;
    logic [79:0] feedback;
    for (int j = 0; j < 16; j++) row[j] = 80'b1 << j;
    for (int b = 0; b < bytes; b++)
      for (int i = 7; i >= 0; i--) begin
        feedback = row[15] ^ (80'b1 << (16 + 8 * b + i));
        for (int j = 15; j > 0; j--) row[j] = row[j - 1];
        row[0] = '0;
        for (int j = 0; j < 16; j++)
          if (CRC16_POLY[j]) row[j] = row[j] ^ feedback;
      end
    for (int j = 0; j < 16; j++) flat[80 * j +: 80] = row[j];
    return flat;
  endfunction

  localparam logic [32*96-1:0] CRC32_WORD   = crc32_word_matrix();
  localparam logic [16*80-1:0] CRC16_HEADER = crc16_word_matrix(6);
  localparam logic [16*80-1:0] CRC16_WORD   = crc16_word_matrix(8);

  function automatic logic [31:0] crc32_state_part(input logic [31:0] state);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^(state & CRC32_WORD[96 * j +: 32]);
    return result;
  endfunction

  function automatic logic [31:0] crc32_data_part(input logic [63:0] data);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^(data & CRC32_WORD[96 * j + 32 +: 64]);
    return result;
  endfunction

  // header check state after bytes 0..5 of header word 0, from 0xFFFF
  function automatic logic [15:0] crc16_header_start(input logic [47:0] data);
    logic [15:0] result;
    for (int j = 0; j < 16; j++)
      result[j] = ^(16'hFFFF & CRC16_HEADER[80 * j +: 16]) ^ ^(data & CRC16_HEADER[80 * j + 16 +: 48]);
    return result;
  endfunction

  function automatic logic [15:0] crc16_state_part(input logic [15:0] state);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) result[j] = ^(state & CRC16_WORD[80 * j +: 16]);
    return result;
  endfunction

  function automatic logic [15:0] crc16_data_part(input logic [63:0] data);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) result[j] = ^(data & CRC16_WORD[80 * j + 16 +: 64]);
    return result;
  endfunction

endpackage

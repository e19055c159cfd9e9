// Return FIFO of one channel, two beats a word so the scatter can take a row
// in five core cycles. Row beats are paired in the SDRAM domain, and an END
// goes in at once with a zero upper half, so every row starts a word.
module row_return_fifo
  import fe_pkg::RET_END;
(
  input  logic         clk_sdram,
  input  logic         rst_sdram_n,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [71:0]  ret_data,
  output logic [9:0]   ret_space,

  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [143:0] word_data,
  output logic         empty
);

  // pairing
  logic        held;
  logic [71:0] held_beat;
  logic        end_beat;
  logic        wr_valid;
  logic [8:0]  wr_space;

  assign end_beat = !held && ret_data[71:70] == RET_END;
  assign wr_valid = ret_valid && (held || end_beat);

  // The pairing follows the channel's beats, not the FIFO's acceptance. Row
  // beats are never refused outside a reset, and a row cut by a core reset
  // is thrown away by the flush, so the pairs stay aligned to rows.
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n)                held <= 1'b0;
    else if (ret_valid && !end_beat) held <= !held;
  end

  always_ff @(posedge clk_sdram) begin
    if (ret_valid && !held) held_beat <= ret_data;
  end

  // Room in beats, less the beat waiting for its partner. It is registered
  // to keep the pointer arithmetic off the channel's room checks, and the
  // channel allows for the extra cycle of lag.
  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) ret_space <= '0;
    else              ret_space <= {wr_space, 1'b0} - 10'(held);
  end

`ifndef SYNTHESIS
  // The channel writes an END on its own room check, not on the ready, so
  // with both sides out of reset an END must always find the FIFO ready.
  always @(posedge clk_sdram) begin
    if (rst_sdram_n && rst_core_n && ret_valid && end_beat && !ret_ready)
      $error("row_return_fifo: END written while the FIFO is not ready");
  end
`endif

  cdc_async_fifo #(.WIDTH(144), .DEPTH_LOG2(8), .OUT_REG(1)) fifo (
    .clk_wr(clk_sdram), .rst_wr_n(rst_sdram_n), .wr_valid, .wr_ready(ret_ready),
    .wr_data(held ? {ret_data, held_beat} : {72'd0, ret_data}),
    .wr_space, .rd_popped(),
    .clk_rd(clk_core), .rst_rd_n(rst_core_n), .rd_valid(word_valid), .rd_ready(word_ready),
    .rd_data(word_data), .rd_empty(empty)
  );

endmodule

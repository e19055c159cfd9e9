// Batch events for the batch period study, bound into tb_top by TRACE=1
module batch_trace;
  wire clk_core = tb_top.dut.clk_core;

  // segmenter and scatter
  always @(posedge clk_core) begin
    if (tb_top.dut.segmenter.open_go)
      $display("TRACE %0d OPEN epoch=%0d", $time / 1000, tb_top.dut.segmenter.l3_data[39:28]);
    if (tb_top.dut.segmenter.close_done)
      $display("TRACE %0d CLOSE epoch=%0d", $time / 1000,
               tb_top.dut.segmenter.slot_epoch[tb_top.dut.segmenter.open_slot]);
    if (tb_top.dut.segmenter.start_go)
      $display("TRACE %0d SCATTER_START epoch=%0d", $time / 1000, tb_top.dut.scat_start_epoch);
    if (tb_top.dut.scat_done)
      $display("TRACE %0d SCATTER_END epoch=%0d", $time / 1000, tb_top.dut.scat_done_epoch);
  end

  // readout
  always @(posedge clk_core) begin
    if (tb_top.dut.segmenter.out_go)
      $display("TRACE %0d READOUT_START epoch=%0d", $time / 1000,
               tb_top.dut.segmenter.slot_epoch[tb_top.dut.segmenter.out_ptr]);
    if (tb_top.dut.out_done)
      $display("TRACE %0d READOUT_END copy=%0d", $time / 1000, tb_top.dut.out_done_copy);
  end

  // ENDs reaching the scatter
  for (genvar c = 0; c < 4; c++) begin : g_end
    always @(posedge clk_core)
      if (tb_top.dut.scatter_unit.end_arrival[c])
        $display("TRACE %0d END channel=%0d epoch=%0d", $time / 1000, c,
                 tb_top.dut.scatter_unit.first[c][68:57]);
  end
endmodule

module channel_trace #(
  parameter int CHANNEL = 0
) (
  input logic        clk,
  input logic        take_row,
  input logic        take_end,
  input logic [11:0] epoch
);
  always @(posedge clk) begin
    if (take_row) $display("TRACE %0d TAKE_ROW channel=%0d epoch=%0d", $time / 1000, CHANNEL, epoch);
    if (take_end) $display("TRACE %0d TAKE_END channel=%0d epoch=%0d", $time / 1000, CHANNEL, epoch);
  end
endmodule

bind tb_top batch_trace batch_trace ();

bind sdram_channel channel_trace #(.CHANNEL(CHANNEL)) channel_trace (
  .clk(clk), .take_row(take_row), .take_end(take_end), .epoch(req_epoch)
);

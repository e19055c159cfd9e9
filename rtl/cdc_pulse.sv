// Lossless event crossing: the source counts events in gray code, the
// destination emits one pulse per cycle until it has caught up
module cdc_pulse #(
  parameter int WIDTH = 4,
  // Both sides held in reset while either is, for a source whose reset the
  // destination does not share
  parameter bit JOINT_RESET = 1'b0
) (
  input  logic clk_src,
  input  logic rst_src_n,
  input  logic event_in,
  input  logic clk_dst,
  input  logic rst_dst_n,
  output logic event_out
);

  logic [WIDTH-1:0] src_bin, src_gray, dst_gray, dst_seen_bin, dst_target_bin;
  logic             src_rst_n, dst_rst_n;

  // A source count cleared by its own reset would look to the destination
  // like up to 2^WIDTH - 1 new events. With JOINT_RESET the destination
  // restarts with it, and only events still in the synchronizer are lost.
  if (JOINT_RESET) begin : g_joint
    logic both_n;
    assign both_n = rst_src_n & rst_dst_n;
    cdc_reset_sync src_reset (.clk(clk_src), .rst_in_n(both_n), .rst_out_n(src_rst_n));
    cdc_reset_sync dst_reset (.clk(clk_dst), .rst_in_n(both_n), .rst_out_n(dst_rst_n));
  end else begin : g_own
    assign src_rst_n = rst_src_n;
    assign dst_rst_n = rst_dst_n;
  end

  always_ff @(posedge clk_src or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_bin  <= '0;
      src_gray <= '0;
    end else if (event_in) begin
      src_bin  <= src_bin + 1'b1;
      src_gray <= (src_bin + 1'b1) ^ ((src_bin + 1'b1) >> 1);
    end
  end

  cdc_sync #(.WIDTH(WIDTH)) sync_gray (
    .clk(clk_dst), .rst_n(dst_rst_n), .d(src_gray), .q(dst_gray)
  );

  always_comb begin
    dst_target_bin[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_target_bin[i] = dst_target_bin[i+1] ^ dst_gray[i];
  end

  // Event bursts faster than 2^WIDTH-1 per synchronizer delay would alias,
  // so callers keep WIDTH well above the burst they can produce.
  always_ff @(posedge clk_dst or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_seen_bin <= '0;
      event_out    <= 1'b0;
    end else begin
      event_out <= dst_seen_bin != dst_target_bin;
      if (dst_seen_bin != dst_target_bin) dst_seen_bin <= dst_seen_bin + 1'b1;
    end
  end

endmodule

// Lossless event crossing: the source counts events in gray code, the
// destination emits one pulse per cycle until it has caught up
module cdc_pulse #(
  parameter int WIDTH = 4
) (
  input  logic clk_src,
  input  logic rst_src_n,
  input  logic event_in,
  input  logic clk_dst,
  input  logic rst_dst_n,
  output logic event_out
);

  logic [WIDTH-1:0] src_bin, src_gray, dst_gray, dst_seen_bin, dst_target_bin;

  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n) begin
      src_bin  <= '0;
      src_gray <= '0;
    end else if (event_in) begin
      src_bin  <= src_bin + 1'b1;
      src_gray <= (src_bin + 1'b1) ^ ((src_bin + 1'b1) >> 1);
    end
  end

  cdc_sync #(.WIDTH(WIDTH)) sync_gray (
    .clk(clk_dst), .rst_n(rst_dst_n), .d(src_gray), .q(dst_gray)
  );

  always_comb begin
    dst_target_bin[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_target_bin[i] = dst_target_bin[i+1] ^ dst_gray[i];
  end

  // Event bursts faster than 2^WIDTH-1 per synchronizer delay would alias,
  // so callers keep WIDTH well above the burst they can produce.
  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n) begin
      dst_seen_bin <= '0;
      event_out    <= 1'b0;
    end else begin
      event_out <= dst_seen_bin != dst_target_bin;
      if (dst_seen_bin != dst_target_bin) dst_seen_bin <= dst_seen_bin + 1'b1;
    end
  end

endmodule

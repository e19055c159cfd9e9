// Multi-bit word crossing with a toggle request and acknowledge; the
// destination copy follows the source value with a few cycles of delay
module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             clk_src,
  input  logic             rst_src_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             clk_dst,
  input  logic             rst_dst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             req_toggle, ack_sync, req_sync, req_seen;
  logic [WIDTH-1:0] hold;

  // source: capture and raise a request when the last one was acknowledged
  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n) begin
      req_toggle <= 1'b0;
      hold       <= '0;
    end else if (req_toggle == ack_sync) begin
      hold       <= src_data;
      req_toggle <= ~req_toggle;
    end
  end

  cdc_sync sync_ack (.clk(clk_src), .rst_n(rst_src_n), .d(req_seen), .q(ack_sync));
  cdc_sync sync_req (.clk(clk_dst), .rst_n(rst_dst_n), .d(req_toggle), .q(req_sync));

  // destination: hold is stable while the request toggle is in flight
  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n) begin
      req_seen   <= 1'b0;
      dst_data   <= '0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_sync != req_seen) begin
        req_seen   <= req_sync;
        dst_data   <= hold;
        dst_update <= 1'b1;
      end
    end
  end

endmodule

// Multi-bit word crossing with a toggle request and acknowledge. The
// destination copy follows the source value with a few cycles of delay.
//
// With RESET_GUARD each side sees the other's reset as a synchronized level
// instead of sharing it. A source reset then posts no word: the held word
// and the acknowledge take no source reset, so a copy in flight finishes on
// a stable word, and the destination absorbs the cleared request while it
// sees the source in reset. A destination reset stops the source from
// loading until the destination is out of it.
module cdc_handshake #(
  parameter int WIDTH = 32,
  parameter bit RESET_GUARD = 1'b0,
  // with RESET_GUARD, the destination copy reads zero while the source is
  // seen in reset, instead of keeping the last word
  parameter bit CLEAR_ON_SOURCE_RESET = 1'b0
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

  // With RESET_GUARD the acknowledge keeps following the destination
  // through a source reset, so the source loads again only once the
  // destination has let go of the word it may still be copying.
  cdc_sync sync_ack (.clk(clk_src), .rst_n(RESET_GUARD || rst_src_n), .d(req_seen), .q(ack_sync));
  cdc_sync sync_req (.clk(clk_dst), .rst_n(rst_dst_n), .d(req_toggle), .q(req_sync));

  if (RESET_GUARD) begin : g_guard
    logic source_resetting, source_down, destination_resetting, destination_down, send;

    // reset flags, set by each side's reset and cleared in its first cycle
    always_ff @(posedge clk_src or negedge rst_src_n)
      if (!rst_src_n) source_resetting <= 1'b1;
      else            source_resetting <= 1'b0;

    always_ff @(posedge clk_dst or negedge rst_dst_n)
      if (!rst_dst_n) destination_resetting <= 1'b1;
      else            destination_resetting <= 1'b0;

    cdc_sync #(.RESET_VALUE(1'b1)) sync_source_down (
      .clk(clk_dst), .rst_n(rst_dst_n), .d(source_resetting), .q(source_down)
    );
    cdc_sync #(.RESET_VALUE(1'b1)) sync_destination_down (
      .clk(clk_src), .rst_n(rst_src_n), .d(destination_resetting), .q(destination_down)
    );

    // source: load and toggle one cycle after the acknowledge, from a flop
    // that a reset can only clear
    always_ff @(posedge clk_src or negedge rst_src_n) begin
      if (!rst_src_n) begin
        send       <= 1'b0;
        req_toggle <= 1'b0;
      end else begin
        send <= !send && req_toggle == ack_sync && !destination_down;
        if (send) req_toggle <= ~req_toggle;
      end
    end

    always_ff @(posedge clk_src)
      if (send) hold <= src_data;

    // destination
    always_ff @(posedge clk_dst or negedge rst_dst_n) begin
      if (!rst_dst_n) begin
        req_seen   <= 1'b0;
        dst_data   <= '0;
        dst_update <= 1'b0;
      end else begin
        dst_update <= 1'b0;
        if (source_down) begin
          req_seen <= req_sync;
          if (CLEAR_ON_SOURCE_RESET) dst_data <= '0;
        end else if (req_sync != req_seen) begin
          req_seen   <= req_sync;
          dst_data   <= hold;
          dst_update <= 1'b1;
        end
      end
    end
  end else begin : g_plain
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
  end

endmodule

// Receive link: eight LVDS lanes in, record and update streams out
module link_rx #(
  // Plain flops stand in for the lane cells when the unit is timed alone.
  parameter bit PRIMITIVES = 1'b1
) (
  input  logic        clk,
  input  logic        clk_edge,
  input  logic        rst_n,

  input  logic [7:0]  rx_data_pad,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [49:0] rec_data,
  input  logic [31:0] rec_popped,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [33:0] upd_data,
  input  logic [31:0] upd_freed,
  input  logic [31:0] written_total,
  output logic        upd_staged,

  output logic [31:0] rec_limit,
  output logic [31:0] upd_limit,
  output logic [31:0] write_count,
  output logic [15:0] frame_next,
  output logic [7:0]  update_expected,
  output logic        update_restart,
  output logic [16:0] last_open,

  output logic        rx_up,
  output logic        credit_up,
  input  logic        link_hold,
  input  logic        record_live,
  input  logic        flush_done,
  input  logic        retrain_req,
  input  logic [6:0]  rx_delay,
  input  logic        train_enable,
  input  logic        train_narrow,
  input  logic [6:0]  train_min_width,
  output logic [127:0] eye,

  output logic        ev_crc_error,
  output logic        ev_header_error,
  output logic        ev_retrain,
  output logic        ev_update_in,
  output logic        ev_frame_discarded,
  output logic        ev_out_of_order,
  output logic        err_valid,
  input  logic        err_ready,
  output logic [31:0] err_data,
  output logic        err_lost
);

  logic [31:0] nibbles;
  logic [7:0]  delay_loadn;
  logic [7:0]  delay_move;
  logic [7:0]  delay_direction;

  // The lane cells sit at the pads, far from the rest of the receiver, so
  // they take a reset copy of their own.
  logic rst_lane_n;

  cdc_reset_sync #(.STAGES(2)) lane_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(rst_lane_n));

  for (genvar k = 0; k < 8; k++) begin : lane
    rx_lane #(.PRIMITIVES(PRIMITIVES)) capture (
      .clk            (clk),
      .clk_edge       (clk_edge),
      .rst_n          (rst_lane_n),
      .pad            (rx_data_pad[k]),
      .delay_loadn    (delay_loadn[k]),
      .delay_move     (delay_move[k]),
      .delay_direction(delay_direction[k]),
      .nibble         (nibbles[4 * k +: 4])
    );
  end

  rx_core core (
    .clk               (clk),
    .rst_n             (rst_n),
    .nibbles           (nibbles),
    .delay_loadn       (delay_loadn),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .rec_popped        (rec_popped),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_data          (upd_data),
    .upd_freed         (upd_freed),
    .written_total     (written_total),
    .upd_staged        (upd_staged),
    .rec_limit         (rec_limit),
    .upd_limit         (upd_limit),
    .write_count       (write_count),
    .frame_next        (frame_next),
    .update_expected   (update_expected),
    .update_restart    (update_restart),
    .rx_up             (rx_up),
    .credit_up         (credit_up),
    .link_hold         (link_hold),
    .record_live       (record_live),
    .flush_done        (flush_done),
    .retrain_req       (retrain_req),
    .rx_delay          (rx_delay),
    .train_enable      (train_enable),
    .train_narrow      (train_narrow),
    .train_min_width   (train_min_width),
    .eye               (eye),
    .ev_crc_error      (ev_crc_error),
    .ev_header_error   (ev_header_error),
    .ev_retrain        (ev_retrain),
    .ev_update_in      (ev_update_in),
    .ev_frame_discarded(ev_frame_discarded),
    .ev_out_of_order   (ev_out_of_order),
    .err_valid         (err_valid),
    .err_ready         (err_ready),
    .err_data          (err_data),
    .err_lost          (err_lost)
  );

  // last OPEN passed on, for LINK_UP
  // The stream handshake is registered first, because the FIFO it comes
  // from may sit far from this register.
  logic        open_taken;
  logic [15:0] open_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_open  <= '0;
      open_taken <= 1'b0;
      open_id    <= '0;
    end else begin
      open_taken <= rec_valid && rec_ready && rec_data[49:48] == fe_pkg::REC_OPEN;
      open_id    <= rec_data[15:0];
      if (open_taken) last_open <= {1'b1, open_id};
    end
  end

endmodule

// One SDRAM channel with its request FIFO, for out-of-context timing of the
// intake: the channel's request decision starts at the FIFO reader's pair,
// which the channel alone does not hold. HEAD_BITS 0 gives the pair's mux
// for every bit, for comparison.
module channel_intake_ooc #(
  parameter int HEAD_BITS = 14
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [45:0] wr_data,
  output logic [9:0]  wr_space,

  input  logic        clk,
  input  logic        clk_capture,
  input  logic        rst_n,
  output logic        ret_valid,
  input  logic        ret_ready,
  output logic [71:0] ret_data,
  input  logic [9:0]  ret_space,
  input  logic        q_valid,
  output logic        q_pop,
  input  logic [1:0]  q_kind,
  input  logic [11:0] q_data,
  input  logic [21:0] upd_slot_g,
  output logic        pool_rd_valid,
  output logic [6:0]  pool_rd_slot,
  input  logic        pool_rd_grant,
  input  logic        pool_rd_data_valid,
  input  logic [31:0] pool_rd_data,
  output logic        pool_free_valid,
  output logic [6:0]  pool_free_slot,
  input  logic        flush,
  output logic        flush_ack,
  input  logic        reset_req,
  input  logic        close_req,
  output logic        idle_at_boundary,
  output logic        init_done,
  output logic        cut,
  output logic        cut_open,
  output logic        ev_update_written,
  output logic        sd_clk,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_ba,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  inout  wire  [31:0] sd_dq,
  output logic        cke
);

  logic        req_valid, req_ready;
  logic [45:0] req_data;

  cdc_async_fifo #(.WIDTH(46), .DEPTH_LOG2(9), .OUT_REG(4), .HEAD_BITS(HEAD_BITS)) request_fifo (
    .clk_wr(clk_core), .rst_wr_n(rst_core_n), .wr_valid, .wr_ready, .wr_data, .wr_space, .rd_popped(),
    .clk_rd(clk), .rst_rd_n(rst_n), .rd_valid(req_valid), .rd_ready(req_ready), .rd_data(req_data),
    .rd_empty()
  );

  sdram_channel #(.PRIMITIVES(1'b0)) channel (
    .clk, .clk_capture, .rst_n, .req_valid, .req_ready, .req_data,
    .ret_valid, .ret_ready, .ret_data, .ret_space,
    .q_valid, .q_pop, .q_kind, .q_data, .upd_slot_g,
    .pool_rd_valid, .pool_rd_slot, .pool_rd_grant, .pool_rd_data_valid, .pool_rd_data,
    .pool_free_valid, .pool_free_slot,
    .flush, .flush_ack, .reset_req, .close_req, .idle_at_boundary, .init_done, .cut, .cut_open,
    .ev_update_written,
    .sd_clk, .sd_a, .sd_ba, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_dq, .cke
  );

endmodule

// QSPI slave in the SCK domain. A complete access goes to the core with a
// request toggle and is answered with a status nibble and, for a read, eight
// data nibbles. CS_N clears the access state, and the commit toggle marks an
// access that ran to its last nibble, which read side effects wait for. A
// core reset that arrives in the access cuts it, and a cut access is not
// issued or committed and is answered 0x5.
module reg_qspi (
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_in,
  output logic [3:0]  qspi_io_out,
  output logic        qspi_io_oe,

  input  logic        rst_n,

  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        commit_toggle,
  input  logic        ack_toggle,
  input  logic [31:0] rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;
  localparam logic [3:0] STATUS_ACK  = 4'hA;
  localparam logic [3:0] STATUS_NACK = 4'h5;

  // Core reset seen in this domain. It releases after three SCK edges, which
  // fall in the command phase of the first access after the reset.
  logic rst_sck_n, core_ready, ack_sync;

  cdc_reset_sync core_reset (.clk(qspi_sck), .rst_in_n(rst_n), .rst_out_n(rst_sck_n));
  cdc_sync ack_crossing (.clk(qspi_sck), .rst_n(rst_sck_n), .d(ack_toggle), .q(ack_sync));

  always_ff @(posedge qspi_sck or negedge rst_sck_n) begin
    if (!rst_sck_n) core_ready <= 1'b0;
    else            core_ready <= 1'b1;
  end

  // access state, cleared by CS_N
  logic [4:0]  count;
  logic [51:0] shift;
  logic        issued, is_read, is_write, ready_seen, cut;
  logic [7:0]  command;
  logic        request, idle, issue;

  assign idle  = ack_sync == req_toggle;
  assign issue = request && core_ready && idle && !cut;

  always_comb begin
    command = 8'h00;
    request = 1'b0;
    if (count == 5'd5) begin
      command = shift[19:12];
      request = command == CMD_READ;
    end else if (count == 5'd13) begin
      command = shift[51:44];
      request = command == CMD_WRITE;
    end
  end

  always_ff @(posedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      count    <= '0;
      shift    <= '0;
      issued     <= 1'b0;
      is_read    <= 1'b0;
      is_write   <= 1'b0;
      ready_seen <= 1'b0;
      cut        <= 1'b0;
    end else begin
      if (count != 5'd31) count <= count + 1'b1;
      shift <= {shift[47:0], qspi_io_in};
      if (count == 5'd5  && command == CMD_READ)  is_read  <= 1'b1;
      if (count == 5'd13 && command == CMD_WRITE) is_write <= 1'b1;
      if (issue) issued <= 1'b1;

      // A reset holds core_ready low for at least four edges, and after a
      // reset before the access it is back by the fourth, so a low ready
      // after the first ready edge or from the fifth edge on is a reset in
      // the access. One still pending as CS_N falls is taken as before it.
      if (core_ready)                         ready_seen <= 1'b1;
      else if (ready_seen || count >= 5'd4) cut        <= 1'b1;
    end
  end

  // Request and commit toggles survive CS_N and follow the core reset. The
  // access count is zero while CS_N is high, so neither moves then.
  always_ff @(posedge qspi_sck or negedge rst_sck_n) begin
    if (!rst_sck_n) begin
      req_toggle    <= 1'b0;
      commit_toggle <= 1'b0;
    end else begin
      if (issue) req_toggle <= ~req_toggle;
      if (count == 5'd22 && issued && !cut) commit_toggle <= ~commit_toggle;
    end
  end

  // Held from the request until the next one, which the core has long
  // finished reading by then.
  always_ff @(posedge qspi_sck) begin
    if (issue) begin
      req_write <= count == 5'd13;
      req_addr  <= count == 5'd13 ? shift[43:28] : {shift[11:0], qspi_io_in};
      req_wdata <= {shift[27:0], qspi_io_in};
    end
  end

  // answer, driven on the falling edge
  logic [31:0] out_shift;
  logic [3:0]  status;

  assign status = issued && core_ready && idle && !cut ? STATUS_ACK : STATUS_NACK;

  always_ff @(negedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      qspi_io_oe  <= 1'b0;
      qspi_io_out <= '0;
      out_shift   <= '0;
    end else if ((is_read && count == 5'd14) || (is_write && count == 5'd22)) begin
      qspi_io_oe  <= 1'b1;
      qspi_io_out <= status;
      out_shift   <= status == STATUS_ACK ? rdata : '0;
    end else if (is_read && count >= 5'd15 && count <= 5'd22) begin
      qspi_io_out <= out_shift[31:28];
      out_shift   <= {out_shift[27:0], 4'd0};
    end
  end

endmodule

`timescale 1ps/1ps
// Board controller end of the register port: mode 0 QSPI, nibble wide
module qspi_master #(
  parameter longint SCK_PERIOD = 50000
) (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  import tb_pkg::*;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;
  localparam int DUMMY_CLOCKS = 8;
  localparam logic [3:0] STATUS_ACK  = 4'hA;
  localparam logic [3:0] STATUS_BUSY = 4'h5;

  logic [3:0] io_out;
  logic       io_drive;
  assign io = io_drive ? io_out : 4'bz;

  longint sck_period;

  initial begin
    sck_period = SCK_PERIOD;
    sck = 1'b0;
    cs_n = 1'b1;
    io_out = 4'd0;
    io_drive = 1'b0;
  end

  // one clock: the master changes IO after the falling edge and both ends
  // sample on the rising edge
  task automatic clock_out(input logic [3:0] nibble, input bit drive);
    io_drive = drive;
    io_out = nibble;
    #(sck_period / 2);
    sck = 1'b1;
    #(sck_period / 2);
    sck = 1'b0;
  endtask

  task automatic clock_in(output logic [3:0] nibble);
    io_drive = 1'b0;
    #(sck_period / 2);
    sck = 1'b1;
    nibble = io;
    #(sck_period / 2);
    sck = 1'b0;
  endtask

  task automatic finish_access();
    io_drive = 1'b0;
    #(sck_period / 2);
    cs_n = 1'b1;
    #(sck_period);
  endtask

  // Sends the first clocks of an access; stops after `limit` clocks when
  // limit is below the length of the access. Returns the clocks sent.
  task automatic send_header(input logic [7:0] command, input logic [15:0] address,
                             input bit with_data, input logic [31:0] data,
                             input int limit, output int sent);
    sent = 0;
    cs_n = 1'b0;
    for (int k = 1; k >= 0 && sent < limit; k--) begin
      clock_out(command[4*k +: 4], 1'b1);
      sent++;
    end
    for (int k = 3; k >= 0 && sent < limit; k--) begin
      clock_out(address[4*k +: 4], 1'b1);
      sent++;
    end
    if (with_data)
      for (int k = 7; k >= 0 && sent < limit; k--) begin
        clock_out(data[4*k +: 4], 1'b1);
        sent++;
      end
    for (int k = 0; k < DUMMY_CLOCKS && sent < limit; k++) begin
      clock_out(4'd0, 1'b0);
      sent++;
    end
  endtask

  task automatic write_once(input logic [15:0] address, input logic [31:0] data,
                            output logic [3:0] status);
    int sent;
    send_header(COMMAND_WRITE, address, 1, data, 1 << 20, sent);
    clock_in(status);
    finish_access();
  endtask

  task automatic read_once(input logic [15:0] address, output logic [31:0] data,
                           output logic [3:0] status);
    int sent;
    logic [3:0] nibble;
    send_header(COMMAND_READ, address, 0, 32'd0, 1 << 20, sent);
    clock_in(status);
    data = 32'd0;
    for (int k = 0; k < 8; k++) begin
      clock_in(nibble);
      data = {data[27:0], nibble};
    end
    finish_access();
  endtask

  // A busy answer is retried; anything else but ACK is an error.
  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input int attempts, output bit ok);
    logic [3:0] status;
    ok = 0;
    for (int attempt = 0; attempt < attempts && !ok; attempt++) begin
      write_once(address, data, status);
      if (status === STATUS_ACK) ok = 1;
      else if (status !== STATUS_BUSY)
        tb_error($sformatf("qspi: write 0x%03h answered status %h", address, status));
      else #(20 * SCK_PERIOD);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               input int attempts, output bit ok);
    logic [3:0] status;
    ok = 0;
    data = 32'd0;
    for (int attempt = 0; attempt < attempts && !ok; attempt++) begin
      read_once(address, data, status);
      if (status === STATUS_ACK) ok = 1;
      else if (status !== STATUS_BUSY)
        tb_error($sformatf("qspi: read 0x%03h answered status %h", address, status));
      else #(20 * SCK_PERIOD);
    end
  endtask

  // One write at another SCK period, for a reset aimed at a point of the
  // access. The status is returned as sampled, without a retry.
  task automatic write_at_period(input logic [15:0] address, input logic [31:0] data, input longint period,
                                 output logic [3:0] status);
    sck_period = period;
    write_once(address, data, status);
    sck_period = SCK_PERIOD;
  endtask

  // a write cut off by CS_N after `clocks` clocks
  task automatic abort_write(input logic [15:0] address, input logic [31:0] data, input int clocks);
    int sent;
    send_header(COMMAND_WRITE, address, 1, data, clocks, sent);
    finish_access();
  endtask

endmodule

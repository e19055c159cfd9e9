// Two bidirectional pads through instantiated BB cells. Read after the cell
// library's simulation model alone, they lost their enable; with the I/O
// cell as a black box ahead of the library, T stays live.
module two_pads (
  input  logic       clk,
  input  logic [1:0] data_out,
  input  logic [1:0] drive,
  output logic [1:0] data_in,
  inout  wire  [1:0] pad
);

  logic [1:0] data_q, drive_q, pad_in;

  always_ff @(posedge clk) begin
    data_q  <= data_out;
    drive_q <= drive;
    data_in <= pad_in;
  end

  for (genvar i = 0; i < 2; i++) begin : g_pad
    BB buffer (.I(data_q[i]), .T(!drive_q[i]), .O(pad_in[i]), .B(pad[i]));
  end

endmodule

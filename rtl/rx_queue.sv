// Small record queue in distributed RAM
module rx_queue #(
  parameter int WIDTH = 50,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             overflow,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [AW-1:0]    write_index;
  logic [AW-1:0]    read_index;
  logic [AW:0]      count;
  logic             full;
  logic             pop;

  assign full      = (count == (AW + 1)'(DEPTH));
  assign pop       = out_valid && out_ready;
  assign out_valid = (count != 0);
  assign out_data  = entries[read_index];

  always_ff @(posedge clk)
    if (push && !full) entries[write_index] <= push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      overflow    <= 1'b0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      overflow    <= 1'b0;
    end else begin
      overflow <= push && full;
      if (push && !full) write_index <= write_index + 1'b1;
      if (pop) read_index <= read_index + 1'b1;
      count <= count + (AW + 1)'(push && !full) - (AW + 1)'(pop);
    end
  end

endmodule

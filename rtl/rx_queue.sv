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
  input  logic             push_last,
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
  logic [AW:0]      count_next;
  logic             full;
  logic             last_free;
  logic             take;
  logic             pop;

  // Entries without push_last leave the last entry free, so that the CLOSE
  // or ABORT of the open batch always finds room, as its reserved credit does.
  assign take       = push && !full && !(last_free && !push_last);
  assign pop        = out_valid && out_ready;
  assign out_valid  = (count != 0);
  assign out_data   = entries[read_index];
  assign count_next = count + (AW + 1)'(take) - (AW + 1)'(pop);

  always_ff @(posedge clk)
    if (take) entries[write_index] <= push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      full        <= 1'b0;
      last_free   <= 1'b0;
      overflow    <= 1'b0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      full        <= 1'b0;
      last_free   <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      overflow  <= push && !take;
      if (take) write_index <= write_index + 1'b1;
      if (pop) read_index <= read_index + 1'b1;
      count     <= count_next;
      full      <= (count_next == (AW + 1)'(DEPTH));
      last_free <= (count_next == (AW + 1)'(DEPTH - 1));
    end
  end

endmodule

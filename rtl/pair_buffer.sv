// Two-entry buffer with a registered ready on its input and a registered
// valid on its output. The entries are loaded by the writer and read through
// a mux, so the reader's ready only reaches the two pointers and the count,
// never the enables of the data registers.
module pair_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic [WIDTH-1:0] entry_0, entry_1;
  logic             write_sel, read_sel, full, load, take;
  logic [1:0]       count, count_next;

  assign in_ready   = !full;
  assign load       = in_valid && !full;
  assign take       = out_valid && out_ready;
  assign count_next = count + 2'(load) - 2'(take);
  assign out_data   = read_sel ? entry_1 : entry_0;
  assign empty      = !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      full      <= 1'b0;
      out_valid <= 1'b0;
      write_sel <= 1'b0;
      read_sel  <= 1'b0;
    end else begin
      count     <= count_next;
      full      <= count_next == 2'd2;
      out_valid <= count_next != '0;
      write_sel <= write_sel ^ load;
      read_sel  <= read_sel ^ take;
    end
  end

  // two registers rather than an array, which synthesis would put in
  // distributed RAM with its slower write setup
  always_ff @(posedge clk) begin
    if (load && !write_sel) entry_0 <= in_data;
    if (load && write_sel)  entry_1 <= in_data;
  end

endmodule

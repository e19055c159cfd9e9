// Two-entry buffer with a registered ready on its input and a registered
// valid on its output. The entries are loaded by the writer and read through
// a mux, so the reader's ready only reaches the two pointers and the count,
// never the enables of the data registers.
//
// HEAD_BITS top bits of the output come from a register of their own instead
// of the mux, for a reader that makes its ready from them: the register is
// loaded with the next head's bits, chosen last by the reader's ready, so
// the read pointer and its mux are not at the start of the reader's path.
module pair_buffer #(
  parameter int WIDTH     = 32,
  parameter int HEAD_BITS = 0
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

  if (HEAD_BITS == 0) begin : g_mux_head
    assign out_data = read_sel ? entry_1 : entry_0;
  end else begin : g_reg_head
    localparam int LOW = WIDTH - HEAD_BITS;

    // The head after a take is the other entry, or the input when it loads
    // into the other entry in the same cycle; without a take it stays,
    // unless the input loads into an empty buffer. Both are formed from
    // flops and the input, and the reader's ready only picks one.
    logic [HEAD_BITS-1:0] head_q, head_if_take, head_if_hold, other_top;

    assign other_top    = read_sel ? entry_0[WIDTH-1:LOW] : entry_1[WIDTH-1:LOW];
    assign head_if_take = (load && write_sel != read_sel) ? in_data[WIDTH-1:LOW] : other_top;
    assign head_if_hold = (load && count == '0) ? in_data[WIDTH-1:LOW] : head_q;

    always_ff @(posedge clk) begin
      head_q <= take ? head_if_take : head_if_hold;
    end

    if (LOW > 0) begin : g_low
      logic [LOW-1:0] low_0, low_1;
      assign low_0    = entry_0[LOW-1:0];
      assign low_1    = entry_1[LOW-1:0];
      assign out_data = {head_q, read_sel ? low_1 : low_0};
    end else begin : g_all
      assign out_data = head_q;
    end

`ifndef SYNTHESIS
    // the head register must equal the entry that the read pointer selects
    always @(posedge clk) begin
      if (out_valid && head_q !== (read_sel ? entry_1[WIDTH-1:LOW] : entry_0[WIDTH-1:LOW]))
        $error("pair_buffer: head register %h, entry %0d holds %h", head_q, read_sel,
               read_sel ? entry_1[WIDTH-1:LOW] : entry_0[WIDTH-1:LOW]);
    end
`endif
  end

endmodule

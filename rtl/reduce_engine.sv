// Reduction engine: eight lanes of int8 x mult accumulated into 36-bit sums
//
// Every cycle one operation enters: a reference (read, add its products,
// write back) or a readout read (read only). The accumulator RAM is read one
// cycle after the operation enters and written three cycles after that, so
// the add takes the newest sum from the three writes that the read cannot
// have seen, the oldest of which lands on the same clock edge as the read.
// Whether the stored sum is used at all comes from the touched bits in the
// array (touched, valid while the operation is in stage B).
module reduce_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_add,
  input  logic [8:0]   in_address,
  input  logic [15:0]  in_mult,
  input  logic [63:0]  in_elem,
  input  logic         touched,

  output logic [287:0] sum,
  output logic         idle
);

  // stage A: operands registered
  logic         a_valid, a_add;
  logic [8:0]   a_address;
  logic [15:0]  a_mult;
  logic [63:0]  a_elem;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) a_valid <= 1'b0;
    else        a_valid <= in_valid;
  end

  // The keep attribute gives every engine its own copy of the shared operand
  // registers. Merged, one register would drive 64 multipliers and 64 EBRs.
  (* keep *)
  always_ff @(posedge clk) begin
    a_add     <= in_add;
    a_address <= in_address;
    a_mult    <= in_mult;
  end

  always_ff @(posedge clk) a_elem <= in_elem;

  // accumulator RAM, 512 x 288 as eight 512 x 36 EBRs
  // The read word leaves through each block's output register and reaches
  // the adders in stage C without a fabric register, which keeps 2304 flops
  // out of the crowded rows beside the block RAMs. A read that meets the
  // write of the same address returns an undefined word, which the
  // forwarding below never uses.
  logic [287:0] c_read;
  logic         d_write;
  logic [8:0]   d_address;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    ebr_sdp36 accumulator (
      .clk, .write(d_write), .write_address(d_address), .write_data(sum[36*k +: 36]),
      .read_address(a_address), .read_data(c_read[36*k +: 36])
    );
  end

  // stage B: operands moved next to the multipliers
  // The products are formed between B and C, so the operand registers of
  // stage A can sit by the array's inputs and those of B by the multipliers.
  logic         b_valid, b_add;
  logic [8:0]   b_address;
  logic [63:0]  b_elem;
  logic [15:0]  b_mult;

  always_ff @(posedge clk) begin
    b_add     <= a_add;
    b_address <= a_address;
    b_elem    <= a_elem;
  end

  (* keep *)
  always_ff @(posedge clk) b_mult <= a_mult;

  // stage C: adder operands. Stage D holds the new sum, written at the next
  // edge, and E and F keep the two writes before it for the reads that were
  // issued before they landed.
  logic         c_valid, c_add, c_keep;
  logic [8:0]   c_address;
  logic [35:0]  c_product [8];
  logic         c_take_d, c_take_e, c_take_f, c_take_read;
  logic         d_valid;
  logic         e_write;
  logic [8:0]   e_address;
  logic [287:0] e_sum, f_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      d_write <= 1'b0;
      e_write <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      d_write <= c_valid && c_add;
      e_write <= d_write;
    end
  end

  // The forwarding choice is made one stage early, against the operations
  // that will sit in D, E and F when this one reaches the adder, and kept
  // one-hot so the adder input is a plain AND-OR. The keep attribute stops
  // synthesis from merging these registers across the eight engines, because
  // one shared copy would have to reach all 2304 adder bits of the array.
  logic hit_d, hit_e, hit_f;

  assign hit_d = c_valid && c_add && (c_address == b_address);
  assign hit_e = d_write && (d_address == b_address);
  assign hit_f = e_write && (e_address == b_address);

  (* keep *)
  always_ff @(posedge clk) begin
    c_keep      <= touched;
    c_take_d    <= hit_d;
    c_take_e    <= !hit_d && hit_e;
    c_take_f    <= !hit_d && !hit_e && hit_f;
    c_take_read <= !hit_d && !hit_e && !hit_f;
  end

  always_ff @(posedge clk) begin
    c_add     <= b_add;
    c_address <= b_address;
    for (int j = 0; j < 8; j++)
      c_product[j] <= b_add ? 36'($signed(b_elem[8*j +: 8]) * $signed({1'b0, b_mult})) : 36'd0;
  end

  // forwarding and add
  logic [287:0] stored;
  logic [287:0] next_sum;

  always_comb begin
    stored = ({288{c_take_d}} & sum) | ({288{c_take_e}} & e_sum)
           | ({288{c_take_f}} & f_sum) | ({288{c_take_read}} & c_read);
    for (int j = 0; j < 8; j++)
      next_sum[36*j +: 36] = (c_keep ? stored[36*j +: 36] : 36'd0) + c_product[j];
  end

  always_ff @(posedge clk) begin
    sum       <= next_sum;
    d_address <= c_address;
    e_address <= d_address;
    e_sum     <= sum;
    f_sum     <= e_sum;
  end

  assign idle = !(a_valid || b_valid || c_valid || d_valid);

endmodule

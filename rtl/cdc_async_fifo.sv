// Dual-clock FIFO with gray pointers, first-word-fall-through output.
// Both sides are held in reset while either domain is in reset, so a reset
// of one side never leaves the other with a stale pointer.
module cdc_async_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9,
  parameter int OUT_REG    = 0,
  // The memory is cut into slices this wide, and the write goes through a
  // register stage, for a deep FIFO whose block RAMs spread along a row.
  // A slice of 4 bits keeps 4096 words in one block RAM with no depth mux.
  parameter int SLICE      = 0,
  // With OUT_REG 4, this many top bits of rd_data come from a register of
  // the reader's pair rather than its mux (pair_buffer).
  parameter int HEAD_BITS  = 0
) (
  input  logic             clk_wr,
  input  logic             rst_wr_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [DEPTH_LOG2:0] wr_space,
  output logic [31:0]      rd_popped,

  input  logic             clk_rd,
  input  logic             rst_rd_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  // combined resets, released in each domain
  logic both_n, wr_rst_n, rd_rst_n;
  assign both_n = rst_wr_n & rst_rd_n;

  cdc_reset_sync wr_reset (.clk(clk_wr), .rst_in_n(both_n), .rst_out_n(wr_rst_n));
  cdc_reset_sync rd_reset (.clk(clk_rd), .rst_in_n(both_n), .rst_out_n(rd_rst_n));

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] to_bin(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [PW-1:0]    wr_bin, wr_gray, rd_gray_wr, rd_bin_wr, rd_bin_wr_prev;
  logic [PW-1:0]    rd_gray_r, wr_gray_rd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PW-1:0]    rd_bin;  // top bit only for simulation checks
  /* verilator lint_on UNUSEDSIGNAL */
  logic             full, stored;

  // write side
  logic [PW-1:0] wr_bin_plus1, wr_gray_plus1, rd_gray_full;
  logic          push;

  cdc_sync #(.WIDTH(PW)) sync_rd_ptr (.clk(clk_wr), .rst_n(wr_rst_n), .d(rd_gray_r), .q(rd_gray_wr));

  // Full is registered and compared in gray code against both possible
  // next pointers, so the block RAM write enable only sees one flop.
  // The write side is enabled by its own flop, not by the reset synchronizer
  // output, which synthesis would share between FIFOs with the same resets.
  (* keep *) logic wr_enabled;

  always_ff @(posedge clk_wr or negedge wr_rst_n) begin
    if (!wr_rst_n) wr_enabled <= 1'b0;
    else           wr_enabled <= 1'b1;
  end

  assign push         = wr_valid && wr_ready;
  assign rd_gray_full = {~rd_gray_wr[PW-1:PW-2], rd_gray_wr[PW-3:0]};
  assign wr_ready     = wr_enabled && !full;
  assign wr_space     = PW'(DEPTH) - (wr_bin - rd_bin_wr);

  // memory write, direct or through a register stage
  logic                  mem_write;
  logic [DEPTH_LOG2-1:0] mem_address;
  logic [WIDTH-1:0]      mem_data;
  logic [PW-1:0]         wr_gray_out;

  if (SLICE > 0) begin : g_write_reg
    always_ff @(posedge clk_wr or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        mem_write   <= 1'b0;
        wr_gray_out <= '0;
      end else begin
        mem_write   <= push;
        wr_gray_out <= wr_gray;
      end
    end

    always_ff @(posedge clk_wr) begin
      mem_address <= wr_bin[DEPTH_LOG2-1:0];
      mem_data    <= wr_data;
    end
  end else begin : g_write_direct
    assign mem_write   = push;
    assign mem_address = wr_bin[DEPTH_LOG2-1:0];
    assign mem_data    = wr_data;
    assign wr_gray_out = wr_gray;
  end

  always_ff @(posedge clk_wr or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin         <= '0;
      wr_gray        <= '0;
      wr_bin_plus1   <= PW'(1);
      wr_gray_plus1  <= PW'(1);
      full           <= 1'b0;
      rd_bin_wr      <= '0;
      rd_bin_wr_prev <= '0;
      rd_popped      <= '0;
    end else begin
      if (push) begin
        wr_bin        <= wr_bin_plus1;
        wr_gray       <= wr_gray_plus1;
        wr_bin_plus1  <= wr_bin_plus1 + 1'b1;
        wr_gray_plus1 <= to_gray(wr_bin_plus1 + 1'b1);
      end
      full <= push ? wr_gray_plus1 == rd_gray_full : wr_gray == rd_gray_full;
      rd_bin_wr      <= to_bin(rd_gray_wr);
      rd_bin_wr_prev <= rd_bin_wr;
      rd_popped      <= rd_popped + 32'(PW'(rd_bin_wr - rd_bin_wr_prev));
    end
  end

  // read side
  logic             ram_valid, ram_ready;
  logic [WIDTH-1:0] ram_data;

  // The write pointer is published from the same stage as the memory
  // write, so a word is never shown before it is written.
  cdc_sync #(.WIDTH(PW)) sync_wr_ptr (.clk(clk_rd), .rst_n(rd_rst_n), .d(wr_gray_out), .q(wr_gray_rd));

  // The stored flag is a flop, compared against both possible next read
  // pointers like the write side's full flag, so the block RAM read enable
  // sees one LUT. It sees a new word one cycle later than a compare of the
  // live pointers would, and it never shows a word that is not there.
  logic [PW-1:0] rd_bin_plus1, rd_gray_plus1;
  logic          pop;

  assign pop = stored && (!ram_valid || ram_ready);

  // The memory output register is loaded with a synchronous read, so the
  // memory maps to block RAM.
  always_ff @(posedge clk_rd or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin        <= '0;
      rd_gray_r     <= '0;
      rd_bin_plus1  <= PW'(1);
      rd_gray_plus1 <= PW'(1);
      stored        <= 1'b0;
      ram_valid     <= 1'b0;
    end else begin
      if (pop) begin
        rd_bin        <= rd_bin_plus1;
        rd_gray_r     <= rd_gray_plus1;
        rd_bin_plus1  <= rd_bin_plus1 + 1'b1;
        rd_gray_plus1 <= to_gray(rd_bin_plus1 + 1'b1);
        ram_valid     <= 1'b1;
      end else if (ram_ready) begin
        ram_valid <= 1'b0;
      end
      stored <= pop ? rd_gray_plus1 != wr_gray_rd : rd_gray_r != wr_gray_rd;
    end
  end

  if (SLICE > 0) begin : g_sliced
    for (genvar k = 0; k * SLICE < WIDTH; k++) begin : g_slice
      localparam int LOW = k * SLICE;
      localparam int W   = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

      logic [W-1:0] mem [DEPTH];

      always_ff @(posedge clk_wr) begin
        if (mem_write) mem[mem_address] <= mem_data[LOW +: W];
      end

      always_ff @(posedge clk_rd) begin
        if (pop) ram_data[LOW +: W] <= mem[rd_bin[DEPTH_LOG2-1:0]];
      end
    end
  end else begin : g_whole
    logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk_wr) begin
      if (mem_write) mem[mem_address] <= mem_data;
    end

    always_ff @(posedge clk_rd) begin
      if (pop) ram_data <= mem[rd_bin[DEPTH_LOG2-1:0]];
    end
  end

  // An optional two-entry output stage takes the block RAM clock-to-output
  // time off the reader's first path and, because its ready is a flop, the
  // reader's ready logic off the memory's read enable.
  // With OUT_REG 3 or 4 one plain register rank sits between the block RAM and
  // the pair, loaded whenever the pair has room, so that the block RAM's
  // slow clock-to-output only ever meets a short route to flops that the
  // placer keeps beside it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             pair_in_valid, pair_in_ready, rank_busy, pair_busy;  // unused without a pair
  logic [WIDTH-1:0] pair_in_data;
  /* verilator lint_on UNUSEDSIGNAL */

  if (OUT_REG >= 3) begin : g_ram_rank
    logic             rank_valid;
    logic [WIDTH-1:0] rank_data;
    logic             rank_load;

    assign rank_load     = ram_valid && (!rank_valid || pair_in_ready);
    assign ram_ready     = !rank_valid || pair_in_ready;
    assign pair_in_valid = rank_valid;
    assign pair_in_data  = rank_data;
    assign rank_busy     = rank_valid || pair_busy;

    always_ff @(posedge clk_rd or negedge rd_rst_n) begin
      if (!rd_rst_n)                  rank_valid <= 1'b0;
      else if (rank_load)             rank_valid <= 1'b1;
      else if (pair_in_ready)         rank_valid <= 1'b0;
    end

    always_ff @(posedge clk_rd) begin
      if (rank_load) rank_data <= ram_data;
    end
  end else begin : g_ram_direct
    assign pair_in_valid = ram_valid;
    assign pair_in_data  = ram_data;
    assign rank_busy     = 1'b0;
    if (OUT_REG == 2) begin : g_ready
      assign ram_ready = pair_in_ready;
    end else begin : g_no_pair
      assign pair_in_ready = 1'b0;
    end
  end

  if (OUT_REG >= 2) begin : g_out_pair
    // Two entries loaded straight from the block RAM output (or its register
    // rank) and read through a mux, so neither the reader's ready nor a mux
    // sits between the slow source and a flop. The reader sees the mux
    // instead.
    /* verilator lint_off UNUSEDSIGNAL */
    logic pair_empty;  // the pair's valid stands for it
    /* verilator lint_on UNUSEDSIGNAL */
    logic             pair_out_valid, pair_out_ready;
    logic [WIDTH-1:0] pair_out_data;

    pair_buffer #(.WIDTH(WIDTH)) pair (
      .clk(clk_rd), .rst_n(rd_rst_n),
      .in_valid(pair_in_valid), .in_ready(pair_in_ready), .in_data(pair_in_data),
      .out_valid(pair_out_valid), .out_ready(pair_out_ready), .out_data(pair_out_data), .empty(pair_empty)
    );

    // With OUT_REG 4 a second pair is left free to sit beside the reader,
    // because the reader's ready, made from the head it reads, runs back to
    // the pair's pointers in the same cycle. Between the two pairs every net
    // comes from a flop, so the route between the memory and the reader
    // takes a whole cycle.
    if (OUT_REG == 4) begin : g_reader_pair
      /* verilator lint_off UNUSEDSIGNAL */
      logic reader_empty;  // rd_valid stands for it
      /* verilator lint_on UNUSEDSIGNAL */

      pair_buffer #(.WIDTH(WIDTH), .HEAD_BITS(HEAD_BITS)) reader_pair (
        .clk(clk_rd), .rst_n(rd_rst_n),
        .in_valid(pair_out_valid), .in_ready(pair_out_ready), .in_data(pair_out_data),
        .out_valid(rd_valid), .out_ready(rd_ready), .out_data(rd_data), .empty(reader_empty)
      );
      assign pair_busy = pair_out_valid;
    end else begin : g_reader_direct
      assign rd_valid       = pair_out_valid;
      assign rd_data        = pair_out_data;
      assign pair_out_ready = rd_ready;
      assign pair_busy      = 1'b0;
    end
  end else if (OUT_REG == 1) begin : g_out_reg
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             out_free;

    assign out_free  = !rd_valid || rd_ready;
    assign ram_ready = !skid_valid;
    assign pair_busy = 1'b0;

    always_ff @(posedge clk_rd or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_valid   <= 1'b0;
        skid_valid <= 1'b0;
      end else if (skid_valid) begin
        if (out_free) begin
          rd_valid   <= 1'b1;
          skid_valid <= 1'b0;
        end
      end else if (ram_valid) begin
        if (out_free) rd_valid   <= 1'b1;
        else          skid_valid <= 1'b1;
      end else if (out_free) begin
        rd_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk_rd) begin
      if (skid_valid) begin
        if (out_free) rd_data <= skid_data;
      end else if (ram_valid) begin
        if (out_free) rd_data   <= ram_data;
        else          skid_data <= ram_data;
      end
    end
  end else begin : g_no_out_reg
    assign rd_valid  = ram_valid;
    assign rd_data   = ram_data;
    assign ram_ready = rd_ready;
    assign pair_busy = 1'b0;
  end

  assign rd_empty = !stored && !ram_valid && !rank_busy && !rd_valid;

endmodule

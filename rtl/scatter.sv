// Scatter scheduler: row assembly, reference walk and batch completion
//
// Each channel's return stream is assembled into its own row register (header
// beat, then nine data beats). A completed row waits there until the walk
// takes its list head. Its elements then follow the first reference down the
// walk pipeline and are held in the output register for the rest of the list,
// so the row register takes the channel's next row at once. The walk issues
// one reference per clock and switches from the end of one list to the head
// of the next ready row with no gap. A batch is done when all four channels
// have returned END for its epoch, every row has been walked and the
// reduction array has drained.
module scatter
  import fe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    ret_valid,
  output logic [3:0]    ret_ready,
  input  logic [287:0]  ret_data,

  input  logic          start_valid,
  output logic          start_ready,
  input  logic          start_buf,
  input  logic          start_acc_buf,
  input  logic [11:0]   start_epoch,
  input  logic          stop,
  output logic          done,
  output logic [11:0]   done_epoch,
  output logic          done_dropped,
  output logic          failed,
  output logic [7:0]    failed_reason,

  output logic          walk_buf,
  output logic          walk_load,
  output logic [11:0]   walk_head,
  output logic          walk_step,
  output logic          walk_clear,
  input  logic [7:0]    walk_bag,
  input  logic [7:0]    walk_weight,
  input  logic          walk_end,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   walk_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          links_pending,

  output logic          ref_valid,
  input  logic          ref_ready,
  output logic          ref_buf,
  output logic [7:0]    ref_bag,
  output logic [15:0]   ref_mult,
  output logic [511:0]  ref_elem,
  input  logic          array_idle,

  output logic [3:0]    ev_row,
  output logic [51:0]   rows_batch
);

  // batch state
  logic        active;
  logic [11:0] epoch;
  logic        acc_buf;
  logic [3:0]  ended;
  logic        stop_seen;
  logic        drop_seen;
  logic        discard;

  // no start is taken while in reset
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  assign discard     = stop || stop_seen;
  assign start_ready = running && !active;
  assign ref_buf     = acc_buf;

  // row registers
  logic [3:0]   beat [4];
  logic [11:0]  row_head [4];
  logic [7:0]   row_scale [4];
  logic [511:0] row_elem [4];
  logic [3:0]   row_full;
  logic [12:0]  row_count [4];

  // return beats
  logic [3:0]  accept;
  logic [3:0]  header;

  for (genvar c = 0; c < 4; c++) begin : g_accept
    assign ret_ready[c] = active && !ended[c] && (discard || !row_full[c]);
    assign accept[c]    = ret_valid[c] && ret_ready[c];
    assign header[c]    = accept[c] && (beat[c] == 4'd0);
  end

  logic [3:0] end_arrival;
  logic [3:0] end_dropped;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      end_arrival[c] = header[c] && (ret_data[72*c + 70 +: 2] == RET_END);
      end_dropped[c] = end_arrival[c] && ret_data[72*c + 69];
    end
  end

  // walk control
  logic        advance;
  logic        armed;
  logic        pending;
  logic        next_valid;
  logic [1:0]  next_channel;
  logic        take;

  logic        entry_valid, entry_first;
  logic        stage_valid, stage_first;
  logic [7:0]  stage_bag, stage_weight, stage_scale;
  logic [7:0]  entry_scale;
  logic [511:0] entry_elem, stage_elem;

  assign advance    = !ref_valid || ref_ready;
  assign armed      = active && !discard && next_valid && !pending;
  assign walk_load  = advance && armed;
  assign walk_step  = advance && entry_valid && !armed;
  assign walk_clear = !active || discard;
  assign take       = walk_load && walk_end;

  // Next row to walk. A row whose last beat arrives in this cycle already
  // counts, to save a cycle when the walk is waiting. The row already chosen
  // is left out of the search, so the search does not wait for walk_end and
  // only the update enable does.
  logic [3:0] candidate;
  logic [3:0] completing;
  logic       found;
  logic [1:0] choice;

  always_comb begin
    for (int c = 0; c < 4; c++) completing[c] = accept[c] && (beat[c] == 4'd9) && !discard;
    candidate = row_full | completing;
    if (next_valid) candidate[next_channel] = 1'b0;
    found  = 1'b0;
    choice = next_channel;
    for (int k = 1; k <= 4; k++) begin
      if (!found && candidate[2'(next_channel + 2'(k))]) begin
        found  = 1'b1;
        choice = 2'(next_channel + 2'(k));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      next_channel <= '0;
      pending      <= 1'b1;
    end else begin
      // links_pending follows walk_buf, which changes with the start, so
      // the walk is held for the first cycle of every batch
      pending <= links_pending || (start_valid && start_ready);
      if (discard || !active) begin
        next_valid <= 1'b0;
      end else if (!next_valid || take) begin
        next_valid   <= found;
        next_channel <= choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!next_valid || take) walk_head <= row_head[choice];
  end

  // pipeline: EBR output, stage register, output register
  logic copy_row;

  assign copy_row = advance && stage_valid && stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      ref_valid   <= 1'b0;
    end else begin
      if (discard) begin
        entry_valid <= 1'b0;
        stage_valid <= 1'b0;
      end else if (advance) begin
        entry_valid <= (entry_valid && !walk_end) || take;
        entry_first <= take;
        stage_valid <= entry_valid;
        stage_first <= entry_first;
      end
      if (advance) ref_valid <= stage_valid && !discard;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_scale <= row_scale[next_channel];
      entry_elem  <= row_elem[next_channel];
    end
    if (advance) begin
      stage_bag    <= walk_bag;
      stage_weight <= walk_weight;
      if (entry_first) begin
        stage_scale <= entry_scale;
        stage_elem  <= entry_elem;
      end
    end
    if (advance && stage_valid) begin
      ref_bag  <= stage_bag;
      ref_mult <= stage_weight * stage_scale;
    end
    if (copy_row) ref_elem <= stage_elem;
  end

  // row assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) beat[c] <= '0;
      row_full <= '0;
    end else begin
      row_full <= row_full | completing;
      for (int c = 0; c < 4; c++) begin
        if (accept[c]) begin
          if (beat[c] == 4'd0)
            beat[c] <= (ret_data[72*c + 70 +: 2] == RET_ROW) ? 4'd1 : 4'd0;
          else
            beat[c] <= (beat[c] == 4'd9) ? 4'd0 : beat[c] + 4'd1;
        end
      end
      if (take) row_full[next_channel] <= 1'b0;
      if (discard) row_full <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (header[c]) row_head[c] <= ret_data[72*c +: 12];
      for (int k = 0; k < 8; k++)
        if (accept[c] && beat[c] == 4'(k + 1)) row_elem[c][64*k +: 64] <= ret_data[72*c +: 64];
      if (accept[c] && beat[c] == 4'd9) row_scale[c] <= ret_data[72*c +: 8];
    end
  end

  // batch life
  logic finished;

  assign finished = active && (&ended) && (beat[0] == 4'd0) && (beat[1] == 4'd0)
                 && (beat[2] == 4'd0) && (beat[3] == 4'd0) && (row_full == 4'd0)
                 && !entry_valid && !stage_valid && !ref_valid && array_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      ended         <= '0;
      stop_seen     <= 1'b0;
      drop_seen     <= 1'b0;
      done          <= 1'b0;
      failed        <= 1'b0;
      ev_row        <= '0;
      epoch         <= '0;
      acc_buf       <= 1'b0;
      walk_buf      <= 1'b0;
      done_epoch    <= '0;
      done_dropped  <= 1'b0;
      failed_reason <= '0;
      rows_batch    <= '0;
      for (int c = 0; c < 4; c++) row_count[c] <= '0;
    end else begin
      done   <= 1'b0;
      failed <= 1'b0;
      for (int c = 0; c < 4; c++)
        ev_row[c] <= header[c] && (ret_data[72*c + 70 +: 2] == RET_ROW);

      if (start_valid && start_ready) begin
        active    <= 1'b1;
        epoch     <= start_epoch;
        acc_buf   <= start_acc_buf;
        walk_buf  <= start_buf;
        ended     <= '0;
        stop_seen <= 1'b0;
        drop_seen <= 1'b0;
        for (int c = 0; c < 4; c++) row_count[c] <= '0;
      end

      if (active && stop) stop_seen <= 1'b1;

      for (int c = 0; c < 4; c++) begin
        if (header[c] && ret_data[72*c + 70 +: 2] == RET_ROW) row_count[c] <= row_count[c] + 13'd1;
        if (end_arrival[c]) ended[c] <= 1'b1;
      end

      // first dropped END of the batch reports the failure once
      if (|end_dropped) begin
        drop_seen <= 1'b1;
        if (!drop_seen) begin
          failed        <= 1'b1;
          failed_reason <= REASON_SDRAM_RESET;
        end
      end

      if (finished) begin
        active       <= 1'b0;
        done         <= 1'b1;
        done_epoch   <= epoch;
        done_dropped <= drop_seen || stop_seen;
        for (int c = 0; c < 4; c++) rows_batch[13*c +: 13] <= row_count[c];
      end
    end
  end

  // protocol checks
`ifndef SYNTHESIS
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (header[c] && ret_data[72*c + 57 +: 12] != epoch)
        $error("scatter: channel %0d returned epoch %0d while scattering epoch %0d",
               c, ret_data[72*c + 57 +: 12], epoch);
      if (header[c] && ret_data[72*c + 71])
        $error("scatter: channel %0d returned an unknown beat kind", c);
      if (end_arrival[c] && !end_dropped[c] && ret_data[72*c + 44 +: 13] != row_count[c])
        $error("scatter: channel %0d END counts %0d rows, %0d arrived",
               c, ret_data[72*c + 44 +: 13], row_count[c]);
    end
  end
`endif

endmodule

// Command engine of one SDRAM channel. Whole-slot read and write jobs wait in
// a small window. Among the reads we take one whose row is already open, then
// one on a bank other than the burst in progress, so that its ACTIVATE hides
// under that burst, and the oldest write is a barrier that no read passes.
// Reads chain: the next READ is issued exactly 18 cycles after the previous
// one, which cuts the full-page burst after 18 words, and BURST TERMINATE ends
// the last one. The same engine runs the power-up sequence, a refresh every
// 933 cycles, the stop before a soft reset and the close before a board
// reset.
module sdram_scheduler #(
  parameter int WINDOW         = 4,
  parameter int TAG_WIDTH      = 24,
  parameter int READ_LATENCY   = 8,
  parameter int INIT_CYCLES    = 26667,
  parameter int REFRESH_CYCLES = 933
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_write,
  input  logic [1:0]           job_bank,
  input  logic [12:0]          job_row,
  input  logic [8:0]           job_column,
  input  logic [TAG_WIDTH-1:0] job_tag,

  input  logic                 read_room_next,
  input  logic                 drain,
  input  logic                 drain_next,
  input  logic                 close,
  input  logic                 close_next,
  input  logic                 cut_open,

  output logic                 read_issue,
  output logic                 beat_header,
  output logic                 beat_data,
  output logic                 beat_idle,
  output logic                 beat_row,
  output logic                 beat_low,
  output logic [TAG_WIDTH-1:0] beat_tag,

  output logic                 wr_word_valid,
  output logic [4:0]           wr_word,
  output logic                 write_done,
  output logic [TAG_WIDTH-1:0] write_done_tag,

  output logic                 reads_idle,
  output logic                 idle,
  output logic                 closed,
  output logic                 busy,
  output logic                 init_done,

  output logic                 ras_n,
  output logic                 cas_n,
  output logic                 we_n,
  output logic [1:0]           ba,
  output logic [12:0]          addr,
  output logic                 dq_release
);

  // device timing in clk cycles (7.5 ns)
  localparam int T_RCD = 2;
  localparam int T_RP  = 2;
  localparam int T_RAS = 5;
  localparam int T_RC  = 8;
  localparam int T_RRD = 2;
  localparam int T_WR  = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int BURST = 18;

  // CL3, sequential, full page, burst write
  localparam logic [12:0] MODE_REGISTER = 13'h037;

  // {ras_n, cas_n, we_n}
  localparam logic [2:0] CMD_MODE      = 3'b000;
  localparam logic [2:0] CMD_REFRESH   = 3'b001;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_ACTIVE    = 3'b011;
  localparam logic [2:0] CMD_WRITE     = 3'b100;
  localparam logic [2:0] CMD_READ      = 3'b101;
  localparam logic [2:0] CMD_TERMINATE = 3'b110;
  localparam logic [2:0] CMD_NOP       = 3'b111;


  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH_1, INIT_REFRESH_2, INIT_MODE, RUN
  } init_state_t;

  // Window slots never move. A small matrix records which slot is older,
  // and each slot's row hit is registered, so the pick is a shallow function
  // of flops and only steers which job is prepared next.
  logic [WINDOW-1:0]    entry_valid, entry_write, entry_hit;
  logic [1:0]           entry_bank   [WINDOW];
  logic [12:0]          entry_row    [WINDOW];
  logic [8:0]           entry_column [WINDOW];
  logic [TAG_WIDTH-1:0] entry_tag    [WINDOW];
  logic [WINDOW-1:0]    older [WINDOW];   // older[i][j]: slot j holds an older job than slot i

  // bank state, timers and their ready flags
  logic [3:0]  bank_open;
  logic [12:0] bank_row  [4];
  logic [3:0]  act_wait  [4];
  logic [4:0]  pre_wait  [4];
  logic [3:0]  act_ok, pre_ok, rcd_ok, act_wait_done, pre_wait_done;
  logic        rrd_ok;
  logic [1:0]  write_wait;
  logic        write_ok;

  // burst in progress
  logic        burst_active, burst_write, burst_last;
  logic [3:0]  burst_hot;
  logic [4:0]  burst_left;

  // committed write
  logic                 commit;
  logic [1:0]           commit_bank;
  logic [8:0]           commit_column;
  logic [TAG_WIDTH-1:0] commit_tag;
  logic                 words_active;
  logic [4:0]           words_next;

  // Selected job. It stays until it is issued, so that the ACTIVATE done
  // for it is used. Its row match is registered and is not trusted in the
  // first cycle after the job is selected.
  logic                 sel_valid, sel_new, sel_write, sel_match;
  logic [WINDOW-1:0]    sel_slot;
  logic [1:0]           sel_bank;
  logic [3:0]           sel_hot;
  logic [12:0]          sel_row;
  logic [8:0]           sel_column;
  logic [TAG_WIDTH-1:0] sel_tag;
  logic                 pick_valid, issued_last;
  logic [WINDOW-1:0]    pick_slot;

  init_state_t init_state;
  logic [14:0] init_count;

  // After a cut with a page open, PRECHARGE ALL goes out early in the
  // power-up wait, once the clock enable has been high for a few cycles,
  // to end a burst the devices may still be running.
  localparam int CUT_CLOSE_CYCLE = 4;

  logic cut_close;
  localparam int RW = $clog2(REFRESH_CYCLES);

  logic [RW-1:0] refresh_count;
  logic        refresh_pending, refresh_pending_next;
  logic        has_write, has_write_next;

  // reads in flight
  logic [READ_LATENCY-1:0] read_shift;
  logic                    delivering;
  logic [4:0]              deliver_index;
  logic [TAG_WIDTH-1:0]    tag_queue [4];
  logic [1:0]              tag_write_ptr, tag_read_ptr;
  logic [1:0]              tag_count;

  // free slot for the next job
  // The one-hot is kept as a LUT level of its own, so that the job's valid,
  // which comes from the channel, meets it only in the last LUT before the
  // window register enables.
  (* keep *) logic [WINDOW-1:0] free_slot;
  logic [WINDOW-1:0] read_entries, load_slot;

  always_comb begin
    logic found;
    found     = 1'b0;
    free_slot = '0;
    for (int i = 0; i < WINDOW; i++) begin
      if (!entry_valid[i] && !found) begin
        found        = 1'b1;
        free_slot[i] = 1'b1;
      end
    end
    read_entries = entry_valid & ~entry_write;
  end

  assign load_slot = free_slot & {WINDOW{job_valid}};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_wait_done[b] = act_wait[b] <= 4'd1;
      pre_wait_done[b] = pre_wait[b] <= 5'd1;
    end
  end

  // Pick the oldest eligible job with an open row, else the oldest on a
  // bank other than the burst, else the oldest. No read passes a write. The
  // candidate sets are registered first, which is safe because a job only
  // becomes eligible late, never wrongly, and the slot is checked again
  // when it is loaded.
  logic [WINDOW-1:0] eligible, preferred, other, pick_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible  <= '0;
      preferred <= '0;
      other     <= '0;
    end else begin
      for (int i = 0; i < WINDOW; i++) begin
        logic write_older, any_older, ok;
        write_older  = |(entry_valid & entry_write & older[i]);
        any_older    = |(entry_valid & older[i]);
        ok           = entry_valid[i] && !write_older && (entry_write[i] ? !any_older : !drain);
        eligible[i]  <= ok;
        preferred[i] <= ok && entry_hit[i];
        other[i]     <= ok && !(burst_active && burst_hot[entry_bank[i]]);
      end
    end
  end

  always_comb begin
    logic [WINDOW-1:0] oldest_preferred, oldest_other, oldest_any;
    for (int i = 0; i < WINDOW; i++) begin
      oldest_preferred[i] = preferred[i] && !(|(preferred & older[i]));
      oldest_other[i]     = other[i] && !(|(other & older[i]));
      oldest_any[i]       = eligible[i] && !(|(eligible & older[i]));
    end
    pick_next = |preferred ? oldest_preferred : |other ? oldest_other : oldest_any;
  end

  // command decision
  logic [2:0]  command;
  logic        issue_read, issue_write, issue_commit, issue_terminate;
  logic        issue_activate, issue_precharge, issue_precharge_all, issue_refresh, issue_mode;
  logic        sel_open, sel_hit, sel_rcd_ok, sel_pre_ok, sel_act_ok, sel_bursting, sel_usable;
  logic        running, closing, quiet, any_open, precharge_all_ok, all_rested;

  // Set once the channel has shown idle in a stop. The reset control may
  // reset the domain any cycle after that, so no refresh starts from then on,
  // and a refresh due before it is issued and rested first.
  logic        drained;
  logic        column_ready_next, write_ok_next, column_go_q, activate_ready, precharge_ready, column_go;

  assign sel_usable       = sel_valid && !sel_new && !(drain && !sel_write);
  assign sel_open         = |(bank_open & sel_hot);
  assign sel_rcd_ok       = |(rcd_ok & sel_hot);
  assign sel_pre_ok       = |(pre_ok & sel_hot);
  assign sel_act_ok       = |(act_ok & sel_hot);
  assign sel_bursting     = burst_active && |(burst_hot & sel_hot);
  assign sel_hit          = sel_open && sel_match;

  // The readiness of the selected job is registered to keep the decision
  // shallow. A flag is one cycle old, so a job that was just issued is
  // masked by sel_valid, and ACTIVATE and PRECHARGE are not decided in the
  // cycle after any command, whose timers have not reached the flags yet.
  //
  // The column flag also takes the return room and the write turnaround,
  // from the values their own flops load. The selected job cannot change
  // under a set flag, because a job is only loaded while sel_valid is low.
  assign column_ready_next = sel_usable && sel_hit && sel_rcd_ok;
  assign write_ok_next     = write_wait <= 2'd1 && !(issue_terminate && !burst_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_go_q     <= 1'b0;
      activate_ready  <= 1'b0;
      precharge_ready <= 1'b0;
    end else begin
      column_go_q     <= column_ready_next && (sel_write ? write_ok_next : read_room_next);
      activate_ready  <= sel_usable && !sel_open && sel_act_ok && rrd_ok;
      precharge_ready <= sel_usable && sel_open && !sel_match && sel_pre_ok && !sel_bursting;
    end
  end

  assign column_go = column_go_q && sel_valid;

  always_comb begin
    issue_read          = 1'b0;
    issue_write         = 1'b0;
    issue_commit        = 1'b0;
    issue_terminate     = 1'b0;
    issue_activate      = 1'b0;
    issue_precharge     = 1'b0;
    issue_precharge_all = 1'b0;
    issue_refresh       = 1'b0;
    issue_mode          = 1'b0;

    if (!running) begin
      case (init_state)
        INIT_WAIT: issue_precharge_all = cut_close;
        INIT_PRECHARGE: issue_precharge_all = 1'b1;
        INIT_REFRESH_1, INIT_REFRESH_2: issue_refresh = all_rested && !close;
        INIT_MODE: issue_mode = all_rested && !close;
        default: ;
      endcase
    end else if (commit) begin
      issue_write = 1'b1;
    end else if (burst_last) begin
      // The burst ends this cycle, with a chained READ or a terminate.
      if (!burst_write && !closing && !sel_write && column_go) issue_read = 1'b1;
      else issue_terminate = 1'b1;
    end else if (!burst_active && closing) begin
      // No refresh starts in a close, so that a closed channel stays closed
      // until its reset arrives, nor in a stop once the channel has shown
      // idle, so that the reset never drops CKE inside tRFC.
      if (any_open) issue_precharge_all = precharge_all_ok;
      else if (refresh_pending && !close && !drained) issue_refresh = all_rested;
    end else if (!burst_active && column_go) begin
      if (sel_write) issue_commit = 1'b1;
      else issue_read = 1'b1;
    end else if (!closing && quiet) begin
      issue_activate  = activate_ready;
      issue_precharge = precharge_ready;
    end

    // the issue flags are exclusive, so the pins are plain ORs
    command[2] = !(issue_activate || issue_precharge || issue_precharge_all || issue_refresh || issue_mode);
    command[1] = !(issue_read || issue_write || issue_refresh || issue_mode);
    command[0] = !(issue_write || issue_terminate || issue_precharge || issue_precharge_all || issue_mode);
  end

  // Bank and address are chosen from state alone, because they only matter
  // when a command goes out and the decision above is the long path. The
  // initialisation takes bank 0, because LOAD MODE must carry BA 0 and the
  // selection may already hold a queued job's bank then.
  logic [1:0]  command_bank;
  logic [12:0] command_addr;

  always_comb begin
    command_bank = commit ? commit_bank : (running ? sel_bank : 2'b00);
    if (init_state == INIT_MODE)                                        command_addr = MODE_REGISTER;
    else if (commit)                                                    command_addr = {4'b0000, commit_column};
    else if (!running || (closing && !burst_active))                   command_addr = 13'h0400;
    else if (sel_hit)                                                   command_addr = {4'b0000, sel_column};
    else if (sel_open)                                                  command_addr = 13'h0000;
    else                                                                command_addr = sel_row;
  end

  assign job_ready = |free_slot;

  // window and selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_write <= '0;
      entry_hit   <= '0;
      has_write   <= 1'b0;
      sel_valid   <= 1'b0;
      sel_new     <= 1'b0;
      sel_write   <= 1'b0;
      sel_match   <= 1'b0;
      sel_slot    <= '0;
      sel_bank    <= '0;
      sel_hot     <= '0;
      sel_row     <= '0;
      sel_column  <= '0;
      sel_tag     <= '0;
      pick_valid  <= 1'b0;
      pick_slot   <= '0;
      issued_last <= 1'b0;
      for (int i = 0; i < WINDOW; i++) begin
        older[i]        <= '0;
        entry_bank[i]   <= '0;
        entry_row[i]    <= '0;
        entry_column[i] <= '0;
        entry_tag[i]    <= '0;
      end
    end else begin
      logic append;
      append = job_valid && job_ready;

      for (int i = 0; i < WINDOW; i++) begin
        entry_hit[i] <= bank_open[entry_bank[i]] && bank_row[entry_bank[i]] == entry_row[i];
        if ((issue_read || issue_commit) && sel_slot[i]) entry_valid[i] <= 1'b0;
        if (drain && !entry_write[i]) entry_valid[i] <= 1'b0;
        if (load_slot[i]) begin
          entry_valid[i]  <= 1'b1;
          entry_write[i]  <= job_write;
          entry_bank[i]   <= job_bank;
          entry_row[i]    <= job_row;
          entry_column[i] <= job_column;
          entry_tag[i]    <= job_tag;
          older[i]        <= entry_valid;
        end else if (append) begin
          older[i] <= older[i] & ~free_slot;
        end
      end
      has_write <= has_write_next;

      // Pick one cycle, load the next. The candidate sets of the cycle after
      // an issue still see the old burst bank and the issued job, so that
      // pick is dropped.
      issued_last <= issue_read || issue_commit;
      pick_valid  <= |eligible && !sel_valid && !issued_last;
      pick_slot   <= pick_next;

      sel_new   <= 1'b0;
      sel_match <= bank_row[sel_bank] == sel_row;
      if (issue_read || issue_commit || (drain && !sel_write)) sel_valid <= 1'b0;
      if (!sel_valid && pick_valid && |(pick_slot & entry_valid)) begin
        sel_valid <= 1'b1;
        sel_new   <= 1'b1;
        sel_slot  <= pick_slot;
        for (int i = 0; i < WINDOW; i++) begin
          if (pick_slot[i]) begin
            sel_write  <= entry_write[i];
            sel_bank   <= entry_bank[i];
            sel_hot    <= 4'(1) << entry_bank[i];
            sel_row    <= entry_row[i];
            sel_column <= entry_column[i];
            sel_tag    <= entry_tag[i];
          end
        end
      end
    end
  end

  // Decision flags, registered a cycle ahead so that the command decision
  // reads flops alone. The stop and close requests come in a cycle early
  // for this. The bank flags follow from the command just decided. Any
  // ACTIVATE, PRECHARGE, REFRESH or MODE leaves a bank unrested, and a bank
  // being precharged is past tRAS already, because its flag was loaded with
  // no command in between.
  assign has_write_next       = |(entry_valid & entry_write) || (job_valid && job_write);
  assign refresh_pending_next = (refresh_pending || (running && refresh_count == '0)) && !(issue_refresh && running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      closing          <= 1'b0;
      quiet            <= 1'b1;
      any_open         <= 1'b0;
      precharge_all_ok <= 1'b1;
      all_rested       <= 1'b1;
      drained          <= 1'b0;
    end else begin
      running          <= running || (init_state == INIT_MODE && issue_mode);
      drained          <= drain && (drained || idle);
      closing          <= refresh_pending_next || (drain_next && !has_write_next) || close_next;
      quiet            <= command == CMD_NOP;
      any_open         <= issue_activate || (!issue_precharge_all && (issue_precharge ? |(bank_open & ~sel_hot) : any_open));
      precharge_all_ok <= !issue_activate && !issue_write
                       && (issue_precharge_all || &(pre_wait_done | ~bank_open));
      all_rested       <= &act_wait_done && command[2];
    end
  end

  // bank timers, burst, init and refresh
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open       <= '0;
      act_ok          <= '1;
      pre_ok          <= '1;
      rcd_ok          <= '1;
      rrd_ok          <= 1'b1;
      write_wait      <= '0;
      write_ok        <= 1'b1;
      burst_active    <= 1'b0;
      burst_write     <= 1'b0;
      burst_last      <= 1'b0;
      burst_hot       <= '0;
      burst_left      <= '0;
      commit          <= 1'b0;
      commit_bank     <= '0;
      commit_column   <= '0;
      commit_tag      <= '0;
      init_state      <= INIT_WAIT;
      init_count      <= 15'(INIT_CYCLES - 1);
      cut_close       <= 1'b0;
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= '0;
        act_wait[b] <= '0;
        pre_wait[b] <= '0;
      end
    end else begin
      // timers count down; each ready flag is true when its timer is zero
      for (int b = 0; b < 4; b++) begin
        if (act_wait[b] != '0) act_wait[b] <= act_wait[b] - 1'b1;
        if (pre_wait[b] != '0) pre_wait[b] <= pre_wait[b] - 1'b1;
        act_ok[b] <= act_wait_done[b];
        pre_ok[b] <= pre_wait_done[b];
        rcd_ok[b] <= 1'b1;
      end
      rrd_ok <= 1'b1;
      if (write_wait != '0) write_wait <= write_wait - 1'b1;
      write_ok <= write_ok_next;

      if (burst_active && burst_left != '0) burst_left <= burst_left - 1'b1;
      burst_last <= burst_active && burst_left == 5'd1;

      // power-up sequence
      cut_close <= cut_open && init_state == INIT_WAIT && init_count == 15'(INIT_CYCLES - CUT_CLOSE_CYCLE);
      case (init_state)
        INIT_WAIT: begin
          if (init_count == '0) init_state <= INIT_PRECHARGE;
          else init_count <= init_count - 1'b1;
        end
        INIT_PRECHARGE: init_state <= INIT_REFRESH_1;
        INIT_REFRESH_1: if (issue_refresh) init_state <= INIT_REFRESH_2;
        INIT_REFRESH_2: if (issue_refresh) init_state <= INIT_MODE;
        INIT_MODE: if (issue_mode) init_state <= RUN;
        default: ;
      endcase

      // refresh interval
      refresh_pending <= refresh_pending_next;
      if (running && refresh_count != '0) refresh_count <= refresh_count - 1'b1;
      else                                refresh_count <= RW'(REFRESH_CYCLES - 1);

      // T_RCD and T_RRD are two cycles, so their flags are low for one cycle.
      if (issue_activate) begin
        for (int b = 0; b < 4; b++) begin
          if (sel_hot[b]) begin
            bank_open[b] <= 1'b1;
            bank_row[b]  <= sel_row;
            rcd_ok[b]    <= 1'b0;
            act_wait[b]  <= 4'(T_RC - 1);
            act_ok[b]    <= 1'b0;
            pre_wait[b]  <= 5'(T_RAS - 1);
            pre_ok[b]    <= 1'b0;
          end
        end
        rrd_ok <= 1'b0;
      end

      if (issue_precharge || issue_precharge_all) begin
        for (int b = 0; b < 4; b++) begin
          if (issue_precharge_all || sel_hot[b]) begin
            bank_open[b] <= 1'b0;
            if (act_wait[b] <= 4'd1) begin
              act_wait[b] <= 4'(T_RP - 1);
              act_ok[b]   <= 1'b0;
            end
          end
        end
      end

      if (issue_refresh || issue_mode) begin
        for (int b = 0; b < 4; b++) begin
          act_wait[b] <= issue_refresh ? 4'(T_RFC - 1) : 4'(T_MRD - 1);
          act_ok[b]   <= 1'b0;
        end
      end

      if (issue_read) begin
        burst_active <= 1'b1;
        burst_write  <= 1'b0;
        burst_hot    <= sel_hot;
        burst_left   <= 5'(BURST - 1);
        burst_last   <= 1'b0;
      end

      commit <= issue_commit;
      if (issue_commit) begin
        commit_bank   <= sel_bank;
        commit_column <= sel_column;
        commit_tag    <= sel_tag;
      end

      // Precharge after a write waits for tWR past the last data word.
      if (issue_write) begin
        burst_active <= 1'b1;
        burst_write  <= 1'b1;
        burst_hot    <= 4'(1) << commit_bank;
        burst_left   <= 5'(BURST - 1);
        burst_last   <= 1'b0;
        for (int b = 0; b < 4; b++) begin
          if (commit_bank == 2'(b)) begin
            pre_wait[b] <= 5'(BURST + T_WR - 2);
            pre_ok[b]   <= 1'b0;
          end
        end
      end

      // Write data may follow read data only after the bus has turned round.
      if (issue_terminate) begin
        burst_active <= 1'b0;
        if (!burst_write) write_wait <= 2'd2;
      end
    end
  end

  // command register feeding the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {ras_n, cas_n, we_n} <= CMD_NOP;
      ba                   <= '0;
      addr                 <= '0;
      dq_release           <= 1'b1;
      write_done           <= 1'b0;
      write_done_tag       <= '0;
      init_done            <= 1'b0;
    end else begin
      {ras_n, cas_n, we_n} <= command;
      ba                   <= command_bank;
      addr                 <= command_addr;
      dq_release           <= !(issue_write || (burst_active && burst_write && burst_left != '0));
      write_done           <= issue_terminate && burst_write;
      write_done_tag       <= commit_tag;
      init_done            <= init_state == RUN;
    end
  end

  // write data words, one cycle ahead of the pads
  assign wr_word_valid = issue_commit || words_active;
  assign wr_word       = issue_commit ? 5'd0 : words_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_active <= 1'b0;
      words_next   <= '0;
    end else if (issue_commit) begin
      words_active <= 1'b1;
      words_next   <= 5'd1;
    end else if (words_active) begin
      words_next <= words_next + 1'b1;
      if (words_next == 5'(BURST - 1)) words_active <= 1'b0;
    end
  end

  // read data timing and tags
  logic                 rd_first, rd_valid;
  logic [4:0]           rd_index;
  logic [TAG_WIDTH-1:0] rd_tag;

  assign rd_first   = read_shift[READ_LATENCY-1];
  assign rd_valid   = rd_first || delivering;
  assign rd_index   = rd_first ? 5'd0 : deliver_index;
  assign rd_tag     = tag_queue[tag_read_ptr];
  assign read_issue = issue_read;

  // At most two rows are in flight, so with four tag entries the one at the
  // write pointer is always free and is written every cycle.
  always_ff @(posedge clk) tag_queue[tag_write_ptr] <= sel_tag;

  logic       tag_pop;
  logic       first_next, delivering_next, valid_next;
  logic [4:0] deliver_next, index_next;

  always_comb begin
    tag_pop         = rd_valid && rd_index == 5'(BURST - 1);
    first_next      = read_shift[READ_LATENCY-2];
    delivering_next = rd_first || (delivering && deliver_index != 5'(BURST - 1));
    deliver_next    = rd_first ? 5'd1 : delivering ? deliver_index + 1'b1 : deliver_index;
    valid_next      = first_next || delivering_next;
    index_next      = first_next ? 5'd0 : deliver_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift    <= '0;
      delivering    <= 1'b0;
      deliver_index <= '0;
      tag_write_ptr <= '0;
      tag_read_ptr  <= '0;
      tag_count     <= '0;
    end else begin
      read_shift    <= {read_shift[READ_LATENCY-2:0], issue_read};
      delivering    <= delivering_next;
      deliver_index <= deliver_next;

      if (issue_read) tag_write_ptr <= tag_write_ptr + 1'b1;
      if (tag_pop) tag_read_ptr <= tag_read_ptr + 1'b1;
      tag_count <= tag_count + 2'(issue_read) - 2'(tag_pop);
    end
  end

  // Return beat selects, worked out a cycle ahead from the next read state,
  // so the channel builds its return word from flops alone. The header tag
  // is read at the pointer of the next cycle. Its entry was written at the
  // READ, at least seven cycles before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_header <= 1'b0;
      beat_data   <= 1'b0;
      beat_idle   <= 1'b1;
      beat_row    <= 1'b0;
      beat_low    <= 1'b0;
      beat_tag    <= '0;
    end else begin
      beat_header <= valid_next && index_next == '0;
      beat_data   <= valid_next && index_next != '0;
      beat_idle   <= !valid_next;
      beat_row    <= valid_next && (index_next == '0 || index_next[0]);
      beat_low    <= valid_next && !index_next[0];
      beat_tag    <= tag_queue[tag_read_ptr + 2'(tag_pop)];
    end
  end

`ifndef SYNTHESIS
  // The early selects must match the read state they stand for. Both are
  // unknown until the first reset, so the check waits for one.
  /* verilator lint_off PROCASSINIT */
  logic check_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) check_armed <= 1'b1;
    else if (check_armed && (beat_header != (rd_valid && rd_index == '0) || beat_data != (rd_valid && rd_index != '0)
        || beat_idle != !rd_valid || beat_row != (rd_valid && (rd_index == '0 || rd_index[0]))
        || beat_low != (rd_valid && !rd_index[0]) || (beat_header && beat_tag != rd_tag)))
      $error("sdram_scheduler: return beat selects disagree with the read state");
  end

  // column flag against its live terms
  logic column_ready_check, read_room_check;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_ready_check <= 1'b0;
      read_room_check    <= 1'b0;
    end else begin
      column_ready_check <= column_ready_next;
      read_room_check    <= read_room_next;
    end
  end

  always @(posedge clk) begin
    if (check_armed
        && column_go != (column_ready_check && sel_valid && (sel_write ? write_ok : read_room_check)))
      $error("sdram_scheduler: column flag disagrees with its live terms");
  end

  // decision flags against the state they stand for
  always @(posedge clk) begin
    if (check_armed && (running != (init_state == RUN)
        || closing != (refresh_pending || (drain && !has_write) || close)
        || quiet != ({ras_n, cas_n, we_n} == CMD_NOP) || any_open != |bank_open
        || precharge_all_ok != &(pre_ok | ~bank_open) || all_rested != &act_ok))
      $error("sdram_scheduler: decision flags disagree with the bank and request state");
  end
`endif

  // The power-up sequence can be cut by a reset at any point, so a channel
  // still in it counts as idle.
  assign reads_idle = read_entries == '0 && tag_count == '0;
  assign idle       = drain && (init_state != RUN || (entry_valid == '0 && !burst_active && !commit
                   && !words_active && bank_open == '0 && all_rested && tag_count == '0
                   && !(refresh_pending && !drained)));
  assign busy       = bank_open != '0 || burst_active || commit || words_active;

  // closed for a board reset, queued jobs left where they are
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) closed <= 1'b0;
    else        closed <= close && (init_state != RUN || (!burst_active && !commit && !words_active
                                    && bank_open == '0 && all_rested && tag_count == '0));
  end

endmodule

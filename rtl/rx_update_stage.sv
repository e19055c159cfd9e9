// Update staging and the ordered update stream
//
// The staging block RAM is a ring of 20-word update places. Each UPDATE
// frame is written just behind the one before it and becomes a job when its
// CRC passes, while a frame that is not committed leaves the ring as it was.
// The streamer sends a RESYNC after each flush, the MARKER of every OPEN
// accepted before the job at the head, and then the job's updates, freeing
// each place as its update finishes (an update dropped for its slot leaves a
// lone UPD_HDR with bit 31 set).
module rx_update_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stage_write,
  input  logic [8:0]  stage_address,
  input  logic [31:0] stage_data,
  output logic [8:0]  stage_base,
  output logic        stage_space,

  input  logic        job_commit,
  input  logic [3:0]  job_updates,
  input  logic [7:0]  job_mask,
  input  logic [11:0] epoch,
  input  logic        flush_event,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [33:0] upd_data,
  output logic        ev_update_in
);

  import fe_pkg::*;

  localparam int HALF_WORDS = 20;        // one update: g word and 9 slot words

  // A frame is taken while at most 17 updates are held, so with its own
  // eight they fill 500 of the 512 words, and the ring wraps with the 9-bit
  // address alone. A job holds at least one update, so 32 jobs never fill.
  localparam int HELD_LIMIT = 17;
  localparam int JOBS       = 32;

  // staging RAM
  //
  // The block RAM is instantiated so that its output register can be used,
  // because the unregistered output alone takes most of a 200 MHz cycle. Read
  // data comes out two cycles after the address. A word is never read while
  // it is written, because a job is read only after its frame has ended and
  // a frame is written only into places that no job holds.
  logic [8:0]  read_address;
  logic [35:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] read_word;      // [35:32] pad the 36-bit port
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data_out;

  assign write_word    = {4'd0, stage_data};
  assign read_data_out = read_word[31:0];

  ebr_sdp36 staging (
    .clk, .write(stage_write), .write_address(stage_address), .write_data(write_word),
    .read_address, .read_data(read_word)
  );

  // job queue in distributed RAM
  logic [3:0]  job_count_of [JOBS];
  logic [7:0]  job_mask_of  [JOBS];
  logic [11:0] job_epoch_of [JOBS];
  logic [4:0]  fill;
  logic [4:0]  head;
  logic [4:0]  jobs, jobs_next;
  logic        any_job;
  logic [4:0]  stale_jobs;
  logic [4:0]  held, held_next;

  always_ff @(posedge clk)
    if (job_commit) begin
      job_count_of[fill] <= job_updates;
      job_mask_of[fill]  <= job_mask;
      job_epoch_of[fill] <= epoch;
    end

  // output queue of four, counting entries still in the RAM read pipeline
  logic [33:0] out_entry [4];
  logic [1:0]  out_read;
  logic [1:0]  out_write;
  logic [2:0]  out_count;
  logic [2:0]  out_used;
  logic        room;
  logic        pop;
  logic        issue_valid,  issue_valid_out;
  logic        issue_memory, issue_memory_out;
  logic [1:0]  issue_kind,   issue_kind_out;
  logic [33:0] issue_direct, issue_direct_out;

  assign room      = !out_used[2];
  assign pop       = upd_valid && upd_ready;
  assign upd_valid = (out_count != 0);
  assign upd_data  = out_entry[out_read];

  // streamer
  typedef enum logic {STREAM_IDLE, STREAM_JOB} stream_state_t;
  stream_state_t stream_state;
  logic        resync_owed;
  logic [11:0] marker_next;
  logic [11:0] marker_target;
  logic        marker_owed;
  logic [1:0]  marker_hold;
  logic [4:0]  job_half;
  logic [8:0]  job_address;
  logic        job_wanted;
  logic [7:0]  job_wanted_next;
  logic [3:0]  job_left;
  logic        job_last_update;
  logic        job_last_half;
  logic        update_done;
  logic        job_done;
  logic        issue_marker;
  logic        issue_resync;
  logic        issue_read;
  logic        issue_void;

  // The marker compare is two registers deep, so markers and job starts wait
  // three cycles after anything that moves either side of it. Jobs that
  // were waiting at a flush count as epoch 0, because the marker count
  // restarts and they need no markers in front of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_target <= '0;
      marker_owed   <= 1'b0;
    end else begin
      marker_target <= !any_job ? epoch : (stale_jobs != 0) ? 12'd0 : job_epoch_of[head];
      marker_owed   <= (marker_next != marker_target);
    end
  end

  assign job_wanted   = job_wanted_next[0];
  assign issue_resync = room && (stream_state == STREAM_IDLE) && resync_owed;
  assign issue_marker = room && (stream_state == STREAM_IDLE) && !resync_owed && marker_owed &&
                        (marker_hold == 2'd0);
  assign issue_read   = room && (stream_state == STREAM_JOB) && job_wanted;
  assign issue_void   = room && (stream_state == STREAM_JOB) && !job_wanted;
  assign update_done  = room && (stream_state == STREAM_JOB) && (!job_wanted || job_last_half);
  assign job_done     = update_done && job_last_update;
  assign read_address = job_address;

  assign jobs_next = jobs + 5'(job_commit) - 5'(job_done);
  assign held_next = held + (job_commit ? {1'b0, job_updates} : 5'd0) - 5'(update_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state    <= STREAM_IDLE;
      resync_owed     <= 1'b0;
      marker_next     <= '0;
      marker_hold     <= '0;
      job_wanted_next <= '0;
      job_left        <= '0;
      job_half        <= '0;
      job_address     <= '0;
      job_last_update <= 1'b0;
      job_last_half   <= 1'b0;
      fill            <= '0;
      stage_base      <= '0;
      stage_space     <= 1'b1;
      head            <= '0;
      jobs            <= '0;
      any_job         <= 1'b0;
      stale_jobs      <= '0;
      held            <= '0;
      issue_valid     <= 1'b0;
      issue_memory    <= 1'b0;
      issue_kind      <= UPD_WORD;
      issue_direct    <= '0;
      issue_valid_out  <= 1'b0;
      issue_memory_out <= 1'b0;
      issue_kind_out   <= UPD_WORD;
      issue_direct_out <= '0;
      out_read        <= '0;
      out_write       <= '0;
      out_count       <= '0;
      out_used        <= '0;
      ev_update_in    <= 1'b0;
      for (int i = 0; i < 4; i++) out_entry[i] <= '0;
    end else begin
      issue_valid  <= issue_resync || issue_marker || issue_read || issue_void;
      issue_memory <= issue_read;
      issue_kind   <= (job_half == 5'd0) ? UPD_HDR : UPD_WORD;
      issue_direct <= issue_resync ? {UPD_RESYNC, 32'd0}
                    : issue_void   ? {UPD_HDR, 1'b1, 31'd0}
                    :                {UPD_MARKER, 20'd0, marker_next};
      ev_update_in <= issue_read && (job_half == 5'd0);
      if (issue_marker || job_done || job_commit || flush_event) marker_hold <= 2'd3;
      else if (marker_hold != 2'd0)                              marker_hold <= marker_hold - 2'd1;

      issue_valid_out  <= issue_valid;
      issue_memory_out <= issue_memory;
      issue_kind_out   <= issue_kind;
      issue_direct_out <= issue_direct;

      // output queue
      if (issue_valid_out) begin
        out_entry[out_write] <= issue_memory_out ?
          {issue_kind_out, (issue_kind_out == UPD_HDR) ? {10'd0, read_data_out[21:0]} : read_data_out} :
          issue_direct_out;
        out_write <= out_write + 2'd1;
      end
      if (pop) out_read <= out_read + 2'd1;
      out_count <= out_count + {2'd0, issue_valid_out} - {2'd0, pop};
      out_used  <= out_used + {2'd0, issue_resync || issue_marker || issue_read || issue_void} - {2'd0, pop};

      // sequencing
      if (issue_resync) resync_owed <= 1'b0;
      if (issue_marker) marker_next <= marker_next + 12'd1;
      if (room && stream_state == STREAM_IDLE && !resync_owed && !marker_owed &&
          marker_hold == 2'd0 && any_job) begin
        stream_state    <= STREAM_JOB;
        job_wanted_next <= job_mask_of[head];
        job_left        <= job_count_of[head];
        job_half        <= '0;
        job_last_half   <= 1'b0;
        job_last_update <= (job_count_of[head] == 4'd1);
      end
      if (room && stream_state == STREAM_JOB) begin
        if (!job_wanted || job_last_half) begin
          job_wanted_next <= job_wanted_next >> 1;
          job_left        <= job_left - 4'd1;
          job_last_update <= (job_left == 4'd2);
          job_half        <= '0;
          job_last_half   <= 1'b0;
          // an update that is not wanted is skipped at its first half
          job_address     <= job_address + (job_wanted ? 9'd1 : 9'(HALF_WORDS));
        end else if (job_half == 5'd0) begin
          // the upper half of the g word carries nothing
          job_half    <= 5'd2;
          job_address <= job_address + 9'd2;
        end else begin
          job_half      <= job_half + 5'd1;
          job_last_half <= (job_half == 5'(HALF_WORDS - 2));
          job_address   <= job_address + 9'd1;
        end
      end

      // job queue and ring space
      // A job starts where the one before it ended, so the streamer's address
      // runs on from job to job and only the write base moves at a commit.
      if (job_done) begin
        stream_state <= STREAM_IDLE;
        head         <= head + 5'd1;
      end
      if (job_commit) begin
        fill       <= fill + 5'd1;
        stage_base <= stage_base + {1'b0, job_updates, 4'd0} + {3'd0, job_updates, 2'd0};
      end
      jobs        <= jobs_next;
      any_job     <= (jobs_next != 0);
      held        <= held_next;
      stage_space <= (held_next <= 5'(HELD_LIMIT));
      if (job_done && stale_jobs != 0) stale_jobs <= stale_jobs - 5'd1;

      // flush
      if (flush_event) begin
        resync_owed <= 1'b1;
        marker_next <= '0;
        stale_jobs  <= jobs_next;
      end
    end
  end

endmodule

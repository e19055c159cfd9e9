// Update staging and the ordered update stream
//
// Update frames are written into one of three 160-word buffers of a single
// block RAM and become jobs when their CRC passes. The streamer sends, in
// order, a RESYNC after each flush, the MARKER of every OPEN accepted before
// the job at the head, and then each good update of that job as UPD_HDR and
// 18 UPD_WORD entries. Each job remembers the epoch count at its commit, so a
// marker never overtakes an update that arrived before its OPEN.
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
  input  logic        path_reset,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [33:0] upd_data,
  output logic        ev_update_in
);

  import fe_pkg::*;

  localparam int BUFFERS    = 3;
  localparam int HALF_WORDS = 20;        // one update: g word and 9 slot words

  // staging RAM
  //
  // The block RAM is instantiated so that its output register can be used,
  // because the unregistered output alone takes most of a 200 MHz cycle. Read
  // data comes out two cycles after the address, and in 36-bit mode both
  // halves need the register set. A word is never read while it is written,
  // because a job is read only after its frame has ended.
  logic [8:0]  read_address;
  logic [35:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] read_word;      // [35:32] pad the 36-bit port
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data_out;

  assign write_word    = {4'd0, stage_data};
  assign read_data_out = read_word[31:0];

  DP16KD #(
    .DATA_WIDTH_A(36),
    .DATA_WIDTH_B(36),
    .REGMODE_A   ("OUTREG"),
    .REGMODE_B   ("OUTREG"),
    .RESETMODE   ("SYNC"),
    .CSDECODE_A  ("0b000"),
    .CSDECODE_B  ("0b000"),
    .WRITEMODE_A ("NORMAL"),
    .WRITEMODE_B ("NORMAL"),
    .GSR         ("DISABLED")
  ) staging (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(stage_write), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b1), .ADA3(1'b1), .ADA4(1'b0),
    .ADA5(stage_address[0]), .ADA6(stage_address[1]), .ADA7(stage_address[2]),
    .ADA8(stage_address[3]), .ADA9(stage_address[4]), .ADA10(stage_address[5]),
    .ADA11(stage_address[6]), .ADA12(stage_address[7]), .ADA13(stage_address[8]),
    .DIA0(write_word[0]), .DIA1(write_word[1]), .DIA2(write_word[2]), .DIA3(write_word[3]),
    .DIA4(write_word[4]), .DIA5(write_word[5]), .DIA6(write_word[6]), .DIA7(write_word[7]),
    .DIA8(write_word[8]), .DIA9(write_word[9]), .DIA10(write_word[10]), .DIA11(write_word[11]),
    .DIA12(write_word[12]), .DIA13(write_word[13]), .DIA14(write_word[14]),
    .DIA15(write_word[15]), .DIA16(write_word[16]), .DIA17(write_word[17]),
    .DIB0(write_word[18]), .DIB1(write_word[19]), .DIB2(write_word[20]), .DIB3(write_word[21]),
    .DIB4(write_word[22]), .DIB5(write_word[23]), .DIB6(write_word[24]), .DIB7(write_word[25]),
    .DIB8(write_word[26]), .DIB9(write_word[27]), .DIB10(write_word[28]),
    .DIB11(write_word[29]), .DIB12(write_word[30]), .DIB13(write_word[31]),
    .DIB14(write_word[32]), .DIB15(write_word[33]), .DIB16(write_word[34]),
    .DIB17(write_word[35]),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(read_address[0]), .ADB6(read_address[1]), .ADB7(read_address[2]),
    .ADB8(read_address[3]), .ADB9(read_address[4]), .ADB10(read_address[5]),
    .ADB11(read_address[6]), .ADB12(read_address[7]), .ADB13(read_address[8]),
    .DOA0(read_word[0]), .DOA1(read_word[1]), .DOA2(read_word[2]), .DOA3(read_word[3]),
    .DOA4(read_word[4]), .DOA5(read_word[5]), .DOA6(read_word[6]), .DOA7(read_word[7]),
    .DOA8(read_word[8]), .DOA9(read_word[9]), .DOA10(read_word[10]), .DOA11(read_word[11]),
    .DOA12(read_word[12]), .DOA13(read_word[13]), .DOA14(read_word[14]), .DOA15(read_word[15]),
    .DOA16(read_word[16]), .DOA17(read_word[17]),
    .DOB0(read_word[18]), .DOB1(read_word[19]), .DOB2(read_word[20]), .DOB3(read_word[21]),
    .DOB4(read_word[22]), .DOB5(read_word[23]), .DOB6(read_word[24]), .DOB7(read_word[25]),
    .DOB8(read_word[26]), .DOB9(read_word[27]), .DOB10(read_word[28]), .DOB11(read_word[29]),
    .DOB12(read_word[30]), .DOB13(read_word[31]), .DOB14(read_word[32]), .DOB15(read_word[33]),
    .DOB16(read_word[34]), .DOB17(read_word[35])
  );

  // job ring
  logic [3:0]  job_count_of [BUFFERS];
  logic [7:0]  job_mask_of  [BUFFERS];
  logic [11:0] job_epoch_of [BUFFERS];
  logic [1:0]  fill;
  logic [1:0]  head;
  logic [1:0]  jobs;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'(BUFFERS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign stage_space  = (jobs != 2'(BUFFERS));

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
  logic        job_done;
  logic        issue_marker;
  logic        issue_resync;
  logic        issue_read;

  // The marker compare is two registers deep, so markers and job starts wait
  // three cycles after anything that moves either side of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_target <= '0;
      marker_owed   <= 1'b0;
    end else begin
      marker_target <= (jobs != 0) ? job_epoch_of[head] : epoch;
      marker_owed   <= (marker_next != marker_target);
    end
  end

  assign job_wanted   = job_wanted_next[0];
  assign issue_resync = room && (stream_state == STREAM_IDLE) && resync_owed;
  assign issue_marker = room && (stream_state == STREAM_IDLE) && !resync_owed && marker_owed &&
                        (marker_hold == 2'd0);
  assign issue_read   = room && (stream_state == STREAM_JOB) && job_wanted;
  assign job_done     = room && (stream_state == STREAM_JOB) && job_last_update &&
                        (!job_wanted || job_last_half);
  assign read_address = job_address;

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
      head            <= '0;
      jobs            <= '0;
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
      for (int b = 0; b < BUFFERS; b++) begin
        job_count_of[b] <= '0;
        job_mask_of[b]  <= '0;
        job_epoch_of[b] <= '0;
      end
      for (int i = 0; i < 4; i++) out_entry[i] <= '0;
    end else begin
      issue_valid  <= issue_resync || issue_marker || issue_read;
      issue_memory <= issue_read;
      issue_kind   <= (job_half == 5'd0) ? UPD_HDR : UPD_WORD;
      issue_direct <= issue_resync ? {UPD_RESYNC, 32'd0} : {UPD_MARKER, 20'd0, marker_next};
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
      out_used  <= out_used + {2'd0, issue_resync || issue_marker || issue_read} - {2'd0, pop};

      // sequencing
      if (issue_resync) resync_owed <= 1'b0;
      if (issue_marker) marker_next <= marker_next + 12'd1;
      if (room && stream_state == STREAM_IDLE && !resync_owed && !marker_owed &&
          marker_hold == 2'd0 &&
          jobs != 0) begin
        stream_state    <= STREAM_JOB;
        job_wanted_next <= job_mask_of[head];
        job_left        <= job_count_of[head];
        job_half        <= '0;
        job_last_half   <= 1'b0;
        job_last_update <= (job_count_of[head] == 4'd1);
        job_address     <= {head, 7'd0} + {2'd0, head, 5'd0};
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

      // job ring
      if (job_done) begin
        stream_state <= STREAM_IDLE;
        head         <= ring_next(head);
      end
      if (job_commit) begin
        job_count_of[fill] <= job_updates;
        job_mask_of[fill]  <= job_mask;
        job_epoch_of[fill] <= epoch;
        fill               <= ring_next(fill);
      end
      jobs <= jobs + {1'b0, job_commit} - {1'b0, job_done};
      stage_base <= {fill, 7'd0} + {2'd0, fill, 5'd0};

      // after a flush the marker count restarts and jobs still waiting need
      // no markers in front of them
      if (flush_event) begin
        resync_owed <= 1'b1;
        marker_next <= '0;
        for (int b = 0; b < BUFFERS; b++) job_epoch_of[b] <= '0;
      end

      // the far side lost everything already sent, so drop what is queued
      if (path_reset) begin
        stream_state <= STREAM_IDLE;
        head         <= job_commit ? ring_next(fill) : fill;
        jobs         <= '0;
        issue_valid  <= 1'b0;
        issue_valid_out <= 1'b0;
        out_read     <= '0;
        out_write    <= '0;
        out_count    <= '0;
        out_used     <= '0;
      end
    end
  end

endmodule

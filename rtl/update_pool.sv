// Shared store for table updates on their way to the SDRAM channels. Each
// update from the receive path takes one of 128 slots, and an UPDATE entry
// naming that slot goes to the queue of the channel that owns the row, while
// batch markers and RESYNC go to all four queues. A channel asks for a slot
// and the pool streams its 18 words back, one channel at a time, and the
// channel frees the slot once written. An update that the receiver dropped
// for its slot arrives as a header with bit 31 set and no words, and only
// takes its arrival index for the written count. The channels sit far from
// the pool, so every signal to or from them is a flop at both ends.
module update_pool
  import fe_pkg::*;
#(
  parameter int QUEUE_DEPTH_LOG2 = 9
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [33:0]  upd_data,

  output logic [3:0]   q_valid,
  input  logic [3:0]   q_pop,
  output logic [7:0]   q_kind,
  output logic [47:0]  q_data,
  output logic [87:0]  upd_slot_g,

  input  logic [3:0]   pool_rd_valid,
  input  logic [27:0]  pool_rd_slot,
  output logic [3:0]   pool_rd_grant,
  output logic [3:0]   pool_rd_data_valid,
  output logic [127:0] pool_rd_data,

  input  logic [3:0]   pool_free_valid,
  input  logic [27:0]  pool_free_slot,
  output logic [31:0]  freed_count,
  output logic [31:0]  written_total,
  output logic         idle,

  input  logic         flush,
  output logic         flush_done,
  output logic         ev_update_lost,

  input  logic         stream_cut,
  output logic         filling
);

  localparam int SLOTS       = UPDATE_CREDITS;
  localparam int QUEUE_DEPTH = 1 << QUEUE_DEPTH_LOG2;
  localparam int QP          = QUEUE_DEPTH_LOG2 + 1;
  localparam int ENTRY_WIDTH = 34;

  localparam logic [1:0] QUEUE_UPDATE = 2'd0;

  // stream fields
  logic [1:0]  in_kind;
  logic        in_void;
  logic [21:0] in_slot_g;
  logic [11:0] in_epoch;
  assign in_kind   = upd_data[33:32];
  assign in_void   = upd_data[31];
  assign in_slot_g = upd_data[21:0];
  assign in_epoch  = upd_data[11:0];

  // inputs from the channels and the reset control, registered on arrival
  logic       discard, cut;
  logic [3:0] pop_in, free_in_valid, read_request;
  logic [6:0] free_in_slot [4];
  logic [6:0] read_slot    [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard       <= 1'b0;
      cut           <= 1'b0;
      pop_in        <= '0;
      free_in_valid <= '0;
      read_request  <= '0;
    end else begin
      discard       <= flush;
      cut           <= stream_cut;
      pop_in        <= q_pop;
      free_in_valid <= pool_free_valid;
      read_request  <= pool_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      free_in_slot[c] <= pool_free_slot[7*c +: 7];
      read_slot[c]    <= pool_rd_slot[7*c +: 7];
    end
  end

  // free list
  logic [7:0] fresh_slot;
  logic [6:0] free_list [SLOTS];
  logic [7:0] free_head, free_tail;
  logic       slot_available;
  logic [6:0] next_slot;

  assign next_slot = fresh_slot[7] ? free_list[free_head[6:0]] : fresh_slot[6:0];

  // queues
  logic [QP-1:0]          queue_write_ptr [4];
  logic [QP-1:0]          queue_read_ptr  [4];
  logic [3:0]             queue_room, queue_stored, queue_nonempty, head_valid, push_queue, head_pop, out_pending;
  logic [3:0]             head_valid_next;
  logic [ENTRY_WIDTH-1:0] head_entry [4];
  logic [ENTRY_WIDTH-1:0] push_entry;

  // The push is written into the queue a cycle after the input decision,
  // so the decision drives two flops per queue rather than the queue's
  // pointer and block RAM enables.
  logic [3:0]             push_q, push_before;
  logic [ENTRY_WIDTH-1:0] push_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q      <= '0;
      push_before <= '0;
    end else begin
      push_q      <= push_queue;
      push_before <= push_q;
    end
  end

  always_ff @(posedge clk) begin
    push_entry_q <= push_entry;
  end

  // update being filled
  logic [6:0]  fill_slot;
  logic [21:0] fill_slot_g;
  logic [4:0]  fill_word;
  logic        fill_last;

  // The room that the input decision sees, from flops: the room of the
  // queue of the update being filled, and of all four for a marker. The
  // first is a cycle stale after an update starts, when its last word is
  // still 17 words away.
  logic fill_room, all_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_room <= 1'b0;
      all_room  <= 1'b0;
    end else begin
      fill_room <= queue_room[fill_slot_g[1:0]];
      all_room  <= &queue_room;
    end
  end

  // flush drain, one discard every other cycle
  logic       flush_phase;
  logic       drain_step, drain_found;
  logic [1:0] drain_queue;

  always_comb begin
    drain_found = 1'b0;
    drain_queue = '0;
    for (int c = 3; c >= 0; c--) begin
      if (head_valid[c]) begin
        drain_found = 1'b1;
        drain_queue = 2'(c);
      end
    end
  end

  assign drain_step = discard && flush_phase;

  // The drain pop of each queue is a flop, and so is whether its head can
  // take an entry (empty, or drained in this cycle), so that each head
  // enable is one LUT of flops. A drain pop always follows a cycle of the
  // discard without one, in which a head can only be filled from behind and
  // the fill state holds, so the flop is set from those flops alone.
  logic [3:0] drain_pop, drain_next, head_free, stage_full;

  always_comb begin
    logic [3:0] waiting;
    waiting    = head_valid | stage_full;
    drain_next = '0;
    for (int c = 3; c >= 0; c--) begin
      if (waiting[c]) drain_next = 4'(1) << c;
    end
    if (!(flush && discard && !flush_phase && !filling)) drain_next = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pop <= '0;
      head_free <= '1;
    end else begin
      drain_pop <= drain_next;
      head_free <= ~head_valid_next | drain_next;
    end
  end

  // No transfer is accepted while the pool is in reset. A flop says it is
  // out of reset, so the reset net drives reset pins only.
  logic running, arriving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;
  end

  assign arriving = upd_valid && running;

  // input decisions
  logic accept, start_update, store_word, finish_update, abort_update, cut_abort, broadcast, lost_in_stream;
  logic void_update, void_room, void_room_next;

  always_comb begin
    accept         = 1'b0;
    start_update   = 1'b0;
    store_word     = 1'b0;
    finish_update  = 1'b0;
    abort_update   = 1'b0;
    cut_abort      = 1'b0;
    broadcast      = 1'b0;
    lost_in_stream = 1'b0;
    void_update    = 1'b0;
    push_queue     = '0;
    push_entry     = '0;

    if (discard) begin
      // Everything queued or arriving is discarded and every update counted.
      if (drain_step && filling) begin
        abort_update = 1'b1;
      end else if (drain_step && !drain_found && arriving) begin
        accept         = 1'b1;
        lost_in_stream = in_kind == UPD_HDR && !in_void;
      end
    end else if (filling) begin
      if (arriving && in_kind == UPD_WORD) begin
        if (fill_last) begin
          finish_update = fill_room;
          accept        = finish_update;
          push_entry    = {QUEUE_UPDATE, 5'd0, fill_slot, fill_slot_g[21:2]};
          push_queue[fill_slot_g[1:0]] = finish_update;
        end else begin
          store_word = 1'b1;
          accept     = 1'b1;
        end
      end else if (arriving) begin
        // A header or marker inside an update ends it, and the partial
        // update is dropped before the entry is taken next cycle.
        abort_update = 1'b1;
      end else if (cut) begin
        // The rest of this update was cleared from the update FIFO by a
        // receive reset. It is dropped like a partial one but not counted
        // as lost, because it never reached the pool whole.
        abort_update = 1'b1;
        cut_abort    = 1'b1;
      end
    end else if (arriving) begin
      case (in_kind)
        UPD_HDR: begin
          if (in_void) begin
            void_update = void_room;
            accept      = void_room;
          end else begin
            start_update = slot_available;
            accept       = slot_available;
          end
        end
        UPD_WORD: accept = 1'b1;
        default: begin
          broadcast  = all_room;
          accept     = broadcast;
          push_entry = {in_kind, in_epoch, 20'd0};
          push_queue = {4{broadcast}};
        end
      endcase
    end
  end

  // slot contents: words 0 to 15 in block RAM, the scale byte beside it
  // A slot is never read while it is filled, so read-during-write is left
  // undefined. Otherwise synthesis puts a collision bypass mux behind the
  // block RAM output, on the slot read path.
  (* no_rw_check *) logic [31:0] data_mem [SLOTS * 16];
  logic [7:0]  scale_mem [SLOTS];

  // Write stage. A word is written a cycle after it is taken, so that the
  // memory's enable, address and data are flops and the input decision
  // ends at them. The last data word is taken two words before the update
  // is pushed, so a slot is whole long before any channel can read it.
  logic        data_write, scale_write;
  logic [10:0] write_address;
  logic [31:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write  <= 1'b0;
      scale_write <= 1'b0;
    end else begin
      data_write  <= store_word && fill_word < 5'd16;
      scale_write <= store_word && fill_word == 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {fill_slot, fill_word[3:0]};
    write_word    <= upd_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (data_write)  data_mem[write_address] <= write_word;
    if (scale_write) scale_mem[write_address[10:4]] <= write_word[7:0];
  end

  // fill state and allocation
  logic       internal_free;
  logic [6:0] internal_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling     <= 1'b0;
      fill_slot   <= '0;
      fill_slot_g <= '0;
      fill_word   <= '0;
      fill_last   <= 1'b0;
      fresh_slot  <= '0;
      flush_phase <= 1'b0;
    end else begin
      flush_phase <= discard && !flush_phase;

      if (start_update) begin
        filling     <= 1'b1;
        fill_slot   <= next_slot;
        fill_slot_g <= in_slot_g;
        fill_word   <= '0;
        if (!fresh_slot[7]) fresh_slot <= fresh_slot + 1'b1;
      end
      if (store_word) fill_word <= fill_word + 1'b1;
      if (start_update)    fill_last <= 1'b0;
      else if (store_word) fill_last <= fill_word == 5'(SLOT_WORDS - 2);
      if (finish_update || abort_update) filling <= 1'b0;
    end
  end

  // Queue heads are popped by their channel, or by the drain during a
  // discard. A channel never pops while the SDRAM reset request is up, so
  // its pops never meet the drain.
  logic [3:0] channel_pop;

  assign channel_pop = pop_in & {4{!discard}};
  assign head_pop    = drain_pop | channel_pop;

`ifndef SYNTHESIS
  // The early drain flags are unknown until the first reset, so their
  // check waits for one.
  /* verilator lint_off PROCASSINIT */
  logic check_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) check_armed <= 1'b1;
  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (pop_in[c] && (discard || !head_valid[c]))
        $error("update_pool: channel %0d popped %s", c, discard ? "during a discard" : "an empty queue");
      if (check_armed && (drain_pop[c] != (drain_step && !filling && drain_found && drain_queue == 2'(c))
          || head_free[c] != (!head_valid[c] || drain_pop[c])))
        $error("update_pool: early drain flags of queue %0d disagree with the heads", c);
    end
  end
`endif

  for (genvar c = 0; c < 4; c++) begin : g_queue
    // An entry is fetched two cycles after its write at the earliest, and
    // room is kept, so read-during-write never happens and is left undefined
    // to keep a collision bypass mux off the head path.
    (* no_rw_check *) logic [ENTRY_WIDTH-1:0] queue_mem [QUEUE_DEPTH];
    logic [ENTRY_WIDTH-1:0] head;
    logic [QP-1:0]          used;

    // Room is registered with four entries of margin, because it lags the
    // write pointer by a cycle, the write pointer lags the input decision
    // by a cycle, and the decision sees room through one more flop.
    assign used              = queue_write_ptr[c] - queue_read_ptr[c];

    // A queue holds an entry when one is stored or the write of the last
    // cycle has not reached the stored flag yet. This keeps the pointer
    // compare's carry chain out of the flush status.
    assign queue_nonempty[c] = queue_stored[c] || push_before[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) queue_room[c] <= 1'b1;
      else        queue_room[c] <= used < QP'(QUEUE_DEPTH - 4);
    end

    always_ff @(posedge clk) begin
      if (push_q[c]) queue_mem[queue_write_ptr[c][QUEUE_DEPTH_LOG2-1:0]] <= push_entry_q;
    end

    // The block RAM output goes through a stage beside the block RAM before
    // the head register, because the head is pulled towards the channel and
    // the block RAM's clock-to-output leaves no time for that route. The
    // stage fills only while it is empty, so the fetch and the stage enable
    // are flops alone. A pop at most every other cycle still finds the stage
    // full.
    logic [ENTRY_WIDTH-1:0] memory_out, staged;
    logic                   memory_out_valid, staged_valid, advance, move, fetch;

    assign move    = staged_valid && (head_free[c] || channel_pop[c]);
    assign advance = memory_out_valid && !staged_valid;
    assign fetch   = queue_stored[c] && !(memory_out_valid && staged_valid);

    always_ff @(posedge clk) begin
      if (fetch)   memory_out <= queue_mem[queue_read_ptr[c][QUEUE_DEPTH_LOG2-1:0]];
      if (advance) staged <= memory_out;
      if (move)    head <= staged;
    end
    assign head_entry[c] = head;

    // Whether an entry is stored is a flop, worked out from the pointers
    // as they stand and the fetch of this cycle. It leaves out a write of
    // this cycle, so it sees a new entry a cycle late but never claims one
    // that is not there: the write pointer only moves ahead, and never by a
    // whole queue. The read pointer is kept with its successor, so that no
    // adder stands in front of the compare.
    logic [QP-1:0] read_ptr_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write_ptr[c] <= '0;
        queue_read_ptr[c]  <= '0;
        read_ptr_next      <= QP'(1);
        queue_stored[c]    <= 1'b0;
        head_valid[c]      <= 1'b0;
        memory_out_valid   <= 1'b0;
        staged_valid       <= 1'b0;
      end else begin
        if (push_q[c]) queue_write_ptr[c] <= queue_write_ptr[c] + 1'b1;
        if (fetch) begin
          queue_read_ptr[c] <= read_ptr_next;
          read_ptr_next     <= read_ptr_next + 1'b1;
        end
        queue_stored[c] <= fetch ? queue_write_ptr[c] != read_ptr_next
                                 : queue_write_ptr[c] != queue_read_ptr[c];
        memory_out_valid <= fetch || (memory_out_valid && !advance);
        staged_valid     <= advance || (staged_valid && !move);
        head_valid[c] <= head_valid_next[c];
      end
    end
`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (push_q[c] && fetch
          && queue_write_ptr[c][QUEUE_DEPTH_LOG2-1:0] == queue_read_ptr[c][QUEUE_DEPTH_LOG2-1:0])
        $error("update_pool: queue %0d entry read while written", c);
      if (queue_nonempty[c] != (queue_write_ptr[c] != queue_read_ptr[c]))
        $error("update_pool: queue %0d nonempty %0d with pointers %0d and %0d", c, queue_nonempty[c],
               queue_write_ptr[c], queue_read_ptr[c]);
    end
`endif

    assign out_pending[c]     = memory_out_valid || staged_valid;
    assign stage_full[c]      = staged_valid;
    assign head_valid_next[c] = move || (head_valid[c] && !head_pop[c]);

    assign q_valid[c]            = head_valid[c];
    assign q_kind[2*c +: 2]      = head_entry[c][33:32];
    assign q_data[12*c +: 12]    = head_entry[c][31:20];
    assign upd_slot_g[22*c +: 22] = {head_entry[c][19:0], 2'(c)};
  end

  // discarded slots go back to the free list like written ones
  logic drained_update;
  assign drained_update = head_pop[drain_queue] && discard && head_entry[drain_queue][33:32] == QUEUE_UPDATE;
  assign internal_free  = abort_update || drained_update;
  assign internal_slot  = abort_update ? fill_slot : head_entry[drain_queue][26:20];

  // returned slots, one per cycle into the free list
  logic [4:0] free_pending;
  logic [6:0] pending_slot [5];
  logic [4:0] free_pick;
  logic       free_push;
  logic [6:0] free_push_slot;
  logic [7:0] held;
  logic       freed_step;

  always_comb begin
    free_pick      = '0;
    free_push      = 1'b0;
    free_push_slot = '0;
    for (int i = 0; i < 5; i++) begin
      if (free_pending[i]) begin
        free_pick      = 5'(1) << i;
        free_push      = 1'b1;
        free_push_slot = pending_slot[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending <= '0;
      for (int i = 0; i < 5; i++) pending_slot[i] <= '0;
      free_head   <= '0;
      free_tail   <= '0;
      freed_count <= '0;
      freed_step  <= 1'b0;
      held        <= '0;
      slot_available <= 1'b1;
    end else begin
      free_pending <= free_pending & ~free_pick;
      for (int c = 0; c < 4; c++) begin
        if (free_in_valid[c]) begin
          free_pending[c] <= 1'b1;
          pending_slot[c] <= free_in_slot[c];
        end
      end
      if (internal_free) begin
        free_pending[4] <= 1'b1;
        pending_slot[4] <= internal_slot;
      end

      if (free_push) free_tail <= free_tail + 1'b1;
      if (start_update && fresh_slot[7]) free_head <= free_head + 1'b1;
      // Discarded slots are not counted, so their credit comes back only
      // through the rebase of the service flush, once the link is down. The
      // count moves a cycle after the free, to keep the free logic off the
      // counter's enable.
      freed_step <= free_push && !free_pick[4];
      if (freed_step) freed_count <= freed_count + 1'b1;
      held <= held + 8'(start_update) - 8'(free_push);

      // A slot is free unless all are held. The next count is compared with
      // SLOTS case by case, with no adder: it reaches SLOTS only from
      // SLOTS - 1 with an allocation and no free, or from SLOTS with both or
      // neither.
      slot_available <= !(start_update && !free_push && held == 8'(SLOTS - 1))
                     && !(start_update == free_push && held == 8'(SLOTS));
    end
  end

  always_ff @(posedge clk) begin
    if (free_push) free_list[free_tail[6:0]] <= free_push_slot;
  end

  // The ready to the update stage is a lookup of the head kind in three
  // flops, worked out a cycle ahead from the next state of the input
  // decision. The stage reads its head through a mux and moves its pointers on
  // this ready, so the full decision would close a loop across both units.
  function automatic logic accept_if(input logic [1:0] kind, input logic busy, input logic last,
                                     input logic room, input logic available, input logic broadcast_room);
    if (busy)                  return kind == UPD_WORD && (!last || room);
    else if (kind == UPD_HDR)  return available;
    else if (kind == UPD_WORD) return 1'b1;
    else                       return broadcast_room;
  endfunction

  logic       filling_next, fill_last_next, available_next, fill_room_next, all_room_next;
  logic       accept_header, accept_word, accept_other, accept_drain, accept_void;

  always_comb begin
    filling_next   = (finish_update || abort_update) ? 1'b0 : start_update ? 1'b1 : filling;
    fill_last_next = start_update ? 1'b0 : store_word ? fill_word == 5'(SLOT_WORDS - 2) : fill_last;
    available_next = !(start_update && !free_push && held == 8'(SLOTS - 1))
                  && !(start_update == free_push && held == 8'(SLOTS));
    fill_room_next = queue_room[fill_slot_g[1:0]];
    all_room_next  = &queue_room;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_header <= 1'b1;
      accept_word   <= 1'b1;
      accept_other  <= 1'b0;
      accept_drain  <= 1'b0;
      accept_void   <= 1'b0;
    end else begin
      accept_header <= accept_if(UPD_HDR, filling_next, fill_last_next, fill_room_next, available_next, all_room_next);
      accept_word   <= accept_if(UPD_WORD, filling_next, fill_last_next, fill_room_next, available_next, all_room_next);
      accept_other  <= accept_if(UPD_MARKER, filling_next, fill_last_next, fill_room_next, available_next, all_room_next);
      accept_drain  <= discard && !flush_phase && !filling_next && head_valid_next == '0;
      accept_void   <= !filling_next && void_room_next;
    end
  end

  assign upd_ready = arriving && (discard ? accept_drain
                                          : in_kind == UPD_HDR ? (in_void ? accept_void : accept_header)
                                          : in_kind == UPD_WORD ? accept_word : accept_other);

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (upd_ready != accept) $error("update_pool: early accept %0d disagrees with the decision %0d", upd_ready, accept);
  end
`endif

  // Written count: the arrival index of the oldest update not yet written.
  // Each channel writes its updates in queue order, so a small ring per
  // channel holds the indexes of its updates from the push until the
  // channel frees the slot. The index of the next update to be pushed
  // stands in when every ring is empty. At most 128 updates are held, so
  // ages fit in eight bits. Drained and aborted updates never move the
  // count, because they are never written. The push into a ring and the
  // count move together a cycle after the queue push, to keep the write
  // enable off the input decision.
  //
  // A void header moves the count like a push into no ring, so the count
  // passes it once every update before it is written. Its index still ages
  // the held updates, so a void is taken only while the oldest age is below
  // 64. The age is about seven cycles stale and at most 127 real updates
  // follow the oldest, so no age reaches 256.
  logic [31:0] pushed_count;
  logic [3:0]  ring_push;
  logic        ring_pushed;
  logic [7:0]  ring_write [4];
  logic [7:0]  ring_read  [4];
  logic [7:0]  oldest     [4];
  logic [3:0]  ring_used;
  logic [7:0]  age        [4];
  logic [7:0]  age_pair   [2];
  logic [7:0]  age_max;
  logic [31:0] pushed_stage [4];

  assign void_room_next = age_max[7:6] == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) void_room <= 1'b0;
    else        void_room <= void_room_next;
  end

  for (genvar c = 0; c < 4; c++) begin : g_ring
    logic [7:0] ring [SLOTS];

    always_ff @(posedge clk) begin
      if (ring_push[c]) ring[ring_write[c][6:0]] <= pushed_count[7:0];
      oldest[c] <= ring[ring_read[c][6:0]];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_write[c] <= '0;
        ring_read[c]  <= '0;
        ring_used[c]  <= 1'b0;
        age[c]        <= '0;
      end else begin
        if (ring_push[c])     ring_write[c] <= ring_write[c] + 1'b1;
        if (free_in_valid[c]) ring_read[c]  <= ring_read[c] + 1'b1;
        ring_used[c] <= ring_write[c] != ring_read[c];
        age[c]       <= ring_used[c] ? pushed_stage[0][7:0] - oldest[c] : '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed_count  <= '0;
      ring_push     <= '0;
      ring_pushed   <= 1'b0;
      for (int k = 0; k < 4; k++) pushed_stage[k] <= '0;
      for (int k = 0; k < 2; k++) age_pair[k] <= '0;
      age_max       <= '0;
      written_total <= '0;
    end else begin
      // The count has its own copy of the push, because the ring pushes
      // are spread out with the four rings.
      ring_push   <= finish_update ? push_queue : '0;
      ring_pushed <= finish_update || void_update;
      if (ring_pushed) pushed_count <= pushed_count + 1'b1;
      pushed_stage[0] <= pushed_count;
      for (int i = 1; i < 4; i++) pushed_stage[i] <= pushed_stage[i-1];
      age_pair[0]   <= (age[0] > age[1]) ? age[0] : age[1];
      age_pair[1]   <= (age[2] > age[3]) ? age[2] : age[3];
      age_max       <= (age_pair[0] > age_pair[1]) ? age_pair[0] : age_pair[1];
      written_total <= pushed_stage[3] - {24'd0, age_max};
    end
  end

`ifdef VERILATOR
  // The slot a channel frees must be the one its ring holds at the front.
  // Icarus has no queues of arrays, so the four-state run goes without it.
  logic [6:0] ring_slot [4][$];

  always @(posedge clk or negedge rst_n) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) ring_slot[c].delete();
      else if (push_queue[c] && finish_update) ring_slot[c].push_back(fill_slot);
      if (free_in_valid[c]) begin
        if (ring_slot[c].size() == 0)
          $error("update_pool: channel %0d freed slot %0d with no update held", c, free_in_slot[c]);
        else if (ring_slot[c].pop_front() != free_in_slot[c])
          $error("update_pool: channel %0d freed slot %0d out of order", c, free_in_slot[c]);
      end
    end
  end
`endif

  // Slot reads, one whole slot at a time, round robin over the channels. A
  // request is seen here until four cycles after its grant, well inside the
  // 18 cycles of the stream, so a stale request is never granted.
  logic       streaming, stream_start, stream_last, pick_any, pick_any_q;
  logic [1:0] turn, pick, pick_q, stream_channel;
  logic [6:0] stream_slot, pick_slot_q;
  logic [4:0] stream_word;

  always_comb begin
    pick_any = 1'b0;
    pick     = turn;
    for (int k = 3; k >= 0; k--) begin
      if (read_request[2'(turn + 2'(k))]) begin
        pick_any = 1'b1;
        pick     = 2'(turn + 2'(k));
      end
    end
  end

  // The pick is registered. A stream lasts 18 cycles, so the pick used at
  // its end was made while every request it saw was still standing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_any_q <= 1'b0;
      pick_q     <= '0;
    end else begin
      pick_any_q <= pick_any && !stream_start;
      pick_q     <= pick;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot_q <= read_slot[pick];
  end

  assign stream_last  = streaming && stream_word == 5'(SLOT_WORDS - 1);
  assign stream_start = pick_any_q && (!streaming || stream_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming      <= 1'b0;
      stream_channel <= '0;
      stream_slot    <= '0;
      stream_word    <= '0;
      turn           <= '0;
      pool_rd_grant  <= '0;
    end else begin
      pool_rd_grant <= stream_start ? 4'(1) << pick_q : '0;
      if (stream_start) begin
        streaming      <= 1'b1;
        stream_channel <= pick_q;
        stream_slot    <= pick_slot_q;
        stream_word    <= '0;
        turn           <= pick_q + 1'b1;
      end else if (stream_last) begin
        streaming <= 1'b0;
      end else if (streaming) begin
        stream_word <= stream_word + 1'b1;
      end
    end
  end

  // Words 16 and 17 are rebuilt from the scale, because bytes 65 to 71 of a
  // slot are zero and are not stored. The block RAM output is registered
  // before the mux, so a word leaves three cycles after its address.
  logic [31:0] read_word, read_word_q;
  logic [7:0]  read_scale, read_scale_q;
  logic        read_tail, read_last, read_tail_q, read_last_q;
  logic [31:0] read_result;
  logic [1:0]  read_valid;
  logic [1:0]  read_channel [2];

  always_ff @(posedge clk) begin
    read_word    <= data_mem[{stream_slot, stream_word[3:0]}];
    read_scale   <= scale_mem[stream_slot];
    read_tail    <= stream_word[4];
    read_last    <= stream_word[0];
    read_word_q  <= read_word;
    read_scale_q <= read_scale;
    read_tail_q  <= read_tail;
    read_last_q  <= read_last;
    read_result  <= read_tail_q ? (read_last_q ? 32'd0 : {24'd0, read_scale_q}) : read_word_q;
    read_channel[0] <= stream_channel;
    read_channel[1] <= read_channel[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid         <= '0;
      pool_rd_data_valid <= '0;
    end else begin
      read_valid         <= {read_valid[0], streaming};
      pool_rd_data_valid <= read_valid[1] ? 4'(1) << read_channel[1] : '0;
    end
  end

  assign pool_rd_data = {4{read_result}};

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (data_write && streaming && !stream_word[4] && write_address == {stream_slot, stream_word[3:0]})
      $error("update_pool: slot %0d word %0d read while written", write_address[10:4], write_address[3:0]);
  end
`endif

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_done     <= 1'b0;
      ev_update_lost <= 1'b0;
      idle           <= 1'b1;
    end else begin
      idle           <= held == '0;
      flush_done     <= discard && !filling && head_valid == '0 && queue_nonempty == '0 && push_q == '0
                     && out_pending == '0 && free_pending == '0 && free_in_valid == '0;
      ev_update_lost <= (abort_update && !cut_abort) || drained_update || lost_in_stream;
    end
  end

endmodule

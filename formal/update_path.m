-- Update path, batch markers, credits and service flush at message level.
--
-- Row r lives on channel r. Each unit is a set of rules over its own state
-- and the queues between units. Ghost fields (marked) feed the checks only.

const
  BATCHES: 2;
  UPDATES: 2;
  LOOKUPS: 2;
  ROWS: 2;
  CHANNELS: 2;
  RECORD_CAP: 4;
  UPDATE_CAP: 1;
  FAULTS: 1;
  UPDATE_FIFO: 3;
  CHANNEL_QUEUE: 5;
  REQUEST_QUEUE: 4;
  TOTAL_MAX: 31;
  OUT_QUEUE: 4;

type
  batch_t: 0..BATCHES-1;
  epoch_t: 0..BATCHES-1;
  row_t: 0..ROWS-1;
  channel_t: 0..CHANNELS-1;
  update_t: 1..UPDATES;
  version_t: 0..UPDATES;
  total_t: 0..TOTAL_MAX;
  lookups_t: 0..LOOKUPS;

  frame_kind: enum { F_OPEN, F_LOOKUP, F_CLOSE, F_UPDATE, F_NOP };
  frame_t: record
    kind: frame_kind;
    batch: batch_t;
    row: row_t;
    count: lookups_t;
    update: update_t;
    record_total: total_t;
    update_total: total_t;
  end;

  record_kind: enum { R_LOOKUP, R_OPEN, R_CLOSE, R_ABORT };
  record_t: record
    kind: record_kind;
    batch: batch_t;
    row: row_t;
    epoch: epoch_t;
  end;
  record_fifo_t: record
    entries: array [0..RECORD_CAP-1] of record_t;
    count: 0..RECORD_CAP;
  end;

  stream_kind: enum { S_UPDATE, S_MARKER, S_RESYNC };
  stream_t: record
    kind: stream_kind;
    row: row_t;
    update: update_t;
    epoch: epoch_t;
  end;
  update_fifo_t: record
    entries: array [0..UPDATE_FIFO-1] of stream_t;
    count: 0..UPDATE_FIFO;
  end;
  channel_queue_t: record
    entries: array [0..CHANNEL_QUEUE-1] of stream_t;
    count: 0..CHANNEL_QUEUE;
  end;

  request_kind: enum { Q_ROW, Q_END };
  request_t: record
    kind: request_kind;
    epoch: epoch_t;
    row: row_t;
    batch: batch_t;      -- ghost
    dropped: boolean;
  end;
  request_queue_t: record
    entries: array [0..REQUEST_QUEUE-1] of request_t;
    count: 0..REQUEST_QUEUE;
  end;


  batch_state: enum { B_NONE, B_OPEN, B_CLOSED, B_DONE };
  end_state: enum { E_NONE, E_SENT, E_BACK };
  batch_rec_t: record
    state: batch_state;
    epoch: epoch_t;
    rows: array [row_t] of boolean;
    dropped: boolean;
    ends: array [channel_t] of end_state;
    expect: array [row_t] of version_t;     -- ghost
    reads: array [row_t] of 0..1;           -- ghost
    stale: boolean;                         -- ghost
  end;

  out_kind: enum { O_BATCH, O_GAP, O_FLUSH };
  out_t: record
    kind: out_kind;
    batch: batch_t;
  end;
  out_queue_t: record
    entries: array [0..OUT_QUEUE-1] of out_t;
    count: 0..OUT_QUEUE;
  end;

  result_t: enum { RES_NONE, RES_END, RES_DROP };
  update_fate: enum { UF_NONE, UF_SENT, UF_ACCEPTED, UF_WRITTEN, UF_LOST };
  flush_phase: enum { FL_IDLE, FL_DRAIN, FL_SDRAM, FL_REPORT };
  rx_phase: enum { RX_UP, RX_DOWN };

var
  -- ASIC
  asic_up: boolean;
  asic_training: boolean;
  asic_record_total: total_t;
  asic_update_total: total_t;
  asic_record_limit: total_t;
  asic_update_limit: total_t;
  asic_next_batch: 0..BATCHES;
  asic_open: boolean;
  asic_lookups: lookups_t;
  asic_reclose: boolean;
  asic_next_update: 0..UPDATES;
  asic_result: array [batch_t] of result_t;

  -- link
  faults: 0..FAULTS;

  -- receiver
  rx_phase_now: rx_phase;
  rx_reset: boolean;
  rx_open: boolean;
  rx_batch: batch_t;
  rx_lookups: lookups_t;
  rx_epoch: 0..BATCHES;
  record_accounted: total_t;
  record_in_use: 0..RECORD_CAP;
  update_accounted: total_t;
  update_in_use: 0..UPDATE_CAP;
  resync_due: boolean;

  record_fifo: record_fifo_t;
  update_fifo: update_fifo_t;

  -- segmenter
  seg_open: boolean;
  seg_skip: boolean;
  seg_batch: batch_t;
  seg_last_valid: boolean;
  seg_last: batch_t;
  epoch_batch: array [epoch_t] of batch_t;
  batch: array [batch_t] of batch_rec_t;
  out_queue: out_queue_t;

  -- flush control
  flush: flush_phase;
  flush_sent: boolean;

  -- SDRAM domain
  sdram_reset: boolean;
  request_queue: array [channel_t] of request_queue_t;
  channel_queue: array [channel_t] of channel_queue_t;
  passed: array [channel_t] of array [epoch_t] of boolean;
  pool_used: 0..UPDATE_CAP;
  memory: array [row_t] of version_t;

  -- scatter
  scatter_epoch: 0..BATCHES;

  -- ghost
  accepted_version: array [row_t] of version_t;
  update_fate_of: array [update_t] of update_fate;


-- queue operations

procedure record_push(kind: record_kind; b: batch_t; r: row_t; e: epoch_t; use_row: boolean; use_epoch: boolean);
begin
  assert record_fifo.count < RECORD_CAP "record FIFO overflow";
  record_fifo.entries[record_fifo.count].kind := kind;
  record_fifo.entries[record_fifo.count].batch := b;
  if use_row then record_fifo.entries[record_fifo.count].row := r; end;
  if use_epoch then record_fifo.entries[record_fifo.count].epoch := e; end;
  record_fifo.count := record_fifo.count + 1;
end;

procedure record_pop();
begin
  for i: 0..RECORD_CAP-2 do
    record_fifo.entries[i] := record_fifo.entries[i+1];
  end;
  undefine record_fifo.entries[RECORD_CAP-1];
  record_fifo.count := record_fifo.count - 1;
  if flush = FL_IDLE then record_in_use := record_in_use - 1; end;
end;

procedure stream_push(var q: update_fifo_t; s: stream_t);
begin
  assert q.count < UPDATE_FIFO "update FIFO overflow";
  q.entries[q.count] := s;
  q.count := q.count + 1;
end;

procedure channel_push(c: channel_t; s: stream_t);
begin
  assert channel_queue[c].count < CHANNEL_QUEUE "channel queue overflow";
  channel_queue[c].entries[channel_queue[c].count] := s;
  channel_queue[c].count := channel_queue[c].count + 1;
end;

procedure channel_pop(c: channel_t);
begin
  for i: 0..CHANNEL_QUEUE-2 do
    channel_queue[c].entries[i] := channel_queue[c].entries[i+1];
  end;
  undefine channel_queue[c].entries[CHANNEL_QUEUE-1];
  channel_queue[c].count := channel_queue[c].count - 1;
end;

procedure request_push(c: channel_t; kind: request_kind; e: epoch_t; r: row_t; b: batch_t; dropped: boolean);
var q: request_t;
begin
  assert request_queue[c].count < REQUEST_QUEUE "request queue overflow";
  undefine q;
  q.kind := kind;
  q.epoch := e;
  q.batch := b;
  q.dropped := dropped;
  if kind = Q_ROW then q.row := r; end;
  request_queue[c].entries[request_queue[c].count] := q;
  request_queue[c].count := request_queue[c].count + 1;
end;

procedure request_pop(c: channel_t);
begin
  for i: 0..REQUEST_QUEUE-2 do
    request_queue[c].entries[i] := request_queue[c].entries[i+1];
  end;
  undefine request_queue[c].entries[REQUEST_QUEUE-1];
  request_queue[c].count := request_queue[c].count - 1;
end;

procedure out_push(kind: out_kind; b: batch_t; use_batch: boolean);
begin
  assert out_queue.count < OUT_QUEUE "output order queue overflow";
  out_queue.entries[out_queue.count].kind := kind;
  if use_batch then out_queue.entries[out_queue.count].batch := b; end;
  out_queue.count := out_queue.count + 1;
end;

procedure out_pop();
begin
  for i: 0..OUT_QUEUE-2 do
    out_queue.entries[i] := out_queue.entries[i+1];
  end;
  undefine out_queue.entries[OUT_QUEUE-1];
  out_queue.count := out_queue.count - 1;
end;


-- receiver actions

-- Drop the open batch. The ABORT entry uses the credit its OPEN reserved.
procedure rx_abort();
begin
  if rx_open then
    record_push(R_ABORT, rx_batch, 0, 0, false, false);
    rx_open := false;
    undefine rx_batch;
    rx_lookups := 0;
  end;
end;

procedure update_lost(u: update_t);
begin
  update_fate_of[u] := UF_LOST;
end;

-- Latest version of a row that will still reach memory.
procedure settle_versions();
begin
  for r: row_t do
    accepted_version[r] := memory[r];
    for c: channel_t do
      for i: 0..CHANNEL_QUEUE-1 do
        if i < channel_queue[c].count then
          if channel_queue[c].entries[i].kind = S_UPDATE then
            if channel_queue[c].entries[i].row = r then
              if channel_queue[c].entries[i].update > accepted_version[r] then
                accepted_version[r] := channel_queue[c].entries[i].update;
              end;
            end;
          end;
        end;
      end;
    end;
    for i: 0..UPDATE_FIFO-1 do
      if i < update_fifo.count then
        if update_fifo.entries[i].kind = S_UPDATE then
          if update_fifo.entries[i].row = r then
            if update_fifo.entries[i].update > accepted_version[r] then
              accepted_version[r] := update_fifo.entries[i].update;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure link_down();
begin
  rx_phase_now := RX_DOWN;
  rx_abort();
end;

procedure start_flush();
begin
  if flush = FL_IDLE then
    flush := FL_DRAIN;
  end;
end;

-- The dropped batch still passes through scatter, so its result keeps its
-- place in the output order.
procedure seg_drop_open();
begin
  if seg_open then
    batch[seg_batch].dropped := true;
    batch[seg_batch].state := B_CLOSED;
    for c: channel_t do
      request_push(c, Q_END, batch[seg_batch].epoch, 0, seg_batch, true);
      batch[seg_batch].ends[c] := E_SENT;
    end;
    seg_open := false;
    seg_skip := true;
  end;
end;


startstate
begin
  undefine rx_batch;
  undefine seg_batch;
  undefine seg_last;
  undefine epoch_batch;
  undefine record_fifo.entries;
  undefine update_fifo.entries;
  undefine out_queue.entries;
  for c: channel_t do
    undefine request_queue[c].entries;
    request_queue[c].count := 0;
    undefine channel_queue[c].entries;
    channel_queue[c].count := 0;
    for e: epoch_t do passed[c][e] := false; end;
  end;
  for b: batch_t do
    undefine batch[b];
    batch[b].state := B_NONE;
    asic_result[b] := RES_NONE;
  end;
  for r: row_t do
    memory[r] := 0;
    accepted_version[r] := 0;
  end;
  for u: update_t do update_fate_of[u] := UF_NONE; end;

  asic_up := false;
  asic_training := true;
  asic_record_total := 0;
  asic_update_total := 0;
  undefine asic_record_limit;
  undefine asic_update_limit;
  asic_next_batch := 0;
  asic_open := false;
  asic_lookups := 0;
  asic_reclose := false;
  asic_next_update := 0;
  faults := 0;

  rx_phase_now := RX_DOWN;
  rx_reset := false;
  rx_open := false;
  rx_lookups := 0;
  rx_epoch := 0;
  record_accounted := 0;
  record_in_use := 0;
  update_accounted := 0;
  update_in_use := 0;
  resync_due := false;
  record_fifo.count := 0;
  update_fifo.count := 0;

  seg_open := false;
  seg_skip := false;
  seg_last_valid := false;
  out_queue.count := 0;
  flush := FL_IDLE;
  flush_sent := false;

  sdram_reset := false;
  pool_used := 0;
  scatter_epoch := 0;
end;


------------------------------------------------------------------------
-- ASIC and receiver
--
-- A frame is sent and taken by the receiver in one step. Outcome 0 is a good
-- frame, 1 a CRC error with a good header, 2 a rejected header. Credit
-- frames are taken as instant while both ends are up, because a late credit
-- frame only lowers the limit the ASIC works to.

function rx_up(): boolean;
begin
  return rx_phase_now = RX_UP & !rx_reset;
end;

function record_limit(): total_t;
begin
  if rx_up() then
    return record_accounted + RECORD_CAP - record_in_use;
  else
    return asic_record_limit;
  end;
end;

function update_limit(): total_t;
begin
  if rx_up() then
    return update_accounted + UPDATE_CAP - update_in_use;
  else
    return asic_update_limit;
  end;
end;

-- Limits the ASIC keeps working to after the receiver went down.
procedure freeze_limits();
begin
  if asic_up & rx_up() then
    asic_record_limit := record_accounted + RECORD_CAP - record_in_use;
    asic_update_limit := update_accounted + UPDATE_CAP - update_in_use;
  end;
end;

function rx_can_take(kind: frame_kind; outcome: 0..2): boolean;
begin
  if !rx_up() then return true; end;
  if resync_due then return false; end;
  if outcome = 0 & (kind = F_OPEN | kind = F_UPDATE) then
    return update_fifo.count < UPDATE_FIFO;
  end;
  return true;
end;

procedure rx_good(f: frame_t);
var s: stream_t;
begin
  switch f.kind
  case F_OPEN:
    assert !rx_open "OPEN while a batch is open";
    undefine s;
    s.kind := S_MARKER;
    s.epoch := rx_epoch;
    stream_push(update_fifo, s);
    record_push(R_OPEN, f.batch, 0, rx_epoch, false, true);
    record_in_use := record_in_use + 2;
    for r: row_t do
      batch[f.batch].expect[r] := accepted_version[r];
    end;
    rx_open := true;
    rx_batch := f.batch;
    rx_lookups := 0;
    rx_epoch := rx_epoch + 1;
  case F_LOOKUP:
    if rx_open then
      record_push(R_LOOKUP, rx_batch, f.row, 0, true, false);
      record_in_use := record_in_use + 1;
      rx_lookups := rx_lookups + 1;
    end;
  case F_CLOSE:
    if rx_open & f.batch = rx_batch & f.count = rx_lookups then
      -- the CLOSE entry takes the credit its OPEN reserved
      record_push(R_CLOSE, f.batch, 0, 0, false, false);
      rx_open := false;
      undefine rx_batch;
      rx_lookups := 0;
    elsif rx_open then
      rx_abort();
    else
      -- a CLOSE with no open batch goes on, so a lost OPEN is reported
      record_push(R_CLOSE, f.batch, 0, 0, false, false);
      record_in_use := record_in_use + 1;
    end;
  case F_UPDATE:
    undefine s;
    s.kind := S_UPDATE;
    s.row := f.row;
    s.update := f.update;
    stream_push(update_fifo, s);
    update_in_use := update_in_use + 1;
    accepted_version[f.row] := f.update;
    update_fate_of[f.update] := UF_ACCEPTED;
  case F_NOP:
  endswitch;
  record_accounted := f.record_total;
  update_accounted := f.update_total;
end;

-- The header passed, so its running totals are good. LOOKUPS records are
-- already in the FIFO because they are written before the CRC is known.
procedure rx_crc_error(f: frame_t);
begin
  if f.kind = F_LOOKUP & rx_open then
    record_push(R_LOOKUP, rx_batch, f.row, 0, true, false);
    record_in_use := record_in_use + 1;
  end;
  if f.kind = F_UPDATE then update_lost(f.update); end;
  rx_abort();
  record_accounted := f.record_total;
  update_accounted := f.update_total;
end;

procedure deliver(f: frame_t; outcome: 0..2);
begin
  if !rx_up() then
    if f.kind = F_UPDATE then update_lost(f.update); end;
  else
    if outcome > 0 then faults := faults + 1; end;
    switch outcome
    case 0: rx_good(f);
    case 1: rx_crc_error(f);
    case 2:
      if f.kind = F_UPDATE then update_lost(f.update); end;
      rx_abort();
    endswitch;
  end;
end;

function outcome_allowed(outcome: 0..2): boolean;
begin
  return outcome = 0 | (faults < FAULTS & rx_up());
end;

ruleset outcome: 0..2 do

  rule "asic sends OPEN"
    asic_up & !asic_open & asic_next_batch < BATCHES
    & asic_record_total + 2 <= record_limit()
    & outcome_allowed(outcome) & rx_can_take(F_OPEN, outcome)
  ==>
  var f: frame_t;
  begin
    asic_record_total := asic_record_total + 2;
    undefine f;
    f.kind := F_OPEN;
    f.batch := asic_next_batch;
    f.record_total := asic_record_total;
    f.update_total := asic_update_total;
    asic_open := true;
    asic_reclose := false;
    asic_lookups := 0;
    asic_next_batch := asic_next_batch + 1;
    deliver(f, outcome);
  end;

  -- The first lookup of a batch is row 0 and the second is either row, so
  -- a batch sees both a duplicate and two channels.
  ruleset r: row_t do
    rule "asic sends LOOKUPS"
      asic_up & asic_open & asic_lookups < LOOKUPS
      & (asic_lookups = 0 -> r = 0)
      & asic_record_total + 1 <= record_limit()
      & outcome_allowed(outcome) & rx_can_take(F_LOOKUP, outcome)
    ==>
    var f: frame_t;
    begin
      asic_record_total := asic_record_total + 1;
      undefine f;
      f.kind := F_LOOKUP;
      f.row := r;
      f.record_total := asic_record_total;
      f.update_total := asic_update_total;
      asic_lookups := asic_lookups + 1;
      deliver(f, outcome);
    end;
  end;

  rule "asic sends CLOSE"
    asic_up & asic_open & asic_lookups = LOOKUPS
    & asic_record_total + 1 <= record_limit()
    & outcome_allowed(outcome) & rx_can_take(F_CLOSE, outcome)
  ==>
  var f: frame_t;
  begin
    asic_record_total := asic_record_total + 1;
    undefine f;
    f.kind := F_CLOSE;
    f.batch := asic_next_batch - 1;
    f.count := asic_lookups;
    f.record_total := asic_record_total;
    f.update_total := asic_update_total;
    asic_open := false;
    deliver(f, outcome);
  end;

  -- After every LINK_UP the ASIC repeats the CLOSE of its newest batch if
  -- that batch has no result, because its frames may have gone into a link
  -- that was already down.
  rule "asic repeats CLOSE"
    asic_up & asic_reclose & !asic_open
    & asic_record_total + 1 <= record_limit()
    & outcome_allowed(outcome) & rx_can_take(F_CLOSE, outcome)
  ==>
  var f: frame_t;
  begin
    asic_record_total := asic_record_total + 1;
    undefine f;
    f.kind := F_CLOSE;
    f.batch := asic_next_batch - 1;
    f.count := asic_lookups;
    f.record_total := asic_record_total;
    f.update_total := asic_update_total;
    asic_reclose := false;
    deliver(f, outcome);
  end;

  -- Update u writes row u - 1.
  ruleset r: row_t do
    rule "asic sends UPDATE"
      asic_up & asic_next_update < UPDATES & r = asic_next_update
      & asic_update_total + 1 <= update_limit()
      & outcome_allowed(outcome) & rx_can_take(F_UPDATE, outcome)
    ==>
    var f: frame_t;
    begin
      asic_update_total := asic_update_total + 1;
      asic_next_update := asic_next_update + 1;
      undefine f;
      f.kind := F_UPDATE;
      f.row := r;
      f.update := asic_next_update;
      f.record_total := asic_record_total;
      f.update_total := asic_update_total;
      update_fate_of[asic_next_update] := UF_SENT;
      deliver(f, outcome);
    end;
  end;

  -- An ASIC short of credit sends a NOP, whose running totals free the
  -- credit of frames the receiver never saw. Without a lost frame a NOP
  -- changes nothing, so the model sends it only after a fault.
  rule "asic sends NOP"
    asic_up & faults > 0
    & (record_limit() - asic_record_total != RECORD_CAP
       | update_limit() - asic_update_total != UPDATE_CAP)
    & outcome_allowed(outcome) & rx_can_take(F_NOP, outcome)
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := F_NOP;
    f.record_total := asic_record_total;
    f.update_total := asic_update_total;
    deliver(f, outcome);
  end;

end;

rule "tx sends LINK_UP"
  rx_up() & !asic_up & asic_training
==>
begin
  asic_up := true;
  asic_training := false;
  asic_reclose := asic_next_batch > 0;
  if asic_reclose then
    asic_reclose := asic_result[asic_next_batch - 1] = RES_NONE;
  end;
  asic_record_total := 0;
  asic_update_total := 0;
  undefine asic_record_limit;
  undefine asic_update_limit;
end;

rule "tx sends LINK_DOWN"
  !rx_up() & asic_up
==>
begin
  asic_up := false;
  asic_training := true;
  asic_open := false;
  undefine asic_record_limit;
  undefine asic_update_limit;
end;

rule "rx trains"
  rx_phase_now = RX_DOWN & !rx_reset & flush = FL_IDLE & asic_training
==>
begin
  rx_phase_now := RX_UP;
  record_accounted := 0;
  update_accounted := 0;
end;

rule "link loss"
  rx_up() & faults < FAULTS
==>
begin
  faults := faults + 1;
  freeze_limits();
  link_down();
end;

-- A receive reset clears both crossing FIFOs it writes, so the updates in
-- the update FIFO are lost and reported by the flush.
rule "rx reset asserts"
  !rx_reset & faults < FAULTS
==>
begin
  faults := faults + 1;
  freeze_limits();
  for i: 0..UPDATE_FIFO-1 do
    if i < update_fifo.count then
      if update_fifo.entries[i].kind = S_UPDATE then
        update_lost(update_fifo.entries[i].update);
      end;
    end;
  end;
  undefine update_fifo.entries;
  update_fifo.count := 0;
  undefine record_fifo.entries;
  record_fifo.count := 0;
  settle_versions();
  rx_reset := true;
  rx_phase_now := RX_DOWN;
  rx_open := false;
  undefine rx_batch;
  rx_lookups := 0;
  rx_epoch := 0;
  record_accounted := 0;
  record_in_use := 0;
  update_accounted := 0;
  update_in_use := 0;
  resync_due := false;
  start_flush();
end;

rule "rx reset releases"
  rx_reset
==>
begin
  rx_reset := false;
end;

rule "rx writes RESYNC"
  resync_due & update_fifo.count < UPDATE_FIFO & !rx_reset
==>
var s: stream_t;
begin
  undefine s;
  s.kind := S_RESYNC;
  stream_push(update_fifo, s);
  resync_due := false;
end;


------------------------------------------------------------------------
-- segmenter

rule "segmenter takes OPEN"
  record_fifo.count > 0 & record_fifo.entries[0].kind = R_OPEN
  & !seg_open
  & (flush = FL_IDLE -> batch[record_fifo.entries[0].batch].state = B_NONE)
==>
var b: batch_t;
var e: epoch_t;
begin
  b := record_fifo.entries[0].batch;
  e := record_fifo.entries[0].epoch;
  assert batch[b].state = B_NONE | flush != FL_IDLE "OPEN of a live batch";
  seg_last_valid := true;
  seg_last := b;
  seg_skip := false;
  if flush != FL_IDLE then
    -- opened only to be dropped: its marker is discarded by the flush
    out_push(O_GAP, b, true);
    seg_skip := true;
    seg_batch := b;
  else
    batch[b].state := B_OPEN;
    batch[b].epoch := e;
    batch[b].dropped := false;
    batch[b].stale := false;
    for r: row_t do
      batch[b].rows[r] := false;
      batch[b].reads[r] := 0;
    end;
    for c: channel_t do batch[b].ends[c] := E_NONE; end;
    epoch_batch[e] := b;
    seg_open := true;
    seg_batch := b;
    out_push(O_BATCH, b, true);
  end;
  record_pop();
end;

rule "segmenter takes LOOKUP"
  record_fifo.count > 0 & record_fifo.entries[0].kind = R_LOOKUP
==>
begin
  assert seg_open | seg_skip "LOOKUP outside a batch";
  if seg_open then
    batch[seg_batch].rows[record_fifo.entries[0].row] := true;
  end;
  record_pop();
end;

rule "segmenter takes CLOSE"
  record_fifo.count > 0 & record_fifo.entries[0].kind = R_CLOSE
  & !sdram_reset
==>
var b: batch_t;
begin
  b := record_fifo.entries[0].batch;
  if seg_open & b = seg_batch then
    for c: channel_t do
      for r: row_t do
        if batch[b].rows[r] & r = c then
          request_push(c, Q_ROW, batch[b].epoch, r, b, false);
        end;
      end;
      request_push(c, Q_END, batch[b].epoch, 0, b, false);
      batch[b].ends[c] := E_SENT;
    end;
    batch[b].state := B_CLOSED;
    seg_open := false;
    undefine seg_batch;
    record_pop();
  elsif seg_skip & b = seg_batch then
    seg_skip := false;
    undefine seg_batch;
    record_pop();
  else
    assert !seg_open "CLOSE of another batch while one is open";
    if !seg_last_valid | b > seg_last then
      out_push(O_GAP, b, true);
      seg_last_valid := true;
      seg_last := b;
    end;
    record_pop();
  end;
end;

rule "segmenter takes ABORT"
  record_fifo.count > 0 & record_fifo.entries[0].kind = R_ABORT
  & !sdram_reset
==>
var b: batch_t;
begin
  b := record_fifo.entries[0].batch;
  if seg_open & b = seg_batch then
    seg_drop_open();
    seg_skip := false;
    undefine seg_batch;
  elsif seg_skip & b = seg_batch then
    seg_skip := false;
    undefine seg_batch;
  else
    error "ABORT of a batch that is not open";
  end;
  record_pop();
end;

rule "segmenter drops the open batch for a flush"
  flush = FL_DRAIN & seg_open & !sdram_reset
==>
begin
  seg_drop_open();
end;


------------------------------------------------------------------------
-- update pool and channels

rule "pool takes a stream entry"
  update_fifo.count > 0 & !sdram_reset & !rx_reset
==>
var s: stream_t;
begin
  s := update_fifo.entries[0];
  if s.kind = S_UPDATE then
    assert pool_used < UPDATE_CAP "update pool overflow";
    pool_used := pool_used + 1;
    channel_push(s.row, s);
  else
    for c: channel_t do channel_push(c, s); end;
  end;
  for i: 0..UPDATE_FIFO-2 do
    update_fifo.entries[i] := update_fifo.entries[i+1];
  end;
  undefine update_fifo.entries[UPDATE_FIFO-1];
  update_fifo.count := update_fifo.count - 1;
end;

ruleset c: channel_t do

  rule "channel passes a marker"
    !sdram_reset & channel_queue[c].count > 0
    & channel_queue[c].entries[0].kind = S_MARKER
  ==>
  begin
    passed[c][channel_queue[c].entries[0].epoch] := true;
    channel_pop(c);
  end;

  rule "channel takes RESYNC"
    !sdram_reset & channel_queue[c].count > 0
    & channel_queue[c].entries[0].kind = S_RESYNC
  ==>
  begin
    for e: epoch_t do passed[c][e] := false; end;
    channel_pop(c);
  end;

  -- An update waits until every batch whose marker was passed has read.
  rule "channel writes an update"
    !sdram_reset & channel_queue[c].count > 0
    & channel_queue[c].entries[0].kind = S_UPDATE
    & forall e: epoch_t do !passed[c][e] end
  ==>
  var u: update_t;
  begin
    u := channel_queue[c].entries[0].update;
    memory[channel_queue[c].entries[0].row] := u;
    update_fate_of[u] := UF_WRITTEN;
    pool_used := pool_used - 1;
    if flush = FL_IDLE then update_in_use := update_in_use - 1; end;
    channel_pop(c);
  end;

  rule "channel reads a row"
    !sdram_reset & request_queue[c].count > 0
    & request_queue[c].entries[0].kind = Q_ROW
    & (flush = FL_DRAIN | passed[c][request_queue[c].entries[0].epoch])
  ==>
  var q: request_t;
  begin
    q := request_queue[c].entries[0];
    if flush != FL_DRAIN then
      assert batch[q.batch].reads[q.row] = 0 "row read twice in one batch";
      batch[q.batch].reads[q.row] := 1;
      if memory[q.row] != batch[q.batch].expect[q.row] then
        batch[q.batch].stale := true;
      end;
    end;
    request_pop(c);
  end;

  -- The return FIFO is taken as zero deep: an END waits here until the
  -- scatter is on its batch, which keeps its order.
  rule "channel answers END"
    !sdram_reset & request_queue[c].count > 0
    & request_queue[c].entries[0].kind = Q_END
    & (flush = FL_DRAIN | passed[c][request_queue[c].entries[0].epoch])
    & scatter_epoch = request_queue[c].entries[0].epoch
  ==>
  var q: request_t;
  var b: batch_t;
  begin
    q := request_queue[c].entries[0];
    b := epoch_batch[q.epoch];
    assert batch[b].state = B_CLOSED & batch[b].epoch = q.epoch "END for a batch not in scatter";
    assert batch[b].ends[c] = E_SENT "END not expected";
    batch[b].ends[c] := E_BACK;
    if q.dropped | flush = FL_DRAIN then batch[b].dropped := true; end;
    passed[c][q.epoch] := false;
    request_pop(c);
  end;

end;

-- An SDRAM reset clears the request, return and update paths. The core
-- counts the ENDs it sent that were cleared as returned and dropped.
rule "sdram reset asserts"
  !sdram_reset & faults < FAULTS
==>
begin
  faults := faults + 1;
  for c: channel_t do
    for i: 0..CHANNEL_QUEUE-1 do
      if i < channel_queue[c].count then
        if channel_queue[c].entries[i].kind = S_UPDATE then
          update_lost(channel_queue[c].entries[i].update);
        end;
      end;
    end;
    undefine channel_queue[c].entries;
    channel_queue[c].count := 0;
    undefine request_queue[c].entries;
    request_queue[c].count := 0;
    for e: epoch_t do passed[c][e] := false; end;
  end;
  for i: 0..UPDATE_FIFO-1 do
    if i < update_fifo.count then
      if update_fifo.entries[i].kind = S_UPDATE then
        update_lost(update_fifo.entries[i].update);
      end;
    end;
  end;
  undefine update_fifo.entries;
  update_fifo.count := 0;
  pool_used := 0;
  update_in_use := 0;
  for b: batch_t do
    if batch[b].state = B_CLOSED then
      for c: channel_t do
        if batch[b].ends[c] = E_SENT then
          batch[b].ends[c] := E_BACK;
          batch[b].dropped := true;
        end;
      end;
    end;
  end;
  settle_versions();
  freeze_limits();
  sdram_reset := true;
  rx_phase_now := RX_DOWN;
  rx_abort();
  start_flush();
end;

rule "sdram reset releases"
  sdram_reset
==>
begin
  sdram_reset := false;
end;


------------------------------------------------------------------------
-- scatter and output order

rule "scatter finishes a batch"
  scatter_epoch < BATCHES & !isundefined(epoch_batch[scatter_epoch])
  & batch[epoch_batch[scatter_epoch]].state = B_CLOSED
  & batch[epoch_batch[scatter_epoch]].epoch = scatter_epoch
  & forall c: channel_t do batch[epoch_batch[scatter_epoch]].ends[c] = E_BACK end
==>
var b: batch_t;
begin
  b := epoch_batch[scatter_epoch];
  if flush != FL_IDLE then batch[b].dropped := true; end;
  if !batch[b].dropped then
    assert !batch[b].stale "batch read a row version other than the one at its OPEN";
    for r: row_t do
      assert batch[b].reads[r] = (batch[b].rows[r] ? 1 : 0) "batch rows read do not match its lookups";
    end;
  end;
  batch[b].state := B_DONE;
  scatter_epoch := scatter_epoch + 1;
end;

rule "output sends the next result"
  out_queue.count > 0
  & (out_queue.entries[0].kind = O_BATCH -> batch[out_queue.entries[0].batch].state = B_DONE)
==>
var o: out_t;
begin
  o := out_queue.entries[0];
  -- results leave in OPEN order, so a result settles every earlier batch
  if o.kind != O_FLUSH then
    for b: batch_t do
      if b < o.batch & asic_result[b] = RES_NONE then
        asic_result[b] := RES_DROP;
      end;
    end;
  end;
  switch o.kind
  case O_BATCH:
    assert asic_result[o.batch] = RES_NONE "second result for one batch";
    asic_result[o.batch] := batch[o.batch].dropped ? RES_DROP : RES_END;
    undefine batch[o.batch];
    batch[o.batch].state := B_DONE;
  case O_GAP:
    assert asic_result[o.batch] = RES_NONE "second result for one batch";
    asic_result[o.batch] := RES_DROP;
  case O_FLUSH:
    for b: batch_t do
      if b < asic_next_batch & asic_result[b] = RES_NONE then
        asic_result[b] := RES_DROP;
      end;
    end;
    flush_sent := true;
  endswitch;
  out_pop();
end;


------------------------------------------------------------------------
-- service flush

rule "flush drain complete"
  flush = FL_DRAIN & !seg_open & !sdram_reset & !rx_reset
  & record_fifo.count = 0 & update_fifo.count = 0
  & forall b: batch_t do batch[b].state != B_OPEN & batch[b].state != B_CLOSED end
  & forall c: channel_t do request_queue[c].count = 0 end
==>
begin
  flush := FL_SDRAM;
end;

rule "flush clears markers"
  flush = FL_SDRAM
==>
begin
  for c: channel_t do
    for e: epoch_t do passed[c][e] := false; end;
    for i: 0..CHANNEL_QUEUE-1 do
      if i < channel_queue[c].count then
        if channel_queue[c].entries[i].kind = S_MARKER then
          channel_queue[c].entries[i].kind := S_RESYNC;
          undefine channel_queue[c].entries[i].epoch;
        end;
      end;
    end;
  end;
  out_push(O_FLUSH, 0, false);
  flush_sent := false;
  flush := FL_REPORT;
end;

-- The receiver comes back with credit only after the update pool is empty
-- and the FLUSH frame has left, so the limits it sends count nothing old.
rule "flush done"
  flush = FL_REPORT & flush_sent & pool_used = 0 & update_fifo.count = 0
==>
begin
  for e: epoch_t do undefine epoch_batch[e]; end;
  scatter_epoch := 0;
  rx_epoch := 0;
  record_in_use := 0;
  update_in_use := 0;
  seg_last_valid := false;
  undefine seg_last;
  seg_skip := false;
  undefine seg_batch;
  resync_due := true;
  flush := FL_IDLE;
  flush_sent := false;
end;


------------------------------------------------------------------------
-- checks

invariant "record FIFO within credit"
  record_fifo.count <= RECORD_CAP;

invariant "reserve covers every open batch"
  record_fifo.count + (rx_open ? 1 : 0) <= record_in_use | rx_reset;

invariant "running totals never pass the limits"
  asic_up -> (asic_record_total <= record_limit() & asic_update_total <= update_limit());

liveness "every batch reported, every update settled, all credit back"
  asic_next_batch = BATCHES & !asic_open & asic_up
  & (forall b: batch_t do asic_result[b] != RES_NONE end)
  & (forall u: update_t do update_fate_of[u] = UF_WRITTEN | update_fate_of[u] = UF_LOST end)
  & record_limit() - asic_record_total = RECORD_CAP
  & update_limit() - asic_update_total = UPDATE_CAP;

cover "update held behind a batch still reading"
  exists c: channel_t do
    channel_queue[c].count > 0 & channel_queue[c].entries[0].kind = S_UPDATE
    & exists e: epoch_t do passed[c][e] end
  end;

cover "rows requested before the channel passed the marker"
  exists c: channel_t do
    request_queue[c].count > 0 & forall e: epoch_t do !passed[c][e] end
  end;

cover "batch completes after a flush"
  faults > 0 & flush = FL_IDLE & rx_epoch > 0
  & exists b: batch_t do asic_result[b] = RES_END end;

cover "record FIFO full"
  record_fifo.count = RECORD_CAP;

cover "sdram reset with a batch in the channels"
  sdram_reset & exists b: batch_t do batch[b].state = B_CLOSED end;

cover "rx reset with an update in the pool"
  rx_reset & pool_used > 0;

cover "lost OPEN reported from its CLOSE"
  exists i: 0..OUT_QUEUE-1 do i < out_queue.count & out_queue.entries[i].kind = O_GAP end;

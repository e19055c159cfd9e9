-- Update frame numbering and go-back-N resend on the receive link.
--
-- Update u travels alone in its UPDATE frame. With BATCH set, one batch is
-- opened after update OPEN_AFTER - 1. Ghost fields (marked) feed the checks
-- only.

const
  UPDATES: 4;
  CREDIT: 2;
  NUMBERS: 3;
  WINDOW: 2;
  -- Small on purpose. The ASIC's frame compare goes wrong in some runs,
  -- and the checks show that this only costs a resend or a wait.
  FRAME_NUMBERS: 8;
  TOTALS: 8;
  LINK_DEPTH: 2;
  FAULTS: 2;
  -- make model also runs a copy with BATCH set and 3 updates, because
  -- both together ran past five minutes
  BATCH: false;
  OPEN_AFTER: 1;

type
  index_t: 0..UPDATES;
  update_t: 0..UPDATES-1;
  number_t: 0..NUMBERS-1;
  frame_number_t: 0..FRAME_NUMBERS-1;
  total_t: 0..TOTALS-1;
  held_t: 0..CREDIT;

  frame_kind: enum { F_UPDATE, F_OPEN, F_NOP };
  frame_t: record
    kind: frame_kind;
    number: number_t;        -- UPDATE: its own, OPEN: the next UPDATE's
    frame: frame_number_t;
    total: total_t;
    update: update_t;        -- ghost
    sees: index_t;           -- ghost, updates sent before this OPEN copy
  end;
  link_t: record
    entries: array [0..LINK_DEPTH-1] of frame_t;
    count: 0..LINK_DEPTH;
  end;

  credit_t: record
    valid: boolean;
    expected: number_t;
    next_frame: frame_number_t;
    limit: total_t;
    restarted: boolean;
    written: index_t;
  end;

  -- O_NEW: not sent yet, O_RESEND: lost or dropped, to be sent again
  open_state_t: enum { O_NEW, O_SENT, O_RESEND, O_DONE };

var
  -- ASIC, updates counted from 0 across the whole run
  asic_up: boolean;
  asic_training: boolean;
  asic_has_limits: boolean;
  asic_base: index_t;          -- update numbered 0 since the last flush
  asic_acked: index_t;         -- last expected number seen
  asic_next: index_t;
  asic_sent: index_t;          -- one past the highest update sent
  asic_frame_of: array [update_t] of frame_number_t;
  asic_written: index_t;       -- updates below it confirmed written
  asic_total: total_t;
  asic_limit: total_t;
  asic_frame: frame_number_t;
  asic_nop_armed: boolean;
  open_state: open_state_t;

  link: link_t;
  credit: credit_t;
  flush_frame: boolean;        -- FLUSH on the transmit link

  -- receiver and pool
  rx_up: boolean;
  rx_expected: number_t;
  rx_restarted: boolean;
  rx_next_frame: frame_number_t;
  rx_total: total_t;
  rx_written: index_t;         -- updates since the flush written in order
  live: held_t;                -- accepted, waiting for their write
  discarded: index_t;          -- accepted and thrown away since the flush
  discarding: boolean;
  flushing: boolean;

  faults: 0..FAULTS;

  applied: index_t;            -- ghost, next update due at the receiver


-- modular arithmetic

function wrap_total(x: 0..2*TOTALS): total_t;
begin
  return x % TOTALS;
end;

function frame_after(x: frame_number_t): frame_number_t;
begin
  return (x + 1) % FRAME_NUMBERS;
end;

function number_of(u: index_t): number_t;
begin
  return (u + NUMBERS * UPDATES - asic_base) % NUMBERS;
end;

-- Pool slots in use. Discarded updates keep theirs until the flush rebase.
function in_use(): index_t;
begin
  return live + discarded;
end;

function credit_left(): total_t;
begin
  return (asic_limit + TOTALS - asic_total) % TOTALS;
end;

-- A frame numbered t was taken when it is at or before the last good
-- frame of the report, whose number is next_frame - 1.
function frame_taken(t: frame_number_t; next_frame: frame_number_t): boolean;
begin
  return (next_frame + 2 * FRAME_NUMBERS - 1 - t) % FRAME_NUMBERS < FRAME_NUMBERS / 2;
end;


procedure clear_credit();
begin
  credit.valid := false;
  undefine credit.expected;
  undefine credit.next_frame;
  undefine credit.limit;
  undefine credit.restarted;
  undefine credit.written;
end;

-- An OPEN that never reached the segmenter comes back as BATCH_DROP or is
-- named missing by LINK_UP. The model hands it back at once.
procedure frame_gone(f: frame_t);
begin
  if f.kind = F_OPEN then open_state := O_RESEND; end;
end;

-- link queue

procedure link_push(f: frame_t);
begin
  assert link.count < LINK_DEPTH "link overflow";
  link.entries[link.count] := f;
  link.count := link.count + 1;
end;

procedure link_pop();
begin
  for i: 0..LINK_DEPTH-2 do
    link.entries[i] := link.entries[i+1];
  end;
  undefine link.entries[LINK_DEPTH-1];
  link.count := link.count - 1;
end;

procedure link_clear();
begin
  for i: 0..LINK_DEPTH-1 do
    if i < link.count then frame_gone(link.entries[i]); end;
  end;
  undefine link.entries;
  link.count := 0;
end;

procedure forget_frames_from(u: index_t);
begin
  for i: update_t do
    if i >= u then undefine asic_frame_of[i]; end;
  end;
end;

procedure rx_down();
begin
  rx_up := false;
  rx_total := 0;
  rx_next_frame := 0;
end;

-- Flush rule: numbering restarts at the first update not confirmed written.
procedure renumber();
begin
  assert asic_written <= applied "an update before the resend point was lost";
  asic_base := asic_written;
  asic_acked := asic_written;
  asic_next := asic_written;
  asic_sent := asic_written;
  forget_frames_from(0);
  applied := asic_written;
end;


startstate
begin
  asic_up := false;
  asic_training := true;
  asic_has_limits := false;
  asic_base := 0;
  asic_acked := 0;
  asic_next := 0;
  asic_sent := 0;
  undefine asic_frame_of;
  asic_written := 0;
  asic_total := 0;
  undefine asic_limit;
  asic_frame := 0;
  asic_nop_armed := false;
  if BATCH then open_state := O_NEW; else open_state := O_DONE; end;

  link.count := 0;
  undefine link.entries;
  clear_credit();
  flush_frame := false;

  rx_up := false;
  rx_expected := 0;
  rx_restarted := false;
  rx_next_frame := 0;
  rx_total := 0;
  rx_written := 0;
  live := 0;
  discarded := 0;
  discarding := false;
  flushing := false;
  faults := 0;

  applied := 0;
end;


------------------------------------------------------------------------
-- ASIC

rule "asic sends UPDATE"
  asic_up & asic_has_limits & asic_next < UPDATES
  & credit_left() >= 1 & asic_next - asic_acked < WINDOW & link.count < LINK_DEPTH
  & !(open_state = O_NEW & asic_next >= OPEN_AFTER)
==>
var f: frame_t;
begin
  asic_total := wrap_total(asic_total + 1);
  undefine f;
  f.kind := F_UPDATE;
  f.number := number_of(asic_next);
  f.frame := asic_frame;
  f.total := asic_total;
  f.update := asic_next;
  asic_frame_of[asic_next] := asic_frame;
  asic_frame := frame_after(asic_frame);
  asic_next := asic_next + 1;
  if asic_next > asic_sent then asic_sent := asic_next; end;
  link_push(f);
end;

-- A batch sent again after a drop or a retrain goes behind the resent
-- UPDATE frames that came before its first copy. The model's OPEN carries
-- no frame number or running totals, to keep the state space small. It
-- then moves neither F nor the limit, as if it were still on its way.
rule "asic sends OPEN"
  asic_up & asic_has_limits & link.count < LINK_DEPTH
  & (open_state = O_NEW & asic_next = OPEN_AFTER
     | open_state = O_RESEND & asic_next >= OPEN_AFTER)
==>
var f: frame_t;
begin
  undefine f;
  f.kind := F_OPEN;
  f.number := number_of(asic_next);
  f.sees := asic_next;
  open_state := O_SENT;
  link_push(f);
end;

-- A NOP carries the running total and a frame number, so the next report
-- settles every frame before it. The ASIC sends at most one per CREDIT.
rule "asic sends NOP"
  asic_up & asic_has_limits & asic_nop_armed & link.count < LINK_DEPTH
  & (asic_acked < asic_next | credit_left() != CREDIT)
==>
var f: frame_t;
begin
  undefine f;
  f.kind := F_NOP;
  f.frame := asic_frame;
  f.total := asic_total;
  asic_nop_armed := false;
  asic_frame := frame_after(asic_frame);
  link_push(f);
end;

-- An ASIC may go back to the last expected number it saw at any time, for
-- example on a timer. The copies still on the link then arrive as repeats.
rule "asic goes back early"
  asic_up & asic_has_limits & asic_acked < asic_next & faults < FAULTS
==>
begin
  faults := faults + 1;
  asic_next := asic_acked;
  forget_frames_from(asic_acked);
end;

rule "asic takes CREDIT"
  credit.valid & asic_up
==>
var acked: index_t;
begin
  if asic_has_limits then
    assert (credit.limit + TOTALS - asic_limit) % TOTALS < TOTALS / 2 "update limit went back";
  end;

  if !asic_has_limits & credit.restarted then
    renumber();
  end;

  acked := asic_acked + (credit.expected + NUMBERS - number_of(asic_acked)) % NUMBERS;
  assert acked <= asic_sent "expected number past every update sent";
  asic_acked := acked;
  for i: update_t do
    if i < acked then undefine asic_frame_of[i]; end;
  end;
  if asic_next < acked then asic_next := acked; end;

  if !asic_has_limits then
    -- first report of a link session: resend from the expected number
    asic_next := acked;
    forget_frames_from(acked);
  elsif asic_acked < asic_next then
    if frame_taken(asic_frame_of[asic_acked], credit.next_frame) then
      asic_next := asic_acked;
      forget_frames_from(asic_acked);
    end;
  end;
  asic_nop_armed := true;

  asic_limit := credit.limit;
  asic_has_limits := true;
  assert credit_left() <= CREDIT "more update credit than the pool holds";

  -- Full credit still means that every update before the expected number
  -- is written, for an ASIC that reads it so.
  if credit_left() = CREDIT & !credit.restarted then
    assert asic_base + credit.written = asic_acked "full credit with an accepted update unwritten";
  end;

  -- The write count counts from the flush, which is the ASIC's base. A
  -- report that still shows the restart carries no confirmation.
  if !credit.restarted then
    assert asic_base + credit.written <= asic_acked "write count past the expected number";
    asic_written := asic_base + credit.written;
  end;

  clear_credit();
end;

-- FLUSH may be lost or come after LINK_UP and CREDIT. The ASIC drops its
-- batches on it, and the numbering waits for the restart bit.
rule "asic takes FLUSH"
  flush_frame
==>
begin
  flush_frame := false;
end;

rule "FLUSH lost"
  flush_frame
==>
begin
  flush_frame := false;
end;

-- The ASIC learns from the status bit of a CREDIT frame that the receive
-- link went down, and trains.
rule "asic sees the link down"
  !rx_up & asic_up
==>
begin
  asic_up := false;
  asic_training := true;
  asic_has_limits := false;
  undefine asic_limit;
  undefine asic_total;
  undefine asic_frame;
  forget_frames_from(0);
  asic_nop_armed := false;
  clear_credit();
end;

rule "tx sends LINK_UP"
  rx_up & asic_training
==>
begin
  asic_training := false;
  asic_up := true;
  asic_total := 0;
  asic_frame := 0;
  forget_frames_from(0);
end;


------------------------------------------------------------------------
-- link and receiver

rule "rx takes a frame"
  link.count > 0
==>
var f: frame_t;
begin
  f := link.entries[0];
  link_pop();
  if rx_up then
    if f.kind != F_OPEN then
      rx_next_frame := frame_after(f.frame);
      rx_total := f.total;
    end;
    if f.kind = F_UPDATE then
      if f.number = rx_expected then
        assert f.update = applied "update accepted out of order or twice";
        assert in_use() < CREDIT "update pool overflow";
        if discarding then
          discarded := discarded + 1;
        else
          live := live + 1;
        end;
        applied := applied + 1;
        rx_expected := (rx_expected + 1) % NUMBERS;
        rx_restarted := false;
      end;
    elsif f.kind = F_OPEN then
      -- a wrong number opens the batch and aborts it at once
      if f.number = rx_expected then
        assert applied >= OPEN_AFTER "batch missed an update sent before its OPEN";
        assert applied = f.sees "batch saw an update sent after its OPEN";
        open_state := O_DONE;
      else
        open_state := O_RESEND;
      end;
    end;
  else
    frame_gone(f);
  end;
end;

-- CRC or header error. The frame has no effect on the update path.
rule "link loses a frame"
  link.count > 0 & rx_up & faults < FAULTS
==>
begin
  faults := faults + 1;
  frame_gone(link.entries[0]);
  link_pop();
end;

rule "rx sends CREDIT"
  rx_up & asic_up & !flushing
==>
begin
  credit.valid := true;
  credit.expected := rx_expected;
  credit.next_frame := rx_next_frame;
  credit.limit := wrap_total(rx_total + CREDIT - in_use());
  credit.restarted := rx_restarted;
  credit.written := rx_written;
end;

rule "CREDIT lost"
  credit.valid
==>
begin
  clear_credit();
end;

rule "pool writes an update"
  live > 0
==>
begin
  live := live - 1;
  rx_written := rx_written + 1;
end;

-- Link loss and retrain keep the expected number and the pool.
rule "link lost"
  rx_up & faults < FAULTS
==>
begin
  faults := faults + 1;
  rx_down();
end;

rule "rx trains"
  !rx_up & !flushing & asic_training
==>
begin
  rx_up := true;
  link_clear();
end;

-- A receive or SDRAM reset can lose unwritten updates. The model loses the
-- newest ones, and every update accepted after them until the link goes
-- down. An SDRAM reset can lose others too, which changes nothing here,
-- because the checks look only at the first one lost. An SDRAM soft reset
-- discards while the link is still up, so CREDIT frames can go out between
-- the discard and the flush.
ruleset kept: held_t do
  rule "reset discards updates"
    !flushing & !discarding & kept <= live & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    discarded := discarded + live - kept;
    live := kept;
    discarding := true;
  end;
end;

rule "reset raises the flush"
  discarding
==>
begin
  discarding := false;
  rx_down();
  flushing := true;
end;

-- The flush waits for the surviving writes, rebases the credit, sends FLUSH
-- and only then restarts the numbering and lets the link train.
rule "flush done"
  flushing & live = 0
==>
begin
  applied := applied - discarded;
  discarded := 0;
  rx_written := 0;
  rx_expected := 0;
  rx_restarted := true;
  flushing := false;
  flush_frame := true;
end;


------------------------------------------------------------------------
-- checks

invariant "pool within its slots"
  in_use() <= CREDIT;

-- With the write count, the ASIC keeps what the pool held at its last
-- report and what it sent past the expected number since.
invariant "ASIC keeps a bounded resend set"
  asic_sent - asic_written <= CREDIT + WINDOW - 1;

invariant "ASIC within its credit"
  asic_has_limits -> credit_left() <= CREDIT;

liveness "every update written and all credit back"
  asic_up & asic_has_limits & asic_acked = UPDATES & applied = UPDATES
  & in_use() = 0 & credit_left() = CREDIT & asic_written = UPDATES
  & open_state = O_DONE;

-- Each copy hits the covers of its own part.
cover "numbers wrapped"
  BATCH | applied > NUMBERS;

cover "frame numbered ahead about to be dropped"
  rx_up & link.count > 0 & link.entries[0].kind = F_UPDATE
  & link.entries[0].number != rx_expected & link.entries[0].update > applied;

cover "repeat of an accepted update about to be dropped"
  rx_up & link.count > 0 & link.entries[0].kind = F_UPDATE
  & link.entries[0].update < applied;

cover "report about to send the ASIC back"
  credit.valid & asic_up & asic_has_limits & asic_acked < asic_next
  & credit.expected = number_of(asic_acked)
  & frame_taken(asic_frame_of[asic_acked], credit.next_frame);

cover "first report of a session about to send the ASIC back"
  credit.valid & asic_up & !asic_has_limits
  & asic_acked + (credit.expected + NUMBERS - number_of(asic_acked)) % NUMBERS < asic_next;

cover "link down with an update accepted but not confirmed"
  !rx_up & asic_acked < applied;

cover "flush lost an update the ASIC saw accepted"
  flushing & discarded > 0 & applied - discarded < asic_acked;

cover "report after a discard, link still up"
  credit.valid & discarding & discarded > 0;

cover "restart report about to reach the ASIC"
  credit.valid & credit.restarted & asic_up & !asic_has_limits;

cover "FLUSH still on its way after the first report"
  flush_frame & asic_has_limits;

cover "OPEN numbered ahead about to be dropped"
  !BATCH | rx_up & link.count > 0 & link.entries[0].kind = F_OPEN
  & link.entries[0].number != rx_expected;

cover "OPEN resent after a drop"
  !BATCH | open_state = O_SENT & asic_sent > OPEN_AFTER & asic_up;

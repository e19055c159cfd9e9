-- Dedup bank insert pipeline and close-time scan, one rule firing per cycle.
--
-- Stage R issues the group read, stage C compares the read data with the
-- key and picks the way, stage W writes the entry and sends the link to the
-- reference store. The EBR returns data one cycle after the read and a read
-- in the cycle of a write returns the old entry, so C forwards from the
-- write of the previous advancing cycle and from the write in W.

const
  GROUPS: 2;
  WAYS: 2;
  KEYS: 4;
  REFS: 6;
  BATCHES: 2;

type
  group_t: 0..GROUPS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  ref_t: 0..REFS-1;
  count_t: 0..REFS;

  entry_t: record
    valid: boolean;
    key: key_t;
    head: ref_t;
  end;
  group_data_t: array [way_t] of entry_t;

  slot_t: record
    valid: boolean;
    key: key_t;
    ref: ref_t;
    group: group_t;
  end;

  write_t: record
    valid: boolean;
    group: group_t;
    way: way_t;
    entry: entry_t;
    ref: ref_t;
    last: boolean;
    next: ref_t;
  end;

  phase_t: enum { P_INSERT, P_DRAIN, P_SCAN, P_DONE };

var
  table: array [group_t] of group_data_t;
  occupied: array [group_t] of boolean;
  link_next: array [ref_t] of ref_t;
  link_last: array [ref_t] of boolean;

  stage_r: slot_t;
  stage_c: slot_t;
  stage_c_data: group_data_t;
  stage_w: write_t;
  written_last: write_t;
  held: slot_t;

  phase: phase_t;
  batch_number: 1..BATCHES;
  next_ref: count_t;
  scan_stopped: boolean;

  -- ghost
  key_of_ref: array [ref_t] of key_t;
  emitted: array [key_t] of boolean;
  first_scan_stopped: boolean;


function hash(k: key_t): group_t;
begin
  -- every key lands in group 0, so the third and fourth distinct keys probe
  return 0;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

-- Newest data of a group as C sees it: the EBR data patched by the write of
-- the previous cycle, then by the write happening now.
function forwarded(g: group_t; data: group_data_t): group_data_t;
var d: group_data_t;
begin
  d := data;
  if written_last.valid & written_last.group = g then
    d[written_last.way] := written_last.entry;
  end;
  if stage_w.valid & stage_w.group = g then
    d[stage_w.way] := stage_w.entry;
  end;
  return d;
end;

procedure start_batch();
begin
  for g: group_t do
    for w: way_t do
      undefine table[g][w];
      table[g][w].valid := false;
    end;
    occupied[g] := false;
  end;
  undefine link_next;
  undefine link_last;
  clear_slot(stage_r);
  clear_slot(stage_c);
  undefine stage_c_data;
  clear_write(stage_w);
  clear_write(written_last);
  clear_slot(held);
  phase := P_INSERT;
  next_ref := 0;
  scan_stopped := false;
  undefine key_of_ref;
  for k: key_t do emitted[k] := false; end;
end;

function pipe_empty(): boolean;
begin
  return !stage_r.valid & !stage_c.valid & !stage_w.valid & !held.valid;
end;

-- Follow the list of an emitted entry and check it holds exactly the
-- references inserted with its key.
procedure check_list(k: key_t; head: ref_t);
var seen: array [ref_t] of boolean;
var r: ref_t;
var walking: boolean;
begin
  for i: ref_t do seen[i] := false; end;
  r := head;
  walking := true;
  while walking do
    assert r < next_ref "list reaches a reference not inserted in this batch";
    assert !seen[r] "list visits a reference twice";
    assert key_of_ref[r] = k "list holds a reference of another key";
    seen[r] := true;
    if link_last[r] then
      walking := false;
    else
      r := link_next[r];
    end;
  end;
  for i: ref_t do
    if i < next_ref then
      assert seen[i] = (key_of_ref[i] = k) "reference of this key not reachable from its head";
    end;
  end;
end;


startstate
begin
  batch_number := 1;
  first_scan_stopped := false;
  start_batch();
end;


-- One cycle of the insert pipeline. The input offers key k (k = KEYS means
-- no insert this cycle) and the reference store takes or refuses the link.
ruleset k: 0..KEYS do
  ruleset link_ready: boolean do
    rule "insert cycle"
      (phase = P_INSERT | phase = P_DRAIN)
      & (k < KEYS -> (phase = P_INSERT & next_ref < REFS))
    ==>
    var data_next: group_data_t;
    var decided: write_t;
    var probe: slot_t;
    var d: group_data_t;
    var hit: boolean;
    var free: boolean;
    var way: way_t;
    begin
      -- a refused link stalls every stage, and nothing is read or written
      if !stage_w.valid | link_ready then

        -- read in R, before this cycle's write
        if stage_r.valid then
          data_next := table[stage_r.group];
        else
          undefine data_next;
        end;

        -- compare in C against forwarded data
        clear_write(decided);
        clear_slot(probe);
        if stage_c.valid then
          d := forwarded(stage_c.group, stage_c_data);
          hit := false;
          free := false;
          for w: way_t do
            if !hit & d[w].valid & d[w].key = stage_c.key then
              hit := true;
              way := w;
            end;
          end;
          if !hit then
            for w: way_t do
              if !free & !d[w].valid then
                free := true;
                way := w;
              end;
            end;
          end;
          if hit then
            decided.valid := true;
            decided.group := stage_c.group;
            decided.way := way;
            decided.entry.valid := true;
            decided.entry.key := stage_c.key;
            decided.entry.head := stage_c.ref;
            decided.ref := stage_c.ref;
            decided.last := false;
            decided.next := d[way].head;
          elsif free then
            decided.valid := true;
            decided.group := stage_c.group;
            decided.way := way;
            decided.entry.valid := true;
            decided.entry.key := stage_c.key;
            decided.entry.head := stage_c.ref;
            decided.ref := stage_c.ref;
            decided.last := true;
          else
            probe := stage_c;
            probe.group := (stage_c.group + 1) % GROUPS;
            assert probe.group != hash(stage_c.key) "table full";
          end;
        end;

        -- write in W
        if stage_w.valid then
          table[stage_w.group][stage_w.way] := stage_w.entry;
          occupied[stage_w.group] := true;
          link_last[stage_w.ref] := stage_w.last;
          if stage_w.last then
            undefine link_next[stage_w.ref];
          else
            link_next[stage_w.ref] := stage_w.next;
          end;
        end;
        written_last := stage_w;

        -- shift, and a probe re-enters R while the insert behind it waits
        stage_w := decided;
        if probe.valid then
          if stage_r.valid then
            assert !held.valid "two inserts held";
            held := stage_r;
          end;
          clear_slot(stage_c);
          undefine stage_c_data;
          stage_r := probe;
        else
          stage_c := stage_r;
          stage_c_data := data_next;
          if !stage_c.valid then undefine stage_c_data; end;
          if held.valid then
            stage_r := held;
            clear_slot(held);
          elsif k < KEYS then
            stage_r.valid := true;
            stage_r.key := k;
            stage_r.ref := next_ref;
            stage_r.group := hash(k);
            key_of_ref[next_ref] := k;
            next_ref := next_ref + 1;
          else
            clear_slot(stage_r);
          end;
        end;
      end;
    end;
  end;
end;

-- The held insert must not take a new key's place, so input waits.
invariant "no input while an insert is held"
  held.valid -> stage_r.valid;

rule "close"
  phase = P_INSERT & next_ref > 0
==>
begin
  phase := P_DRAIN;
end;

rule "scan starts"
  phase = P_DRAIN & pipe_empty()
==>
begin
  clear_write(written_last);
  phase := P_SCAN;
end;

-- A batch dropped after close stops emitting but its scan goes on clearing.
rule "scan stop"
  phase = P_SCAN & !scan_stopped & batch_number = 1
==>
begin
  scan_stopped := true;
  first_scan_stopped := true;
end;

rule "scan cycle"
  phase = P_SCAN & exists g: group_t do occupied[g] end
==>
var g: group_t;
var found: boolean;
var w: way_t;
var any: boolean;
begin
  found := false;
  for i: group_t do
    if !found & occupied[i] then
      found := true;
      g := i;
    end;
  end;
  found := false;
  for i: way_t do
    if !found & table[g][i].valid then
      found := true;
      w := i;
    end;
  end;
  assert found "occupied group with no valid way";
  if !scan_stopped then
    assert !emitted[table[g][w].key] "key emitted twice";
    emitted[table[g][w].key] := true;
    check_list(table[g][w].key, table[g][w].head);
  end;
  undefine table[g][w];
  table[g][w].valid := false;
  any := false;
  for i: way_t do
    if table[g][i].valid then any := true; end;
  end;
  if !any then occupied[g] := false; end;
end;

rule "scan ends"
  phase = P_SCAN & forall g: group_t do !occupied[g] end
==>
begin
  for g: group_t do
    for w: way_t do
      assert !table[g][w].valid "entry left behind after the scan";
    end;
  end;
  if !scan_stopped then
    for i: ref_t do
      if i < next_ref then
        assert emitted[key_of_ref[i]] "inserted key never emitted";
      end;
    end;
  end;
  if batch_number < BATCHES then
    batch_number := batch_number + 1;
    -- keep the table as the scan left it, so a stale entry would show
    undefine link_next;
    undefine link_last;
    clear_slot(stage_r);
    clear_slot(stage_c);
    undefine stage_c_data;
    clear_write(stage_w);
    clear_write(written_last);
    clear_slot(held);
    phase := P_INSERT;
    next_ref := 0;
    scan_stopped := false;
    undefine key_of_ref;
    for k: key_t do emitted[k] := false; end;
  else
    phase := P_DONE;
  end;
end;

invariant "one entry per key"
  forall g1: group_t do forall w1: way_t do forall g2: group_t do forall w2: way_t do
    (table[g1][w1].valid & table[g2][w2].valid & (g1 != g2 | w1 != w2))
      -> table[g1][w1].key != table[g2][w2].key
  end end end end;

invariant "occupancy bit matches the group"
  forall g: group_t do
    occupied[g] = exists w: way_t do table[g][w].valid end
    | phase = P_INSERT | phase = P_DRAIN
  end;

liveness "every batch scanned"
  phase = P_DONE;

cover "probe with an insert held behind it"
  held.valid;

cover "compare needs the write of the previous cycle"
  stage_c.valid & written_last.valid & written_last.group = stage_c.group
  & stage_c_data[written_last.way] != written_last.entry;

cover "compare needs the write in W"
  stage_c.valid & stage_w.valid & stage_w.group = stage_c.group;

cover "link refused with a write waiting"
  stage_w.valid & stage_c.valid;

cover "key found in the next group"
  stage_c.valid & stage_c.group != hash(stage_c.key)
  & exists w: way_t do table[stage_c.group][w].valid & table[stage_c.group][w].key = stage_c.key end;

cover "second batch scanned after a stopped scan"
  phase = P_DONE & first_scan_stopped;

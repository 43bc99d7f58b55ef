-- =============================================================================
-- plj_messages.m : journal, retirement and replay message model
-- =============================================================================
--
-- The last token of a granted record moves its slot to the retiring state,
-- which still takes part in the overlap compare and keeps its wait column.
-- The marker done broadcast for its index entry frees the slot.
--
-- Left out at this size: ring wrap and marker slot aliasing (one NV record
-- address per sequence number, so records of different lengths are not
-- modeled), index SEC-DED errors (so the fatal marker done of an
-- uncorrectable entry is not modeled), NV corruption of a durable record (the
-- scan-ahead of a bad data CRC runs but never finds a covering watermark),
-- epoch and generation wrap, the ring transport, the two-cycle skew of slice
-- and top reset release, and delta buffers as a separate limit (two slots per
-- slice never exceed the two buffers). Each update is sent once and has one
-- child drive write. Tokens carry no child number, so a duplicate token of an
-- update with several children counts down twice and can retire the record
-- with a drive write still due. This is a known weakness of the design and is
-- not covered here. The tail record write that follows every replay is left
-- out, so before the first retirement of a session the NV buffer keeps the
-- replay's own tail record. That write names the first replayed record, or
-- repeats the replay's tail, and the next replay reaches the same record by
-- skipping retired ones, so it changes no outcome at this size while it
-- doubles the state count. Single-beat NV writes (markers, tail record) land
-- whole. At most two write jobs are outstanding. Power losses, B errors, read
-- errors and duplicate tokens draw on one budget of two faults. Deadlock is
-- checked as a state with no enabled rule, and livelock is not checked,
-- because the liveness pass of the checker does not finish at this size.
--
-- Earlier protocol counterexamples, closed in the design modeled here:
-- 1. Update 0 was granted and its last token freed its slot at once. Update 1
--    on the same stripe, held between compare and allocate, had its match bit
--    masked by that free, so it was written with no wait bit and no marker
--    barrier flag and was granted before the marker of update 0 was durable.
--    The retiring slot now stays valid, and keeps its column, until the
--    marker done of its index entry frees it.
-- 2. An unwritten record 0 ended a replay, so record 1 behind it was
--    discarded. A new update took seq 0 and retired, and the tail record
--    named the head (seq 1). After the next power loss, replay started at
--    seq 1 with no session to compare against and replayed the discarded
--    record. The tail record now names the newest retired record (seq 0),
--    which replay skips by its marker while taking its session, so the older
--    record 1 fails the session check.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SLICES       : 2;
  SLOTS        : 2;
  UPDATES      : 3;
  ENTRIES      : 4;
  SEQS         : 3;
  FAULTS       : 2;
  LOSSES       : 2;
  WRITE_ERRORS : 2;
  READ_ERRORS  : 2;
  DUPLICATES   : 1;
  RETRY_LIMIT  : 1;
  JOBS         : 2;
  EPOCHS       : 4;

-- =============================================================================
-- Types
-- =============================================================================

type
  slice_t   : 0..SLICES-1;
  slot_t    : 0..SLOTS-1;
  update_t  : 0..UPDATES-1;
  entry_t   : 0..ENTRIES-1;
  pointer_t : 0..2*ENTRIES-1;
  seq_t     : 0..SEQS;
  address_t : 0..SEQS-1;
  session_t : 0..LOSSES+1;
  epoch_t   : 0..EPOCHS-1;
  job_t     : 0..JOBS-1;
  tries_t   : 0..RETRY_LIMIT;

  slot_state_t : enum { FREE, OPEN, GRANTED, RETIRING };

  slot_r : record
    state       : slot_state_t;
    upd         : update_t;
    replay      : boolean;
    waits       : array [slot_t] of boolean;
    committed   : boolean;
    durable     : boolean;
    index       : entry_t;
    gen         : 0..1;
    epoch       : epoch_t;
  end;

  stage_r : record
    valid  : boolean;
    upd    : update_t;
    replay : boolean;
    match  : array [slot_t] of boolean;
  end;

  slice_r : record
    slots   : array [slot_t] of slot_r;
    stage   : stage_r;
    queue   : array [slot_t] of slot_t;
    queued  : 0..SLOTS;
  end;

  walker_t : enum { NEED_REPLAY, READ_TAIL, WRITE_TAIL, READ_HEADER,
                    READ_MARKER, STREAM, WAIT_ACK, RUNNING, READ_FAILED };

  index_r : record
    slice   : slice_t;
    slot    : slot_t;
    seq     : address_t;
    session : session_t;
    replay  : boolean;
    upd     : update_t;
  end;

  marker_state_t : enum { M_IDLE, M_PREPARE, M_READY, M_BUSY };
  record_state_t : enum { R_NONE, R_WAIT, R_BUSY, R_RETRY, R_OKAY };

  record_r : record
    state     : record_state_t;
    slice     : slice_t;
    slot      : slot_t;
    upd       : update_t;
    rewrites  : tries_t;
    watermark : seq_t;
  end;

  job_kind_t : enum { J_RECORD, J_MARKER, J_TAIL };

  job_r : record
    kind     : job_kind_t;
    seq      : seq_t;
    entry    : entry_t;
    pointer  : pointer_t;
    session  : session_t;
    landed   : 0..3;
  end;

  tail_state_t : enum { TAIL_IDLE, TAIL_READY, TAIL_BUSY };

  nv_stage_t : enum { NV_BAD, NV_HEADER, NV_FULL };

  nv_record_r : record
    stage     : nv_stage_t;
    upd       : update_t;
    session   : session_t;
    watermark : seq_t;
  end;

  nv_beat_r : record
    valid   : boolean;
    seq     : seq_t;
    session : session_t;
  end;

  token_state_t : enum { T_NONE, T_OUT, T_SENT };

  token_r : record
    state : token_state_t;
    index : entry_t;
    gen   : 0..1;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- slices
  slices        : array [slice_t] of slice_r;

  -- top: replay walker
  walker        : walker_t;
  session       : session_t;
  last_session  : session_t;
  expect        : seq_t;
  retries       : tries_t;
  replay_upd    : update_t;
  replay_session: session_t;
  replay_full   : boolean;
  seq_open      : boolean;
  fatal         : boolean;

  -- top: index and retirement
  index         : array [entry_t] of index_r;
  head          : pointer_t;
  released      : pointer_t;
  tail          : pointer_t;
  written_tail  : pointer_t;
  tail_job      : tail_state_t;
  tail_seq      : seq_t;
  tail_session  : session_t;
  tail_pointer  : pointer_t;
  tail_tries    : tries_t;
  retired       : array [entry_t] of boolean;
  marker        : array [entry_t] of marker_state_t;
  marker_tries  : array [entry_t] of tries_t;

  -- top: sequencer and write port
  next_seq      : seq_t;
  durable       : seq_t;
  records       : array [address_t] of record_r;
  jobs          : array [job_t] of job_r;
  job_count     : 0..JOBS;

  -- NV buffer contents
  nv_records    : array [address_t] of nv_record_r;
  nv_markers    : array [address_t] of nv_beat_r;
  nv_tail       : nv_beat_r;

  -- RAID engine and drives
  sent          : array [update_t] of boolean;
  tokens        : array [update_t] of array [session_t] of token_r;

  -- fault budgets
  faults_left   : 0..FAULTS;
  losses_left   : 0..LOSSES;
  write_errors  : 0..WRITE_ERRORS;
  read_errors   : 0..READ_ERRORS;
  duplicates    : 0..DUPLICATES;

  -- checker state
  journaled     : array [update_t] of boolean;
  seq_of        : array [update_t] of address_t;
  granted       : array [update_t] of boolean;
  completed     : array [update_t] of boolean;
  retired_nv    : array [update_t] of boolean;
  discarded     : array [update_t] of boolean;
  entered       : array [update_t] of boolean;

-- =============================================================================
-- Workload
-- =============================================================================

-- Updates 0 and 1 overlap on one stripe of slice 0, update 2 is on slice 1
function owner(u : update_t) : slice_t;
begin
  if u = 2 then return 1; else return 0; end;
end;

function overlap(a : update_t; b : update_t) : boolean;
begin
  return a != b & owner(a) = owner(b);
end;

-- =============================================================================
-- Helpers
-- =============================================================================

function in_use(p : pointer_t; q : pointer_t) : 0..2*ENTRIES-1;
begin
  return (p + 2*ENTRIES - q) % (2*ENTRIES);
end;

function next_pointer(p : pointer_t) : pointer_t;
begin
  return (p + 1) % (2*ENTRIES);
end;

function previous_pointer(p : pointer_t) : pointer_t;
begin
  return (p + 2*ENTRIES - 1) % (2*ENTRIES);
end;

function slot_free(s : slice_t) : boolean;
begin
  return exists k : slot_t do slices[s].slots[k].state = FREE end;
end;

function job_complete(j : job_t) : boolean;
begin
  if jobs[j].kind = J_RECORD then
    return jobs[j].landed = 3;
  else
    return jobs[j].landed = 1;
  end;
end;

procedure clear_slot(var slot : slot_r);
begin
  undefine slot;
  slot.state := FREE;
end;

procedure clear_stage(var stage : stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure push_job(kind : job_kind_t; seq : seq_t; entry : entry_t;
                   pointer : pointer_t; job_session : session_t);
begin
  assert job_count < JOBS "write job queue overflow";
  undefine jobs[job_count];
  jobs[job_count].kind := kind;
  jobs[job_count].landed := 0;
  switch kind
  case J_RECORD:
    jobs[job_count].seq := seq;
  case J_MARKER:
    jobs[job_count].entry := entry;
  case J_TAIL:
    jobs[job_count].seq := seq;
    jobs[job_count].pointer := pointer;
    jobs[job_count].session := job_session;
  end;
  job_count := job_count + 1;
end;

procedure pop_job();
begin
  for j : job_t do
    if j + 1 < job_count then
      jobs[j] := jobs[j + 1];
    end;
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

procedure go_fatal();
begin
  fatal := true;
  seq_open := false;
end;

-- Read error on the NV read port: retry, then stop the replay
procedure read_failed();
begin
  read_errors := read_errors - 1;
  faults_left := faults_left - 1;
  if retries = RETRY_LIMIT then
    walker := READ_FAILED;
  else
    retries := retries + 1;
  end;
end;

procedure replay_advance();
begin
  expect := expect + 1;
  last_session := replay_session;
  undefine replay_upd;
  undefine replay_session;
  undefine replay_full;
  walker := READ_HEADER;
end;

procedure end_replay();
begin
  -- every granted record with drive writes outstanding was entered again
  for u : update_t do
    if granted[u] & !completed[u] then
      assert entered[u] "granted unretired record not replayed";
    end;
  end;

  for u : update_t do
    if journaled[u] & seq_of[u] >= expect & !entered[u] then
      discarded[u] := true;
    end;
  end;

  next_seq := expect;
  durable := expect;
  seq_open := true;
  walker := RUNNING;
  undefine replay_upd;
  undefine replay_session;
  undefine replay_full;
  undefine last_session;
end;

-- Scan ahead of a record with a bad data CRC for a covering watermark
function covered(bad : address_t) : boolean;
var
  position : seq_t;
begin
  position := bad + 1;
  while position < SEQS do
    if nv_records[position].stage = NV_BAD then
      return false;
    end;
    if nv_records[position].watermark > bad then
      return true;
    end;
    position := position + 1;
  end;
  return false;
end;

-- Last token retires slot k
procedure retire_slot(s : slice_t; k : slot_t);
var
  e : entry_t;
begin
  e := slices[s].slots[k].index;
  completed[slices[s].slots[k].upd] := true;
  slices[s].slots[k].state := RETIRING;

  assert !retired[e] & marker[e] = M_IDLE "unexpected retire notice";
  retired[e] := true;
  marker[e] := M_PREPARE;
  marker_tries[e] := 0;
end;

-- Marker done broadcast frees the slot retiring with entry e
procedure free_retired(e : entry_t);
var
  hits : 0..SLICES*SLOTS;
begin
  hits := 0;
  for s : slice_t do
    for k : slot_t do
      if slices[s].slots[k].state = RETIRING & slices[s].slots[k].index = e then
        hits := hits + 1;
        clear_slot(slices[s].slots[k]);

        -- Column clear and masking of the held match vector
        for r : slot_t do
          if slices[s].slots[r].state != FREE then
            slices[s].slots[r].waits[k] := false;
          end;
        end;
        if slices[s].stage.valid then
          slices[s].stage.match[k] := false;
        end;
      end;
    end;
  end;
  assert hits = 1 "marker done pulse without exactly one retiring slot";
end;

-- Tracker and tag check for one token
procedure deliver(u : update_t; x : session_t);
var
  e : entry_t;
  s : slice_t;
  k : slot_t;
begin
  e := tokens[u][x].index;
  s := index[e].slice;
  k := index[e].slot;
  if slices[s].slots[k].state = GRANTED
   & slices[s].slots[k].index = e
   & slices[s].slots[k].gen = tokens[u][x].gen
   & slices[s].slots[k].epoch = x % EPOCHS then
    assert slices[s].slots[k].upd = u & x = session "token retired a slot it does not own";
    retire_slot(s, k);
  end;
end;

-- Durable watermark: records become durable one at a time in seq order
procedure advance_durable();
var
  s : slice_t;
  k : slot_t;
begin
  while durable < next_seq & records[durable].state = R_OKAY do
    s := records[durable].slice;
    k := records[durable].slot;
    assert slices[s].slots[k].state = OPEN
         & slices[s].slots[k].committed
         & !slices[s].slots[k].durable
         & !slices[s].slots[k].replay
         & slices[s].slots[k].upd = records[durable].upd
      "unexpected durable notice";
    slices[s].slots[k].durable := true;
    durable := durable + 1;
  end;
end;

-- Forget sent tokens once no duplicate can follow
procedure drop_sent_tokens();
begin
  if duplicates = 0 | faults_left = 0 then
    for w : update_t do
      for y : session_t do
        if tokens[w][y].state = T_SENT then
          undefine tokens[w][y];
          tokens[w][y].state := T_NONE;
        end;
      end;
    end;
  end;
end;

-- Forget index entries that are released and named by no token
procedure tidy();
var
  live : boolean;
begin
  drop_sent_tokens();
  for e : entry_t do
    live := in_use(head, released) > (e + ENTRIES - released % ENTRIES) % ENTRIES;
    for u : update_t do
      for x : session_t do
        if tokens[u][x].state != T_NONE then
          if tokens[u][x].index = e then
            live := true;
          end;
        end;
      end;
    end;
    if !live then
      undefine index[e];
    end;
  end;
end;

function terminal() : boolean;
begin
  return fatal
       | walker = READ_FAILED
       | (walker = RUNNING
          & (forall u : update_t do sent[u] end)
          & (forall s : slice_t do
               !slices[s].stage.valid
               & forall k : slot_t do slices[s].slots[k].state = FREE end
             end)
          & job_count = 0
          & tail_job = TAIL_IDLE
          & tail = head
          & written_tail = tail
          & (forall e : entry_t do marker[e] = M_IDLE end)
          & (forall u : update_t do
               forall x : session_t do tokens[u][x].state != T_OUT end
             end));
end;

-- =============================================================================
-- Reset (power loss) and start
-- =============================================================================

procedure core_reset();
begin
  for s : slice_t do
    for k : slot_t do
      clear_slot(slices[s].slots[k]);
    end;
    clear_stage(slices[s].stage);
    undefine slices[s].queue;
    slices[s].queued := 0;
  end;

  walker := NEED_REPLAY;
  undefine session;
  undefine last_session;
  undefine expect;
  retries := 0;
  undefine replay_upd;
  undefine replay_session;
  undefine replay_full;
  seq_open := false;
  fatal := false;

  head := 0;
  released := 0;
  tail := 0;
  written_tail := 0;
  tail_job := TAIL_IDLE;
  undefine tail_seq;
  undefine tail_session;
  undefine tail_pointer;
  tail_tries := 0;
  for e : entry_t do
    retired[e] := false;
    marker[e] := M_IDLE;
    undefine marker_tries[e];
  end;

  undefine next_seq;
  undefine durable;
  for a : address_t do
    undefine records[a];
    records[a].state := R_NONE;
  end;
  undefine jobs;
  job_count := 0;

  for u : update_t do
    entered[u] := false;
  end;
end;

startstate
begin
  core_reset();

  for e : entry_t do
    undefine index[e];
  end;

  for a : address_t do
    undefine nv_records[a];
    nv_records[a].stage := NV_BAD;
    undefine nv_markers[a];
    nv_markers[a].valid := false;
  end;
  undefine nv_tail;
  nv_tail.valid := false;

  for u : update_t do
    sent[u] := false;
    for x : session_t do
      undefine tokens[u][x];
      tokens[u][x].state := T_NONE;
    end;
    journaled[u] := false;
    undefine seq_of[u];
    granted[u] := false;
    completed[u] := false;
    retired_nv[u] := false;
    discarded[u] := false;
  end;

  faults_left := FAULTS;
  losses_left := LOSSES;
  write_errors := WRITE_ERRORS;
  read_errors := READ_ERRORS;
  duplicates := DUPLICATES;
end;

rule "power loss"
  losses_left > 0 & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  losses_left := losses_left - 1;
  core_reset();
  tidy();
end;

-- =============================================================================
-- RAID engine and slice open table
-- =============================================================================

ruleset u : update_t do
  rule "engine sends update"
    !sent[u] & seq_open & !slices[owner(u)].stage.valid & slot_free(owner(u))
  ==>
  var
    s : slice_t;
  begin
    s := owner(u);
    sent[u] := true;
    slices[s].stage.valid := true;
    slices[s].stage.upd := u;
    slices[s].stage.replay := false;
    for k : slot_t do
      slices[s].stage.match[k] := slices[s].slots[k].state != FREE
                                & overlap(slices[s].slots[k].upd, u);
    end;
  end;
end;

ruleset s : slice_t do
  rule "allocate open entry"
    slices[s].stage.valid & slot_free(s)
  ==>
  var
    k : slot_t;
  begin
    k := 0;
    while slices[s].slots[k].state != FREE do
      k := k + 1;
    end;
    assert !slices[s].stage.match[k] "entry waits on its own slot";

    slices[s].slots[k].state := OPEN;
    slices[s].slots[k].upd := slices[s].stage.upd;
    slices[s].slots[k].replay := slices[s].stage.replay;
    slices[s].slots[k].waits := slices[s].stage.match;
    slices[s].slots[k].committed := false;
    slices[s].slots[k].durable := false;
    slices[s].queue[slices[s].queued] := k;
    slices[s].queued := slices[s].queued + 1;
    clear_stage(slices[s].stage);
  end;
end;

-- =============================================================================
-- Commit sequencer
-- =============================================================================

ruleset s : slice_t do
  rule "sequencer accepts commit request"
    slices[s].queued > 0
    & in_use(head, released) < ENTRIES
    & (slices[s].slots[slices[s].queue[0]].replay
       -> (walker = WAIT_ACK & replay_upd = slices[s].slots[slices[s].queue[0]].upd))
    & (!slices[s].slots[slices[s].queue[0]].replay
       -> (walker = RUNNING & !fatal))
  ==>
  var
    k : slot_t;
    e : entry_t;
    seq : address_t;
    u : update_t;
  begin
    k := slices[s].queue[0];
    u := slices[s].slots[k].upd;
    e := head % ENTRIES;
    assert slices[s].slots[k].state = OPEN & !slices[s].slots[k].committed
      "unexpected commit acknowledge";

    -- one owner per index entry
    assert !retired[e] & marker[e] = M_IDLE "index entry reused while retiring";
    for t : slice_t do
      for c : slot_t do
        if slices[t].slots[c].state != FREE & slices[t].slots[c].committed then
          assert slices[t].slots[c].index != e "index entry reused while owned";
        end;
      end;
    end;

    if slices[s].slots[k].replay then
      seq := expect;
      index[e].session := replay_session;
    else
      assert next_seq < SEQS "sequence bound exceeded";
      seq := next_seq;
      next_seq := next_seq + 1;
      index[e].session := session;
      records[seq].state := R_WAIT;
      records[seq].slice := s;
      records[seq].slot := k;
      records[seq].upd := u;
      records[seq].rewrites := 0;
      undefine records[seq].watermark;
      journaled[u] := true;
      seq_of[u] := seq;
    end;
    index[e].slice := s;
    index[e].slot := k;
    index[e].seq := seq;
    index[e].replay := slices[s].slots[k].replay;
    index[e].upd := u;

    slices[s].slots[k].committed := true;
    slices[s].slots[k].index := e;
    slices[s].slots[k].gen := head / ENTRIES;
    slices[s].slots[k].epoch := session % EPOCHS;
    head := next_pointer(head);

    if slices[s].queued > 1 then
      slices[s].queue[0] := slices[s].queue[1];
    end;
    slices[s].queued := slices[s].queued - 1;
    undefine slices[s].queue[slices[s].queued];

    if slices[s].slots[k].replay then
      slices[s].slots[k].durable := true;
      replay_advance();
    end;
  end;
end;


-- =============================================================================
-- Grant and replay presentation
-- =============================================================================

ruleset s : slice_t; k : slot_t do
  rule "grant or present"
    slices[s].slots[k].state = OPEN
    & slices[s].slots[k].committed
    & slices[s].slots[k].durable
    & (forall c : slot_t do !slices[s].slots[k].waits[c] end)
    & !fatal
  ==>
  var
    v : update_t;
  begin
    v := slices[s].slots[k].upd;

    -- overlapping updates grant in journal order, after the older marker
    for u : update_t do
      if overlap(u, v) & journaled[u] & !discarded[u] then
        if seq_of[u] < seq_of[v] then
          assert retired_nv[u] "overlapping successor granted before older marker is durable";
        end;
      end;
    end;

    slices[s].slots[k].state := GRANTED;
    granted[v] := true;
    completed[v] := false;
    assert tokens[v][session].state = T_NONE "second grant in one session";
    tokens[v][session].state := T_OUT;
    tokens[v][session].index := slices[s].slots[k].index;
    tokens[v][session].gen := slices[s].slots[k].gen;
  end;
end;

-- =============================================================================
-- Drives and completion tokens
-- =============================================================================

ruleset u : update_t; x : session_t do
  rule "drive write completes"
    tokens[u][x].state = T_OUT
  ==>
  begin
    deliver(u, x);
    if duplicates > 0 & faults_left > 0 then
      tokens[u][x].state := T_SENT;
    else
      undefine tokens[u][x];
      tokens[u][x].state := T_NONE;
    end;
    tidy();
  end;

  rule "drive repeats token"
    tokens[u][x].state = T_SENT & duplicates > 0 & faults_left > 0
  ==>
  begin
    deliver(u, x);
    duplicates := duplicates - 1;
    faults_left := faults_left - 1;
    tidy();
  end;
end;

-- =============================================================================
-- Walker: markers and tail
-- =============================================================================

ruleset e : entry_t do
  rule "walker reads index for marker"
    marker[e] = M_PREPARE
  ==>
  begin
    marker[e] := M_READY;
  end;
end;

rule "walker advances tail"
  walker = RUNNING
  & tail != head
  & retired[tail % ENTRIES]
  & marker[tail % ENTRIES] = M_IDLE
==>
begin
  retired[tail % ENTRIES] := false;
  tail := next_pointer(tail);
end;

-- The tail only moves by retirement, so a tail at the head has an entry
-- retired just before it. That newest retired record is named instead of the
-- head, and the entries before the tail are still released on the OKAY.
rule "walker starts tail record"
  walker = RUNNING & tail_job = TAIL_IDLE & tail != written_tail
==>
begin
  tail_job := TAIL_READY;
  tail_session := session;
  tail_tries := 0;
  if tail != head then
    tail_seq := index[tail % ENTRIES].seq;
  else
    tail_seq := index[previous_pointer(tail) % ENTRIES].seq;
  end;
  tail_pointer := tail;
  written_tail := tail;
end;

-- =============================================================================
-- AXI write port (tail record, then markers, then rewrites, then records)
-- =============================================================================

rule "issue tail record write"
  tail_job = TAIL_READY & job_count < JOBS
==>
begin
  push_job(J_TAIL, tail_seq, 0, tail_pointer, tail_session);
  tail_job := TAIL_BUSY;
end;

ruleset e : entry_t do
  rule "issue marker write"
    marker[e] = M_READY & tail_job != TAIL_READY & job_count < JOBS
  ==>
  begin
    push_job(J_MARKER, 0, e, 0, 0);
    marker[e] := M_BUSY;
  end;
end;

ruleset a : address_t do
  rule "issue record write"
    (records[a].state = R_RETRY
     | (records[a].state = R_WAIT
        & forall b : address_t do records[b].state != R_RETRY end
        & forall b : address_t do b < a -> records[b].state != R_WAIT end))
    & tail_job != TAIL_READY
    & (forall e : entry_t do marker[e] != M_READY end)
    & job_count < JOBS
  ==>
  begin
    if records[a].state = R_WAIT then
      records[a].watermark := durable;
    end;
    records[a].state := R_BUSY;
    push_job(J_RECORD, a, 0, 0, 0);
  end;
end;

-- =============================================================================
-- NV buffer: writes land in any order, B responses return in issue order
-- =============================================================================

ruleset j : job_t do
  rule "NV write lands"
    j < job_count & !job_complete(j)
  ==>
  var
    a : address_t;
    e : entry_t;
  begin
    jobs[j].landed := jobs[j].landed + 1;
    switch jobs[j].kind
    case J_RECORD:
      a := jobs[j].seq;

      -- A first beat over a bad header changes nothing, so skip that state
      if jobs[j].landed = 1 & nv_records[a].stage = NV_BAD then
        jobs[j].landed := 2;
      end;
      if jobs[j].landed = 1 then
        undefine nv_records[a];
        nv_records[a].stage := NV_BAD;
      else
        nv_records[a].upd := records[a].upd;
        nv_records[a].session := session;
        nv_records[a].watermark := records[a].watermark;
        if jobs[j].landed = 2 then
          nv_records[a].stage := NV_HEADER;
        else
          nv_records[a].stage := NV_FULL;
        end;
      end;
    case J_MARKER:
      e := jobs[j].entry;
      nv_markers[index[e].seq].valid := true;
      nv_markers[index[e].seq].seq := index[e].seq;
      nv_markers[index[e].seq].session := index[e].session;
      retired_nv[index[e].upd] := true;
    case J_TAIL:
      nv_tail.valid := true;
      nv_tail.seq := jobs[j].seq;
      nv_tail.session := jobs[j].session;
    end;
  end;
end;

rule "B response OKAY"
  job_count > 0 & job_complete(0)
==>
var
  e : entry_t;
begin
  switch jobs[0].kind
  case J_RECORD:
    records[jobs[0].seq].state := R_OKAY;
    advance_durable();
  case J_MARKER:
    e := jobs[0].entry;
    marker[e] := M_IDLE;
    undefine marker_tries[e];
    free_retired(e);
  case J_TAIL:
    released := jobs[0].pointer;
    tail_job := TAIL_IDLE;
    undefine tail_seq;
    undefine tail_session;
    undefine tail_pointer;
    if walker = WRITE_TAIL then
      walker := READ_HEADER;
      retries := 0;
    end;
  end;
  pop_job();
  tidy();
end;

rule "B response SLVERR"
  job_count > 0 & write_errors > 0 & faults_left > 0
==>
var
  e : entry_t;
begin
  write_errors := write_errors - 1;
  faults_left := faults_left - 1;
  switch jobs[0].kind
  case J_RECORD:
    if records[jobs[0].seq].rewrites = RETRY_LIMIT then
      go_fatal();
    else
      records[jobs[0].seq].rewrites := records[jobs[0].seq].rewrites + 1;
    end;
    records[jobs[0].seq].state := R_RETRY;
  case J_MARKER:
    e := jobs[0].entry;
    if marker_tries[e] = RETRY_LIMIT then
      go_fatal();
    else
      marker_tries[e] := marker_tries[e] + 1;
    end;
    marker[e] := M_READY;
  case J_TAIL:
    if tail_tries = RETRY_LIMIT then
      go_fatal();
    else
      tail_tries := tail_tries + 1;
    end;
    tail_seq := jobs[0].seq;
    tail_session := jobs[0].session;
    tail_pointer := jobs[0].pointer;
    tail_job := TAIL_READY;
  end;
  pop_job();
  tidy();
end;

-- =============================================================================
-- Replay after power loss
-- =============================================================================

rule "ring starts replay"
  walker = NEED_REPLAY
==>
begin
  walker := READ_TAIL;
  retries := 0;
end;

rule "replay reads tail record"
  walker = READ_TAIL
==>
begin
  if nv_tail.valid then
    session := nv_tail.session + 1;
    expect := nv_tail.seq;
  else
    session := 1;
    expect := 0;
  end;
  last_session := 0;
  tail_job := TAIL_READY;
  tail_seq := expect;
  tail_session := session;
  tail_pointer := 0;
  tail_tries := 0;
  walker := WRITE_TAIL;
end;

rule "replay reads header"
  walker = READ_HEADER
==>
begin
  retries := 0;
  if expect = SEQS then
    end_replay();
  elsif nv_records[expect].stage = NV_BAD
      | nv_records[expect].session < last_session
      | nv_records[expect].session >= session then
    end_replay();
  else
    replay_upd := nv_records[expect].upd;
    replay_session := nv_records[expect].session;
    replay_full := nv_records[expect].stage = NV_FULL;
    walker := READ_MARKER;
  end;
end;

rule "replay reads marker"
  walker = READ_MARKER
==>
begin
  retries := 0;
  if nv_markers[expect].valid
   & nv_markers[expect].seq = expect
   & nv_markers[expect].session = replay_session then
    replay_advance();
  else
    walker := STREAM;
  end;
end;

rule "replay streams record"
  walker = STREAM & !slices[owner(replay_upd)].stage.valid
==>
var
  s : slice_t;
  u : update_t;
begin
  retries := 0;
  u := replay_upd;
  s := owner(u);
  if replay_full then
    assert !retired_nv[u] "retired record replayed";
    assert !discarded[u] "record discarded by an earlier replay is replayed";
    entered[u] := true;
    slices[s].stage.valid := true;
    slices[s].stage.upd := u;
    slices[s].stage.replay := true;
    for k : slot_t do
      slices[s].stage.match[k] := slices[s].slots[k].state != FREE
                                & overlap(slices[s].slots[k].upd, u);
    end;
    walker := WAIT_ACK;
  elsif covered(expect) then
    replay_advance();
  else
    end_replay();
  end;
end;

rule "replay read error"
  (walker = READ_TAIL | walker = READ_HEADER | walker = READ_MARKER | walker = STREAM)
  & read_errors > 0 & faults_left > 0
==>
begin
  read_failed();
  tidy();
end;

-- =============================================================================
-- Properties
-- =============================================================================

rule "quiescent"
  terminal()
==>
begin
end;

invariant "one slot per update"
  forall s : slice_t do forall k : slot_t do forall c : slot_t do
    (k != c & slices[s].slots[k].state != FREE & slices[s].slots[c].state != FREE)
      -> slices[s].slots[k].upd != slices[s].slots[c].upd
  end end end;

invariant "index entry names its owner"
  forall s : slice_t do forall k : slot_t do
    (slices[s].slots[k].state != FREE & slices[s].slots[k].committed)
      -> (index[slices[s].slots[k].index].slice = s
          & index[slices[s].slots[k].index].slot = k
          & index[slices[s].slots[k].index].upd = slices[s].slots[k].upd)
  end end;

invariant "wait bit points at a valid entry"
  forall s : slice_t do forall k : slot_t do forall c : slot_t do
    (slices[s].slots[k].state != FREE & slices[s].slots[k].waits[c])
      -> (c != k & slices[s].slots[c].state != FREE)
  end end end;

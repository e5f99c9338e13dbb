-- Flush records of the cache manager against the two stripe engine contexts

const
  -- DESIGN RULES (1 = as specified, 0 = the rejected variant)
  RESULTS_OLDEST_FIRST : 1;   -- 0: the engine reports a context as soon as it has finished
  MATCH_OLDEST : 1;           -- 0: a result goes to the newest flush in flight
  RESULT_PER_RECORD : 1;      -- 0: one failed flag and keep bitmap, loaded by every result
  ISSUE_AFTER_LOCK : 1;       -- 0: a flush goes to the engine once its victim is chosen
  SWEEP_END_WAITS : 1;        -- 0: the sweep ends while a flush it started is in flight
  RELEASE_WAKES_RECORDS : 1;  -- 0: a release wakes the waiting links only
  WRITE_PASSES_REBUILD : 1;   -- 0: a write waits for the rebuild's entry like any other
  REBUILD_REFUSES_FLUSH : 1;  -- 0: the rebuild's entry lets a flush of its stripe through

  -- REBUILD AND FULL SLOTS
  REBUILD : 0;                -- device 0 is lost, replaced and rebuilt over every stripe
  FULL_SLOTS : 0;             -- every write fills its slot, and its done pass starts the flush

  -- FAULT BUDGET PER RUN
  WRITE_FAILS : 1;            -- device write failed, retried from the ring half
  ABORTS : 1;                 -- attempt aborted before any device write, loaded again from SDRAM
  STRIPE_FAILS : 0;           -- stripe ends with status 2, nothing written
  AGING : 0;                  -- an age sweep may start at any time

type
  link_t : 0..1;
  stripe_t : 0..2;            -- every stripe maps to the one modeled set
  way_t : 0..1;
  record_t : 0..1;
  context_t : 0..1;
  count_t : 0..2;
  device_t : 0..1;            -- data chunk, parity
  holder_t : 0..4;            -- link 0, link 1, record 0 + 2, record 1 + 2, FREE
  index_t : 0..3;

  kind_t : enum { K_WRITE, K_FLUSH, K_READ };
  progress_t : 0..3;

  frame_t : record
    kind : kind_t;
    stripe : stripe_t;
    value : boolean;
  end;

  reader_t : enum { R_IDLE, R_READY, R_WAIT, R_GRANTED, R_MOVED, R_FLUSH_WAIT, R_READING };

  link_state_t : record
    reader : reader_t;
    index : index_t;          -- next script frame
  end;

  way_state_t : record
    valid : boolean;
    tag : stripe_t;
    dirty : boolean;
    busy : boolean;
    data : boolean;
  end;

  flush_phase_t : enum {
    FS_IDLE, FS_TARGET, FS_WAIT, FS_ISSUE, FS_RUN, FS_RESULT,
    FS_EARLY, FS_EARLY_WAIT      -- rejected variant: in the engine before its lock
  };

  flush_t : record
    phase : flush_phase_t;
    stripe : stripe_t;
    way : way_t;
    failed : boolean;
    sweep : boolean;          -- started by the running sweep
  end;

  context_state_t : record
    loaded : boolean;
    stripe : stripe_t;
    way : way_t;
    staged : boolean;
    pending : array [device_t] of boolean;
    began : boolean;
    failed : boolean;
    skip : boolean;           -- device 0 is left out, because the stripe is not rebuilt yet
  end;

  rebuild_phase_t : enum { RB_OFF, RB_TARGET, RB_WAIT, RB_READ, RB_WRITE, RB_DONE, RB_END };

  rebuild_t : record
    phase : rebuild_phase_t;
    progress : progress_t;    -- stripes below it hold their chunk on device 0
    locked : boolean;         -- the rebuild's entry, keyed by progress
    chunk : boolean;          -- device 0's chunk solved from P
  end;

  sweep_state_t : record
    active : boolean;
    links : array [link_t] of boolean;
    done_ways : array [way_t] of boolean;
  end;

var
  link : array [link_t] of link_state_t;
  ways : array [way_t] of way_state_t;
  lock : array [stripe_t] of holder_t;
  flush : array [record_t] of flush_t;
  in_flight : array [count_t] of record_t;      -- cache manager's records in the engine, oldest first
  in_flight_count : count_t;
  context : array [context_t] of context_state_t;  -- oldest first
  context_count : count_t;
  shared_failed : boolean;
  issue_held : boolean;                         -- a flush job waits in J_ISSUE and holds the pipeline
  flash : array [stripe_t] of array [device_t] of boolean;
  sweep : sweep_state_t;
  flush_pending : array [link_t] of boolean;
  done_valid : array [link_t] of boolean;
  rebuild : rebuild_t;

  -- ghost state for the checks
  allowed : array [stripe_t] of array [boolean] of boolean;
  flush_need : array [link_t] of array [stripe_t] of boolean;
  context_record : array [context_t] of record_t;
  done_count : array [link_t] of 0..1;

  write_fails : 0..WRITE_FAILS;
  aborts : 0..ABORTS;
  stripe_fails : 0..STRIPE_FAILS;

-- HOST SCRIPTS
-- Link 0 writes stripe 0, sends FLUSH and writes stripe 0 again. Link 1 writes stripe 1, then
-- stripe 2, which misses into the full set and waits for an eviction. With the rebuild, link 1
-- reads stripe 1 back between its two writes.

function script_length(i : link_t) : index_t;
begin
  if i = 0 | REBUILD = 1 then return 3; endif;
  return 2;
end;

function script_frame(i : link_t; k : index_t) : frame_t;
var f : frame_t;
begin
  undefine f;
  f.kind := K_WRITE;
  if i = 0 then
    if k = 1 then f.kind := K_FLUSH;
    else f.stripe := 0; f.value := k = 0;
    endif;
  elsif REBUILD = 1 then
    if k = 1 then f.kind := K_READ; f.stripe := 1;
    else f.stripe := k / 2 + 1; f.value := true;
    endif;
  else
    f.stripe := k + 1;
    f.value := true;
  endif;
  return f;
end;

-- HELPERS

function hit_way(s : stripe_t) : 0..2;
begin
  for w : way_t do
    if ways[w].valid & ways[w].tag = s then return w; endif;
  endfor;
  return 2;
end;

function frame_stripe(i : link_t) : stripe_t;
var f : frame_t;
begin
  f := script_frame(i, link[i].index);
  return f.stripe;
end;

-- Device 0 counts as lost for every stripe that the rebuild has not passed, and its chunk is then
-- solved from P, which with one data chunk equals it.
function rebuilt(s : stripe_t) : boolean;
begin
  return REBUILD = 0 | s < rebuild.progress;
end;

function sector_read(s : stripe_t) : boolean;
var w : 0..2;
begin
  w := hit_way(s);
  if w < 2 then
    if ways[w].dirty then return ways[w].data; endif;
  endif;
  if rebuilt(s) then return flash[s][0]; endif;
  return flash[s][1];
end;

-- The rebuild's entry refuses every lookup of its stripe but a write's, and a flush's only in the
-- rejected variant.
function rebuild_holds(s : stripe_t) : boolean;
begin
  return rebuild.locked & rebuild.progress = s;
end;

function link_refused(s : stripe_t; k : kind_t) : boolean;
begin
  return lock[s] != 4 | (rebuild_holds(s) & (k != K_WRITE | WRITE_PASSES_REBUILD = 0));
end;

function flush_refused(s : stripe_t) : boolean;
begin
  return lock[s] != 4 | (rebuild_holds(s) & REBUILD_REFUSES_FLUSH = 1);
end;

function free_record() : 0..2;
begin
  for r : record_t do
    if flush[r].phase = FS_IDLE then return r; endif;
  endfor;
  return 2;
end;

function records_idle() : boolean;
begin
  return forall r : record_t do flush[r].phase = FS_IDLE endforall;
end;

function held_by_flush(s : stripe_t) : boolean;
begin
  return lock[s] = 2 | lock[s] = 3;
end;

procedure lock_take(s : stripe_t; h : holder_t);
begin
  assert lock[s] = 4 "lock taken twice";
  lock[s] := h;
end;

-- Every release wakes every waiting requester, which then runs again from its lock lookup.
procedure wake_all();
begin
  for i : link_t do
    if link[i].reader = R_WAIT then link[i].reader := R_READY; endif;
  endfor;
  for r : record_t do
    if RELEASE_WAKES_RECORDS = 1 & flush[r].phase = FS_WAIT then flush[r].phase := FS_TARGET; endif;
    if flush[r].phase = FS_EARLY_WAIT then flush[r].phase := FS_EARLY; endif;
  endfor;
  if rebuild.phase = RB_WAIT then rebuild.phase := RB_TARGET; endif;
end;

procedure lock_release(s : stripe_t; h : holder_t);
begin
  assert lock[s] = h "lock released by a non-owner";
  lock[s] := 4;
  wake_all();
end;

procedure flush_start(w : way_t; from_sweep : boolean);
var r : 0..2;
begin
  r := free_record();
  flush[r].phase := FS_TARGET;
  flush[r].stripe := ways[w].tag;
  flush[r].way := w;
  flush[r].failed := false;
  flush[r].sweep := from_sweep;
end;

procedure flush_end(r : record_t);
begin
  undefine flush[r];
  flush[r].phase := FS_IDLE;
end;

-- The engine loads a new command into the free ring half, behind the context in flight.
procedure engine_take(r : record_t);
var c : count_t;
begin
  c := context_count;
  undefine context[c];
  context[c].loaded := false;
  context[c].stripe := flush[r].stripe;
  context[c].way := flush[r].way;
  context[c].began := false;
  context[c].failed := false;
  context[c].skip := !rebuilt(flush[r].stripe);
  for d : device_t do context[c].pending[d] := false; endfor;
  context_record[c] := r;
  context_count := c + 1;
  in_flight[in_flight_count] := r;
  in_flight_count := in_flight_count + 1;
end;

procedure context_remove(c : context_t);
begin
  if c = 0 & context_count = 2 then
    context[0] := context[1];
    context_record[0] := context_record[1];
  endif;
  context_count := context_count - 1;
  undefine context[context_count];
  undefine context_record[context_count];
end;

function in_flight_take(newest : boolean) : record_t;
var r : record_t;
begin
  if newest then
    r := in_flight[in_flight_count - 1];
  else
    r := in_flight[0];
    if in_flight_count = 2 then in_flight[0] := in_flight[1]; endif;
  endif;
  in_flight_count := in_flight_count - 1;
  undefine in_flight[in_flight_count];
  return r;
end;

-- START STATE

startstate
begin
  for i : link_t do
    link[i].reader := R_IDLE;
    link[i].index := 0;
    flush_pending[i] := false;
    done_valid[i] := false;
    done_count[i] := 0;
    sweep.links[i] := false;
    for s : stripe_t do flush_need[i][s] := false; endfor;
  endfor;
  for w : way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].busy := false;
    sweep.done_ways[w] := false;
  endfor;
  for s : stripe_t do
    lock[s] := 4;
    for d : device_t do flash[s][d] := false; endfor;
    allowed[s][false] := true;
    allowed[s][true] := false;
  endfor;
  for r : record_t do
    undefine flush[r];
    flush[r].phase := FS_IDLE;
  endfor;
  undefine in_flight;
  in_flight_count := 0;
  undefine context;
  undefine context_record;
  context_count := 0;
  shared_failed := false;
  issue_held := false;
  sweep.active := false;
  undefine rebuild;
  rebuild.phase := RB_OFF;
  rebuild.progress := 0;
  rebuild.locked := false;
  write_fails := 0;
  aborts := 0;
  stripe_fails := 0;
end;

-- LINK READERS
-- The links are reduced to their scripts. Replay, drops and clock loss are covered by messages.m.

ruleset i : link_t do
  rule "reader takes frame"
    link[i].reader = R_IDLE & link[i].index < script_length(i)
  ==>
  var f : frame_t;
  begin
    f := script_frame(i, link[i].index);
    if f.kind = K_WRITE then
      allowed[f.stripe][f.value] := true;
      link[i].reader := R_READY;
    elsif f.kind = K_READ then
      link[i].reader := R_READY;
    else
      link[i].reader := R_FLUSH_WAIT;
    endif;
  end;

  -- One pipeline job: lock, directory read, decision and write-back in one atomic pass.
  rule "cache manager looks up"
    link[i].reader = R_READY & !issue_held
  ==>
  var f : frame_t;
  var w : 0..2;
  var room : 0..2;
  var victim : 0..2;
  begin
    f := script_frame(i, link[i].index);
    if link_refused(f.stripe, f.kind) then
      link[i].reader := R_WAIT;
    elsif f.kind = K_READ then
      lock_take(f.stripe, i);
      link[i].reader := R_READING;
    else
      w := hit_way(f.stripe);
      room := 2;
      victim := 2;
      for v : way_t do
        if room = 2 & (!ways[v].valid | (!ways[v].dirty & !ways[v].busy)) then room := v; endif;
        if victim = 2 & ways[v].valid & ways[v].dirty & !ways[v].busy then victim := v; endif;
      endfor;
      if w = 2 & room = 2 then
        -- full set, so start an eviction if a flush record is free and wait for a release
        if victim < 2 & free_record() < 2 then flush_start(victim, false); endif;
        link[i].reader := R_WAIT;
      else
        if w = 2 then
          w := room;
          ways[w].valid := true;
          ways[w].tag := f.stripe;
          ways[w].dirty := false;
          undefine ways[w].data;
        endif;
        assert !ways[w].busy "grant into a busy way";
        ways[w].busy := true;
        lock_take(f.stripe, i);
        link[i].reader := R_GRANTED;
      endif;
    endif;
  end;

  rule "link moves sector to SDRAM"
    link[i].reader = R_GRANTED
  ==>
  var f : frame_t;
  var w : 0..2;
  begin
    f := script_frame(i, link[i].index);
    w := hit_way(f.stripe);
    assert w < 2 "granted way no longer holds the stripe";
    ways[w].data := f.value;
    link[i].reader := R_MOVED;
  end;

  -- A READ of a dirty sector is answered from the slot, and any other from flash.
  rule "READ answered"
    link[i].reader = R_READING
  ==>
  var f : frame_t;
  begin
    f := script_frame(i, link[i].index);
    assert allowed[f.stripe][sector_read(f.stripe)] "READ returns an acknowledged value";
    lock_release(f.stripe, i);
    link[i].reader := R_IDLE;
    link[i].index := link[i].index + 1;
  end;
endruleset;

-- With FULL_SLOTS a stripe has one sector, so every write fills its slot. The pass then starts the
-- slot's flush after the write's own release if a record is free and none has the way, and
-- otherwise leaves it to a sweep.
ruleset i : link_t do
  rule "write done pass"
    link[i].reader = R_MOVED & !issue_held
  ==>
  var f : frame_t;
  var w : 0..2;
  begin
    f := script_frame(i, link[i].index);
    w := hit_way(f.stripe);
    ways[w].dirty := true;
    ways[w].busy := false;
    allowed[f.stripe][!f.value] := false;
    lock_release(f.stripe, i);
    link[i].reader := R_IDLE;
    link[i].index := link[i].index + 1;
    if FULL_SLOTS = 1 & free_record() < 2 &
       !(exists r : record_t do flush[r].phase != FS_IDLE & flush[r].way = w endexists) then
      flush_start(w, false);
    endif;
  end;
endruleset;

ruleset i : link_t do

  rule "cache manager takes FLUSH"
    link[i].reader = R_FLUSH_WAIT & !flush_pending[i]
  ==>
  begin
    for w : way_t do
      if ways[w].valid & ways[w].dirty then flush_need[i][ways[w].tag] := true; endif;
    endfor;
    flush_pending[i] := true;
    link[i].reader := R_IDLE;
    link[i].index := link[i].index + 1;
  end;

  rule "link takes FLUSH_DONE"
    done_valid[i]
  ==>
  begin
    done_valid[i] := false;
    done_count[i] := 1;
  end;
endruleset;

-- SWEEP
-- A FLUSH whose link still holds its last FLUSH_DONE waits for the next sweep.

rule "sweep starts"
  !sweep.active &
  ((exists i : link_t do flush_pending[i] & !done_valid[i] endexists) | AGING = 1)
==>
begin
  sweep.active := true;
  for i : link_t do
    sweep.links[i] := flush_pending[i] & !done_valid[i];
    if sweep.links[i] then flush_pending[i] := false; endif;
  endfor;
  for w : way_t do sweep.done_ways[w] := false; endfor;
end;

-- The sweep job runs only with a free flush record. It picks every dirty way once and ends once
-- it has none left and every flush it started has had its FLUSH_DONE pass.
rule "sweep job"
  sweep.active & !issue_held & free_record() < 2 &
  ((exists w : way_t do ways[w].valid & ways[w].dirty & !sweep.done_ways[w] endexists) |
   SWEEP_END_WAITS = 0 |
   !(exists r : record_t do flush[r].phase != FS_IDLE & flush[r].sweep endexists))
==>
var picked : 0..2;
begin
  picked := 2;
  for w : way_t do
    if picked = 2 & ways[w].valid & ways[w].dirty & !sweep.done_ways[w] then picked := w; endif;
  endfor;
  if picked < 2 then
    flush_start(picked, true);
    sweep.done_ways[picked] := true;
  else
    for i : link_t do
      if sweep.links[i] then
        assert !(exists s : stripe_t do flush_need[i][s] endexists)
          "FLUSH_DONE before the flushed stripes are on flash";
        done_valid[i] := true;
      endif;
      sweep.links[i] := false;
    endfor;
    sweep.active := false;
    for r : record_t do
      if flush[r].phase != FS_IDLE then flush[r].sweep := false; endif;
    endfor;
  endif;
end;

-- FLUSH RECORDS

ruleset r : record_t do
  -- The flush job takes the victim's lock, checks that the way still holds a dirty idle stripe,
  -- marks it busy and waits in J_ISSUE until the engine takes the command.
  rule "flush lock pass"
    flush[r].phase = FS_TARGET & !issue_held & context_count < 2
  ==>
  var s : stripe_t;
  var w : way_t;
  begin
    s := flush[r].stripe;
    w := flush[r].way;
    if ISSUE_AFTER_LOCK = 0 then
      engine_take(r);
      flush[r].phase := FS_EARLY;
    elsif flush_refused(s) then
      flush[r].phase := FS_WAIT;
    else
      lock_take(s, r + 2);
      if ways[w].valid & ways[w].tag = s & ways[w].dirty & !ways[w].busy then
        ways[w].busy := true;
        flush[r].phase := FS_ISSUE;
        issue_held := true;
      else
        lock_release(s, r + 2);
        flush_end(r);
      endif;
    endif;
  end;

  rule "engine takes flush"
    flush[r].phase = FS_ISSUE & context_count < 2
  ==>
  begin
    engine_take(r);
    flush[r].phase := FS_RUN;
    issue_held := false;
  end;

  -- rejected variant: the lock pass comes after the engine has the command
  rule "late flush lock pass"
    flush[r].phase = FS_EARLY & !issue_held
  ==>
  var s : stripe_t;
  begin
    s := flush[r].stripe;
    if flush_refused(s) then
      flush[r].phase := FS_EARLY_WAIT;
    else
      lock_take(s, r + 2);
      ways[flush[r].way].busy := true;
      flush[r].phase := FS_RUN;
    endif;
  end;

  -- The FLUSH_DONE pass clears the dirty bits and frees the way, or after a failed stripe clears
  -- only the lost sectors (none here), then releases the lock.
  rule "FLUSH_DONE pass"
    flush[r].phase = FS_RESULT & !issue_held
  ==>
  var s : stripe_t;
  var w : way_t;
  var failed : boolean;
  begin
    s := flush[r].stripe;
    w := flush[r].way;
    if RESULT_PER_RECORD = 1 then failed := flush[r].failed; else failed := shared_failed; endif;
    assert ways[w].valid & ways[w].tag = s "FLUSH_DONE pass on a way of another stripe";
    if failed then
      ways[w].busy := false;
    else
      undefine ways[w];
      ways[w].valid := false;
      ways[w].dirty := false;
      ways[w].busy := false;
    endif;
    -- A failed stripe stays dirty, and the sweep that picked it does not pick it again.
    for i : link_t do flush_need[i][s] := false; endfor;
    lock_release(s, r + 2);
    flush_end(r);
  end;
endruleset;

-- STRIPE ENGINE
-- Every device finishes the write of the older context before it takes the younger one's.

ruleset c : context_t do
  rule "loader fills ring half"
    c < context_count & !context[c].loaded & (c = 0 | context[0].loaded)
  ==>
  var w : way_t;
  begin
    w := context[c].way;
    if ways[w].valid & ways[w].tag = context[c].stripe & ways[w].dirty then
      context[c].staged := ways[w].data;
    else
      context[c].staged := flash[context[c].stripe][0];
    endif;
    context[c].loaded := true;
    for d : device_t do context[c].pending[d] := !(d = 0 & context[c].skip); endfor;
  end;

  rule "attempt aborted, loaded again"
    aborts < ABORTS & c < context_count & context[c].loaded & !context[c].began
  ==>
  begin
    aborts := aborts + 1;
    context[c].loaded := false;
    undefine context[c].staged;
    for d : device_t do context[c].pending[d] := false; endfor;
  end;

  rule "stripe fails with status 2"
    stripe_fails < STRIPE_FAILS & c < context_count & context[c].loaded & !context[c].began
  ==>
  begin
    stripe_fails := stripe_fails + 1;
    context[c].failed := true;
    for d : device_t do context[c].pending[d] := false; endfor;
  end;

  rule "engine reports result"
    c < context_count & context[c].loaded &
    !(exists d : device_t do context[c].pending[d] endexists) &
    (c = 0 | RESULTS_OLDEST_FIRST = 0)
  ==>
  var r : record_t;
  begin
    r := in_flight_take(MATCH_OLDEST = 0);
    flush[r].failed := context[c].failed;
    shared_failed := context[c].failed;
    flush[r].phase := FS_RESULT;
    context_remove(c);
  end;
endruleset;

ruleset c : context_t; d : device_t do
  rule "device write completes"
    c < context_count & context[c].loaded & context[c].pending[d] &
    (c = 0 | !context[0].pending[d])
  ==>
  var s : stripe_t;
  begin
    s := context[c].stripe;
    flash[s][d] := context[c].staged;
    context[c].pending[d] := false;
    context[c].began := true;
  end;
endruleset;

ruleset c : context_t; d : device_t; torn : boolean do
  rule "device write fails, retried from the ring half"
    write_fails < WRITE_FAILS & c < context_count & context[c].loaded & context[c].pending[d] &
    (c = 0 | !context[0].pending[d])
  ==>
  begin
    write_fails := write_fails + 1;
    flash[context[c].stripe][d] := torn;
    context[c].began := true;
  end;
endruleset;

-- REBUILD
-- Device 0 is lost from the start. A DEVICE_REPLACE may come at any time, and the rebuild then
-- takes the entry of each stripe in turn, solves device 0's chunk from P on flash, writes it and
-- releases the entry. Its engine context and turn bit are left out.

rule "rebuild starts"
  REBUILD = 1 & rebuild.phase = RB_OFF
==>
begin
  rebuild.phase := RB_TARGET;
end;

rule "rebuild lock pass"
  rebuild.phase = RB_TARGET & !issue_held
==>
var s : stripe_t;
begin
  s := rebuild.progress;
  if lock[s] != 4 then
    rebuild.phase := RB_WAIT;
  else
    rebuild.locked := true;
    rebuild.phase := RB_READ;
  endif;
end;

rule "rebuild reads P"
  rebuild.phase = RB_READ
==>
begin
  rebuild.chunk := flash[rebuild.progress][1];
  rebuild.phase := RB_WRITE;
end;

rule "rebuild writes device 0"
  rebuild.phase = RB_WRITE
==>
begin
  flash[rebuild.progress][0] := rebuild.chunk;
  undefine rebuild.chunk;
  rebuild.phase := RB_DONE;
end;

rule "rebuild release"
  rebuild.phase = RB_DONE & !issue_held
==>
begin
  rebuild.locked := false;
  if rebuild.progress = 2 then
    rebuild.progress := 3;
    rebuild.phase := RB_END;
  else
    rebuild.progress := rebuild.progress + 1;
    rebuild.phase := RB_TARGET;
  endif;
  wake_all();
end;

-- OWNERSHIP

invariant "every lock is held by an active owner"
  forall s : stripe_t do
    lock[s] = 4 |
    (lock[s] < 2 &
     (link[lock[s]].reader = R_GRANTED | link[lock[s]].reader = R_MOVED |
      link[lock[s]].reader = R_READING) &
     frame_stripe(lock[s]) = s) |
    (lock[s] >= 2 & flush[lock[s] - 2].stripe = s &
     (flush[lock[s] - 2].phase = FS_ISSUE | flush[lock[s] - 2].phase = FS_RUN |
      flush[lock[s] - 2].phase = FS_RESULT))
  endforall;

invariant "a stripe in the engine is locked by its flush"
  forall c : context_t do
    c >= context_count | lock[context[c].stripe] = context_record[c] + 2
  endforall;

invariant "the rebuild's entry is held while it rebuilds"
  rebuild.locked = (rebuild.phase = RB_READ | rebuild.phase = RB_WRITE | rebuild.phase = RB_DONE);

invariant "two ways never hold one stripe"
  !(ways[0].valid & ways[1].valid & ways[0].tag = ways[1].tag);

invariant "a busy way is locked by its stripe"
  forall w : way_t do !ways[w].busy | (ways[w].valid & lock[ways[w].tag] != 4) endforall;

-- DATA

-- A host read takes the stripe lock, so it never sees a stripe that a flush holds.
invariant "acknowledged sector readable with its latest value"
  forall s : stripe_t do held_by_flush(s) | allowed[s][sector_read(s)] endforall;

invariant "parity on flash matches its stripe outside a flush"
  forall s : stripe_t do held_by_flush(s) | !rebuilt(s) | flash[s][1] = flash[s][0] endforall;

-- PROGRESS

liveness "links finish and every FLUSH is answered"
  (forall i : link_t do link[i].reader = R_IDLE & link[i].index = script_length(i) endforall) &
  done_count[0] = 1 & !done_valid[0] & !flush_pending[0] &
  (forall s : stripe_t do lock[s] = 4 endforall) &
  records_idle() &
  (REBUILD = 0 | rebuild.phase = RB_END);

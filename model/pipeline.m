-- Lock table and directory pipeline of the cache manager as built, one rule firing per core clock

const
  WAYS : 2;
  STRIPES : 3;                -- all map to the one modeled set
  SECTORS : 2;                -- sectors per stripe
  LOCK_ENTRIES : 2;
  READS : 1;                  -- 1: each link reads a sector as well as writing two
  WORDS : 3;                  -- directory words of a set: tag word of way 0 and 1, bitmap of one way
  RECORDS : 1;                -- flush records, one per stripe engine context (2: two flushes in flight)

  -- DESIGN RULES (1 = as built, 0 = the rejected variant)
  RELEASE_DROPS_REFRESH : 1;  -- 0: refresh reads in flight are written back after a release
  WRITE_BYPASS : 1;           -- 0: a lock RAM read of the word written a clock before gets the old word
  FLAG_WAIT : 1;              -- 0: decision in the clock the view of the last word's flags is registered
  ENTRY_PER_RECORD : 1;       -- 0: one lock entry register, loaded by every flush the engine takes
  ISSUE_ONCE : 1;             -- 0: the command goes out again while J_ISSUE ends after the take

type
  way_t : 0..WAYS-1;
  stripe_t : 0..STRIPES-1;
  sector_t : 0..SECTORS-1;
  count_t : 0..SECTORS;
  entry_t : 0..LOCK_ENTRIES-1;
  link_t : 0..1;
  who_t : 0..2;               -- link 0, link 1, flush scheduler
  step_t : 0..3;
  word_t : 0..WORDS-1;
  job_count_t : 0..9;
  record_t : 0..1;
  context_count_t : 0..2;

  meta_t : record
    valid : boolean;
    busy : boolean;
    tag : stripe_t;
    count : count_t;
  end;

  bitmap_t : array [sector_t] of boolean;

  -- a word is a tag word (meta) or a bitmap word (bits)
  dir_word_t : record
    meta : meta_t;
    bits : bitmap_t;
  end;

  entry_state_t : record
    valid : boolean;
    stripe : stripe_t;
    owner : who_t;
  end;

  -- LOCK TABLE SEQUENCER
  lt_phase_t : enum { LT_SWEEP, LT_SCAN, LT_DRAIN, LT_DECIDE };

  lt_item_t : record
    valid : boolean;
    lookup : boolean;
    index : entry_t;
    value : entry_state_t;    -- word read from the RAM, on its way through the read registers
  end;

  lock_table_t : record
    phase : lt_phase_t;
    index_next : entry_t;
    pipe : array [0..3] of lt_item_t;
    hit : boolean;
    room : boolean;
    free : entry_t;
    result : boolean;
    granted : boolean;
    ram : array [entry_t] of entry_state_t;
    write_en : boolean;       -- write in flight, lands at the end of this clock
    write_addr : entry_t;
    write_value : entry_state_t;
  end;

  -- REGISTERED CONTROLS, formed from the voted state and used a clock later
  dir_op_t : enum { DIR_NONE, DIR_ALLOC, DIR_BUSY, DIR_DIRTY, DIR_REPLACE };

  access_t : record
    lk_start : boolean;
    lk_owner : who_t;
    lk_release : boolean;
    lk_release_entry : entry_t;
    acc_read : boolean;
    acc_write : boolean;
    acc_word : word_t;
    acc_way : way_t;
    cap_en : boolean;
    cap_word : word_t;
    prep_en : boolean;
    prep_word : word_t;
    mod_op : dir_op_t;
  end;

  -- DIRECTORY
  read_stage_t : record
    valid : boolean;
    value : dir_word_t;
  end;

  flags_t : record
    hit : array [way_t] of boolean;
    zero : array [way_t] of boolean;
    last : array [way_t] of boolean;
    busy : array [way_t] of boolean;
    idle : array [way_t] of boolean;
    room : boolean;
    victim : way_t;
    fullest : way_t;
    sector : boolean;         -- addressed sector bit of the window
    current : boolean;        -- ghost: made from words of this pass and the job's tag
  end;

  -- CACHE MANAGER
  job_phase_t : enum { J_IDLE, J_LOCK, J_LOCK_WAIT, J_READ, J_DECIDE, J_WRITE, J_ISSUE, J_RELEASE };
  job_kind_t : enum { JK_WRITE, JK_READ, JK_WRITE_DONE, JK_FLUSH, JK_FLUSH_DONE, JK_RELEASE };
  after_t : enum { AFTER_NONE, AFTER_GRANT, AFTER_SDRAM, AFTER_WAIT, AFTER_DONE, AFTER_ISSUE, AFTER_FLUSH_END };
  source_t : enum { SRC_KEEP, SRC_FLUSH, SRC_LINK };

  job_t : record
    phase : job_phase_t;
    kind : job_kind_t;
    who : who_t;
    way : way_t;
    entry : entry_t;
    count : job_count_t;
    window : boolean;
    second : boolean;         -- second read of a READ, its bitmap word
    op : dir_op_t;
    after : after_t;
    stripe : stripe_t;        -- ghost: the stripe the job works on
    record_index : record_t;  -- flush record of a flush job
  end;

  link_phase_t : enum { LINK_IDLE, LINK_READY, LINK_PIPE, LINK_WAIT, LINK_MOVE, LINK_MOVED, LINK_SDRAM,
                        LINK_ENGINE_WAIT, LINK_ENGINE, LINK_RELEASE, LINK_DONE, LINK_FINISHED };

  link_state_t : record
    phase : link_phase_t;
    step : step_t;
    way : way_t;
    entry : entry_t;
    grant : boolean;          -- grant in the state, pulse at the port a clock later
    pulse : boolean;
  end;

  flush_phase_t : enum { FS_IDLE, FS_NEW, FS_TARGET, FS_WAIT, FS_RUN, FS_DONE };

  flush_state_t : record
    phase : flush_phase_t;
    way : way_t;
    entry : entry_t;
  end;

  steer_t : record
    job_source : source_t;
    job_link : link_t;
    flush_load : boolean;
    flush_from_job : boolean;
    flush_record : record_t;
  end;

  context_t : record
    user : who_t;
    record_index : record_t;
    bits : bitmap_t;          -- ghost: dirty bitmap given to the engine
    finished : boolean;
  end;

  state_t : record
    lt : lock_table_t;
    acc : access_t;
    ram : array [way_t] of dir_word_t;          -- tag words
    map : array [way_t] of dir_word_t;          -- bitmap words
    read : array [0..2] of read_stage_t;        -- EBR output, read and correction registers
    buffer : array [word_t] of dir_word_t;
    fresh : array [word_t] of boolean;          -- ghost: captured in this pass
    flags : flags_t;
    view : flags_t;                             -- cache manager's register of the way flags
    prep : dir_word_t;
    job : job_t;
    link : array [link_t] of link_state_t;
    flush : array [record_t] of flush_state_t;
    steer : steer_t;
    lock_result : boolean;
    lock_granted : boolean;
    se_valid : boolean;
    se_flush : boolean;                         -- the command is the pipeline's flush
    se_link : link_t;
    context : array [record_t] of context_t;    -- engine commands in flight, oldest first
    context_count : context_count_t;
    engine_done : boolean;                      -- oldest context's result, acted on a clock later
    shared_entry : entry_t;                     -- rejected variant: one entry register
    last_link : link_t;
    job_tag : stripe_t;                         -- address records
    flush_tag : array [record_t] of stripe_t;
  end;

var
  st : state_t;

  -- ghost
  table : array [entry_t] of entry_state_t;     -- lock entries as last written
  acked : array [stripe_t] of array [sector_t] of boolean;
  on_flash : array [stripe_t] of array [sector_t] of boolean;

-- Empty entries, ways and items are kept at one value, because the lock checks compare whole entries
-- and a compare must not read an undefined field.
function no_entry() : entry_state_t;
var v : entry_state_t;
begin
  v.valid := false;
  v.stripe := 0;
  v.owner := 0;
  return v;
end;

function no_item() : lt_item_t;
var t : lt_item_t;
begin
  t.valid := false;
  t.lookup := false;
  t.index := 0;
  t.value := no_entry();
  return t;
end;

function no_meta() : meta_t;
var m : meta_t;
begin
  m.valid := false;
  m.busy := false;
  m.tag := 0;
  m.count := 0;
  return m;
end;

-- LINK SCRIPTS
-- Link 0 writes stripes 0 and 2, link 1 writes stripe 1 and then stripe 0, so a third stripe meets a
-- full set and both links meet on stripe 0, whose second sector makes it a full stripe. With reads,
-- link 0 reads stripe 1 between its writes and link 1 reads stripe 0 before writing it, so a read can
-- hold the lock of the way that an eviction chooses.

function script_length(i : link_t) : step_t;
begin
  return 2 + READS;
end;

function script_read(i : link_t; k : step_t) : boolean;
begin
  return READS = 1 & k = 1;
end;

function script_stripe(i : link_t; k : step_t) : stripe_t;
begin
  if i = 0 then
    if k = 0 then return 0; endif;
    if READS = 1 & k = 1 then return 1; endif;
    return 2;
  endif;
  if k = 0 then return 1; endif;
  return 0;
end;

function script_sector(i : link_t; k : step_t) : sector_t;
begin
  if i = 1 & k = 1 + READS then return 1; endif;
  return 0;
end;

function job_sector(s : state_t) : sector_t;
begin
  if s.job.who < 2 then return script_sector(s.job.who, s.link[s.job.who].step); endif;
  return 0;
end;

-- LOCK TABLE
-- Reads pass four registers (EBR, read register, syndrome, voted entry) before the compare. Every entry read is
-- written back as voted. A RAM write lands a clock late, and a read of the word in flight takes it
-- from the bypass.

procedure lock_write(var n : state_t; e : entry_t; v : entry_state_t);
begin
  n.lt.write_en := true;
  n.lt.write_addr := e;
  n.lt.write_value := v;
end;

procedure lock_table_clock(s : state_t; var n : state_t);
var last : lt_item_t;
var read_value : entry_state_t;
var v : entry_state_t;
begin
  -- write of the previous clock lands
  if s.lt.write_en then n.lt.ram[s.lt.write_addr] := s.lt.write_value; endif;
  n.lt.write_en := false;
  n.lt.write_addr := 0;
  n.lt.write_value := no_entry();

  -- read data of entry index_next, if it is read in this clock
  if WRITE_BYPASS = 1 & s.lt.write_en & s.lt.write_addr = s.lt.index_next then
    read_value := s.lt.write_value;
  else
    read_value := s.lt.ram[s.lt.index_next];
  endif;

  n.lt.result := false;
  n.lt.granted := false;

  -- last stage
  last := s.lt.pipe[3];
  if last.valid then
    if last.lookup then
      assert last.value = table[last.index] "stale lock compare: an entry changed after its read";
      assert s.job_tag = s.job.stripe "lock key not loaded when compared";
      if last.value.valid then
        if last.value.stripe = s.job_tag then n.lt.hit := true; endif;
      elsif !s.lt.room then
        n.lt.room := true;
        n.lt.free := last.index;
      endif;
    else
      assert last.value = table[last.index] "stale lock write-back: a refresh rewrote a changed entry";
    endif;
    lock_write(n, last.index, last.value);
  endif;

  n.lt.pipe[3] := s.lt.pipe[2];
  n.lt.pipe[2] := s.lt.pipe[1];
  n.lt.pipe[1] := s.lt.pipe[0];
  n.lt.pipe[0] := no_item();

  switch s.lt.phase
  case LT_SWEEP:
    assert !(s.acc.lk_start & s.acc.lk_release) "lookup and release in one clock";
    if s.acc.lk_start then
      n.lt.phase := LT_SCAN;
      n.lt.index_next := 0;
      n.lt.hit := false;
      n.lt.room := false;
      n.lt.free := 0;
    elsif s.acc.lk_release then
      v := no_entry();
      table[s.acc.lk_release_entry] := v;
      lock_write(n, s.acc.lk_release_entry, v);
      if RELEASE_DROPS_REFRESH = 1 then
        for k : 0..3 do n.lt.pipe[k] := no_item(); endfor;
      endif;
      n.lt.index_next := 0;
    else
      n.lt.pipe[0].valid := true;
      n.lt.pipe[0].lookup := false;
      n.lt.pipe[0].index := s.lt.index_next;
      n.lt.pipe[0].value := read_value;
      n.lt.index_next := (s.lt.index_next + 1) % LOCK_ENTRIES;
    endif;

  case LT_SCAN:
    assert !s.acc.lk_release "lock release lost during a lookup";
    n.lt.pipe[0].valid := true;
    n.lt.pipe[0].lookup := true;
    n.lt.pipe[0].index := s.lt.index_next;
    n.lt.pipe[0].value := read_value;
    n.lt.index_next := (s.lt.index_next + 1) % LOCK_ENTRIES;
    if s.lt.index_next = LOCK_ENTRIES - 1 then n.lt.phase := LT_DRAIN; endif;

  case LT_DRAIN:
    assert !s.acc.lk_release "lock release lost during a lookup";
    if last.valid & last.lookup & last.index = LOCK_ENTRIES - 1 then n.lt.phase := LT_DECIDE; endif;

  case LT_DECIDE:
    assert !s.acc.lk_release "lock release lost during a lookup";
    n.lt.result := true;
    n.lt.granted := !s.lt.hit & s.lt.room;
    if n.lt.granted then
      v.valid := true;
      v.stripe := s.job_tag;
      v.owner := s.acc.lk_owner;
      table[s.lt.free] := v;
      lock_write(n, s.lt.free, v);
    endif;
    n.lt.phase := LT_SWEEP;
    n.lt.index_next := 0;
    for k : 0..3 do n.lt.pipe[k] := no_item(); endfor;
    undefine n.lt.hit;
    undefine n.lt.room;
  endswitch;
end;

-- DIRECTORY
-- A read issues a clock after its phase, passes the EBR, read and correction registers and is
-- captured three clocks later. The way flags are registered one clock after the buffer.

function word_of(s : state_t; w : word_t; way : way_t) : dir_word_t;
begin
  if w < 2 then return s.ram[w]; endif;
  return s.map[way];
end;

function flags_of(s : state_t) : flags_t;
var f : flags_t;
var m : meta_t;
var best : count_t;
var sector : sector_t;
begin
  f.room := false;
  f.victim := 0;
  f.fullest := 0;
  f.sector := false;
  f.current := false;
  best := 0;
  for w : way_t do
    f.hit[w] := false; f.zero[w] := false; f.last[w] := false; f.busy[w] := false; f.idle[w] := false;
  endfor;

  -- a buffer word not captured in this pass has no defined value in the model
  if s.job.phase = J_IDLE then return f; endif;
  if !(s.fresh[0] & s.fresh[1]) then return f; endif;

  for w : way_t do
    m := s.buffer[w].meta;
    if !isundefined(s.job_tag) then f.hit[w] := m.valid & m.tag = s.job_tag; endif;
    f.zero[w] := m.count = 0;
    f.last[w] := m.count = SECTORS - 1;
    f.busy[w] := m.busy;
    f.idle[w] := m.valid & m.count != 0 & !m.busy;
    if m.valid & !m.busy & m.count > best then best := m.count; f.fullest := w; endif;
  endfor;

  -- first invalid way, else the first clean idle way
  for w : way_t do
    m := s.buffer[WAYS - 1 - w].meta;
    if !m.valid then f.victim := WAYS - 1 - w; f.room := true; endif;
  endfor;
  if !f.room then
    for w : way_t do
      m := s.buffer[WAYS - 1 - w].meta;
      if m.valid & !m.busy & m.count = 0 then f.victim := WAYS - 1 - w; f.room := true; endif;
    endfor;
  endif;

  if s.job.window | s.job.second then
    if s.fresh[2] then
      sector := job_sector(s);
      f.sector := s.buffer[2].bits[sector];
      if !isundefined(s.job_tag) then f.current := s.job_tag = s.job.stripe; endif;
    endif;
  elsif !isundefined(s.job_tag) then
    f.current := s.job_tag = s.job.stripe;
  endif;
  return f;
end;

-- New word for the write-back, from the buffer, the registered flags and the job's operation.
function prepared(s : state_t; w : word_t) : dir_word_t;
var d : dir_word_t;
var sector : sector_t;
begin
  d := s.buffer[w];
  sector := job_sector(s);
  if w = 2 then
    switch s.acc.mod_op
    case DIR_DIRTY:   d.bits[sector] := true;
    case DIR_REPLACE: for x : sector_t do d.bits[x] := false; endfor;
    else
    endswitch;
    return d;
  endif;
  if w = s.acc.acc_way then
    switch s.acc.mod_op
    case DIR_ALLOC:
      d.meta.valid := true;
      d.meta.busy := true;
      d.meta.tag := s.job_tag;
      d.meta.count := 0;
    case DIR_BUSY:
      d.meta.busy := true;
    case DIR_DIRTY:
      if !s.flags.sector then d.meta.count := d.meta.count + 1; endif;
      d.meta.busy := false;
    case DIR_REPLACE:
      d.meta := no_meta();
    else
    endswitch;
  endif;
  return d;
end;

procedure directory_clock(s : state_t; var n : state_t);
begin
  -- read registers
  n.read[2] := s.read[1];
  n.read[1] := s.read[0];
  undefine n.read[0];
  n.read[0].valid := false;
  if s.acc.acc_read then
    n.read[0].valid := true;
    n.read[0].value := word_of(s, s.acc.acc_word, s.acc.acc_way);
  endif;

  -- capture into the set buffer
  if s.acc.cap_en then
    assert s.read[2].valid "capture of a word that was not read";
    n.buffer[s.acc.cap_word] := s.read[2].value;
    n.fresh[s.acc.cap_word] := true;
  endif;

  -- registered flags of the buffer as it stands, and the cache manager's view of them a clock later
  n.flags := flags_of(s);
  n.view := s.flags;

  -- prepare a word, write the prepared word of the clock before
  if s.acc.prep_en then n.prep := prepared(s, s.acc.prep_word); endif;
  if s.acc.acc_write then
    if s.acc.acc_word < 2 then n.ram[s.acc.acc_word] := s.prep;
    else n.map[s.acc.acc_way] := s.prep;
    endif;
  endif;
end;

-- CONTROLS OF THE NEXT CLOCK

function read_total(s : state_t) : job_count_t;
begin
  if s.job.second then return 1; endif;
  if s.job.window then return 3; endif;
  return 2;
end;

-- bitmap word first, then the tag words
function write_word(window : boolean; index : job_count_t) : word_t;
begin
  if !window then return index; endif;
  if index = 0 then return 2; endif;
  return index - 1;
end;

function access_of(s : state_t) : access_t;
var c : access_t;
begin
  c.lk_start := false;
  c.lk_release := false;
  c.acc_read := false;
  c.acc_write := false;
  c.cap_en := false;
  c.prep_en := false;
  c.lk_owner := 0;
  undefine c.lk_release_entry;
  undefine c.acc_way;
  undefine c.mod_op;
  undefine c.acc_word;
  undefine c.cap_word;
  undefine c.prep_word;
  if s.job.phase = J_IDLE then return c; endif;
  c.lk_owner := s.job.who;
  c.acc_way := s.job.way;
  c.mod_op := s.job.op;
  switch s.job.phase
  case J_LOCK:
    c.lk_start := true;
  case J_READ:
    if s.job.second then
      -- the bitmap word of the hit way only
      if s.job.count < 1 then c.acc_read := true; c.acc_word := 2; endif;
      if s.job.count = 3 then c.cap_en := true; c.cap_word := 2; endif;
    else
      if s.job.count < read_total(s) then c.acc_read := true; c.acc_word := s.job.count; endif;
      if s.job.count >= 3 & s.job.count < read_total(s) + 3 then c.cap_en := true; c.cap_word := s.job.count - 3; endif;
    endif;
  case J_WRITE:
    if s.job.count < read_total(s) then c.prep_en := true; c.prep_word := write_word(s.job.window, s.job.count); endif;
    if s.job.count > 0 then c.acc_write := true; c.acc_word := write_word(s.job.window, s.job.count - 1); endif;
  case J_RELEASE:
    c.lk_release := true;
    c.lk_release_entry := s.job.entry;
  else
  endswitch;
  if !(c.acc_read | c.acc_write | c.prep_en) then undefine c.acc_way; endif;
  if !c.prep_en then undefine c.mod_op; endif;
  return c;
end;

-- CACHE MANAGER

procedure pick(s : state_t; var n : state_t; kind : job_kind_t; who : who_t);
begin
  n.job.kind := kind;
  n.job.who := who;
  n.job.count := 0;
  n.job.op := DIR_NONE;
  n.job.after := AFTER_NONE;
  n.job.second := false;
  for w : word_t do n.fresh[w] := false; endfor;
end;

function free_record(s : state_t) : 0..2;
begin
  for r : record_t do
    if r < RECORDS & s.flush[r].phase = FS_IDLE then return r; endif;
  endfor;
  return 2;
end;

procedure flush_new(s : state_t; var n : state_t; way : way_t; from_job : boolean);
var r : 0..2;
begin
  r := free_record(s);
  n.flush[r].phase := FS_NEW;
  n.flush[r].way := way;
  n.steer.flush_load := true;
  n.steer.flush_from_job := from_job;
  n.steer.flush_record := r;
end;

procedure cache_manager_clock(s : state_t; var n : state_t);
var l : link_t;
var wake : boolean;
var hit_any : boolean;
var hit_way : way_t;
var any_idle : boolean;
var r : 0..2;
begin
  n.steer.job_source := SRC_KEEP;
  undefine n.steer.job_link;
  n.steer.flush_load := false;
  n.steer.flush_from_job := false;
  undefine n.steer.flush_record;
  n.lock_result := s.lt.result;
  n.lock_granted := s.lt.granted;

  for i : link_t do
    n.link[i].grant := false;
    n.link[i].pulse := s.link[i].grant;
    if s.link[i].phase = LINK_DONE then
      if s.link[i].step + 1 = script_length(i) then n.link[i].phase := LINK_FINISHED;
      else n.link[i].phase := LINK_IDLE;
      endif;
      n.link[i].step := s.link[i].step + 1;
      undefine n.link[i].way;
      undefine n.link[i].entry;
    endif;
  endfor;

  -- stripe engine, the pipeline's flush ahead of a link's flash read
  -- The result of the oldest context goes to the flush or link that issued it, a clock after it came.
  if s.engine_done then
    n.engine_done := false;
    if s.context[0].user = 2 then n.flush[s.context[0].record_index].phase := FS_DONE;
    else n.link[s.context[0].user].phase := LINK_RELEASE;
    endif;
    if s.context_count = 2 then n.context[0] := s.context[1]; endif;
    n.context_count := s.context_count - 1;
    undefine n.context[s.context_count - 1];
  endif;
  if !s.se_valid & s.context_count < RECORDS then
    if s.job.phase = J_ISSUE & (ISSUE_ONCE = 0 | s.flush[s.job.record_index].phase = FS_TARGET) then
      n.se_valid := true;
      n.se_flush := true;
    elsif s.link[0].phase = LINK_ENGINE_WAIT | s.link[1].phase = LINK_ENGINE_WAIT then
      n.se_valid := true;
      n.se_flush := false;
      if s.link[0].phase = LINK_ENGINE_WAIT then n.se_link := 0; else n.se_link := 1; endif;
    endif;
  endif;

  for k : record_t do
    if s.flush[k].phase = FS_NEW then n.flush[k].phase := FS_TARGET; endif;
  endfor;

  wake := false;
  switch s.job.phase
  case J_IDLE:
    r := 2;
    for k : record_t do
      if r = 2 & s.flush[k].phase = FS_DONE then r := k; endif;
    endfor;
    if r < 2 then
      pick(s, n, JK_FLUSH_DONE, 2);
      n.job.record_index := r;
      n.job.way := s.flush[r].way;
      if ENTRY_PER_RECORD = 1 then n.job.entry := s.flush[r].entry; else n.job.entry := s.shared_entry; endif;
      n.job.window := true;
      n.job.stripe := s.flush_tag[r];
      n.job.phase := J_READ;
      n.steer.job_source := SRC_FLUSH;
    elsif s.link[0].phase = LINK_MOVED | s.link[1].phase = LINK_MOVED then
      if s.link[0].phase = LINK_MOVED then l := 0; else l := 1; endif;
      pick(s, n, JK_WRITE_DONE, l);
      n.job.way := s.link[l].way;
      n.job.entry := s.link[l].entry;
      n.job.window := true;
      n.job.stripe := script_stripe(l, s.link[l].step);
      n.job.phase := J_READ;
      n.link[l].phase := LINK_PIPE;
      n.steer.job_source := SRC_LINK;
      n.steer.job_link := l;
    elsif s.link[0].phase = LINK_RELEASE | s.link[1].phase = LINK_RELEASE then
      if s.link[0].phase = LINK_RELEASE then l := 0; else l := 1; endif;
      pick(s, n, JK_RELEASE, l);
      n.job.way := 0;
      n.job.entry := s.link[l].entry;
      n.job.window := false;
      n.job.stripe := script_stripe(l, s.link[l].step);
      n.job.phase := J_RELEASE;
    elsif (exists k : record_t do s.flush[k].phase = FS_TARGET endexists) & s.context_count < RECORDS &
          s.link[0].phase != LINK_ENGINE_WAIT & s.link[1].phase != LINK_ENGINE_WAIT then
      if s.flush[0].phase = FS_TARGET then r := 0; else r := 1; endif;
      pick(s, n, JK_FLUSH, 2);
      n.job.record_index := r;
      n.job.way := s.flush[r].way;
      n.job.window := true;
      n.job.stripe := s.flush_tag[r];
      n.job.phase := J_LOCK;
      n.steer.job_source := SRC_FLUSH;
    elsif s.link[0].phase = LINK_READY | s.link[1].phase = LINK_READY then
      if s.link[0].phase = LINK_READY & (s.last_link = 1 | s.link[1].phase != LINK_READY) then l := 0;
      else l := 1;
      endif;
      n.last_link := l;
      if script_read(l, s.link[l].step) then pick(s, n, JK_READ, l); else pick(s, n, JK_WRITE, l); endif;
      n.job.way := 0;
      n.job.window := false;
      n.job.stripe := script_stripe(l, s.link[l].step);
      n.job.phase := J_LOCK;
      n.link[l].phase := LINK_PIPE;
      n.steer.job_source := SRC_LINK;
      n.steer.job_link := l;
    endif;

  case J_LOCK:
    n.job.phase := J_LOCK_WAIT;

  case J_LOCK_WAIT:
    if s.lock_result then
      if s.lock_granted then
        n.job.entry := s.lt.free;
        n.job.count := 0;
        n.job.phase := J_READ;
      else
        if s.job.who = 2 then n.flush[s.job.record_index].phase := FS_WAIT; else n.link[s.job.who].phase := LINK_WAIT; endif;
        n.job.phase := J_IDLE;
      endif;
    endif;

  -- reads, three clocks to the buffer, one for the registered flags and one for the view
  case J_READ:
    n.job.count := s.job.count + 1;
    if s.job.count = read_total(s) + 4 + FLAG_WAIT then
      n.job.count := 0;
      n.job.phase := J_DECIDE;
    endif;

  case J_DECIDE:
    assert s.view.current & s.flags.current "decision on way flags older than this pass";
    n.job.phase := J_WRITE;
    n.job.count := 0;
    hit_any := false;
    undefine hit_way;
    any_idle := false;
    for w : way_t do
      if s.view.hit[w] & !hit_any then hit_any := true; hit_way := w; endif;
      if s.view.idle[w] then any_idle := true; endif;
    endfor;
    switch s.job.kind
    case JK_WRITE:
      if hit_any | s.flags.room then
        if hit_any then
          assert !s.view.busy[hit_way] "hit on a busy way: directory and lock table disagree";
          n.job.way := hit_way;
          n.job.op := DIR_BUSY;
        else n.job.way := s.flags.victim; n.job.op := DIR_ALLOC;
        endif;
        n.job.after := AFTER_GRANT;
      else
        n.job.after := AFTER_WAIT;
        n.job.phase := J_RELEASE;
        if any_idle & free_record(s) < 2 then flush_new(s, n, s.flags.fullest, false); endif;
      endif;
    case JK_READ:
      -- a dirty sector of a cached stripe is read from SDRAM, every other one from flash
      if !s.job.second & hit_any then
        n.job.way := hit_way;
        n.job.second := true;
        n.job.phase := J_READ;
      elsif s.job.second & s.view.sector then
        n.job.after := AFTER_SDRAM;
      else
        n.job.phase := J_IDLE;
        n.link[s.job.who].phase := LINK_ENGINE_WAIT;
        n.link[s.job.who].entry := s.job.entry;
      endif;
    case JK_WRITE_DONE:
      assert s.view.hit[s.job.way] & s.view.busy[s.job.way] "written way lost its stripe";
      n.job.op := DIR_DIRTY;
      n.job.after := AFTER_DONE;
      if s.view.last[s.job.way] & !s.view.sector & free_record(s) < 2 then
        flush_new(s, n, s.job.way, true);
      endif;
    case JK_FLUSH:
      if s.view.hit[s.job.way] & !s.view.zero[s.job.way] & !s.view.busy[s.job.way] then
        n.job.op := DIR_BUSY;
        n.job.window := false;
        n.job.after := AFTER_ISSUE;
      else
        n.job.after := AFTER_FLUSH_END;
        n.job.phase := J_RELEASE;
      endif;
    case JK_FLUSH_DONE:
      n.job.op := DIR_REPLACE;
      n.job.after := AFTER_FLUSH_END;
    endswitch;

  -- prepare a word, write it the next clock
  case J_WRITE:
    n.job.count := s.job.count + 1;
    if s.job.count = read_total(s) then
      n.job.count := 0;
      n.job.phase := J_IDLE;
      switch s.job.after
      case AFTER_GRANT:
        n.link[s.job.who].phase := LINK_MOVE;
        n.link[s.job.who].grant := true;
        n.link[s.job.who].way := s.job.way;
        n.link[s.job.who].entry := s.job.entry;
      case AFTER_SDRAM:
        n.link[s.job.who].phase := LINK_SDRAM;
        n.link[s.job.who].grant := true;
        n.link[s.job.who].way := s.job.way;
        n.link[s.job.who].entry := s.job.entry;
      case AFTER_ISSUE:
        n.job.phase := J_ISSUE;
      else
        n.job.phase := J_RELEASE;
      endswitch;
    endif;

  case J_ISSUE:
    if s.flush[s.job.record_index].phase = FS_RUN then n.job.phase := J_IDLE; endif;

  -- every release wakes every waiting requester
  case J_RELEASE:
    wake := true;
    n.job.phase := J_IDLE;
    if s.job.kind = JK_FLUSH | s.job.kind = JK_FLUSH_DONE then
      n.flush[s.job.record_index].phase := FS_IDLE;
      undefine n.flush[s.job.record_index].way;
      undefine n.flush[s.job.record_index].entry;
    endif;
    if s.job.kind = JK_RELEASE then n.link[s.job.who].phase := LINK_DONE; endif;
  endswitch;

  if wake then
    for i : link_t do
      if s.link[i].phase = LINK_WAIT then n.link[i].phase := LINK_READY; endif;
    endfor;
    for k : record_t do
      if s.flush[k].phase = FS_WAIT then n.flush[k].phase := FS_TARGET; endif;
    endfor;
    if s.job.kind = JK_WRITE & s.job.after = AFTER_WAIT then n.link[s.job.who].phase := LINK_WAIT; endif;
    if s.job.kind = JK_WRITE_DONE then
      n.link[s.job.who].phase := LINK_DONE;
      acked[s.job.stripe][job_sector(s)] := true;
    endif;
  endif;

  if n.job.phase = J_IDLE then
    undefine n.job;
    n.job.phase := J_IDLE;
  endif;

  -- address records, loaded a clock after the pick or the decision
  switch s.steer.job_source
  case SRC_FLUSH: n.job_tag := s.flush_tag[s.job.record_index];
  case SRC_LINK:  n.job_tag := script_stripe(s.steer.job_link, s.link[s.steer.job_link].step);
  else
  endswitch;
  if s.steer.flush_load then
    if s.steer.flush_from_job then n.flush_tag[s.steer.flush_record] := s.job_tag;
    else n.flush_tag[s.steer.flush_record] := s.buffer[s.flush[s.steer.flush_record].way].meta.tag;
    endif;
  endif;
end;

startstate
var v : entry_state_t;
begin
  undefine st;
  v := no_entry();
  st.lt.phase := LT_SWEEP;
  st.lt.index_next := 0;
  for k : 0..3 do st.lt.pipe[k] := no_item(); endfor;
  st.lt.result := false;
  st.lt.granted := false;
  st.lt.free := 0;
  for e : entry_t do st.lt.ram[e] := v; table[e] := v; endfor;
  st.lt.write_en := false;
  st.lt.write_addr := 0;
  st.lt.write_value := v;
  st.acc.lk_start := false;
  st.acc.lk_owner := 0;
  st.acc.lk_release := false;
  st.acc.acc_read := false;
  st.acc.acc_write := false;
  st.acc.cap_en := false;
  st.acc.prep_en := false;
  for w : way_t do
    st.ram[w].meta := no_meta();
    for x : sector_t do st.map[w].bits[x] := false; endfor;
  endfor;
  for k : 0..2 do st.read[k].valid := false; endfor;
  for w : word_t do st.fresh[w] := false; endfor;
  st.job.phase := J_IDLE;
  for i : link_t do
    st.link[i].phase := LINK_IDLE;
    st.link[i].step := 0;
    st.link[i].grant := false;
    st.link[i].pulse := false;
  endfor;
  for k : record_t do st.flush[k].phase := FS_IDLE; endfor;
  st.steer.job_source := SRC_KEEP;
  st.steer.flush_load := false;
  st.steer.flush_from_job := false;
  st.lock_result := false;
  st.lock_granted := false;
  st.se_valid := false;
  st.se_flush := false;
  st.se_link := 0;
  st.context_count := 0;
  st.engine_done := false;
  st.last_link := 0;
  for s : stripe_t do
    for x : sector_t do acked[s][x] := false; on_flash[s][x] := false; endfor;
  endfor;
end;

-- CORE CLOCK
-- Every unit takes the state of the clock before and the controls registered in it.

rule "core clock"
  true
==>
var n : state_t;
begin
  n := st;
  lock_table_clock(st, n);
  directory_clock(st, n);
  cache_manager_clock(st, n);
  n.acc := access_of(st);
  st := n;
end;

-- LINKS, SDRAM MOVES AND THE STRIPE ENGINE (inputs, any number of clocks apart)

ruleset i : link_t do
  rule "link request"
    st.link[i].phase = LINK_IDLE
  ==>
  begin
    st.link[i].phase := LINK_READY;
  end;

  -- The link moves the sector after it has seen the grant pulse.
  rule "link move done"
    st.link[i].phase = LINK_MOVE & !st.link[i].grant & !st.link[i].pulse
  ==>
  begin
    assert st.ram[st.link[i].way].meta.valid & st.ram[st.link[i].way].meta.tag = script_stripe(i, st.link[i].step)
      "granted way taken by another stripe";
    st.link[i].phase := LINK_MOVED;
  end;

  rule "link SDRAM read done"
    st.link[i].phase = LINK_SDRAM & !st.link[i].grant & !st.link[i].pulse
  ==>
  begin
    assert st.ram[st.link[i].way].meta.valid & st.ram[st.link[i].way].meta.tag = script_stripe(i, st.link[i].step) &
           st.map[st.link[i].way].bits[script_sector(i, st.link[i].step)]
      "SDRAM read of a sector that is no longer dirty in its way";
    st.link[i].phase := LINK_RELEASE;
  end;
endruleset;

rule "stripe engine takes a command"
  st.se_valid
==>
var l : link_t;
var s : stripe_t;
var x : sector_t;
var c : record_t;
var r : record_t;
begin
  st.se_valid := false;
  c := st.context_count;
  st.context_count := c + 1;
  st.context[c].finished := false;
  if st.se_flush then
    assert st.job.phase = J_ISSUE & st.flush[st.job.record_index].phase = FS_TARGET "flush command issued twice";
    r := st.job.record_index;
    st.context[c].user := 2;
    st.context[c].record_index := r;
    st.context[c].bits := st.buffer[2].bits;
    st.flush[r].phase := FS_RUN;
    st.flush[r].entry := st.job.entry;
    if ENTRY_PER_RECORD = 0 then st.shared_entry := st.job.entry; endif;
  else
    l := st.se_link;
    s := script_stripe(l, st.link[l].step);
    x := script_sector(l, st.link[l].step);
    assert !acked[s][x] | on_flash[s][x] "flash read of an acknowledged sector that is not on flash";
    st.context[c].user := l;
    st.link[l].phase := LINK_ENGINE;
  endif;
end;

rule "stripe engine done"
  st.context_count > 0 & !st.context[0].finished & !st.engine_done
==>
begin
  if st.context[0].user = 2 then
    for x : sector_t do
      if st.context[0].bits[x] then on_flash[st.flush_tag[st.context[0].record_index]][x] := true; endif;
    endfor;
  endif;
  st.context[0].finished := true;
  st.engine_done := true;
end;

-- OWNERSHIP

invariant "one owner per stripe lock"
  forall e : entry_t do forall f : entry_t do
    e = f | !table[e].valid | !table[f].valid | table[e].stripe != table[f].stripe
  endforall endforall;

invariant "two ways never hold one stripe"
  forall v : way_t do forall w : way_t do
    v = w | !st.ram[v].meta.valid | !st.ram[w].meta.valid | st.ram[v].meta.tag != st.ram[w].meta.tag
  endforall endforall;

invariant "a busy way is locked by its stripe"
  forall w : way_t do
    !st.ram[w].meta.busy |
    (st.ram[w].meta.valid & exists e : entry_t do table[e].valid & table[e].stripe = st.ram[w].meta.tag endexists)
  endforall;

invariant "dirty count matches the bitmap"
  st.job.phase = J_WRITE | st.acc.acc_write |
  forall w : way_t do
    !st.ram[w].meta.valid |
    st.ram[w].meta.count = (st.map[w].bits[0] ? 1 : 0) + (st.map[w].bits[1] ? 1 : 0)
  endforall;

-- DATA

invariant "acknowledged sector is dirty in its way or on flash"
  forall s : stripe_t do forall x : sector_t do
    !acked[s][x] | on_flash[s][x] |
    exists w : way_t do st.ram[w].meta.valid & st.ram[w].meta.tag = s & st.map[w].bits[x] endexists
  endforall endforall;

-- PROGRESS

liveness "every write finishes and every lock is released"
  (forall i : link_t do st.link[i].phase = LINK_FINISHED endforall) &
  (forall e : entry_t do !table[e].valid endforall);

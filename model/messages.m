-- Message protocol of the two host links, the sequence handshake and the cache manager

const
  SEQ_MOD : 8;                -- 16-bit seq reduced, window stays below half the range
  HALF : 4;
  RX_SLOTS : 2;
  LOCK_ENTRIES : 2;
  FLUSH_RETRIES : 2;
  NONE : 3;                   -- no device lost

  -- DESIGN RULES (1 = as specified, 0 = the rejected variant)
  SYNC_HANDSHAKE : 1;
  RESTART_DROPS_CLOCK : 1;
  ACK_REPEAT : 1;
  CLOCK_LOSS_DRAIN : 1;
  RETRY_LIMIT : 1;
  SCRUB_ONE_GRANT : 1;
  DEGRADED_REBUILD : 1;
  LOST_SECTOR_PARITY : 1;
  DRAIN_WHILE_FLUSH_WAITS : 1; -- 0: a reader whose FLUSH waits for ready takes no event
  READ_DRAIN : 1;             -- 0: a reader waiting for a flash READ's words drains only after them
  READ_DISCARD : 1;           -- 0: the words of a READ withdrawn by the drain are never taken

  -- FAULT BUDGET PER RUN
  FRAME_DROPS : 1;            -- CRC errors on the forward wire
  ACK_DROPS : 1;              -- CRC errors on the return wire
  CLOCK_LOSSES : 0;
  HOST_RESTARTS : 0;
  CORE_RESETS : 0;
  WRITE_FAILS : 0;
  RING_LOSSES : 0;
  DEVICE_LOSSES : 0;
  SDRAM_ERRORS : 0;
  AGING : 0;                  -- flush scheduler may start a dirty slot at any time

  -- EVENT PATH (1 = SECTOR_LOST and FLUSH_DONE events, FLUSH through the ready handshake and sweeps)
  EVENTS : 0;
  EVENT_QUEUE : 1;            -- event slots of each link

  -- READ FRAMES (1 = the read script, READs of sectors on flash)
  READS : 0;

type
  seq_t : 0..SEQ_MOD-1;
  link_t : 0..1;
  stripe_t : 0..1;
  chunk_t : 0..1;
  device_t : 0..2;            -- chunk 0, chunk 1, parity
  lost_t : 0..3;
  sector_t : 0..3;            -- stripe * 2 + chunk
  life_t : 0..1;              -- host restarts
  index_t : 0..4;             -- script position
  owner_t : 0..2;             -- link 0, link 1, flush engine
  holder_t : 0..3;            -- owner or FREE
  entry_t : 0..LOCK_ENTRIES-1;

  kind_t : enum { K_WRITE, K_FLUSH, K_SYNC, K_READ };

  frame_t : record
    kind : kind_t;
    seq : seq_t;
    pending : boolean;        -- SYNC flags bit0
    sector : sector_t;
    value : boolean;
    life : life_t;            -- ghost
    index : index_t;          -- ghost
  end;

  status_t : record
    ack : seq_t;
    locked : boolean;
    up : boolean;
  end;

  line_t : enum { L_UP, L_DRAIN, L_DOWN, L_TRAIN };
  reader_t : enum { R_IDLE, R_WAIT, R_GRANTED, R_MOVED, R_FLUSH_WAIT, R_READ_WAIT };

  link_state_t : record
    line : line_t;
    reader : reader_t;
    expected : seq_t;
    seq_valid : boolean;
    link_up : boolean;
    rx_locked : boolean;
    count : 0..RX_SLOTS;
    fifo : array [0..RX_SLOTS-1] of frame_t;
    last_sent : status_t;
    return_full : boolean;    -- one ACK frame on the return wire
    return_frame : status_t;
    repeat_due : boolean;     -- the repeat timer has an ACK to resend
  end;

  phase_t : enum { H_RESTART, H_TRAIN, H_SYNC, H_RUN };

  host_t : record
    phase : phase_t;
    life : life_t;
    oldest : index_t;
    next : index_t;
    sent : index_t;
    oldest_seq : seq_t;
    sync_sent : boolean;
  end;

  entry_state_t : record
    valid : boolean;
    stripe : stripe_t;
    owner : owner_t;
  end;

  slot_t : record
    valid : boolean;
    tag : stripe_t;
    dirty : array [chunk_t] of boolean;
    bad : array [chunk_t] of boolean;      -- uncorrectable SDRAM word
    data : array [chunk_t] of boolean;
    writer : array [chunk_t] of stripe_t;  -- ghost
    flush_request : boolean;
  end;

  flush_phase_t : enum { F_IDLE, F_STAGE, F_WRITE, F_REPORT, F_READ };

  engine_t : record
    phase : flush_phase_t;
    stripe : stripe_t;
    attempts : 0..FLUSH_RETRIES;
    began : boolean;
    staged : array [device_t] of boolean;
    pending : array [device_t] of boolean;
    events : 0..2;            -- SECTOR_LOST events not yet taken by the merge
  end;

  -- cache manager side of a link's flash READ
  engine_read_t : enum { CR_NONE, CR_ENGINE_WAIT, CR_ENGINE, CR_RELEASE };

  read_words_t : record
    valid : boolean;          -- the READ's words wait at the engine's return port
    value : boolean;
    life : life_t;            -- ghost
    index : index_t;          -- ghost
  end;

  executed_t : record
    valid : boolean;
    life : life_t;
    index : index_t;
  end;

var
  core : array [link_t] of link_state_t;
  host : array [link_t] of host_t;
  lock : array [entry_t] of entry_state_t;
  slot : slot_t;
  engine : engine_t;
  flash : array [stripe_t] of array [device_t] of boolean;
  lost_device : lost_t;
  scrub_busy : boolean;
  scrub_chunk : chunk_t;
  scrub_data : boolean;

  -- event path
  queue : array [link_t] of 0..EVENT_QUEUE;   -- events waiting for the reader
  flush_pending : array [link_t] of boolean;  -- FLUSH taken, waiting for a sweep
  done_valid : array [link_t] of boolean;     -- FLUSH_DONE held by the cache manager
  merge_done : array [link_t] of boolean;     -- FLUSH_DONE taken by the merge
  sweep_active : boolean;
  sweep_links : array [link_t] of boolean;

  -- flash READs
  engine_read : array [link_t] of engine_read_t;
  read_sector : array [link_t] of sector_t;
  read_words : array [link_t] of read_words_t;
  discard : array [link_t] of boolean;        -- words of a withdrawn READ still to come
  read_busy : boolean;                        -- the stripe engine serves a READ

  -- ghost state for the checks
  allowed : array [sector_t] of array [boolean] of boolean;
  lost_sector : array [sector_t] of boolean;
  flush_need : array [sector_t] of boolean;
  executed : array [link_t] of executed_t;

  frame_drops : 0..FRAME_DROPS;
  ack_drops : 0..ACK_DROPS;
  clock_losses : 0..CLOCK_LOSSES;
  host_restarts : 0..HOST_RESTARTS;
  core_resets : 0..CORE_RESETS;
  write_fails : 0..WRITE_FAILS;
  ring_losses : 0..RING_LOSSES;
  device_losses : 0..DEVICE_LOSSES;
  sdram_errors : 0..SDRAM_ERRORS;

-- HOST SCRIPTS
-- Stripes 0 and 1 share the only way of set 0. Link 0 writes stripe 0 and flushes, link 1 writes
-- stripe 1 (eviction) and then the other chunk of stripe 0 (lock collision with link 0).

function script_length(h : link_t; l : life_t) : index_t;
begin
  if READS = 1 then return 2; endif;
  if EVENTS = 1 then
    if h = 0 then return 4; endif;
    return 1;
  endif;
  if l = 0 then return 2; endif;
  return 1;
end;

function script_frame(h : link_t; l : life_t; k : index_t) : frame_t;
var f : frame_t;
begin
  undefine f;
  f.life := l;
  f.index := k;
  f.kind := K_WRITE;
  if READS = 1 then
    -- Link 0 reads sector 0 and writes it, link 1 writes sector 1 and reads sector 2.
    if h = 0 & k = 0 then f.kind := K_READ; f.sector := 0;
    elsif h = 0 then f.sector := 0; f.value := true;
    elsif k = 0 then f.sector := 1; f.value := true;
    else f.kind := K_READ; f.sector := 2;
    endif;
    return f;
  endif;
  if EVENTS = 1 then
    -- Link 0 writes chunk 0 of stripe 0 and sends three FLUSHes, link 1 writes chunk 1.
    if h = 0 & k > 0 then f.kind := K_FLUSH;
    else f.sector := h; f.value := true;
    endif;
    return f;
  endif;
  if h = 0 then
    if l = 0 & k = 0 then f.sector := 0; f.value := true;
    elsif l = 0 then f.kind := K_FLUSH;
    else f.sector := 0; f.value := false;
    endif;
  else
    if l = 0 & k = 0 then f.sector := 2; f.value := true;
    elsif l = 0 then f.sector := 1; f.value := true;
    else f.sector := 2; f.value := false;
    endif;
  endif;
  return f;
end;

-- SEQUENCE ARITHMETIC

function seq_add(s : seq_t; n : 0..SEQ_MOD) : seq_t;
begin
  return (s + n) % SEQ_MOD;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a - b + SEQ_MOD) % SEQ_MOD;
end;

-- FLASH AND CACHE READS

function flash_read(s : stripe_t; c : chunk_t) : boolean;
begin
  if lost_device = c then
    return flash[s][2] != flash[s][1 - c];
  endif;
  return flash[s][c];
end;

-- A host read takes the stripe lock, so it sees this value whenever no flush holds the lock.
function sector_read(x : sector_t) : boolean;
begin
  if slot.valid & slot.tag = x / 2 & slot.dirty[x % 2] then
    return slot.data[x % 2];
  endif;
  return flash_read(x / 2, x % 2);
end;

function any_dirty() : boolean;
begin
  return slot.valid & (slot.dirty[0] | slot.dirty[1]);
end;

-- LOCK TABLE

function lock_holder(s : stripe_t) : holder_t;
begin
  for e : entry_t do
    if lock[e].valid & lock[e].stripe = s then return lock[e].owner; endif;
  endfor;
  return 3;
end;

function lock_room() : boolean;
begin
  return exists e : entry_t do !lock[e].valid endexists;
end;

procedure lock_take(s : stripe_t; o : owner_t);
var done : boolean;
begin
  assert lock_holder(s) = 3 "lock taken twice";
  done := false;
  for e : entry_t do
    if !done & !lock[e].valid then
      lock[e].valid := true;
      lock[e].stripe := s;
      lock[e].owner := o;
      done := true;
    endif;
  endfor;
  assert done "lock table full";
end;

procedure lock_release(s : stripe_t; o : owner_t);
begin
  assert lock_holder(s) = o "lock released by a non-owner";
  for e : entry_t do
    if lock[e].valid & lock[e].stripe = s then undefine lock[e]; lock[e].valid := false; endif;
  endfor;
end;

-- LINK HELPERS

function link_status(i : link_t) : status_t;
var a : status_t;
begin
  a.ack := core[i].expected;
  a.locked := core[i].rx_locked;
  a.up := core[i].link_up;
  return a;
end;

procedure fifo_pop(i : link_t);
begin
  alias q : core[i] do
    for k := 0 to RX_SLOTS - 2 do q.fifo[k] := q.fifo[k + 1]; endfor;
    undefine q.fifo[RX_SLOTS - 1];
    q.count := q.count - 1;
  endalias;
end;

procedure fifo_clear(i : link_t);
begin
  undefine core[i].fifo;
  core[i].count := 0;
end;

procedure deliver(i : link_t; f : frame_t);
begin
  alias q : core[i] do
    if q.line = L_UP & q.count < RX_SLOTS then
      q.fifo[q.count] := f;
      q.count := q.count + 1;
    endif;
  endalias;
end;

-- A replay never rewrites: frames of one host life are executed in script order, once each.
procedure check_order(i : link_t; f : frame_t);
begin
  alias x : executed[i] do
    if x.valid & x.life = f.life then
      assert f.index = x.index + 1 "frame executed twice or out of order";
    elsif x.valid then
      assert f.life > x.life & f.index = 0 "frame of an old host life executed";
    endif;
    x.valid := true;
    x.life := f.life;
    x.index := f.index;
  endalias;
end;

procedure host_advance(i : link_t; d : seq_t);
var f : frame_t;
begin
  alias h : host[i] do
    -- rumur runs a for loop once even when its upper bound is below the lower one
    if d > 0 then
      for k := 1 to d do
        f := script_frame(i, h.life, h.oldest);
        if f.kind = K_WRITE then
          allowed[f.sector][f.value] := true;
          allowed[f.sector][!f.value] := false;
        endif;
        h.oldest := h.oldest + 1;
      endfor;
    endif;
    h.oldest_seq := seq_add(h.oldest_seq, d);
  endalias;
end;

procedure clock_lost(i : link_t);
begin
  alias q : core[i] do
    q.rx_locked := false;
    q.link_up := false;
    if CLOCK_LOSS_DRAIN = 1 then
      q.line := L_DRAIN;
      -- A READ waiting for the engine is withdrawn, and its words are discarded when they come.
      if READ_DRAIN = 1 & q.reader = R_READ_WAIT then
        q.reader := R_IDLE;
        if engine_read[i] = CR_ENGINE_WAIT then
          engine_read[i] := CR_RELEASE;
        else
          discard[i] := READ_DISCARD = 1;
        endif;
      endif;
    else
      -- rejected variant: the reader resets at once and forgets a granted move
      q.reader := R_IDLE;
      fifo_clear(i);
      q.line := L_DOWN;
    endif;
  endalias;
end;

-- FLUSH ENGINE HELPERS

procedure engine_finish();
var s : stripe_t;
begin
  s := engine.stripe;
  for c : chunk_t do
    flush_need[s * 2 + c] := false;
  endfor;
  undefine slot;
  slot.valid := false;
  for c : chunk_t do slot.dirty[c] := false; slot.bad[c] := false; endfor;
  slot.flush_request := false;
  lock_release(s, 2);
  undefine engine;
  engine.phase := F_IDLE;
end;

-- The stripe keeps its lock until the merge has taken every SECTOR_LOST event of it.
procedure engine_done();
begin
  if engine.events > 0 then engine.phase := F_REPORT; else engine_finish(); endif;
end;

procedure engine_stage();
var s : stripe_t;
begin
  s := engine.stripe;
  for c : chunk_t do
    if slot.dirty[c] then engine.staged[c] := slot.data[c];
    else engine.staged[c] := flash_read(s, c);
    endif;
    engine.pending[c] := slot.dirty[c] & lost_device != c;
  endfor;
  engine.staged[2] := engine.staged[0] != engine.staged[1];
  engine.pending[2] := lost_device != 2;
  engine.phase := F_WRITE;
end;

-- START STATE

startstate
begin
  undefine core;
  undefine host;
  for i : link_t do
    core[i].line := L_TRAIN;
    core[i].reader := R_IDLE;
    core[i].expected := 0;
    core[i].seq_valid := false;
    core[i].link_up := false;
    core[i].rx_locked := false;
    core[i].count := 0;
    core[i].return_full := false;
    core[i].repeat_due := false;
    core[i].last_sent := link_status(i);
    host[i].phase := H_TRAIN;
    host[i].life := 0;
    host[i].oldest := 0;
    host[i].next := 0;
    host[i].sent := 0;
    host[i].oldest_seq := 0;
    host[i].sync_sent := false;
    executed[i].valid := false;
  endfor;

  undefine lock;
  for e : entry_t do lock[e].valid := false; endfor;
  undefine slot;
  slot.valid := false;
  for c : chunk_t do slot.dirty[c] := false; slot.bad[c] := false; endfor;
  slot.flush_request := false;
  undefine engine;
  engine.phase := F_IDLE;

  for s : stripe_t do
    for d : device_t do flash[s][d] := false; endfor;
  endfor;
  lost_device := NONE;
  scrub_busy := false;
  undefine scrub_chunk;
  undefine scrub_data;
  for i : link_t do
    queue[i] := 0;
    flush_pending[i] := false;
    done_valid[i] := false;
    merge_done[i] := false;
    sweep_links[i] := false;
  endfor;
  sweep_active := false;
  for i : link_t do
    engine_read[i] := CR_NONE;
    undefine read_sector[i];
    undefine read_words[i];
    read_words[i].valid := false;
    discard[i] := false;
  endfor;
  read_busy := false;

  for x : sector_t do
    allowed[x][false] := true;
    allowed[x][true] := false;
    lost_sector[x] := false;
    flush_need[x] := false;
  endfor;

  frame_drops := 0;
  ack_drops := 0;
  clock_losses := 0;
  host_restarts := 0;
  core_resets := 0;
  write_fails := 0;
  ring_losses := 0;
  device_losses := 0;
  sdram_errors := 0;
end;

-- HOST

ruleset i : link_t; dropped : boolean do
  rule "host sends frame"
    (!dropped | frame_drops < FRAME_DROPS) &
    host[i].phase = H_RUN &
    host[i].next < script_length(i, host[i].life) &
    host[i].next - host[i].oldest < RX_SLOTS
  ==>
  var f : frame_t;
  begin
    alias h : host[i] do
      f := script_frame(i, h.life, h.next);
      f.seq := seq_add(h.oldest_seq, h.next - h.oldest);
      if f.kind = K_WRITE then allowed[f.sector][f.value] := true; endif;
      h.next := h.next + 1;
      if h.next > h.sent then h.sent := h.next; endif;
      if dropped then frame_drops := frame_drops + 1; else deliver(i, f); endif;
    endalias;
  end;

  -- A SYNC is resent only after it was lost, because a second copy in the FIFO changes nothing.
  rule "host sends SYNC"
    (!dropped | frame_drops < FRAME_DROPS) & host[i].phase = H_SYNC & !host[i].sync_sent
  ==>
  var f : frame_t;
  begin
    undefine f;
    f.kind := K_SYNC;
    f.pending := host[i].oldest < host[i].sent;
    if isundefined(host[i].oldest_seq) then f.seq := 0;
    else f.seq := host[i].oldest_seq;
    endif;
    f.life := host[i].life;
    if dropped then
      frame_drops := frame_drops + 1;
    else
      host[i].sync_sent := core[i].line = L_UP & core[i].count < RX_SLOTS;
      deliver(i, f);
    endif;
  end;
endruleset;

ruleset i : link_t do
  -- The host timeout is longer than the FIFO drain and the ACK latency, so it fires only when the
  -- controller has taken every frame sent and no ACK is on the return wire.
  rule "host replay timeout"
    host[i].phase = H_RUN & host[i].next > host[i].oldest &
    core[i].count = 0 & core[i].reader = R_IDLE & !core[i].return_full
  ==>
  begin
    host[i].next := host[i].oldest;
  end;

  rule "host restarts"
    host_restarts < HOST_RESTARTS & host[i].life = 0
  ==>
  begin
    host_restarts := host_restarts + 1;
    alias h : host[i] do
      h.life := 1;
      h.oldest := 0;
      h.next := 0;
      h.sent := 0;
      if SYNC_HANDSHAKE = 1 then undefine h.oldest_seq; else h.oldest_seq := 0; endif;
      if RESTART_DROPS_CLOCK = 1 then
        h.phase := H_RESTART;
        if core[i].line = L_UP | core[i].line = L_TRAIN then clock_lost(i); endif;
      else
        h.phase := H_TRAIN;
      endif;
    endalias;
  end;

  rule "host receives ACK"
    core[i].return_full
  ==>
  var a : status_t;
  var d : seq_t;
  begin
    a := core[i].return_frame;
    core[i].return_full := false;
    undefine core[i].return_frame;
    alias h : host[i] do
      switch h.phase
      case H_RESTART:
        -- the clock is held off until the controller shows the drop
        if !a.locked then h.phase := H_TRAIN; endif;

      case H_TRAIN:
        if a.locked then
          h.next := h.oldest;
          if SYNC_HANDSHAKE = 1 then h.phase := H_SYNC; h.sync_sent := false; else h.phase := H_RUN; endif;
        endif;

      case H_SYNC:
        if !a.locked then
          h.phase := H_TRAIN;
        elsif a.up then
          if h.oldest < h.sent then
            d := seq_diff(a.ack, h.oldest_seq);
            assert d <= h.sent - h.oldest "SYNC answer outside the host window";
            host_advance(i, d);
          else
            h.oldest_seq := a.ack;
          endif;
          h.next := h.oldest;
          h.phase := H_RUN;
        endif;

      case H_RUN:
        if !a.locked then
          h.next := h.oldest;
          h.phase := H_TRAIN;
        elsif SYNC_HANDSHAKE = 1 & !a.up then
          h.next := h.oldest;
          h.phase := H_SYNC; h.sync_sent := false;
        else
          d := seq_diff(a.ack, h.oldest_seq);
          if d != 0 & d <= h.sent - h.oldest then
            host_advance(i, d);
            if h.next < h.oldest then h.next := h.oldest; endif;
          elsif d != 0 & SYNC_HANDSHAKE = 1 then
            error "ACK outside the host window";
          endif;
        endif;
      endswitch;
    endalias;
  end;
endruleset;

-- RETURN LINK

ruleset i : link_t do
  -- The 2 us repeat is modeled by the resends that can change the host: after a lost ACK, while the
  -- host trains or waits for its SYNC answer, and while it has unacknowledged frames. A repeat to an
  -- idle running host changes nothing there and is left out.
  rule "return link sends ACK"
    !core[i].return_full &
    (link_status(i) != core[i].last_sent |
     (ACK_REPEAT = 1 &
      (core[i].repeat_due | host[i].phase != H_RUN | host[i].sent > host[i].oldest)))
  ==>
  begin
    core[i].return_frame := link_status(i);
    core[i].return_full := true;
    core[i].last_sent := link_status(i);
    core[i].repeat_due := false;
  end;

  rule "return link loses ACK"
    ack_drops < ACK_DROPS & core[i].return_full
  ==>
  begin
    ack_drops := ack_drops + 1;
    core[i].return_full := false;
    undefine core[i].return_frame;
    core[i].repeat_due := ACK_REPEAT = 1;
  end;
endruleset;

-- LINE EVENTS

ruleset i : link_t do
  rule "forwarded clock lost"
    clock_losses < CLOCK_LOSSES & (core[i].line = L_UP | core[i].line = L_TRAIN)
  ==>
  begin
    clock_losses := clock_losses + 1;
    clock_lost(i);
  end;

  -- finish granted moves, cancel waiting requests, then empty the FIFO and reset rx
  rule "reader drained, rx reset"
    core[i].line = L_DRAIN & core[i].reader = R_IDLE
  ==>
  begin
    fifo_clear(i);
    core[i].line := L_DOWN;
  end;

  rule "clock returns"
    core[i].line = L_DOWN & host[i].phase != H_RESTART
  ==>
  begin
    core[i].line := L_TRAIN;
  end;

  rule "receiver locks on training"
    core[i].line = L_TRAIN & host[i].phase = H_TRAIN
  ==>
  begin
    core[i].line := L_UP;
    core[i].rx_locked := true;
    if SYNC_HANDSHAKE = 0 then core[i].link_up := true; endif;
  end;
endruleset;

rule "core reset"
  core_resets < CORE_RESETS &
  (forall i : link_t do core[i].reader = R_IDLE & core[i].line != L_DRAIN endforall) &
  engine.phase = F_IDLE
==>
begin
  core_resets := core_resets + 1;
  for i : link_t do
    core[i].expected := 0;
    core[i].seq_valid := false;
    core[i].link_up := false;
    core[i].rx_locked := false;
    fifo_clear(i);
    if core[i].line = L_UP then core[i].line := L_TRAIN; endif;
    executed[i].valid := false;
    undefine executed[i].life;
    undefine executed[i].index;
  endfor;
  -- CORE_RESET tells the host that a pending FLUSH_DONE will not come
  slot.flush_request := false;
  for x : sector_t do flush_need[x] := false; endfor;
end;

-- CORE READER

ruleset i : link_t do
  rule "reader takes frame"
    core[i].line = L_UP & core[i].reader = R_IDLE & core[i].count > 0
  ==>
  var f : frame_t;
  var d : seq_t;
  begin
    alias q : core[i] do
      f := q.fifo[0];
      if f.kind = K_SYNC then
        assert SYNC_HANDSHAKE = 1 "SYNC without the handshake";
        if !q.seq_valid then
          q.expected := f.seq;
        elsif f.pending & seq_diff(q.expected, f.seq) > HALF then
          error "SEQ_GAP: host oldest frame is ahead of E";
        endif;
        q.seq_valid := true;
        q.link_up := true;
        fifo_pop(i);
      elsif !q.link_up then
        fifo_pop(i);
      else
        d := seq_diff(q.expected, f.seq);
        if d != 0 then
          fifo_pop(i);
        elsif f.kind = K_FLUSH & EVENTS = 1 then
          q.reader := R_FLUSH_WAIT;
        elsif f.kind = K_FLUSH then
          for x : sector_t do
            if slot.valid & slot.tag = x / 2 & slot.dirty[x % 2] then flush_need[x] := true; endif;
          endfor;
          if any_dirty() then slot.flush_request := true; endif;
          check_order(i, f);
          q.expected := seq_add(q.expected, 1);
          fifo_pop(i);
        else
          q.reader := R_WAIT;
        endif;
      endif;
    endalias;
  end;

  rule "cache manager looks up"
    core[i].reader = R_WAIT & core[i].fifo[0].kind != K_READ & engine_read[i] = CR_NONE &
    lock_holder(core[i].fifo[0].sector / 2) = 3 & lock_room() &
    !(slot.valid & slot.tag != core[i].fifo[0].sector / 2 & slot.flush_request)
  ==>
  var s : stripe_t;
  begin
    s := core[i].fifo[0].sector / 2;
    if slot.valid & slot.tag != s & (any_dirty() | lock_holder(slot.tag) != 3) then
      -- miss into a full set: start the eviction, keep only the request
      slot.flush_request := true;
    else
      if !(slot.valid & slot.tag = s) then
        undefine slot;
        slot.valid := true;
        slot.tag := s;
        for c : chunk_t do slot.dirty[c] := false; slot.bad[c] := false; endfor;
        slot.flush_request := false;
      endif;
      lock_take(s, i);
      core[i].reader := R_GRANTED;
    endif;
  end;

  -- A READ of a dirty sector is served from SDRAM under the lock, here in one step. Any other
  -- READ keeps the lock until the stripe engine has returned its words.
  rule "cache manager looks up READ"
    core[i].reader = R_WAIT & core[i].fifo[0].kind = K_READ & engine_read[i] = CR_NONE &
    lock_holder(core[i].fifo[0].sector / 2) = 3 & lock_room()
  ==>
  var f : frame_t;
  begin
    f := core[i].fifo[0];
    if slot.valid & slot.tag = f.sector / 2 & slot.dirty[f.sector % 2] then
      check_order(i, f);
      core[i].expected := seq_add(core[i].expected, 1);
      core[i].reader := R_IDLE;
      fifo_pop(i);
    elsif READ_DRAIN = 1 & core[i].line = L_DRAIN then
      -- granted under the cancel, so the grant is answered by releasing the lock
      lock_take(f.sector / 2, i);
      read_sector[i] := f.sector;
      engine_read[i] := CR_RELEASE;
      core[i].reader := R_IDLE;
    else
      lock_take(f.sector / 2, i);
      engine_read[i] := CR_ENGINE_WAIT;
      read_sector[i] := f.sector;
      read_words[i].life := f.life;
      read_words[i].index := f.index;
      core[i].reader := R_READ_WAIT;
    endif;
  end;

  rule "stripe engine takes READ"
    engine_read[i] = CR_ENGINE_WAIT & engine.phase = F_IDLE & !read_busy
  ==>
  begin
    read_busy := true;
    engine_read[i] := CR_ENGINE;
    read_words[i].valid := true;
    read_words[i].value := flash_read(read_sector[i] / 2, read_sector[i] % 2);
  end;

  rule "reader takes READ words"
    read_words[i].valid & !discard[i] & core[i].reader = R_READ_WAIT
  ==>
  var f : frame_t;
  begin
    f := core[i].fifo[0];
    assert f.kind = K_READ & f.life = read_words[i].life & f.index = read_words[i].index
      "READ_DATA answers another READ";
    check_order(i, f);
    core[i].expected := seq_add(core[i].expected, 1);
    core[i].reader := R_IDLE;
    fifo_pop(i);
    read_words[i].valid := false;
    read_busy := false;
    engine_read[i] := CR_RELEASE;
  end;

  -- The reader takes the words of a READ withdrawn by a drain in any phase, link down included.
  rule "reader discards late READ words"
    read_words[i].valid & discard[i]
  ==>
  begin
    read_words[i].valid := false;
    discard[i] := false;
    read_busy := false;
    engine_read[i] := CR_RELEASE;
  end;

  rule "cache manager releases READ lock"
    engine_read[i] = CR_RELEASE
  ==>
  begin
    lock_release(read_sector[i] / 2, i);
    engine_read[i] := CR_NONE;
    undefine read_sector[i];
    undefine read_words[i];
    read_words[i].valid := false;
  end;

  rule "link cancels waiting request"
    CLOCK_LOSS_DRAIN = 1 & core[i].line = L_DRAIN & core[i].reader = R_WAIT
  ==>
  begin
    core[i].reader := R_IDLE;
  end;

  rule "link moves sector to SDRAM"
    core[i].reader = R_GRANTED
  ==>
  var f : frame_t;
  var c : chunk_t;
  begin
    f := core[i].fifo[0];
    c := f.sector % 2;
    assert slot.valid & slot.tag = f.sector / 2 "grant into a slot of another stripe";
    slot.data[c] := f.value;
    slot.writer[c] := f.sector / 2;
    slot.bad[c] := false;
    lost_sector[f.sector] := false;
    core[i].reader := R_MOVED;
  end;

  rule "cache manager sets dirty, releases lock"
    core[i].reader = R_MOVED
  ==>
  var f : frame_t;
  begin
    f := core[i].fifo[0];
    slot.dirty[f.sector % 2] := true;
    lock_release(f.sector / 2, i);
    check_order(i, f);
    core[i].expected := seq_add(core[i].expected, 1);
    core[i].reader := R_IDLE;
    fifo_pop(i);
  end;
endruleset;

-- FLUSH ENGINE

rule "flush engine takes slot"
  engine.phase = F_IDLE & !read_busy & any_dirty() & lock_holder(slot.tag) = 3 & lock_room() &
  (slot.flush_request | AGING = 1)
==>
begin
  lock_take(slot.tag, 2);
  engine.phase := F_STAGE;
  engine.stripe := slot.tag;
  engine.attempts := 0;
  engine.began := false;
  engine.events := 0;
end;

rule "flush engine reads slot"
  engine.phase = F_STAGE
==>
var s : stripe_t;
begin
  s := engine.stripe;
  if exists c : chunk_t do slot.dirty[c] & slot.bad[c] endexists then
    if RETRY_LIMIT = 1 & engine.attempts = FLUSH_RETRIES then
      -- SECTOR_LOST event, then flush the rest as a partial stripe
      for c : chunk_t do
        if slot.dirty[c] & slot.bad[c] then
          slot.dirty[c] := false;
          slot.bad[c] := false;
          undefine slot.data[c];
          undefine slot.writer[c];
          flush_need[s * 2 + c] := false;
          if EVENTS = 1 then engine.events := engine.events + 1; endif;
        endif;
      endfor;
      -- once a device write has begun the parity must still be rewritten, so the stripe is staged again
      if !any_dirty() & (LOST_SECTOR_PARITY = 0 | !engine.began) then engine_done(); endif;
    elsif engine.attempts < FLUSH_RETRIES then
      engine.attempts := engine.attempts + 1;
    endif;
  else
    -- degraded partial stripe: rebuild the lost chunk into the slot before any flash write
    if DEGRADED_REBUILD = 1 & lost_device < 2 & !engine.began & !slot.dirty[lost_device] then
      slot.data[lost_device] := flash_read(s, lost_device);
      slot.writer[lost_device] := s;
      slot.dirty[lost_device] := true;
    endif;
    engine_stage();
  endif;
end;

ruleset d : device_t do
  rule "device write completes"
    engine.phase = F_WRITE & engine.pending[d]
  ==>
  begin
    flash[engine.stripe][d] := engine.staged[d];
    engine.pending[d] := false;
    engine.began := true;
  end;
endruleset;

ruleset d : device_t; torn : boolean do
  rule "device write fails, retried from ring"
    write_fails < WRITE_FAILS & engine.phase = F_WRITE & engine.pending[d]
  ==>
  begin
    write_fails := write_fails + 1;
    flash[engine.stripe][d] := torn;
    engine.began := true;
  end;
endruleset;

rule "staging ring lost, recompute"
  ring_losses < RING_LOSSES & engine.phase = F_WRITE & engine.began &
  (exists d : device_t do engine.pending[d] endexists)
==>
begin
  ring_losses := ring_losses + 1;
  undefine engine.staged;
  undefine engine.pending;
  engine.phase := F_STAGE;
end;

rule "flush engine completes"
  engine.phase = F_WRITE & !(exists d : device_t do engine.pending[d] endexists)
==>
begin
  engine_done();
end;

-- EVENT PATH
-- The merge keeps one pending event per source and passes it to the link queues. Its two output
-- stages only add room and are left out, and the stripe engine's event slot stands for its pending
-- event. A SECTOR_LOST goes to both links, once both queues have a free slot, and it is passed ahead
-- of a FLUSH_DONE.

rule "merge takes SECTOR_LOST"
  engine.phase = F_REPORT & engine.events > 0 &
  (forall i : link_t do queue[i] < EVENT_QUEUE endforall)
==>
begin
  engine.events := engine.events - 1;
  for i : link_t do queue[i] := queue[i] + 1; endfor;
end;

rule "done report"
  engine.phase = F_REPORT & engine.events = 0
==>
begin
  engine_finish();
end;

ruleset i : link_t do
  rule "cache manager takes FLUSH"
    core[i].reader = R_FLUSH_WAIT & !flush_pending[i]
  ==>
  var f : frame_t;
  begin
    f := core[i].fifo[0];
    for x : sector_t do
      if slot.valid & slot.tag = x / 2 & slot.dirty[x % 2] then flush_need[x] := true; endif;
    endfor;
    flush_pending[i] := true;
    check_order(i, f);
    core[i].expected := seq_add(core[i].expected, 1);
    core[i].reader := R_IDLE;
    fifo_pop(i);
  end;

  rule "merge takes FLUSH_DONE"
    done_valid[i] & !merge_done[i]
  ==>
  begin
    done_valid[i] := false;
    merge_done[i] := true;
  end;

  rule "merge passes FLUSH_DONE"
    merge_done[i] & queue[i] < EVENT_QUEUE & !(engine.phase = F_REPORT & engine.events > 0)
  ==>
  begin
    merge_done[i] := false;
    queue[i] := queue[i] + 1;
  end;

  -- The reader sends an event only while it is idle or waits for a grant, or, with the fix, while a
  -- FLUSH waits for the cache manager's ready.
  rule "reader takes event"
    queue[i] > 0 &
    (core[i].reader = R_IDLE | core[i].reader = R_WAIT |
     (DRAIN_WHILE_FLUSH_WAITS = 1 & core[i].reader = R_FLUSH_WAIT))
  ==>
  begin
    queue[i] := queue[i] - 1;
  end;
endruleset;

-- A FLUSH whose link still holds its last FLUSH_DONE waits for the next sweep.
rule "sweep starts"
  EVENTS = 1 & !sweep_active &
  (exists i : link_t do flush_pending[i] & !done_valid[i] endexists)
==>
begin
  sweep_active := true;
  for i : link_t do
    sweep_links[i] := flush_pending[i] & !done_valid[i];
    if sweep_links[i] then flush_pending[i] := false; endif;
  endfor;
  if any_dirty() then slot.flush_request := true; endif;
end;

rule "sweep ends"
  sweep_active & engine.phase = F_IDLE & !slot.flush_request
==>
begin
  for i : link_t do
    if sweep_links[i] then done_valid[i] := true; endif;
    sweep_links[i] := false;
  endfor;
  sweep_active := false;
end;

-- DEVICE AND SDRAM FAULTS

ruleset d : device_t do
  rule "device lost"
    device_losses < DEVICE_LOSSES & engine.phase = F_IDLE
  ==>
  begin
    device_losses := device_losses + 1;
    lost_device := d;
  end;
endruleset;

ruleset c : chunk_t do
  rule "uncorrectable SDRAM word in dirty sector"
    sdram_errors < SDRAM_ERRORS & slot.valid & slot.dirty[c] & !slot.bad[c]
  ==>
  begin
    sdram_errors := sdram_errors + 1;
    slot.bad[c] := true;
    lost_sector[slot.tag * 2 + c] := true;
  end;

  -- The sweep covers every SDRAM word whether or not it holds dirty data. A sector that was never
  -- written reads as false.
  rule "scrubber reads and writes back in one grant"
    SCRUB_ONE_GRANT = 1 & slot.valid & slot.dirty[c] & !slot.bad[c]
  ==>
  begin
    slot.data[c] := slot.data[c];
  end;

  rule "scrubber reads burst"
    SCRUB_ONE_GRANT = 0 & !scrub_busy & slot.valid & !slot.bad[c]
  ==>
  begin
    scrub_busy := true;
    scrub_chunk := c;
    if isundefined(slot.data[c]) then scrub_data := false; else scrub_data := slot.data[c]; endif;
  end;
endruleset;

rule "scrubber writes back burst"
  scrub_busy
==>
begin
  if slot.valid then slot.data[scrub_chunk] := scrub_data; endif;
  scrub_busy := false;
  undefine scrub_chunk;
  undefine scrub_data;
end;

-- OWNERSHIP

invariant "one owner per stripe lock"
  forall e : entry_t do forall f : entry_t do
    e = f | !lock[e].valid | !lock[f].valid | lock[e].stripe != lock[f].stripe
  endforall endforall;

invariant "every lock is held by an active owner"
  forall e : entry_t do
    !lock[e].valid |
    (lock[e].owner = 2 & engine.phase != F_IDLE & engine.stripe = lock[e].stripe) |
    (lock[e].owner < 2 &
     (core[lock[e].owner].reader = R_GRANTED | core[lock[e].owner].reader = R_MOVED) &
     core[lock[e].owner].fifo[0].sector / 2 = lock[e].stripe) |
    (lock[e].owner < 2 & engine_read[lock[e].owner] != CR_NONE &
     read_sector[lock[e].owner] / 2 = lock[e].stripe)
  endforall;

-- The drain may wait for an SDRAM move but never for the stripe engine.
invariant "a draining reader waits for no flash read"
  forall i : link_t do !(core[i].line = L_DRAIN & core[i].reader = R_READ_WAIT) endforall;

invariant "dirty data in a way belongs to its tag"
  !slot.valid | forall c : chunk_t do !slot.dirty[c] | slot.writer[c] = slot.tag endforall;

-- DATA

invariant "acknowledged sector readable with its latest value"
  forall x : sector_t do
    lost_sector[x] |
    (engine.phase != F_IDLE & engine.stripe = x / 2) |
    allowed[x][sector_read(x)]
  endforall;

-- PROGRESS

liveness "links finish and flushes complete"
  (forall i : link_t do
     host[i].phase = H_RUN & host[i].oldest = script_length(i, host[i].life)
   endforall) &
  (forall x : sector_t do !flush_need[x] endforall) &
  (forall e : entry_t do !lock[e].valid endforall) &
  !sweep_active &
  (forall i : link_t do queue[i] = 0 & !done_valid[i] & !merge_done[i] & !flush_pending[i] endforall) &
  (forall i : link_t do engine_read[i] = CR_NONE endforall);

-- ============================================================================
-- l1d_messages.m  L1, buffer, miss queue and L2 message protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and types
-- ----------------------------------------------------------------------------

const
  SECTORS  : 4;
  ENTRIES  : 2;
  MQ_DEPTH : 2;
  FULL     : 2;

type
  sector_t      : 0..SECTORS-1;
  half_t        : 0..1;
  slot_t        : 0..1;
  entry_t       : 0..ENTRIES-1;
  mq_t          : 0..MQ_DEPTH-1;
  beat_t        : 0..SECTORS-1;
  level_t       : 0..ENTRIES-1;

  -- 0 is the newest value of the sector's byte, 1 any older one
  age_t         : 0..1;

  -- Store width: one sector of the half (0 or 1) or the whole half
  kind_t        : 0..FULL;

  op_t          : enum {op_load, op_store, op_release, op_evict, op_store_other};
  entry_state_t : enum {entry_free, entry_open, entry_draining};
  owner_t       : enum {owner_line, owner_other};
  mq_state_t    : enum {mq_idle, mq_wait, mq_request, mq_accepted, mq_secondary};

  l1_sector_r : record
    valid : boolean;
    data  : age_t;
    dirty : boolean;
  end;

  row_r : record
    mask : boolean;
    data : age_t;
  end;

  entry_r : record
    state  : entry_state_t;
    owner  : owner_t;
    pinned : boolean;
    marked : boolean;
    beat   : beat_t;
    row    : array [sector_t] of row_r;
  end;

  mq_r : record
    state  : mq_state_t;
    half   : half_t;
    fill   : array [slot_t] of age_t;
    expect : array [slot_t] of age_t;
  end;

  request_r : record
    valid : boolean;
    op    : op_t;
    half  : half_t;
    kind  : kind_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  line_valid  : boolean;
  in_buffer   : boolean;
  l1          : array [sector_t] of l1_sector_r;
  wcb         : array [entry_t] of entry_r;
  older_entry : entry_t;
  mq          : array [mq_t] of mq_r;
  memory      : array [sector_t] of age_t;
  request     : request_r;
  drain_level : level_t;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function sector_of(half : half_t; slot : slot_t) : sector_t;
begin
  return 2 * half + slot;
end;

function covers(kind : kind_t; slot : slot_t) : boolean;
begin
  return kind = FULL | kind = slot;
end;

function occupancy() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if wcb[e].state != entry_free then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function read_outstanding() : boolean;
begin
  return exists m : mq_t do
    mq[m].state = mq_request | mq[m].state = mq_accepted
  endexists;
end;

function fill_pending() : boolean;
begin
  return exists m : mq_t do
    mq[m].state = mq_wait | mq[m].state = mq_request | mq[m].state = mq_accepted
  endexists;
end;

function half_pending(half : half_t) : boolean;
begin
  return exists m : mq_t do
    mq[m].state != mq_idle & mq[m].state != mq_secondary & mq[m].half = half
  endexists;
end;

function line_draining() : boolean;
begin
  return exists e : entry_t do
    wcb[e].state = entry_draining & wcb[e].owner = owner_line
  endexists;
end;

function has_open(owner : owner_t) : boolean;
begin
  return exists e : entry_t do
    wcb[e].state = entry_open & wcb[e].owner = owner
  endexists;
end;

function has_free() : boolean;
begin
  return exists e : entry_t do wcb[e].state = entry_free endexists;
end;

function line_dirty() : boolean;
begin
  return line_valid & exists s : sector_t do l1[s].dirty endexists;
end;

function half_valid(half : half_t) : boolean;
begin
  return line_valid & l1[sector_of(half, 0)].valid & l1[sector_of(half, 1)].valid;
end;

function mq_free() : boolean;
begin
  return exists m : mq_t do mq[m].state = mq_idle endexists;
end;

-- A store sends every covered sector that is not valid to the buffer
function store_to_buffer(half : half_t; kind : kind_t) : boolean;
begin
  return exists j : slot_t do
    covers(kind, j) & !(line_valid & l1[sector_of(half, j)].valid)
  endexists;
end;

-- ----------------------------------------------------------------------------
-- When each operation can go on
-- ----------------------------------------------------------------------------

function can_load(half : half_t) : boolean;
begin
  return half_valid(half) | mq_free();
end;

function can_store(half : half_t; kind : kind_t) : boolean;
begin
  return !half_pending(half) &
         (!store_to_buffer(half, kind) | has_open(owner_line) | has_free());
end;

function can_release() : boolean;
begin
  return !line_dirty() | has_open(owner_line) | has_free();
end;

-- A way with a fill outstanding is never a victim
function can_evict() : boolean;
begin
  return !fill_pending() & (!line_dirty() | has_open(owner_line) | has_free());
end;

function can_store_other() : boolean;
begin
  return has_open(owner_other) | has_free();
end;

function slot_takes(op : op_t) : boolean;
begin
  return !request.valid | request.op = op;
end;

function slot_takes_half(op : op_t; half : half_t; kind : kind_t) : boolean;
begin
  return !request.valid |
         (request.op = op & request.half = half & (op = op_load | request.kind = kind));
end;

function waits_for_entry() : boolean;
begin
  if !request.valid | has_free() then
    return false;
  endif;
  switch request.op
  case op_store:
    return !half_pending(request.half) & !can_store(request.half, request.kind);
  case op_release:
    return !can_release();
  case op_evict:
    return !fill_pending() & !can_evict();
  case op_store_other:
    return !can_store_other();
  else
    return false;
  endswitch;
end;

function drain_candidate() : entry_t;
begin
  if occupancy() = ENTRIES then
    if !wcb[older_entry].pinned then
      return older_entry;
    endif;
    return 1 - older_entry;
  endif;
  for e : entry_t do
    if wcb[e].state != entry_free then
      return e;
    endif;
  endfor;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- State changes
-- ----------------------------------------------------------------------------

procedure clear_entry(e : entry_t);
begin
  wcb[e].state  := entry_free;
  undefine wcb[e].owner;
  wcb[e].pinned := false;
  wcb[e].marked := false;
  undefine wcb[e].beat;
  for s : sector_t do
    wcb[e].row[s].mask := false;
    undefine wcb[e].row[s].data;
  endfor;
  undefine older_entry;
end;

procedure clear_mq(m : mq_t);
begin
  mq[m].state := mq_idle;
  undefine mq[m].half;
  for j : slot_t do
    undefine mq[m].fill[j];
    undefine mq[m].expect[j];
  endfor;
end;

procedure invalidate_line();
begin
  line_valid := false;
  in_buffer  := false;
  for s : sector_t do
    l1[s].valid := false;
    undefine l1[s].data;
    l1[s].dirty := false;
  endfor;
end;

procedure finish_request();
begin
  request.valid := false;
  undefine request.op;
  undefine request.half;
  undefine request.kind;
end;

procedure park(op : op_t; half : half_t; kind : kind_t);
begin
  request.valid := true;
  request.op    := op;
  if op = op_load | op = op_store then
    request.half := half;
  endif;
  if op = op_store then
    request.kind := kind;
  endif;
end;

procedure take_entry(e : entry_t; owner : owner_t);
begin
  if occupancy() = 1 then
    older_entry := 1 - e;
  endif;
  wcb[e].state  := entry_open;
  wcb[e].owner  := owner;
  wcb[e].pinned := owner = owner_line & read_outstanding();
  wcb[e].marked := false;
end;

-- The line's open entry, taking a free one if it has none
function line_entry() : entry_t;
var chosen : entry_t;
begin
  for e : entry_t do
    if wcb[e].state = entry_open & wcb[e].owner = owner_line then
      return e;
    endif;
  endfor;
  for e : entry_t do
    if wcb[e].state = entry_free then
      chosen := e;
    endif;
  endfor;
  take_entry(chosen, owner_line);
  return chosen;
end;

-- Every other copy of sector s falls behind the store
procedure age_copies(s : sector_t);
begin
  if l1[s].valid then
    l1[s].data := 1;
  endif;
  for e : entry_t do
    if wcb[e].state != entry_free & wcb[e].owner = owner_line & wcb[e].row[s].mask then
      wcb[e].row[s].data := 1;
    endif;
  endfor;
  memory[s] := 1;
  for m : mq_t do
    if mq[m].state != mq_idle & s / 2 = mq[m].half then
      mq[m].expect[s % 2] := 1;
      if mq[m].state = mq_accepted then
        mq[m].fill[s % 2] := 1;
      endif;
    endif;
  endfor;
end;

-- Dirty sectors move whole into the line's open entry
procedure migrate();
var target : entry_t;
begin
  target := line_entry();
  for s : sector_t do
    if l1[s].dirty then
      wcb[target].row[s].mask := true;
      wcb[target].row[s].data := l1[s].data;
      l1[s].dirty             := false;
    endif;
  endfor;
end;

procedure reset_core();
begin
  invalidate_line();
  for e : entry_t do
    clear_entry(e);
  endfor;
  for m : mq_t do
    clear_mq(m);
  endfor;
  finish_request();

  -- The reset drops every dirty byte, so the L2 copy is the newest from here on
  for s : sector_t do
    memory[s] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start and core reset
-- ----------------------------------------------------------------------------

ruleset level : level_t do
  startstate "reset"
  begin
    reset_core();
    drain_level := level;
  end;
end;

rule "core reset"
  request.valid | occupancy() > 0 | fill_pending() | line_valid
==>
begin
  reset_core();
end;

-- ----------------------------------------------------------------------------
-- Loads
-- ----------------------------------------------------------------------------

ruleset half : half_t do
  rule "load hit"
    slot_takes_half(op_load, half, 0) & half_valid(half)
  ==>
  begin
    for j : slot_t do
      assert l1[sector_of(half, j)].data = 0 "load returned an old value";
    endfor;
    finish_request();
  end;

  rule "load miss"
    slot_takes_half(op_load, half, 0) & !half_valid(half) & mq_free()
  ==>
  var chosen : mq_t;
  begin
    if !line_valid then
      line_valid := true;
      in_buffer  := has_open(owner_line) | line_draining();
    endif;
    for m : mq_t do
      if mq[m].state = mq_idle then
        chosen := m;
      endif;
    endfor;
    if half_pending(half) then
      mq[chosen].state := mq_secondary;
    else
      mq[chosen].state := mq_wait;
    endif;
    mq[chosen].half := half;
    for j : slot_t do
      mq[chosen].expect[j] := 0;
    endfor;
    finish_request();
  end;

  rule "load waits"
    !request.valid & !can_load(half)
  ==>
  begin
    park(op_load, half, 0);
  end;
end;

-- ----------------------------------------------------------------------------
-- Stores
-- ----------------------------------------------------------------------------

ruleset half : half_t; kind : kind_t do
  rule "store"
    slot_takes_half(op_store, half, kind) & can_store(half, kind)
  ==>
  var s      : sector_t;
  var target : entry_t;
  begin
    if store_to_buffer(half, kind) then
      target := line_entry();
      if line_valid then
        in_buffer := true;
      endif;
    endif;
    for j : slot_t do
      if covers(kind, j) then
        s := sector_of(half, j);
        age_copies(s);
        if line_valid & l1[s].valid then
          l1[s].data  := 0;
          l1[s].dirty := true;
        else
          wcb[target].row[s].data := 0;
          wcb[target].row[s].mask := true;
        endif;
      endif;
    endfor;
    finish_request();
  end;

  rule "store waits"
    !request.valid & !can_store(half, kind)
  ==>
  begin
    park(op_store, half, kind);
  end;
end;

-- ----------------------------------------------------------------------------
-- Release, eviction and other lines
-- ----------------------------------------------------------------------------

rule "release"
  slot_takes(op_release) & can_release()
==>
begin
  if line_dirty() then
    migrate();
    in_buffer := true;
  endif;
  for e : entry_t do
    if wcb[e].state = entry_open & wcb[e].owner = owner_line then
      wcb[e].marked := true;
    endif;
  endfor;
  finish_request();
end;

rule "release waits"
  !request.valid & !can_release()
==>
begin
  park(op_release, 0, 0);
end;

rule "evict"
  slot_takes(op_evict) & can_evict()
==>
begin
  if line_dirty() then
    migrate();
  endif;
  invalidate_line();
  finish_request();
end;

rule "evict waits"
  !request.valid & !can_evict()
==>
begin
  park(op_evict, 0, 0);
end;

rule "store to another line"
  slot_takes(op_store_other) & can_store_other()
==>
var chosen : entry_t;
begin
  if !has_open(owner_other) then
    for e : entry_t do
      if wcb[e].state = entry_free then
        chosen := e;
      endif;
    endfor;
    take_entry(chosen, owner_other);
  endif;
  finish_request();
end;

rule "store to another line waits"
  !request.valid & !can_store_other()
==>
begin
  park(op_store_other, 0, 0);
end;

-- ----------------------------------------------------------------------------
-- L2 read and fill
-- ----------------------------------------------------------------------------

ruleset m : mq_t do
  -- A read also waits for a released entry of its line, because pinning it
  -- again could hold the released bytes back from L2 without bound.
  rule "read issue"
    mq[m].state = mq_wait & !line_draining() &
    !exists e : entry_t do wcb[e].marked & wcb[e].owner = owner_line endexists
  ==>
  begin
    assert !exists e : entry_t do wcb[e].marked & wcb[e].owner = owner_line endexists
      "released entry pinned again by a later read";
    mq[m].state := mq_request;
    for e : entry_t do
      if wcb[e].state = entry_open & wcb[e].owner = owner_line then
        wcb[e].pinned := true;
      endif;
    endfor;
  end;

  rule "l2 accepts read"
    mq[m].state = mq_request
  ==>
  begin
    assert !line_draining() "I5 read of a line while it drains";
    for j : slot_t do
      mq[m].fill[j] := memory[sector_of(mq[m].half, j)];
    endfor;
    mq[m].state := mq_accepted;
  end;

  rule "fill"
    mq[m].state = mq_accepted
  ==>
  var half   : half_t;
  var merged : array [slot_t] of age_t;
  var s      : sector_t;
  begin
    half := mq[m].half;
    assert line_valid "fill for a line that is not present";
    assert !line_draining() "I4 fill while the line drains";

    -- merge buffered bytes over the fill
    for j : slot_t do
      s := sector_of(half, j);
      assert !l1[s].valid "fill for a valid sector";
      merged[j] := mq[m].fill[j];
      for e : entry_t do
        if wcb[e].state = entry_open & wcb[e].owner = owner_line & wcb[e].row[s].mask then
          merged[j] := wcb[e].row[s].data;
        endif;
      endfor;
      l1[s].valid := true;
      l1[s].data  := merged[j];
    endfor;

    -- answer every load waiting on the half
    for n : mq_t do
      if n = m | mq[n].state = mq_secondary then
        if mq[n].half = half then
          for j : slot_t do
            assert merged[j] = mq[n].expect[j] "load returned an old value";
          endfor;
          clear_mq(n);
        endif;
      endif;
    endfor;

    if !read_outstanding() then
      for e : entry_t do
        wcb[e].pinned := false;
      endfor;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain and L2 write
-- ----------------------------------------------------------------------------

rule "drain start"
  occupancy() > 0 &
  !exists e : entry_t do wcb[e].state = entry_draining endexists &
  !wcb[drain_candidate()].pinned &
  (occupancy() > drain_level | waits_for_entry() |
   exists e : entry_t do wcb[e].marked endexists)
==>
var e : entry_t;
begin
  e := drain_candidate();
  assert !(wcb[e].owner = owner_line & read_outstanding()) "I4 drain while a read is outstanding";
  wcb[e].state := entry_draining;

  -- Other lines hold no modelled data, so their drain is one step
  if wcb[e].owner = owner_line then
    wcb[e].beat := 0;
  else
    wcb[e].beat := SECTORS - 1;
  endif;
end;

ruleset e : entry_t do
  rule "l2 accepts write beat"
    wcb[e].state = entry_draining
  ==>
  var s : sector_t;
  begin
    s := wcb[e].beat;
    if wcb[e].owner = owner_line then
      assert !read_outstanding() "I4 write beat while a read is outstanding";
      if wcb[e].row[s].mask then
        assert wcb[e].row[s].data <= memory[s] "L2 write older than memory";
        memory[s] := wcb[e].row[s].data;
      endif;
    endif;
    if s = SECTORS - 1 then
      clear_entry(e);
    else
      wcb[e].beat := s + 1;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "I1 every dirty byte lies in a valid sector"
  forall s : sector_t do
    l1[s].dirty -> (line_valid & l1[s].valid)
  endforall;

invariant "I2 a valid sector holds the newest value"
  forall s : sector_t do
    l1[s].valid -> l1[s].data = 0
  endforall;

invariant "I3 one open entry per line and one drain at a time"
  !(wcb[0].state = entry_open & wcb[1].state = entry_open &
    wcb[0].owner = owner_line & wcb[1].owner = owner_line) &
  !(wcb[0].state = entry_draining & wcb[1].state = entry_draining);

invariant "I4 no drain of a line with a read outstanding"
  line_draining() -> !read_outstanding();

invariant "I5 no read issued while the line drains"
  line_draining() -> forall m : mq_t do mq[m].state != mq_request endforall;

invariant "pinned while a read is outstanding"
  forall e : entry_t do
    (wcb[e].state = entry_open & wcb[e].owner = owner_line & read_outstanding()) ->
    wcb[e].pinned
  endforall;

invariant "in_buffer set while a present line has an entry"
  (line_valid & exists e : entry_t do
     wcb[e].state != entry_free & wcb[e].owner = owner_line endexists) -> in_buffer;

-- A byte that neither L1 nor an entry holds dirty is newest in L2
invariant "L2 holds every clean byte"
  forall s : sector_t do
    (!l1[s].dirty &
     !exists e : entry_t do
        wcb[e].state != entry_free & wcb[e].owner = owner_line & wcb[e].row[s].mask
      endexists) -> memory[s] = 0
  endforall;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every request leaves the head"
  !request.valid;

liveness "every load is answered"
  forall m : mq_t do mq[m].state = mq_idle endforall;

liveness "every released entry drains"
  forall e : entry_t do !wcb[e].marked endforall;

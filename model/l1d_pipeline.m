-- ============================================================================
-- l1d_pipeline.m  Cycle model of stages P1 to P4 and their tables
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and types
-- ----------------------------------------------------------------------------

const
  WAYS           : 2;
  LINES          : 3;
  ENTRIES        : 2;
  MQ_DEPTH       : 2;
  DRAIN_PATIENCE : 4;
  DRAIN_LEVEL    : 1;
  MAX_REQUESTS   : 5;

type
  way_t    : 0..WAYS-1;
  line_t   : 0..LINES-1;
  half_t   : 0..1;
  entry_t  : 0..ENTRIES-1;
  mq_t     : 0..MQ_DEPTH-1;
  wait_t   : 0..DRAIN_PATIENCE;

  -- 0 is the newest value in request order, 1 any older one
  age_t    : 0..1;

  op_t        : enum {op_load, op_store, op_release};
  entry_state : enum {entry_free, entry_open, entry_draining};
  mq_state    : enum {mq_idle, mq_wait, mq_request, mq_accepted, mq_filled, mq_secondary};
  fill_phase  : enum {fill_idle, fill_tag, fill_rows, fill_write, fill_answer};

  request_r : record
    valid  : boolean;
    op     : op_t;
    line   : line_t;
    half   : half_t;
    full   : boolean;
    data   : age_t;
    expect : age_t;
  end;

  -- P2 keeps whether its tag data is current and how far a migration got
  p2_r : record
    valid : boolean;
    req   : request_r;
    fresh : boolean;
    held  : boolean;
    step  : 0..2;
    entry : entry_t;
  end;

  p3_r : record
    valid     : boolean;
    req       : request_r;
    cycles    : 0..2;
    entry     : entry_t;
    writeback : boolean;
    way       : way_t;
    value     : age_t;
  end;

  way_r : record
    valid     : boolean;
    line      : line_t;
    sector    : array [half_t] of boolean;
    in_buffer : boolean;
    dirty     : array [half_t] of boolean;
    pending   : boolean;
    data      : array [half_t] of age_t;
  end;

  row_r : record
    mask : boolean;
    data : age_t;
  end;

  entry_r : record
    state  : entry_state;
    line   : line_t;
    marked : boolean;
    locked : boolean;
    row    : array [half_t] of row_r;
  end;

  mq_r : record
    state  : mq_state;
    line   : line_t;
    half   : half_t;
    expect : age_t;
    fill   : age_t;
  end;

  sequencer_r : record
    phase  : fill_phase;
    mq     : mq_t;
    line   : line_t;
    half   : half_t;
    way    : way_t;
    merged : age_t;
  end;

  drain_r : record
    active : boolean;
    entry  : entry_t;
    beat   : half_t;
    waited : wait_t;
  end;

  offer_t : 0..15;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  skid        : request_r;
  p1          : request_r;
  p2          : p2_r;
  p3          : p3_r;
  way         : array [way_t] of way_r;
  lru         : way_t;
  wcb         : array [entry_t] of entry_r;
  older_entry : entry_t;
  mq          : array [mq_t] of mq_r;
  sequencer   : sequencer_r;
  drain       : drain_r;
  memory      : array [line_t] of array [half_t] of age_t;
  issued      : 0..MAX_REQUESTS;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function find_way(line : line_t) : 0..WAYS;
begin
  for w : way_t do
    if way[w].valid & way[w].line = line then
      return w;
    endif;
  endfor;
  return WAYS;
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

function read_outstanding(line : line_t) : boolean;
begin
  return exists m : mq_t do
    (mq[m].state = mq_request | mq[m].state = mq_accepted) & mq[m].line = line
  endexists;
end;

-- The pin holds until the fill has merged the rows, not only until the L2
-- hands the fill over, because the merge reads the entry after acceptance.
function pinned(e : entry_t) : boolean;
begin
  return wcb[e].state = entry_open &
         exists m : mq_t do
           (mq[m].state = mq_request | mq[m].state = mq_accepted | mq[m].state = mq_filled) &
           mq[m].line = wcb[e].line
         endexists;
end;

function half_pending(line : line_t; half : half_t) : boolean;
begin
  return exists m : mq_t do
    mq[m].state != mq_idle & mq[m].state != mq_secondary &
    mq[m].line = line & mq[m].half = half
  endexists;
end;

function line_pending(line : line_t) : boolean;
begin
  return half_pending(line, 0) | half_pending(line, 1);
end;

function open_entry(line : line_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if wcb[e].state = entry_open & wcb[e].line = line then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry() : 0..ENTRIES;
begin
  for e : entry_t do
    if wcb[e].state = entry_free then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function line_in_buffer(line : line_t) : boolean;
begin
  return exists e : entry_t do wcb[e].state != entry_free & wcb[e].line = line endexists;
end;

function line_draining(line : line_t) : boolean;
begin
  return exists e : entry_t do wcb[e].state = entry_draining & wcb[e].line = line endexists;
end;

function line_marked(line : line_t) : boolean;
begin
  return exists e : entry_t do wcb[e].marked & wcb[e].line = line endexists;
end;

function mq_free() : 0..MQ_DEPTH;
begin
  for m : mq_t do
    if mq[m].state = mq_idle then
      return m;
    endif;
  endfor;
  return MQ_DEPTH;
end;

function dirty_halves(w : way_t) : 0..2;
begin
  return (way[w].dirty[0] ? 1 : 0) + (way[w].dirty[1] ? 1 : 0);
end;

-- A way with a fill outstanding is never a victim
function victim() : 0..WAYS;
begin
  for w : way_t do
    if !way[w].valid & !way[w].pending then
      return w;
    endif;
  endfor;
  if !way[lru].pending then
    return lru;
  endif;
  if !way[1 - lru].pending then
    return 1 - lru;
  endif;
  return WAYS;
end;

function store_in_flight(line : line_t; half : half_t) : boolean;
begin
  return (skid.valid & skid.op = op_store & skid.line = line & skid.half = half) |
         (p1.valid & p1.op = op_store & p1.line = line & p1.half = half) |
         (p2.valid & p2.req.op = op_store & p2.req.line = line & p2.req.half = half) |
         (p3.valid & p3.req.op = op_store & p3.req.line = line & p3.req.half = half);
end;

-- P2 waits for a buffer entry
function p2_waits_for_entry() : boolean;
var w : 0..WAYS;
begin
  if !p2.valid | free_entry() < ENTRIES then
    return false;
  endif;
  w := find_way(p2.req.line);
  switch p2.req.op
  case op_store:
    return !half_pending(p2.req.line, p2.req.half) &
           !(w < WAYS & way[w].sector[p2.req.half]) &
           open_entry(p2.req.line) = ENTRIES;
  case op_release:
    return w < WAYS & dirty_halves(w) > 0 & open_entry(p2.req.line) = ENTRIES;
  case op_load:
    if w = WAYS & mq_free() < MQ_DEPTH & victim() < WAYS then
      return dirty_halves(victim()) > 0 & open_entry(way[victim()].line) = ENTRIES;
    endif;
    return false;
  endswitch;
end;

function drain_candidate() : 0..ENTRIES;
begin
  if occupancy() = ENTRIES then
    if !pinned(older_entry) & !wcb[older_entry].locked then
      return older_entry;
    endif;
    if !pinned(1 - older_entry) & !wcb[1 - older_entry].locked then
      return 1 - older_entry;
    endif;
    return ENTRIES;
  endif;
  for e : entry_t do
    if wcb[e].state = entry_open & !pinned(e) & !wcb[e].locked then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

-- ----------------------------------------------------------------------------
-- Ghost data order
-- ----------------------------------------------------------------------------

procedure age_request(var r : request_r; line : line_t; half : half_t);
begin
  if r.valid & r.op != op_release & r.line = line & r.half = half then
    if r.op = op_store then
      r.data := 1;
    elsif r.op = op_load then
      r.expect := 1;
    endif;
  endif;
end;

-- A store accepted at the port makes every earlier copy of its bytes old
procedure age_copies(line : line_t; half : half_t);
var w : 0..WAYS;
begin
  w := find_way(line);
  if w < WAYS then
    if way[w].sector[half] then
      way[w].data[half] := 1;
    endif;
  endif;
  for e : entry_t do
    if wcb[e].state != entry_free & wcb[e].line = line & wcb[e].row[half].mask then
      wcb[e].row[half].data := 1;
    endif;
  endfor;
  memory[line][half] := 1;
  for m : mq_t do
    if mq[m].state != mq_idle & mq[m].line = line & mq[m].half = half then
      mq[m].expect := 1;
      if mq[m].state = mq_accepted | mq[m].state = mq_filled then
        mq[m].fill := 1;
      endif;
    endif;
  endfor;
  if sequencer.phase = fill_write | sequencer.phase = fill_answer then
    if sequencer.line = line & sequencer.half = half then
      sequencer.merged := 1;
    endif;
  endif;
  age_request(skid, line, half);
  age_request(p1, line, half);
  age_request(p2.req, line, half);
  if p3.valid & p3.req.op = op_store & p3.req.line = line & p3.req.half = half then
    p3.req.data := 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- State changes
-- ----------------------------------------------------------------------------

procedure clear_request(var r : request_r);
begin
  r.valid := false;
  undefine r.op;
  undefine r.line;
  undefine r.half;
  undefine r.full;
  undefine r.data;
  undefine r.expect;
end;

procedure clear_p2();
begin
  p2.valid := false;
  clear_request(p2.req);
  p2.fresh := false;
  p2.held  := false;
  p2.step  := 0;
  undefine p2.entry;
end;

procedure clear_p3();
begin
  p3.valid := false;
  clear_request(p3.req);
  p3.cycles    := 0;
  p3.writeback := false;
  undefine p3.entry;
  undefine p3.way;
  undefine p3.value;
end;

procedure clear_entry(e : entry_t);
begin
  wcb[e].state  := entry_free;
  undefine wcb[e].line;
  wcb[e].marked := false;
  wcb[e].locked := false;
  for h : half_t do
    wcb[e].row[h].mask := false;
    undefine wcb[e].row[h].data;
  endfor;
  undefine older_entry;
end;

procedure clear_mq(m : mq_t);
begin
  mq[m].state := mq_idle;
  undefine mq[m].line;
  undefine mq[m].half;
  undefine mq[m].expect;
  undefine mq[m].fill;
end;

procedure clear_way(w : way_t);
begin
  way[w].valid     := false;
  undefine way[w].line;
  way[w].in_buffer := false;
  way[w].pending   := false;
  for h : half_t do
    way[w].sector[h] := false;
    way[w].dirty[h]  := false;
    undefine way[w].data[h];
  endfor;
end;

function take_entry(line : line_t) : entry_t;
var e : entry_t;
begin
  if open_entry(line) < ENTRIES then
    return open_entry(line);
  endif;
  e := free_entry();
  if occupancy() = 1 then
    older_entry := 1 - e;
  endif;
  wcb[e].state  := entry_open;
  wcb[e].line   := line;
  wcb[e].marked := false;
  wcb[e].locked := false;
  return e;
end;

-- The response register is checked as it loads, at the P4 edge
procedure answer(value : age_t; expect : age_t);
begin
  assert value = expect "load returned an old value";
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure reset_all();
begin
  clear_request(skid);
  clear_request(p1);
  clear_p2();
  clear_p3();
  for w : way_t do
    clear_way(w);
  endfor;
  lru := 0;
  for e : entry_t do
    clear_entry(e);
  endfor;
  for m : mq_t do
    clear_mq(m);
  endfor;
  sequencer.phase := fill_idle;
  undefine sequencer.mq;
  undefine sequencer.line;
  undefine sequencer.half;
  undefine sequencer.way;
  undefine sequencer.merged;
  drain.active := false;
  undefine drain.entry;
  undefine drain.beat;
  drain.waited := 0;
  for l : line_t do
    for h : half_t do
      memory[l][h] := 0;
    endfor;
  endfor;
  issued := 0;
end;

startstate "reset"
begin
  reset_all();
end;

function quiescent() : boolean;
begin
  return !skid.valid & !p1.valid & !p2.valid & !p3.valid &
         sequencer.phase = fill_idle & !drain.active &
         (forall m : mq_t do mq[m].state = mq_idle endforall) &
         (forall e : entry_t do !wcb[e].marked endforall);
end;

-- A run ends once its requests are spent and everything has settled. Only
-- a state that can never settle then repeats itself, which the verifier
-- reports as a deadlock.
rule "end of run"
  issued = MAX_REQUESTS & quiescent()
==>
begin
  reset_all();
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- offer 0 is no request, 1..12 a load, full store or partial store of line 0
-- or 1, 13 a load of line 2 half 0, 14..15 a release of line 0 or 1. Line 2
-- only loads, which is enough to evict. fill names the miss-queue entry whose
-- fill the L2 offers, or none.
ruleset offer : offer_t; fill : 0..MQ_DEPTH; write_ready : boolean do
rule "cycle"
  (offer = 0 | (!skid.valid & issued < MAX_REQUESTS)) &
  (fill = MQ_DEPTH | mq[fill].state = mq_accepted) &
  (write_ready | drain.active)
==>
var tag_used      : boolean;
var data_used     : boolean;
var wcb_used      : boolean;
var p3_wants_wcb  : boolean;
var start_drain   : 0..ENTRIES;
var issue_read    : 0..MQ_DEPTH;
var go            : boolean;
var tag_written   : boolean;
var p1_fresh      : boolean;
var fill_waiting  : boolean;
var w             : 0..WAYS;
var v             : 0..WAYS;
var e             : 0..ENTRIES;
var m             : 0..MQ_DEPTH;
var line          : line_t;
var half          : half_t;
var incoming      : request_r;
begin
  tag_used    := false;
  data_used   := false;
  wcb_used    := false;
  tag_written := false;

  -- ------------------------------------------------------------------------
  -- Decisions made from the flops at the start of the cycle
  -- ------------------------------------------------------------------------

  start_drain := ENTRIES;
  if !drain.active & occupancy() > 0 then
    if occupancy() > DRAIN_LEVEL | p2_waits_for_entry() |
       exists x : entry_t do wcb[x].marked endexists then
      start_drain := drain_candidate();
    endif;
  endif;

  -- A read yields to a drain of its line that starts in the same cycle
  issue_read := MQ_DEPTH;
  if !exists x : mq_t do mq[x].state = mq_request endexists then
    for x : mq_t do
      if mq[x].state = mq_wait & !line_draining(mq[x].line) & !line_marked(mq[x].line) then
        if start_drain = ENTRIES | wcb[start_drain].line != mq[x].line then
          issue_read := x;
        endif;
      endif;
    endfor;
  endif;

  -- ------------------------------------------------------------------------
  -- L2 read channel, ready every cycle
  -- ------------------------------------------------------------------------

  for x : mq_t do
    if mq[x].state = mq_request then
      assert !line_draining(mq[x].line) "I5 read of a line while it drains";
      mq[x].fill  := memory[mq[x].line][mq[x].half];
      mq[x].state := mq_accepted;
    endif;
  endfor;

  if fill < MQ_DEPTH then
    if sequencer.phase = fill_idle &
       !exists x : mq_t do mq[x].state = mq_filled endexists then
      mq[fill].state := mq_filled;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Fill sequencer
  -- ------------------------------------------------------------------------

  switch sequencer.phase
  case fill_tag:
    tag_used := true;
    w := find_way(sequencer.line);
    assert w < WAYS "fill for a line that is not present";
    sequencer.way   := w;
    sequencer.phase := fill_rows;

  case fill_rows:
    if !(drain.active & drain.waited = DRAIN_PATIENCE) then
      wcb_used := true;
      line := sequencer.line;
      half := sequencer.half;
      sequencer.merged := mq[sequencer.mq].fill;
      e := open_entry(line);
      if e < ENTRIES then
        if wcb[e].row[half].mask then
          sequencer.merged := wcb[e].row[half].data;
        endif;
      endif;
      sequencer.phase := fill_write;
    endif;

  case fill_write:
    tag_used    := true;
    data_used   := true;
    tag_written := true;
    w    := sequencer.way;
    half := sequencer.half;
    assert !way[w].sector[half] "fill for a valid sector";
    way[w].sector[half] := true;
    way[w].data[half]   := sequencer.merged;
    sequencer.phase := fill_answer;

  case fill_answer:
    line := sequencer.line;
    half := sequencer.half;
    m := MQ_DEPTH;
    for x : mq_t do
      if m = MQ_DEPTH & (mq[x].state = mq_filled | mq[x].state = mq_secondary) then
        if mq[x].line = line & mq[x].half = half then
          m := x;
        endif;
      endif;
    endfor;
    if m < MQ_DEPTH then
      assert !p3.valid "two answers in one cycle";
      answer(sequencer.merged, mq[m].expect);
      clear_mq(m);
    endif;
    if m = MQ_DEPTH | !exists x : mq_t do
         (mq[x].state = mq_filled | mq[x].state = mq_secondary) &
         mq[x].line = line & mq[x].half = half endexists then
      way[sequencer.way].pending := line_pending(line);
      sequencer.phase := fill_idle;
      undefine sequencer.mq;
      undefine sequencer.line;
      undefine sequencer.half;
      undefine sequencer.way;
      undefine sequencer.merged;
    endif;
  else
  endswitch;

  -- ------------------------------------------------------------------------
  -- Drain to the L2 write channel
  -- ------------------------------------------------------------------------

  p3_wants_wcb := (p3.valid & p3.cycles > 0) | (p2.valid & p2.step > 0);
  if drain.active & !wcb_used then
    if !p3_wants_wcb | drain.waited = DRAIN_PATIENCE then
      if write_ready then
        wcb_used := true;
        drain.waited := 0;
        e := drain.entry;
        assert !read_outstanding(wcb[e].line) "I4 write beat while a read is outstanding";
        if wcb[e].row[drain.beat].mask then
          assert wcb[e].row[drain.beat].data <= memory[wcb[e].line][drain.beat]
            "L2 write older than memory";
          memory[wcb[e].line][drain.beat] := wcb[e].row[drain.beat].data;
        endif;
        if drain.beat = 1 then
          clear_entry(e);
          drain.active := false;
          undefine drain.entry;
          undefine drain.beat;
        else
          drain.beat := 1;
        endif;
      endif;
    else
      drain.waited := drain.waited + 1;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- P3: buffer rows and partial-store write-back
  -- ------------------------------------------------------------------------

  if p3.valid then
    if p3.cycles > 0 & !wcb_used then
      wcb_used  := true;
      p3.cycles := p3.cycles - 1;
      if p3.cycles = 0 then
        e := p3.entry;
        wcb[e].row[p3.req.half].mask := true;
        wcb[e].row[p3.req.half].data := p3.req.data;
        wcb[e].locked := false;
      endif;
    endif;
    if p3.writeback then
      assert !data_used "data port used twice";
      data_used := true;
      way[p3.way].data[p3.req.half] := p3.req.data;
      p3.writeback := false;
    endif;
    if p3.cycles = 0 & !p3.writeback then
      if p3.req.op = op_load then
        answer(p3.value, p3.req.expect);
      endif;
      clear_p3();
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- P2: compare, decide and access
  -- ------------------------------------------------------------------------

  if p2.valid & sequencer.phase = fill_idle then
    go := false;
    line := p2.req.line;
    if p2.req.op != op_release then
      half := p2.req.half;
    endif;
    w := find_way(line);

    if !p2.fresh then
      assert p2.held "P2 decides on an old tag";
      if !tag_used then
        tag_used := true;
        p2.fresh := true;
      endif;

    elsif p2.req.op = op_load then
      if w < WAYS & way[w].sector[half] then
        if !p3.valid & !data_used then
          data_used := true;
          lru := 1 - w;
          p3.valid := true;
          p3.req   := p2.req;
          p3.value := way[w].data[half];
          go := true;
        endif;
      elsif w < WAYS then
        m := mq_free();
        if m < MQ_DEPTH then
          mq[m].state  := half_pending(line, half) ? mq_secondary : mq_wait;
          mq[m].line   := line;
          mq[m].half   := half;
          mq[m].expect := p2.req.expect;
          way[w].pending := true;
          go := true;
        endif;
      else
        m := mq_free();
        v := victim();
        if m < MQ_DEPTH & v < WAYS then
          if dirty_halves(v) > 0 then
            -- victim sectors move one a cycle before the tag write
            if p2.step = 0 then
              if open_entry(way[v].line) < ENTRIES | free_entry() < ENTRIES then
                p2.entry := take_entry(way[v].line);
                wcb[p2.entry].locked := true;
                p2.step := 1;
              endif;
            elsif !wcb_used & !data_used then
              wcb_used  := true;
              data_used := true;
              half := way[v].dirty[0] ? 0 : 1;
              wcb[p2.entry].row[half].mask := true;
              wcb[p2.entry].row[half].data := way[v].data[half];
              way[v].dirty[half] := false;
              if dirty_halves(v) = 0 then
                wcb[p2.entry].locked := false;
                p2.step := 0;
                undefine p2.entry;
              endif;
            endif;
          elsif !tag_used then
            tag_used    := true;
            tag_written := true;
            clear_way(v);
            way[v].valid     := true;
            way[v].line      := line;
            way[v].in_buffer := line_in_buffer(line);
            way[v].pending   := true;
            lru := 1 - v;
            mq[m].state  := mq_wait;
            mq[m].line   := line;
            mq[m].half   := p2.req.half;
            mq[m].expect := p2.req.expect;
            go := true;
          endif;
        endif;
      endif;

    elsif p2.req.op = op_store then
      if !half_pending(line, half) then
        if w < WAYS & way[w].sector[half] then
          if (p2.req.full | !p3.valid) & !data_used then
            data_used := true;
            lru := 1 - w;
            way[w].dirty[half] := true;
            if p2.req.full then
              way[w].data[half] := p2.req.data;
            else
              p3.valid     := true;
              p3.req       := p2.req;
              p3.way       := w;
              p3.writeback := true;
            endif;
            go := true;
          endif;
        elsif !p3.valid & (open_entry(line) < ENTRIES | free_entry() < ENTRIES) &
              (w = WAYS | !tag_used) then
          p3.valid  := true;
          p3.req    := p2.req;
          p3.cycles := open_entry(line) < ENTRIES ? 2 : 1;
          p3.entry  := take_entry(line);
          wcb[p3.entry].locked := true;
          if w < WAYS then
            tag_used    := true;
            tag_written := true;
            way[w].in_buffer := true;
          endif;
          go := true;
        endif;
      endif;

    else
      if w < WAYS & dirty_halves(w) > 0 then
        if p2.step = 0 then
          if open_entry(line) < ENTRIES | free_entry() < ENTRIES then
            p2.entry := take_entry(line);
            wcb[p2.entry].locked := true;
            p2.step := 1;
          endif;
        elsif !wcb_used & !data_used then
          wcb_used  := true;
          data_used := true;
          half := way[w].dirty[0] ? 0 : 1;
          wcb[p2.entry].row[half].mask := true;
          wcb[p2.entry].row[half].data := way[w].data[half];
          way[w].dirty[half] := false;
        endif;
      elsif !tag_used | w = WAYS then
        if w < WAYS then
          tag_used    := true;
          tag_written := true;
          way[w].in_buffer := line_in_buffer(line);
        endif;
        e := open_entry(line);
        if e < ENTRIES then
          wcb[e].marked := true;
          wcb[e].locked := false;
        endif;
        go := true;
      endif;
    endif;

    if go then
      clear_p2();
    elsif p2.valid then
      p2.held := true;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- P1: tag read, then into P2
  -- ------------------------------------------------------------------------

  if tag_written & p2.valid then
    p2.fresh := false;
  endif;

  -- A waiting fill issues ahead of the request input register
  fill_waiting := sequencer.phase = fill_idle &
                  exists x : mq_t do mq[x].state = mq_filled endexists;
  if p1.valid & sequencer.phase = fill_idle & !fill_waiting then
    p1_fresh := false;
    if !tag_used then
      tag_used := true;
      p1_fresh := true;
    endif;
    if p1_fresh & !p2.valid then
      p2.valid := true;
      p2.req   := p1;
      p2.fresh := true;
      p2.held  := false;
      p2.step  := 0;
      clear_request(p1);
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Request input register and LSU handshake
  -- ------------------------------------------------------------------------

  if !p1.valid & skid.valid then
    p1 := skid;
    clear_request(skid);
  endif;

  if offer > 0 then
    issued := issued + 1;
    clear_request(incoming);
    incoming.valid := true;
    if offer <= 13 then
      incoming.line := (offer - 1) / 6;
      incoming.half := (offer - 1) % 2;
      if (offer - 1) % 6 < 2 then
        incoming.op     := op_load;
        incoming.expect := 0;
      else
        incoming.op   := op_store;
        incoming.full := (offer - 1) % 6 < 4;
        incoming.data := 0;
        age_copies(incoming.line, incoming.half);
      endif;
    else
      incoming.op   := op_release;
      incoming.line := offer - 14;
    endif;
    if !p1.valid then
      p1 := incoming;
    else
      skid := incoming;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Miss queue reads and drain start take effect at the edge
  -- ------------------------------------------------------------------------

  if issue_read < MQ_DEPTH then
    mq[issue_read].state := mq_request;
  endif;

  if start_drain < ENTRIES then
    if wcb[start_drain].state = entry_open & !wcb[start_drain].locked then
      assert !read_outstanding(wcb[start_drain].line) "I4 drain while a read is outstanding";
      wcb[start_drain].state := entry_draining;
      drain.active := true;
      drain.entry  := start_drain;
      drain.beat   := 0;
      drain.waited := 0;
    endif;
  endif;

  -- Fill sequencer starts when P3 is empty and P2 is empty or held
  if sequencer.phase = fill_idle & !p3.valid & (!p2.valid | (p2.held & p2.step = 0)) then
    for x : mq_t do
      if sequencer.phase = fill_idle & mq[x].state = mq_filled then
        sequencer.phase := fill_tag;
        sequencer.mq    := x;
        sequencer.line  := mq[x].line;
        sequencer.half  := mq[x].half;
        if p2.valid then
          p2.fresh := false;
        endif;
      endif;
    endfor;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "I1 every dirty byte lies in a valid sector"
  forall w : way_t do forall h : half_t do
    way[w].dirty[h] -> (way[w].valid & way[w].sector[h])
  endforall endforall;

invariant "I2 a valid sector holds the newest value"
  forall w : way_t do forall h : half_t do
    (way[w].valid & way[w].sector[h] & !store_in_flight(way[w].line, h)) ->
    way[w].data[h] = 0
  endforall endforall;

invariant "I3 one open entry per line and one drain at a time"
  !(wcb[0].state = entry_open & wcb[1].state = entry_open & wcb[0].line = wcb[1].line) &
  !(wcb[0].state = entry_draining & wcb[1].state = entry_draining);

invariant "I4 no drain of a line with a read outstanding"
  forall e : entry_t do
    wcb[e].state = entry_draining -> !read_outstanding(wcb[e].line)
  endforall;

invariant "I5 no read issued while the line drains"
  forall m : mq_t do
    mq[m].state = mq_request -> !line_draining(mq[m].line)
  endforall;

invariant "one way per line"
  !(way[0].valid & way[1].valid & way[0].line = way[1].line);

invariant "fill-pending flag covers every fill"
  forall m : mq_t do
    (mq[m].state != mq_idle & mq[m].state != mq_secondary) ->
    (find_way(mq[m].line) < WAYS & way[find_way(mq[m].line)].pending)
  endforall;

-- A byte that neither L1 nor an entry holds dirty is newest in L2
invariant "L2 holds every clean byte"
  forall l : line_t do forall h : half_t do
    (!store_in_flight(l, h) &
     !(find_way(l) < WAYS & way[find_way(l)].dirty[h]) &
     !exists e : entry_t do
        wcb[e].state != entry_free & wcb[e].line = l & wcb[e].row[h].mask
      endexists) -> memory[l][h] = 0
  endforall endforall;

-- =============================================================================
-- glaze_pipeline.m
-- Tag pipeline P1 to P3, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

const
  REQUESTERS          : 2;
  LINES               : 2;
  WAYS                : 1;
  ENTRIES             : 2;
  FILL_BUFFERS        : 2;
  PORT_DEPTH          : 2;
  VERSIONS            : 4;
  DEMAND_RESERVE      : 0;

  R1_FIX              : true;
  R4_FIX              : true;
  R15_FIX             : true;
  HIT_BEFORE_BUFFER   : true;
  RELEASE_TAKES_MERGE : true;
  FENCE_TAKES_RELEASE : true;
  NO_FILL_AT_FENCE    : true;
  FORWARD_AFTER_P5    : true;
  READY_COUNTS_PROBES : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  requester_t : scalarset(REQUESTERS);
  line_t      : scalarset(LINES);
  way_t       : 0..WAYS-1;
  tag_t       : 0..ENTRIES-1;
  buffer_t    : 0..FILL_BUFFERS-1;
  version_t   : 0..VERSIONS-1;
  position_t  : 0..REQUESTERS-1;
  count_t     : 0..REQUESTERS;
  port_t      : 0..PORT_DEPTH-1;
  free_t      : 0..ENTRIES;
  slots_t     : 0..PORT_DEPTH+3;

  data_t : record
    line    : line_t;
    version : version_t;
  end;

  waiters_t : record
    count : count_t;
    queue : array [position_t] of requester_t;
  end;

  request_t : record
    requester : requester_t;
    line      : line_t;
    acquire   : boolean;
  end;

  kind_t    : enum { NO_SLOT, DEMAND, FENCE, PROBE, FILL };
  outcome_t : enum { HIT, MERGE_ENTRY, MERGE_BUFFER, ALLOCATE, DROP };

  slot_t : record
    kind      : kind_t;
    requester : requester_t;
    line      : line_t;
    buffer    : buffer_t;
    way       : way_t;
    hit       : boolean;
    outcome   : outcome_t;
    entry     : tag_t;
  end;

  token_t : record
    response  : boolean;
    requester : requester_t;
    data      : data_t;
    filling   : boolean;
    buffer    : buffer_t;
  end;

  way_rec_t : record
    valid : boolean;
    line  : line_t;
    data  : data_t;
  end;

  entry_state_t : enum { FREE, SENT, ARRIVING };

  entry_rec_t : record
    state   : entry_state_t;
    line    : line_t;
    discard : boolean;
    version : version_t;
    waiters : waiters_t;
  end;

  fill_state_t : enum { EMPTY, ASSEMBLING, READY, IN_P1, IN_P2, IN_P3,
                        IN_P4, IN_P5, FORWARDING };

  fill_rec_t : record
    state   : fill_state_t;
    tag     : tag_t;
    data    : data_t;
    discard : boolean;
    waiters : waiters_t;
  end;

  block_t : record
    ready        : boolean;
    port_count   : 0..PORT_DEPTH;
    port         : array [port_t] of request_t;
    p1           : slot_t;
    p2           : slot_t;
    p3           : slot_t;
    p4           : token_t;
    p5           : token_t;
    cache        : array [way_t] of way_rec_t;
    lru          : way_t;
    entry        : array [tag_t] of entry_rec_t;
    fill         : array [buffer_t] of fill_rec_t;
    beat_pending : boolean;
    beat_tag     : tag_t;
    served       : version_t;
  end;

  requester_state_t : enum { IDLE, WAITING };

  requester_rec_t : record
    state  : requester_state_t;
    line   : line_t;
    needed : version_t;
  end;

  beat_t : enum { NO_BEAT, BEAT_0, BEAT_1 };

  input_t : record
    send    : boolean;
    request : request_t;
    probe   : boolean;
    line    : line_t;
    beat    : beat_t;
    tag     : tag_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  block     : block_t;
  requester : array [requester_t] of requester_rec_t;
  ahead     : array [requester_t] of array [requester_t] of boolean;
  fences    : version_t;

-- -----------------------------------------------------------------------------
-- Common procedures
-- -----------------------------------------------------------------------------

procedure empty_slot(var slot : slot_t);
begin
  undefine slot;
  slot.kind := NO_SLOT;
end;

procedure empty_token(var token : token_t);
begin
  undefine token;
  token.response := false;
  token.filling  := false;
end;

procedure clear_waiters(var list : waiters_t);
begin
  undefine list;
  list.count := 0;
end;

procedure join(var list : waiters_t; r : requester_t);
begin
  for i : position_t do
    if i < list.count then
      ahead[list.queue[i]][r] := true;
    end;
  end;
  list.queue[list.count] := r;
  list.count := list.count + 1;
end;

procedure pop_waiter(var list : waiters_t);
begin
  for i : position_t do
    if i + 1 < list.count then
      list.queue[i] := list.queue[i + 1];
    end;
  end;
  undefine list.queue[list.count - 1];
  list.count := list.count - 1;
end;

procedure free_entry(var e : entry_rec_t);
begin
  undefine e;
  e.state := FREE;
  clear_waiters(e.waiters);
end;

procedure free_fill(var f : fill_rec_t);
begin
  undefine f;
  f.state := EMPTY;
end;

function demand_slot(slot : slot_t) : boolean;
begin
  return slot.kind = DEMAND | slot.kind = FENCE;
end;

function free_entries(b : block_t) : free_t;
var n : free_t;
begin
  n := 0;
  for k : tag_t do
    if b.entry[k].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_free(b : block_t) : tag_t;
begin
  for k : tag_t do
    if b.entry[k].state = FREE then
      return k;
    end;
  end;
  error "no free entry";
end;

function live_entry(e : entry_rec_t) : boolean;
begin
  return e.state != FREE & !e.discard;
end;

-- A fill buffer is matched until its fill slot leaves P3.
function matched_fill(f : fill_rec_t) : boolean;
begin
  return (f.state = READY | f.state = IN_P1 | f.state = IN_P2 | f.state = IN_P3)
       & !f.discard;
end;

-- The waiter list closes after the fill slot's P2.
function open_list(f : fill_rec_t) : boolean;
begin
  return f.state = READY | f.state = IN_P1 | f.state = IN_P2;
end;

function buffer_match(b : block_t; l : line_t) : boolean;
begin
  return exists i : buffer_t do
    matched_fill(b.fill[i]) & b.fill[i].data.line = l
  endexists;
end;

-- Demands and fences accepted and not yet past P3
function pending_demands(b : block_t) : slots_t;
var n : slots_t;
begin
  n := 0;
  for i : port_t do
    if i < b.port_count then
      n := n + 1;
    end;
  end;
  if demand_slot(b.p1) then n := n + 1; end;
  if demand_slot(b.p2) then n := n + 1; end;
  if demand_slot(b.p3) then n := n + 1; end;
  return n;
end;

function allocating_slots(b : block_t) : slots_t;
var n : slots_t;
begin
  n := pending_demands(b);
  if READY_COUNTS_PROBES then
    if b.p1.kind = PROBE then n := n + 1; end;
    if b.p2.kind = PROBE then n := n + 1; end;
    if b.p3.kind = PROBE then n := n + 1; end;
  end;
  return n;
end;

function probe_allowed(b : block_t) : boolean;
var free : free_t;
begin
  free := free_entries(b);
  if R15_FIX then
    return free > DEMAND_RESERVE & free > pending_demands(b);
  else
    return free > DEMAND_RESERVE;
  end;
end;

-- A fence in P1 waits until P2 and P3 are empty.
function p1_stalled(b : block_t) : boolean;
begin
  return b.p1.kind = FENCE & (b.p2.kind != NO_SLOT | b.p3.kind != NO_SLOT);
end;

function fill_waiting(b : block_t) : boolean;
begin
  return exists i : buffer_t do
    b.fill[i].state = READY & !b.fill[i].discard
  endexists;
end;

-- Exact least recently used order for two ways only
function victim(b : block_t) : way_t;
begin
  for w : way_t do
    if !b.cache[w].valid then
      return w;
    end;
  end;
  return b.lru;
end;

-- Versions wrap, so half the range counts as newer and half as older.
function not_older(v : version_t; needed : version_t) : boolean;
begin
  return (v + VERSIONS - needed) % VERSIONS < VERSIONS / 2;
end;

-- -----------------------------------------------------------------------------
-- Response check
-- -----------------------------------------------------------------------------

procedure deliver(r : requester_t; d : data_t);
begin
  if requester[r].state != WAITING then
    error "response for a requester that waits for none";
  end;
  if isundefined(d.line) then
    error "response carries no data";
  end;
  if d.line != requester[r].line then
    error "response carries another line";
  end;
  if !not_older(d.version, requester[r].needed) then
    error "response older than an acquire ahead of it";
  end;
  if exists i : requester_t do ahead[i][r] endexists then
    error "response overtakes an older request on its line";
  end;
  undefine requester[r];
  requester[r].state := IDLE;
  for j : requester_t do
    ahead[r][j] := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure clock(input : input_t);
var
  last           : block_t;
  slot           : slot_t;
  p3_allocates   : boolean;
  p3_entry       : tag_t;
  released       : boolean;
  release_tag    : tag_t;
  release_buffer : buffer_t;
  fence_now      : boolean;
  p1_moves       : boolean;
  forwarded      : boolean;
  k              : tag_t;
  b              : buffer_t;
  w              : way_t;
  found          : boolean;
begin
  -- Every stage reads the registers of the last edge from last and writes
  -- the next ones into block, so the order of the steps below is free
  -- except where one cycle's writes meet, as release does with P3.
  last := block;

  -- P5 to response queue
  if last.p5.response then
    deliver(last.p5.requester, last.p5.data);
  end;
  if last.p5.filling then
    b := last.p5.buffer;
    if block.fill[b].waiters.count > 0 then
      block.fill[b].state := FORWARDING;
    else
      free_fill(block.fill[b]);
    end;
  end;

  -- forward one waiter
  forwarded := false;
  for i : buffer_t do
    if !forwarded & last.fill[i].state = FORWARDING then
      deliver(block.fill[i].waiters.queue[0], block.fill[i].data);
      pop_waiter(block.fill[i].waiters);
      if block.fill[i].waiters.count = 0 then
        free_fill(block.fill[i]);
      end;
      forwarded := true;
    end;
  end;

  -- P4 to P5
  block.p5 := last.p4;
  if last.p4.filling then
    block.fill[last.p4.buffer].state := IN_P5;
  end;

  -- P3 allocation seen by P2
  slot := last.p3;
  p3_allocates := slot.kind = FENCE
                | (slot.kind = DEMAND & slot.outcome = ALLOCATE)
                | (slot.kind = PROBE & slot.outcome = ALLOCATE & probe_allowed(last));
  if p3_allocates then
    if free_entries(last) = 0 then
      error "accepted demand finds the table full";
    end;
    p3_entry := lowest_free(last);
  end;

  -- P3
  empty_token(block.p4);
  if slot.kind = FILL then
    b := slot.buffer;
    block.cache[slot.way].data := block.fill[b].data;
    block.lru := (slot.way + 1) % WAYS;
    block.p4.filling := true;
    block.p4.buffer  := b;
    if block.fill[b].waiters.count > 0 then
      block.p4.response  := true;
      block.p4.requester := block.fill[b].waiters.queue[0];
      block.p4.data      := block.fill[b].data;
      pop_waiter(block.fill[b].waiters);
    end;
    if FORWARD_AFTER_P5 then
      block.fill[b].state := IN_P4;
    else
      block.p4.filling := false;
      if block.fill[b].waiters.count > 0 then
        block.fill[b].state := FORWARDING;
      else
        free_fill(block.fill[b]);
      end;
    end;

  elsif slot.kind = DEMAND & slot.outcome = HIT then
    if isundefined(last.cache[slot.way].data.line) then
      error "hit reads a way before its fill data is written";
    end;
    block.p4.response  := true;
    block.p4.requester := slot.requester;
    block.p4.data      := last.cache[slot.way].data;
    block.lru := (slot.way + 1) % WAYS;

  elsif slot.kind = DEMAND & slot.outcome = MERGE_ENTRY then
    join(block.entry[slot.entry].waiters, slot.requester);

  elsif slot.kind = DEMAND & slot.outcome = MERGE_BUFFER then
    if !open_list(last.fill[slot.buffer]) then
      error "merge into a closed fill buffer list";
    end;
    join(block.fill[slot.buffer].waiters, slot.requester);

  elsif p3_allocates then
    -- The remote serves each line in the cycle its entry is allocated, which
    -- keeps allocation order without modelling the credits.
    if slot.kind = FENCE then
      block.served := (block.served + 1) % VERSIONS;
    end;
    alias e : block.entry[p3_entry] do
      e.state   := SENT;
      e.line    := slot.line;
      e.discard := false;
      e.version := block.served;
      clear_waiters(e.waiters);
      if slot.kind != PROBE then
        join(e.waiters, slot.requester);
      end;
    end;
  end;

  -- link return beats
  released := false;
  if input.beat = BEAT_0 then
    found := false;
    for i : buffer_t do
      if !found & last.fill[i].state = EMPTY then
        b     := i;
        found := true;
      end;
    end;
    block.fill[b].state   := ASSEMBLING;
    block.fill[b].tag     := input.tag;
    block.entry[input.tag].state := ARRIVING;
    block.beat_pending := true;
    block.beat_tag     := input.tag;

  elsif input.beat = BEAT_1 then
    k := last.beat_tag;
    found := false;
    for i : buffer_t do
      if !found & last.fill[i].state = ASSEMBLING then
        if last.fill[i].tag = k then
          b     := i;
          found := true;
        end;
      end;
    end;
    if !found | block.entry[k].state != ARRIVING then
      error "beat 1 with no line in assembly";
    end;

    -- release, taking along a P3 merge of this cycle
    released       := true;
    release_tag    := k;
    release_buffer := b;
    alias f : block.fill[b] do
      undefine f.tag;
      f.data.line    := block.entry[k].line;
      f.data.version := block.entry[k].version;
      f.discard      := block.entry[k].discard;
      if RELEASE_TAKES_MERGE then
        f.waiters := block.entry[k].waiters;
      else
        f.waiters := last.entry[k].waiters;
      end;
      if !f.discard then
        f.state := READY;
      elsif f.waiters.count > 0 then
        f.state := FORWARDING;
      else
        free_fill(f);
      end;
    end;
    free_entry(block.entry[k]);
    block.beat_pending := false;
    undefine block.beat_tag;
  end;

  -- P2 compare and line match
  slot := last.p2;
  if slot.kind = DEMAND | slot.kind = PROBE then
    if slot.hit & (HIT_BEFORE_BUFFER | !buffer_match(last, slot.line)) then
      slot.outcome := HIT;
    else
      slot.outcome := ALLOCATE;
      if R1_FIX & p3_allocates & last.p3.line = slot.line then
        slot.outcome := MERGE_ENTRY;
        slot.entry   := p3_entry;
      end;
      for i : tag_t do
        if live_entry(last.entry[i]) & last.entry[i].line = slot.line then
          slot.outcome := MERGE_ENTRY;
          slot.entry   := i;
        end;
      end;
      for i : buffer_t do
        if matched_fill(last.fill[i]) & last.fill[i].data.line = slot.line then
          slot.outcome := MERGE_BUFFER;
          slot.buffer  := i;
        end;
      end;
    end;
    if slot.kind = PROBE & slot.outcome != ALLOCATE then
      slot.outcome := DROP;
    end;
    if R4_FIX & released & slot.outcome = MERGE_ENTRY & slot.entry = release_tag then
      slot.outcome := MERGE_BUFFER;
      slot.buffer  := release_buffer;
      undefine slot.entry;
    end;
  elsif slot.kind = FENCE then
    slot.outcome := ALLOCATE;
  elsif slot.kind = FILL then
    block.fill[slot.buffer].state := IN_P3;
  end;
  block.p3 := slot;

  -- P1 tag read or fill tag write
  slot := last.p1;
  fence_now := false;
  p1_moves  := !p1_stalled(last);
  if !p1_moves then
    empty_slot(block.p2);
  else
    if slot.kind = FENCE then
      fence_now := true;
    elsif slot.kind = FILL then
      w := victim(last);
      slot.way := w;
      block.cache[w].valid := true;
      block.cache[w].line  := block.fill[slot.buffer].data.line;
      block.fill[slot.buffer].state := IN_P2;
    elsif slot.kind = DEMAND | slot.kind = PROBE then
      slot.hit := false;
      for i : way_t do
        if last.cache[i].valid & last.cache[i].line = slot.line then
          slot.hit := true;
          slot.way := i;
        end;
      end;
    end;
    block.p2 := slot;
  end;

  -- slot select by priority
  if p1_moves then
    empty_slot(block.p1);
    found := false;
    for i : buffer_t do
      if !found & !(NO_FILL_AT_FENCE & fence_now)
         & last.fill[i].state = READY & !last.fill[i].discard then
        block.p1.kind   := FILL;
        block.p1.buffer := i;
        block.fill[i].state := IN_P1;
        found := true;
      end;
    end;
    if !found & last.port_count > 0 then
      if last.port[0].acquire then
        block.p1.kind := FENCE;
      else
        block.p1.kind := DEMAND;
      end;
      block.p1.requester := last.port[0].requester;
      block.p1.line      := last.port[0].line;
      for i : port_t do
        if i + 1 < last.port_count then
          block.port[i] := last.port[i + 1];
        end;
      end;
      undefine block.port[last.port_count - 1];
      block.port_count := last.port_count - 1;
    elsif !found & input.probe then
      block.p1.kind := PROBE;
      block.p1.line := input.line;
    end;
  end;

  -- fence clear and discard
  if fence_now then
    for i : way_t do
      undefine block.cache[i];
      block.cache[i].valid := false;
    end;
    for i : tag_t do
      if block.entry[i].state != FREE then
        block.entry[i].discard := true;
      end;
    end;
    for i : buffer_t do
      if block.fill[i].state != EMPTY
         & (FENCE_TAKES_RELEASE | last.fill[i].state != ASSEMBLING) then
        block.fill[i].discard := true;
        if block.fill[i].state = READY & block.fill[i].waiters.count > 0 then
          block.fill[i].state := FORWARDING;
        elsif block.fill[i].state = READY then
          free_fill(block.fill[i]);
        end;
      end;
    end;
  end;

  -- request port
  if input.send then
    alias r : input.request.requester do
      requester[r].state := WAITING;
      requester[r].line  := input.request.line;
      if input.request.acquire then
        fences := (fences + 1) % VERSIONS;
      end;
      requester[r].needed := fences;
    end;
    block.port[block.port_count] := input.request;
    block.port_count := block.port_count + 1;
  end;

  block.ready := block.port_count < PORT_DEPTH
               & free_entries(block) >= allocating_slots(block) + 1;
end;

-- -----------------------------------------------------------------------------
-- Inputs of one cycle
-- -----------------------------------------------------------------------------

-- The candidate queue is left out. A proposal for either line may arrive in
-- any cycle in which slot select would take it.
function probe_selectable() : boolean;
var fill_selectable : boolean;
begin
  fill_selectable := fill_waiting(block) & !(NO_FILL_AT_FENCE & block.p1.kind = FENCE);
  return !p1_stalled(block) & !fill_selectable & block.port_count = 0;
end;

-- A line may return in any cycle after its allocation, so the round trip
-- takes every length.
function beat_allowed(beat : beat_t; k : tag_t) : boolean;
begin
  if beat = NO_BEAT then
    return k = 0;
  elsif beat = BEAT_1 then
    return k = 0 & block.beat_pending;
  else
    return !block.beat_pending
         & block.entry[k].state = SENT
         & exists i : buffer_t do block.fill[i].state = EMPTY endexists;
  end;
end;

procedure set_beat(var input : input_t; beat : beat_t; k : tag_t);
begin
  input.beat := beat;
  if beat = BEAT_0 then
    input.tag := k;
  end;
end;

ruleset beat : beat_t; k : tag_t do

  ruleset r : requester_t; l : line_t; acquire : boolean do
    rule "cycle with request"
      beat_allowed(beat, k) & block.ready & requester[r].state = IDLE
    ==>
    var input : input_t;
    begin
      undefine input;
      input.send              := true;
      input.request.requester := r;
      input.request.line      := l;
      input.request.acquire   := acquire;
      input.probe             := false;
      set_beat(input, beat, k);
      clock(input);
    end;
  end;

  ruleset r : requester_t; l : line_t; acquire : boolean; probe_line : line_t do
    rule "cycle with request and probe"
      beat_allowed(beat, k) & block.ready & requester[r].state = IDLE
      & probe_selectable()
    ==>
    var input : input_t;
    begin
      undefine input;
      input.send              := true;
      input.request.requester := r;
      input.request.line      := l;
      input.request.acquire   := acquire;
      input.probe             := true;
      input.line              := probe_line;
      set_beat(input, beat, k);
      clock(input);
    end;
  end;

  ruleset l : line_t do
    rule "cycle with probe"
      beat_allowed(beat, k) & probe_selectable()
    ==>
    var input : input_t;
    begin
      undefine input;
      input.send  := false;
      input.probe := true;
      input.line  := l;
      set_beat(input, beat, k);
      clock(input);
    end;
  end;

  rule "cycle"
    beat_allowed(beat, k)
  ==>
  var input : input_t;
  begin
    undefine input;
    input.send  := false;
    input.probe := false;
    set_beat(input, beat, k);
    clock(input);
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine block;
  block.ready      := true;
  block.port_count := 0;
  empty_slot(block.p1);
  empty_slot(block.p2);
  empty_slot(block.p3);
  empty_token(block.p4);
  empty_token(block.p5);
  for w : way_t do
    block.cache[w].valid := false;
  end;
  block.lru := 0;
  for k : tag_t do
    free_entry(block.entry[k]);
  end;
  for b : buffer_t do
    free_fill(block.fill[b]);
  end;
  block.beat_pending := false;
  block.served       := 0;

  for r : requester_t do
    undefine requester[r];
    requester[r].state := IDLE;
    for j : requester_t do
      ahead[r][j] := false;
    end;
  end;
  fences := 0;
end;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------

invariant "one live entry per line"
  forall k : tag_t do
    forall j : tag_t do
      (k != j & live_entry(block.entry[k]) & live_entry(block.entry[j]))
      -> block.entry[k].line != block.entry[j].line
    endforall
  endforall
  & forall k : tag_t do
      forall b : buffer_t do
        (live_entry(block.entry[k]) & matched_fill(block.fill[b]))
        -> block.entry[k].line != block.fill[b].data.line
      endforall
    endforall
  & forall b : buffer_t do
      forall c : buffer_t do
        (b != c & matched_fill(block.fill[b]) & matched_fill(block.fill[c]))
        -> block.fill[b].data.line != block.fill[c].data.line
      endforall
    endforall;

invariant "a cached line is never held by a live entry"
  forall w : way_t do
    block.cache[w].valid
    -> (forall k : tag_t do
          live_entry(block.entry[k]) -> block.entry[k].line != block.cache[w].line
        endforall
        & forall b : buffer_t do
            ((block.fill[b].state = READY | block.fill[b].state = IN_P1)
             & !block.fill[b].discard)
            -> block.fill[b].data.line != block.cache[w].line
          endforall)
  endforall;

invariant "no line twice in a set"
  forall w : way_t do
    forall v : way_t do
      (w != v & block.cache[w].valid & block.cache[v].valid)
      -> block.cache[w].line != block.cache[v].line
    endforall
  endforall;

-- -----------------------------------------------------------------------------
-- Requests
-- -----------------------------------------------------------------------------

function holds(r : requester_t) : 0..16;
var n : 0..16;
begin
  n := 0;
  for i : port_t do
    if i < block.port_count & block.port[i].requester = r then
      n := n + 1;
    end;
  end;
  if demand_slot(block.p1) & block.p1.requester = r then n := n + 1; end;
  if demand_slot(block.p2) & block.p2.requester = r then n := n + 1; end;
  if demand_slot(block.p3) & block.p3.requester = r then n := n + 1; end;
  if block.p4.response & block.p4.requester = r then n := n + 1; end;
  if block.p5.response & block.p5.requester = r then n := n + 1; end;
  for k : tag_t do
    if block.entry[k].state != FREE then
      for i : position_t do
        if i < block.entry[k].waiters.count & block.entry[k].waiters.queue[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  for b : buffer_t do
    if block.fill[b].state != EMPTY & block.fill[b].state != ASSEMBLING then
      for i : position_t do
        if i < block.fill[b].waiters.count & block.fill[b].waiters.queue[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every waiting request is held exactly once"
  forall r : requester_t do
    holds(r) = (requester[r].state = WAITING ? 1 : 0)
  endforall;

liveness "every request is answered"
  forall r : requester_t do
    requester[r].state = IDLE
  endforall;

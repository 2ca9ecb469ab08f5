-- =============================================================================
-- glaze_messages.m
-- Line tracking messages between core, block and link
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

const
  REQUESTERS     : 3;
  LINES          : 2;
  WAYS           : 2;
  ENTRIES        : 2;
  FILL_BUFFERS   : 1;
  CREDITS        : 2;
  QUEUE_DEPTH    : 2;
  VERSIONS       : 4;
  DEMAND_RESERVE : 0;
  CREDIT_RESERVE : 0;

  R7_FIX         : true;
  R8_FIX         : true;
  R14_FIX        : true;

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
  credit_t    : 0..CREDITS;
  position_t  : 0..REQUESTERS-1;
  count_t     : 0..REQUESTERS;

  data_t : record
    line    : line_t;
    version : version_t;
  end;

  waiters_t : record
    count : count_t;
    queue : array [position_t] of requester_t;
  end;

  phase_t : enum { IN_RESET, SYNCING, RUNNING };

  requester_state_t : enum { IDLE, WAITING };

  requester_rec_t : record
    state  : requester_state_t;
    line   : line_t;
    needed : version_t;
  end;

  way_rec_t : record
    valid : boolean;
    line  : line_t;
    data  : data_t;
  end;

  entry_state_t : enum { FREE, QUEUED, SENT, ARRIVING };

  entry_rec_t : record
    state   : entry_state_t;
    line    : line_t;
    discard : boolean;
    acquire : boolean;
    waiters : waiters_t;
  end;

  fill_state_t : enum { EMPTY, ASSEMBLING, OPEN, FORWARDING };

  fill_rec_t : record
    state   : fill_state_t;
    tag     : tag_t;
    line    : line_t;
    data    : data_t;
    discard : boolean;
    waiters : waiters_t;
  end;

  response_rec_t : record
    requester : requester_t;
    data      : data_t;
  end;

  link_request_t : record
    tag     : tag_t;
    line    : line_t;
    acquire : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  phase         : phase_t;
  resets_left   : 0..1;

  -- core
  requester     : array [requester_t] of requester_rec_t;
  ahead         : array [requester_t] of array [requester_t] of boolean;

  -- block
  cache         : array [way_t] of way_rec_t;
  lru           : way_t;
  entry         : array [tag_t] of entry_rec_t;
  issue_count   : 0..ENTRIES;
  issue_queue   : array [0..ENTRIES-1] of tag_t;
  credit        : credit_t;
  fill          : array [buffer_t] of fill_rec_t;
  rsp_count     : 0..QUEUE_DEPTH;
  rsp_queue     : array [0..QUEUE_DEPTH-1] of response_rec_t;

  -- link layer and remote endpoint
  link_count    : credit_t;
  link_queue    : array [0..CREDITS-1] of link_request_t;
  credit_return : credit_t;
  returning     : array [tag_t] of boolean;
  return_data   : array [tag_t] of data_t;
  beat_pending  : boolean;
  beat_tag      : tag_t;

  -- versions
  remote_version : version_t;
  fences         : version_t;

-- -----------------------------------------------------------------------------
-- Waiter lists
-- -----------------------------------------------------------------------------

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

-- -----------------------------------------------------------------------------
-- Lookup
-- -----------------------------------------------------------------------------

function cached(l : line_t) : boolean;
begin
  return exists w : way_t do cache[w].valid & cache[w].line = l endexists;
end;

function live_entry(k : tag_t) : boolean;
begin
  return entry[k].state != FREE & !entry[k].discard;
end;

function open_fill(b : buffer_t) : boolean;
begin
  return fill[b].state = OPEN & !fill[b].discard;
end;

function held(l : line_t) : boolean;
begin
  return (exists k : tag_t do live_entry(k) & entry[k].line = l endexists)
       | (exists b : buffer_t do open_fill(b) & fill[b].line = l endexists);
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for k : tag_t do
    if entry[k].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function request_ready() : boolean;
begin
  return phase = RUNNING & free_entries() > 0 & rsp_count < QUEUE_DEPTH;
end;

function fill_ready() : boolean;
begin
  return phase = RUNNING & exists b : buffer_t do fill[b].state = EMPTY endexists;
end;

-- Exact least recently used order for two ways only
function victim() : way_t;
begin
  for w : way_t do
    if !cache[w].valid then
      return w;
    end;
  end;
  return lru;
end;

procedure touch(w : way_t);
begin
  lru := (w + 1) % WAYS;
end;

-- -----------------------------------------------------------------------------
-- Block actions
-- -----------------------------------------------------------------------------

procedure respond(r : requester_t; d : data_t);
begin
  assert rsp_count < QUEUE_DEPTH "response without a queue entry";
  rsp_queue[rsp_count].requester := r;
  rsp_queue[rsp_count].data      := d;
  rsp_count := rsp_count + 1;
end;

procedure allocate(l : line_t; is_acquire : boolean; var k : tag_t);
var found : boolean;
begin
  found := false;
  for i : tag_t do
    if !found & entry[i].state = FREE then
      k     := i;
      found := true;
    end;
  end;
  assert found "allocation finds the table full";
  entry[k].state   := QUEUED;
  entry[k].line    := l;
  entry[k].discard := false;
  entry[k].acquire := is_acquire;
  clear_waiters(entry[k].waiters);
  issue_queue[issue_count] := k;
  issue_count := issue_count + 1;
end;

procedure free_fill(b : buffer_t);
begin
  undefine fill[b];
  fill[b].state := EMPTY;
end;

procedure fence();
begin
  for w : way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  undefine lru;
  for k : tag_t do
    if entry[k].state != FREE then
      entry[k].discard := true;
    end;
  end;
  for b : buffer_t do
    if fill[b].state != EMPTY then
      fill[b].discard := true;
      if fill[b].state = OPEN & fill[b].waiters.count = 0 then
        free_fill(b);
      elsif fill[b].state = OPEN then
        fill[b].state := FORWARDING;
      end;
    end;
  end;
end;

procedure clear_block();
begin
  for w : way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  undefine lru;
  for k : tag_t do
    undefine entry[k];
    entry[k].state := FREE;
  end;
  issue_count := 0;
  undefine issue_queue;
  credit := 0;
  for b : buffer_t do
    free_fill(b);
  end;
  rsp_count := 0;
  undefine rsp_queue;
end;

procedure clear_core();
begin
  for r : requester_t do
    undefine requester[r];
    requester[r].state := IDLE;
    for j : requester_t do
      ahead[r][j] := false;
    end;
  end;
end;

procedure reset_link();
begin
  link_count := 0;
  undefine link_queue;
  credit_return := CREDITS;
end;

procedure reset_return_channel();
begin
  for k : tag_t do
    returning[k] := false;
    undefine return_data[k];
  end;
  beat_pending := false;
  undefine beat_tag;
end;

-- Versions wrap, so half the range counts as newer and half as older.
function not_older(v : version_t; needed : version_t) : boolean;
begin
  return (v + VERSIONS - needed) % VERSIONS < VERSIONS / 2;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  phase       := IN_RESET;
  resets_left := 1;
  clear_core();
  clear_block();
  reset_link();
  reset_return_channel();
  remote_version := 0;
  fences         := 0;
end;

-- -----------------------------------------------------------------------------
-- Core request port
-- -----------------------------------------------------------------------------

ruleset r : requester_t; l : line_t; acquire : boolean do
  rule "core request"
    requester[r].state = IDLE & request_ready()
  ==>
  var
    k     : tag_t;
    w     : way_t;
    found : boolean;
  begin
    requester[r].state := WAITING;
    requester[r].line  := l;

    if acquire then
      fence();
      fences := (fences + 1) % VERSIONS;
      allocate(l, true, k);
      join(entry[k].waiters, r);

    elsif cached(l) then
      for i : way_t do
        if cache[i].valid & cache[i].line = l then
          w := i;
        end;
      end;
      respond(r, cache[w].data);
      touch(w);

    else
      found := false;
      for i : tag_t do
        if !found & live_entry(i) & entry[i].line = l then
          join(entry[i].waiters, r);
          found := true;
        end;
      end;
      for b : buffer_t do
        if !found & open_fill(b) & fill[b].line = l then
          join(fill[b].waiters, r);
          found := true;
        end;
      end;
      if !found then
        allocate(l, false, k);
        join(entry[k].waiters, r);
      end;
    end;

    requester[r].needed := fences;
  end;
end;

-- -----------------------------------------------------------------------------
-- Prefetch probe
-- -----------------------------------------------------------------------------

ruleset l : line_t do
  rule "prefetch probe"
    phase = RUNNING & !cached(l) & !held(l)
    & free_entries() > DEMAND_RESERVE
    & credit > issue_count + CREDIT_RESERVE
  ==>
  var k : tag_t;
  begin
    allocate(l, false, k);
  end;
end;

-- -----------------------------------------------------------------------------
-- Link request channel
-- -----------------------------------------------------------------------------

rule "link request"
  phase = RUNNING & issue_count > 0 & credit > 0
==>
var k : tag_t;
begin
  if R14_FIX then
    k := issue_queue[0];
    for i : tag_t do
      if i + 1 < issue_count then
        issue_queue[i] := issue_queue[i + 1];
      end;
    end;
  else
    k := issue_queue[issue_count - 1];
  end;
  undefine issue_queue[issue_count - 1];
  issue_count := issue_count - 1;

  assert entry[k].state = QUEUED "link request for an entry that is not queued";
  link_queue[link_count].tag     := k;
  link_queue[link_count].line    := entry[k].line;
  link_queue[link_count].acquire := entry[k].acquire;
  link_count := link_count + 1;
  entry[k].state := SENT;
  undefine entry[k].acquire;
  credit := credit - 1;
end;

-- The remote reads every line in the order the link delivers the requests.
-- The version advances only when an acquire's read is served, because a
-- remote write at any other time is never required to be seen.
rule "remote serves"
  link_count > 0
==>
var request : link_request_t;
begin
  request := link_queue[0];
  for i := 0 to CREDITS - 1 do
    if i + 1 < link_count then
      link_queue[i] := link_queue[i + 1];
    end;
  end;
  undefine link_queue[link_count - 1];
  link_count := link_count - 1;

  if request.acquire then
    remote_version := (remote_version + 1) % VERSIONS;
  end;
  assert !returning[request.tag] "tag reused before both beats returned";
  returning[request.tag]           := true;
  return_data[request.tag].line    := request.line;
  return_data[request.tag].version := remote_version;
  credit_return := credit_return + 1;
end;

rule "credit return"
  credit_return > 0 & (phase = RUNNING | (!R8_FIX & phase = SYNCING))
==>
begin
  credit_return := credit_return - 1;
  -- In SYNCING the synchronizer still holds the counter in reset, so the
  -- credit is lost.
  if phase = RUNNING then
    assert credit < CREDITS "credit beyond the grant";
    credit := credit + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Link response channel
-- -----------------------------------------------------------------------------

ruleset k : tag_t do
  rule "return beat 0"
    fill_ready() & returning[k] & !beat_pending
  ==>
  var
    b     : buffer_t;
    found : boolean;
  begin
    if entry[k].state != SENT then
      error "beat 0 for an entry that expects none";
    end;
    found := false;
    for i : buffer_t do
      if !found & fill[i].state = EMPTY then
        b     := i;
        found := true;
      end;
    end;
    fill[b].state := ASSEMBLING;
    fill[b].tag   := k;
    fill[b].data  := return_data[k];
    entry[k].state := ARRIVING;
    beat_pending   := true;
    beat_tag       := k;
  end;
end;

rule "return beat 1"
  phase = RUNNING & beat_pending
==>
var
  k     : tag_t;
  b     : buffer_t;
  found : boolean;
begin
  k := beat_tag;
  found := false;
  for i : buffer_t do
    if !found & fill[i].state = ASSEMBLING then
      if fill[i].tag = k then
        b     := i;
        found := true;
      end;
    end;
  end;
  if !found then
    error "beat 1 with no line in assembly";
  end;
  assert entry[k].state = ARRIVING "beat 1 for an entry that expects none";

  -- release
  fill[b].line    := entry[k].line;
  fill[b].discard := entry[k].discard;
  fill[b].waiters := entry[k].waiters;
  undefine fill[b].tag;
  if !fill[b].discard then
    fill[b].state := OPEN;
  elsif fill[b].waiters.count > 0 then
    fill[b].state := FORWARDING;
  else
    free_fill(b);
  end;
  undefine entry[k];
  entry[k].state := FREE;

  returning[k] := false;
  undefine return_data[k];
  beat_pending := false;
  undefine beat_tag;
end;

-- -----------------------------------------------------------------------------
-- Fill and forward
-- -----------------------------------------------------------------------------

ruleset b : buffer_t do
  rule "fill write"
    phase = RUNNING & fill[b].state = OPEN
    & (fill[b].waiters.count = 0 | rsp_count < QUEUE_DEPTH)
  ==>
  var w : way_t;
  begin
    w := victim();
    cache[w].valid := true;
    cache[w].line  := fill[b].line;
    cache[w].data  := fill[b].data;
    touch(w);
    if fill[b].waiters.count > 0 then
      respond(fill[b].waiters.queue[0], fill[b].data);
      pop_waiter(fill[b].waiters);
    end;
    if fill[b].waiters.count > 0 then
      fill[b].state := FORWARDING;
    else
      free_fill(b);
    end;
  end;

  rule "forward"
    phase = RUNNING & fill[b].state = FORWARDING & rsp_count < QUEUE_DEPTH
  ==>
  begin
    respond(fill[b].waiters.queue[0], fill[b].data);
    pop_waiter(fill[b].waiters);
    if fill[b].waiters.count = 0 then
      free_fill(b);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Core response port
-- -----------------------------------------------------------------------------

rule "core response"
  phase = RUNNING & rsp_count > 0
==>
var response : response_rec_t;
begin
  response := rsp_queue[0];
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < rsp_count then
      rsp_queue[i] := rsp_queue[i + 1];
    end;
  end;
  undefine rsp_queue[rsp_count - 1];
  rsp_count := rsp_count - 1;

  alias r : response.requester do
    if requester[r].state != WAITING then
      error "response for a requester that waits for none";
    end;
    if response.data.line != requester[r].line then
      error "response carries another line";
    end;
    if !not_older(response.data.version, requester[r].needed) then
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
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

-- One reset per run is enough. The state after it equals the start state, so
-- every run is checked again after a reset, where the liveness check can no
-- longer reach an idle core through another reset.
rule "rst_n asserted"
  phase = RUNNING & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := IN_RESET;
  clear_core();
  clear_block();
  reset_link();
  if R7_FIX then
    reset_return_channel();
    remote_version := 0;
  end;
  fences := remote_version;
end;

rule "rst_n released"
  phase = IN_RESET
==>
begin
  phase := SYNCING;
end;

rule "synchronizer released"
  phase = SYNCING
==>
begin
  phase := RUNNING;
end;

-- -----------------------------------------------------------------------------
-- Ownership
-- -----------------------------------------------------------------------------

invariant "one live entry per line"
  forall k : tag_t do
    forall j : tag_t do
      (k != j & live_entry(k) & live_entry(j)) -> entry[k].line != entry[j].line
    endforall
  endforall
  & forall k : tag_t do
      forall b : buffer_t do
        (live_entry(k) & open_fill(b)) -> entry[k].line != fill[b].line
      endforall
    endforall
  & forall b : buffer_t do
      forall c : buffer_t do
        (b != c & open_fill(b) & open_fill(c)) -> fill[b].line != fill[c].line
      endforall
    endforall;

invariant "a cached line is never held by a live entry"
  forall w : way_t do
    cache[w].valid -> !held(cache[w].line)
  endforall;

invariant "no line twice in a set"
  forall w : way_t do
    forall v : way_t do
      (w != v & cache[w].valid & cache[v].valid) -> cache[w].line != cache[v].line
    endforall
  endforall;

-- -----------------------------------------------------------------------------
-- Credits and requests
-- -----------------------------------------------------------------------------

invariant "credits held by block and link equal the grant"
  credit + link_count + credit_return = CREDITS;

function holds(r : requester_t) : 0..REQUESTERS * (ENTRIES + FILL_BUFFERS + 1);
var n : 0..REQUESTERS * (ENTRIES + FILL_BUFFERS + 1);
begin
  n := 0;
  for k : tag_t do
    if entry[k].state != FREE then
      for i : position_t do
        if i < entry[k].waiters.count & entry[k].waiters.queue[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  for b : buffer_t do
    if fill[b].state != EMPTY & fill[b].state != ASSEMBLING then
      for i : position_t do
        if i < fill[b].waiters.count & fill[b].waiters.queue[i] = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < rsp_count & rsp_queue[i].requester = r then
      n := n + 1;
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

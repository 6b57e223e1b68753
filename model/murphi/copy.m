-- Copy path messages: allocate, request, beat, complete, schedule, mirror beat, free, reset

const
  UNITS: 4;
  SESSIONS: 2;
  QUEUE_DEPTH: 2;
  MAX_BEATS: 2;
  RESERVE: 1;

type
  unit_t: scalarset(UNITS);
  session_t: 0..SESSIONS-1;
  beats_t: 1..MAX_BEATS;
  beat_count_t: 0..MAX_BEATS;
  beat_index_t: 0..MAX_BEATS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  held_t: 0..UNITS;

  unit_state_t: enum { FREE, QUEUED, OPEN, READY, SENDING };

  -- generation is bookkeeping of the model only: it changes at every allocation of the unit
  -- and is never reset, so that data can be traced to the copy that asked for it.
  unit_info_t: record
    state: unit_state_t;
    session: session_t;
    beats: beats_t;
    received: beat_count_t;
    next: unit_t;
    generation: boolean;
  end;

  -- a read request as the packet buffer holds it
  request_t: record
    valid: boolean;
    beats: beats_t;
    sent: beat_count_t;
    generation: boolean;
  end;

  list_t: record
    valid: boolean;
    head: unit_t;
    tail: unit_t;
  end;

  order_t: record
    count: held_t;
    units: array[0..UNITS-1] of unit_t;
  end;

  sender_state_t: enum { IDLE, HEADER, DATA };

var
  units: array[unit_t] of unit_info_t;
  held: array[session_t] of held_t;
  queue: array[queue_index_t] of unit_t;
  queue_count: queue_count_t;
  ready_list: array[session_t] of list_t;
  copy_buffer: array[unit_t] of array[beat_index_t] of boolean;

  sender: sender_state_t;
  sending_unit: unit_t;
  sending_beat: beat_index_t;
  last_served: session_t;

  sweeping: boolean;

  -- packet buffer: the request of the unit's current copy, and one left from before a reset
  live_request: array[unit_t] of request_t;
  stale_request: array[unit_t] of request_t;

  -- completion order per session, kept by the model to check the linked lists
  completed: array[session_t] of order_t;

-- Allocation rule

function free_units(): held_t;
var n: held_t;
begin
  n := 0;
  for u: unit_t do
    if units[u].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function units_held(s: session_t): held_t;
var n: held_t;
begin
  n := 0;
  for u: unit_t do
    if units[u].state != FREE & units[u].session = s then n := n + 1; endif;
  endfor;
  return n;
end;

function deficit(s: session_t): held_t;
begin
  if held[s] < RESERVE then return RESERVE - held[s]; else return 0; endif;
end;

function total_deficit(): 0..SESSIONS*RESERVE;
var n: 0..SESSIONS*RESERVE;
begin
  n := 0;
  for s: session_t do n := n + deficit(s); endfor;
  return n;
end;

function alloc_ok(s: session_t): boolean;
begin
  if queue_count = QUEUE_DEPTH then return false; endif;
  if held[s] < RESERVE then return free_units() > 0; endif;
  return free_units() > total_deficit();
end;

function unit_queued(u: unit_t): boolean;
var n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i] = u then n := n + 1; endif;
    endif;
  endfor;
  if units[u].state = QUEUED then return n = 1; else return n = 0; endif;
end;

-- Ready lists: a linked list over the units per session

procedure list_append(s: session_t; u: unit_t);
begin
  if ready_list[s].valid then
    units[ready_list[s].tail].next := u;
  else
    ready_list[s].valid := true;
    ready_list[s].head := u;
  endif;
  ready_list[s].tail := u;
  undefine units[u].next;

  completed[s].units[completed[s].count] := u;
  completed[s].count := completed[s].count + 1;
end;

procedure list_pop(s: session_t);
var u: unit_t;
begin
  u := ready_list[s].head;
  assert completed[s].count > 0 & completed[s].units[0] = u "ready list out of completion order";
  if ready_list[s].tail = u then
    undefine ready_list[s];
    ready_list[s].valid := false;
  else
    ready_list[s].head := units[u].next;
  endif;
  undefine units[u].next;

  for i: 0..UNITS-1 do
    if i + 1 < completed[s].count then
      completed[s].units[i] := completed[s].units[i+1];
    else
      undefine completed[s].units[i];
    endif;
  endfor;
  completed[s].count := completed[s].count - 1;
end;

-- The list from head to tail holds exactly the session's completed units, in order.
function list_matches_order(s: session_t): boolean;
var u: unit_t; n: held_t;
begin
  if !ready_list[s].valid then return completed[s].count = 0; endif;
  u := ready_list[s].head;
  n := 0;
  while true do
    if n >= completed[s].count then return false; endif;
    if completed[s].units[n] != u then return false; endif;
    if units[u].state != READY | units[u].session != s then return false; endif;
    n := n + 1;
    if u = ready_list[s].tail then return n = completed[s].count; endif;
    if isundefined(units[u].next) then return false; endif;
    u := units[u].next;
  endwhile;
end;

procedure free_unit(u: unit_t);
var g: boolean;
begin
  held[units[u].session] := held[units[u].session] - 1;
  g := units[u].generation;
  undefine units[u];
  units[u].state := FREE;
  units[u].generation := g;
  undefine copy_buffer[u];
end;

procedure reset_copy_path();
var g: boolean;
begin
  for u: unit_t do
    if live_request[u].valid then
      -- a second reset before the packet buffer answers keeps only the newest stale request
      stale_request[u] := live_request[u];
    endif;
    undefine live_request[u];
    live_request[u].valid := false;
    g := units[u].generation;
    undefine units[u];
    units[u].state := FREE;
    units[u].generation := g;
    undefine copy_buffer[u];
  endfor;
  for s: session_t do
    held[s] := 0;
    undefine ready_list[s];
    ready_list[s].valid := false;
    undefine completed[s];
    completed[s].count := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  sender := IDLE;
  undefine sending_unit;
  undefine sending_beat;
  last_served := SESSIONS-1;
  sweeping := true;
end;

-- read data intake, common to live and stale beats
procedure take_beat(u: unit_t; generation: boolean; last: boolean);
begin
  if units[u].state = OPEN & units[u].received < MAX_BEATS then
    copy_buffer[u][units[u].received] := generation;
    units[u].received := units[u].received + 1;
    if last then
      units[u].state := READY;
      list_append(units[u].session, u);
    endif;
  endif;
end;

startstate "after power-up"
begin
  for u: unit_t do
    units[u].generation := false;
    undefine stale_request[u];
    stale_request[u].valid := false;
    undefine live_request[u];
    live_request[u].valid := false;
  endfor;
  reset_copy_path();
  sweeping := false;
end;

-- Rules

ruleset s: session_t; b: beats_t; u: unit_t do
  rule "allocate"
    !sweeping & alloc_ok(s) & units[u].state = FREE
  ==>
  begin
    units[u].state := QUEUED;
    units[u].session := s;
    units[u].beats := b;
    units[u].generation := !units[u].generation;
    held[s] := held[s] + 1;
    queue[queue_count] := u;
    queue_count := queue_count + 1;
  end;
endruleset;

rule "request"
  queue_count > 0
==>
var u: unit_t;
begin
  u := queue[0];
  assert units[u].state = QUEUED "request for a unit that is not queued";
  assert !live_request[u].valid "second request open for one unit";
  for i: queue_index_t do
    if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; endif;
  endfor;
  queue_count := queue_count - 1;
  units[u].state := OPEN;
  units[u].received := 0;
  live_request[u].valid := true;
  live_request[u].beats := units[u].beats;
  live_request[u].sent := 0;
  live_request[u].generation := units[u].generation;
end;

ruleset u: unit_t do
  rule "beat"
    live_request[u].valid
  ==>
  var last: boolean;
  begin
    last := live_request[u].sent + 1 = live_request[u].beats;
    take_beat(u, live_request[u].generation, last);
    if last then
      undefine live_request[u];
      live_request[u].valid := false;
    else
      live_request[u].sent := live_request[u].sent + 1;
    endif;
  end;

  rule "stale beat"
    stale_request[u].valid
  ==>
  var last: boolean;
  begin
    last := stale_request[u].sent + 1 = stale_request[u].beats;
    take_beat(u, stale_request[u].generation, last);
    if last then
      undefine stale_request[u];
      stale_request[u].valid := false;
    else
      stale_request[u].sent := stale_request[u].sent + 1;
    endif;
  end;
endruleset;

-- Round robin from the session after the one served last; token is false for a session
-- whose bucket is empty.
ruleset token0: boolean; token1: boolean do
  rule "schedule"
    sender = IDLE & !sweeping
  ==>
  var s: session_t; found: boolean; token: array[session_t] of boolean;
  begin
    token[0] := token0;
    token[1] := token1;
    found := false;
    s := last_served;
    for i: session_t do
      if !found then
        if s = SESSIONS-1 then s := 0; else s := s + 1; endif;
        if ready_list[s].valid & token[s] then found := true; endif;
      endif;
    endfor;
    if found then
      sending_unit := ready_list[s].head;
      assert units[sending_unit].state = READY "scheduled unit is not complete";
      list_pop(s);
      units[sending_unit].state := SENDING;
      sender := HEADER;
      last_served := s;
    endif;
  end;
endruleset;

rule "mirror beat"
  sender != IDLE
==>
var u: unit_t;
begin
  u := sending_unit;
  assert units[u].state = SENDING "mirror beat for a unit that is not being sent";
  if sender = HEADER then
    sender := DATA;
    sending_beat := 0;
  else
    assert copy_buffer[u][sending_beat] = units[u].generation "mirrored data of another copy";
    if sending_beat + 1 = units[u].beats then
      free_unit(u);
      sender := IDLE;
      undefine sending_unit;
      undefine sending_beat;
    else
      sending_beat := sending_beat + 1;
    endif;
  endif;
end;

rule "reset"
  true
==>
begin
  reset_copy_path();
end;

-- The sweep after reset keeps desc_ready low, so no copy is allocated. A beat names only its
-- unit, so the packet buffer must have dropped or answered every older read by the end of
-- the sweep; it is reset with rst_n for that reason.
rule "sweep ends"
  sweeping & forall u: unit_t do !stale_request[u].valid endforall
==>
begin
  sweeping := false;
end;

-- Properties

invariant "held counts match the units"
  forall s: session_t do held[s] = units_held(s) endforall;

invariant "free units cover every session's unused reserve"
  free_units() >= total_deficit();

invariant "a unit is queued exactly when it is in the request queue"
  forall u: unit_t do unit_queued(u) endforall;

invariant "an open unit has exactly its own request outstanding"
  forall u: unit_t do
    (units[u].state = OPEN -> live_request[u].valid & live_request[u].sent = units[u].received)
    & (live_request[u].valid -> units[u].state = OPEN)
  endforall;

invariant "ready lists hold the completed units in order"
  forall s: session_t do list_matches_order(s) endforall;

liveness "copy path empties"
  !sweeping & sender = IDLE & queue_count = 0
  & forall u: unit_t do units[u].state = FREE & !live_request[u].valid & !stale_request[u].valid endforall;

-- One flow-state bank, cycle by cycle, with dispatch's model of its write buffer

const
  ROWS: 2;
  TAGS: 2;
  VERSIONS: 2;
  WB_ENTRIES: 6;
  WB_ENTER_DELAY: 3;
  READ_CREDITS: 1;
  SLOT_DEPTH: 3;
  -- 1: an update can take a counter of its flow past the top bit
  TOP_BITS: 1;
  -- 0: the stream takes an item in every cycle that begins with one
  STREAM_STOPS: 1;

type
  row_t: 0..ROWS-1;
  tag_t: scalarset(TAGS);
  version_t: 0..VERSIONS-1;
  entry_index_t: 0..WB_ENTRIES-1;
  entry_count_t: 0..WB_ENTRIES;
  slot_index_t: 0..SLOT_DEPTH-1;
  slot_count_t: 0..SLOT_DEPTH;
  credit_t: 0..READ_CREDITS;
  delay_index_t: 1..WB_ENTER_DELAY;

  -- The version stands for every counter, time and countdown of the row, and top for the top
  -- bits of its two counters. An invalid row leaves the other fields undefined, so that all
  -- invalid rows are one state.
  flow_t: record
    valid: boolean;
    tag: tag_t;
    version: version_t;
    top: boolean;
  end;

  op_t: enum { UPDATE, FLOW_READ, FLOW_CLEAR, AGING };
  item_t: enum { FLOW_RECORD, RESPONSE };

  -- B1 and B2; data holds the macro read or the forwarded copy
  source_t: enum { MACRO, COPY, CAPTURE_AT_B1, LOOP_AT_B2 };
  stage_t: record
    valid: boolean;
    op: op_t;
    row: row_t;
    tag: tag_t;
    source: source_t;
    data: flow_t;
  end;

  -- B3. An aging op keeps the row as read in data and applies its own write on the way out
  -- (result), so the loop to B2 sees the row as read.
  own_t: enum { KEEP, EVICT, ZERO_COUNTS };
  result_t: record
    valid: boolean;
    op: op_t;
    row: row_t;
    writes: boolean;
    own: own_t;
    data: flow_t;
  end;

  entry_t: record
    valid: boolean;
    row: row_t;
    data: flow_t;
  end;

var
  memory: array[row_t] of flow_t;
  reference: array[row_t] of flow_t;

  b1: stage_t;
  b2: stage_t;
  b3: result_t;

  buffer: array[entry_index_t] of entry_t;
  reserved: entry_t;

  model_entered: entry_count_t;
  model_in_flight: array[delay_index_t] of boolean;

  slot: array[slot_index_t] of item_t;
  slot_count: slot_count_t;
  credits_used: credit_t;

  -- The counts of a row have reached a top bit and no record has carried them yet.
  owed: array[row_t] of boolean;

  init_done: boolean;
  sweep_row: row_t;
  scan_row: row_t;

-- Flow values

function zero_flow(): flow_t;
var f: flow_t;
begin
  undefine f;
  f.valid := false;
  return f;
end;

function same_flow(a: flow_t; b: flow_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.tag = b.tag & a.version = b.version & a.top = b.top;
end;

function next_version(v: version_t): version_t;
begin
  if v = VERSIONS-1 then return 0; else return v + 1; endif;
end;

-- An aging op's own write applied to the row as read
function own_result(f: flow_t; own: own_t): flow_t;
var g: flow_t;
begin
  g := f;
  switch own
  case EVICT:
    g := zero_flow();
  case ZERO_COUNTS:
    g.version := next_version(f.version);
    g.top := false;
  else
  endswitch;
  return g;
end;

-- The result of the op at B3, as the buffer and the copies at B0 and B1 take it
function b3_result(): flow_t;
begin
  return own_result(b3.data, b3.own);
end;

-- Write buffer

function buffer_count(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for i: entry_index_t do
    if buffer[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function row_buffered(r: row_t): boolean;
begin
  for i: entry_index_t do
    if buffer[i].valid & buffer[i].row = r then return true; endif;
  endfor;
  return reserved.valid & reserved.row = r;
end;

function row_entries(r: row_t): 0..WB_ENTRIES+1;
var n: 0..WB_ENTRIES+1;
begin
  n := 0;
  for i: entry_index_t do
    if buffer[i].valid & buffer[i].row = r then n := n + 1; endif;
  endfor;
  if reserved.valid & reserved.row = r then n := n + 1; endif;
  return n;
end;

function buffered_copy(r: row_t): flow_t;
var f: flow_t;
begin
  undefine f;
  for i: entry_index_t do
    if buffer[i].valid & buffer[i].row = r then f := buffer[i].data; endif;
  endfor;
  if reserved.valid & reserved.row = r then f := reserved.data; endif;
  return f;
end;

-- B3 first, then the reserved entry, the regular entries and the macro
function newest_is_reference(r: row_t): boolean;
var f: flow_t;
begin
  if b3.valid & b3.row = r then
    f := b3_result();
  elsif row_buffered(r) then
    f := buffered_copy(r);
  else
    f := memory[r];
  endif;
  return same_flow(f, reference[r]);
end;

-- drain: the oldest regular entry, or the reserved one behind them
procedure remove_oldest(regular: boolean);
begin
  if regular then
    for i: entry_index_t do
      if i < WB_ENTRIES-1 then buffer[i] := buffer[i+1]; endif;
    endfor;
    undefine buffer[WB_ENTRIES-1];
    buffer[WB_ENTRIES-1].valid := false;
  else
    undefine reserved;
    reserved.valid := false;
  endif;
end;

-- A command write may merge into the entry that drains in the same cycle. The drain takes the
-- entry's old data to the macro, so that entry is kept (kept_draining) and drains again later.
function draining_entry(i: entry_index_t; drain: boolean; drain_regular: boolean): boolean;
begin
  return drain & drain_regular & i = 0;
end;

procedure insert_command_write(r: row_t; f: flow_t; drain: boolean; drain_regular: boolean;
                               var kept_draining: boolean);
var merged: boolean; placed: boolean;
begin
  merged := false;
  for i: entry_index_t do
    if !merged & buffer[i].valid & buffer[i].row = r then
      buffer[i].data := f;
      merged := true;
      if draining_entry(i, drain, drain_regular) then kept_draining := true; endif;
    endif;
  endfor;
  if !merged & reserved.valid & reserved.row = r then
    reserved.data := f;
    merged := true;
    if drain & !drain_regular then kept_draining := true; endif;
  endif;
  if !merged then
    placed := false;
    for i: entry_index_t do
      if !placed & !buffer[i].valid then
        buffer[i].valid := true;
        buffer[i].row := r;
        buffer[i].data := f;
        placed := true;
      endif;
    endfor;
    assert placed "write buffer overflow";
  endif;
end;

-- Own work merges into a regular entry of its row like a command write, so that a row never
-- has two entries and the drain order can't put an older copy last. It never keeps a draining
-- entry, which dispatch's model has already counted as drained, and takes the reserved entry.
procedure insert_own_write(r: row_t; f: flow_t; drain: boolean; drain_regular: boolean);
var merged: boolean;
begin
  merged := false;
  for i: entry_index_t do
    if !merged & buffer[i].valid & buffer[i].row = r & !draining_entry(i, drain, drain_regular) then
      buffer[i].data := f;
      merged := true;
    endif;
  endfor;
  if !merged then
    assert !reserved.valid "second own-work write outstanding";
    reserved.valid := true;
    reserved.row := r;
    reserved.data := f;
  endif;
end;

-- Dispatch's model and the record slot

function model_in_flight_count(): 0..WB_ENTER_DELAY;
var n: 0..WB_ENTER_DELAY;
begin
  n := 0;
  for d: delay_index_t do
    if model_in_flight[d] then n := n + 1; endif;
  endfor;
  return n;
end;

function dispatch_holds(): boolean;
begin
  return model_entered + model_in_flight_count() + 1 > WB_ENTRIES;
end;

function own_work_in_flight(): boolean;
begin
  return (b1.valid & b1.op = AGING) | (b2.valid & b2.op = AGING) | (b3.valid & b3.op = AGING);
end;

-- A record takes the slot only with room beyond READ_CREDITS, which stays free for responses.
function record_room(): boolean;
begin
  return SLOT_DEPTH - slot_count > READ_CREDITS;
end;

-- An aging read never directly follows an op of its row.
function aging_allowed(): boolean;
begin
  return init_done
       & buffer_count() = 0
       & !reserved.valid
       & !own_work_in_flight()
       & slot_count = 0
       & !(b1.valid & b1.row = scan_row);
end;

procedure slot_push(item: item_t);
begin
  assert slot_count < SLOT_DEPTH "record slot overflow";
  slot[slot_count] := item;
  slot_count := slot_count + 1;
end;

-- A record of a row carries its counts, which then start again.
procedure push_flow_record(r: row_t);
begin
  slot_push(FLOW_RECORD);
  owed[r] := false;
end;

-- A record that finds no room is dropped or deferred. With STREAM_STOPS at 0 the stream takes
-- an item in every cycle that begins with one, and then no record may be refused.
function admit_record(): boolean;
begin
  assert record_room() | STREAM_STOPS = 1 "record refused while the stream keeps up";
  return record_room();
end;

procedure slot_pop();
begin
  if slot[0] = RESPONSE then credits_used := credits_used - 1; endif;
  for i: slot_index_t do
    if i + 1 < slot_count then slot[i] := slot[i+1]; else undefine slot[i]; endif;
  endfor;
  slot_count := slot_count - 1;
end;

-- The row as the op at B2 reads it
function b2_old(): flow_t;
begin
  if b2.source = LOOP_AT_B2 then return b3.data; else return b2.data; endif;
end;

-- One clock cycle
--   command: the command at B0 (valid false for none)
--   expired: the aging scanner finds the row at B2 past its timeout
--   crossing: the update at B2 takes a counter of its flow past the top bit
--   export: the export stream takes the oldest item that the slot held at the start of the cycle

procedure clock(command: stage_t; expired: boolean; crossing: boolean; export: boolean);
var
  b0: stage_t;
  old: flow_t;
  restart: boolean;
  items_at_start: slot_count_t;
  next_b1: stage_t;
  next_b3: result_t;
  macro_busy: boolean;
  drain: boolean;
  drain_regular: boolean;
  drain_row: row_t;
  drain_data: flow_t;
  entering: boolean;
  superseded: boolean;
  kept_draining: boolean;
begin
  items_at_start := slot_count;

  -- B0: command, own work or init
  b0 := command;
  macro_busy := false;
  if !init_done then
    memory[sweep_row] := zero_flow();
    macro_busy := true;
    if sweep_row = ROWS-1 then
      init_done := true;
      sweep_row := 0;
    else
      sweep_row := sweep_row + 1;
    endif;
  elsif !b0.valid & aging_allowed() then
    b0.valid := true;
    b0.op := AGING;
    b0.row := scan_row;
    undefine b0.tag;
    if scan_row = ROWS-1 then scan_row := 0; else scan_row := scan_row + 1; endif;
  endif;

  -- B0: compare with the stages ahead and the buffer; the newest match wins
  next_b1 := b0;
  if b0.valid then
    if b1.valid & b1.row = b0.row then
      next_b1.source := LOOP_AT_B2;
      undefine next_b1.data;
    elsif b2.valid & b2.row = b0.row then
      next_b1.source := CAPTURE_AT_B1;
      undefine next_b1.data;
    elsif b3.valid & b3.row = b0.row then
      next_b1.source := COPY;
      next_b1.data := b3_result();
    elsif row_buffered(b0.row) then
      next_b1.source := COPY;
      next_b1.data := buffered_copy(b0.row);
    else
      assert !macro_busy "read waits";
      next_b1.source := MACRO;
      next_b1.data := memory[b0.row];
    endif;
  endif;
  drain := false;
  drain_regular := false;
  if !(b0.valid & next_b1.source = MACRO) & !macro_busy & init_done then
    if buffer[0].valid then
      drain := true;
      drain_regular := true;
      drain_row := buffer[0].row;
      drain_data := buffer[0].data;
    elsif reserved.valid then
      drain := true;
      drain_regular := false;
      drain_row := reserved.row;
      drain_data := reserved.data;
    endif;
  endif;

  -- a command write at B3 is superseded by an update or clear of its row directly behind it
  superseded := b3.valid & b3.op != AGING & b2.valid & b2.source = LOOP_AT_B2
              & (b2.op = UPDATE | b2.op = FLOW_CLEAR);

  -- B2: forward mux, check against the reference, compute the result
  undefine next_b3;
  next_b3.valid := false;
  if b2.valid then
    old := b2_old();
    assert same_flow(old, reference[b2.row]) "stale data at B2";

    next_b3.valid := true;
    next_b3.op := b2.op;
    next_b3.row := b2.row;
    next_b3.own := KEEP;
    switch b2.op
    case UPDATE:
      -- A hit that reads a top bit sends an interim record when there is room, and the counts
      -- start again from this packet, which never reaches a top bit. Without room the record
      -- waits for the flow's next update.
      if old.valid & old.tag = b2.tag then
        restart := old.top & admit_record();
        if restart then push_flow_record(b2.row); endif;
        next_b3.data := old;
        next_b3.data.version := next_version(old.version);
        if restart then
          next_b3.data.top := false;
        elsif crossing then
          next_b3.data.top := true;
          owed[b2.row] := true;
        endif;
      else
        next_b3.data.valid := true;
        next_b3.data.tag := b2.tag;
        next_b3.data.version := 1;
        next_b3.data.top := false;
        if old.valid & admit_record() then push_flow_record(b2.row); endif;
        owed[b2.row] := false;
      endif;
      next_b3.writes := true;
    case FLOW_READ:
      next_b3.data := old;
      next_b3.writes := false;
      assert slot_count < SLOT_DEPTH "read response lost";
      slot_push(RESPONSE);
    case FLOW_CLEAR:
      next_b3.data := zero_flow();
      next_b3.writes := true;
      owed[b2.row] := false;
    case AGING:
      -- The op keeps the row as read and B3 applies the eviction or the counter clear. An op
      -- directly followed by a command of its row checks nothing, because that command takes
      -- the row as read through the loop. Without room the row stays as it is and the scanner
      -- comes back to it.
      next_b3.data := old;
      next_b3.writes := false;
      if old.valid & !(b1.valid & b1.row = b2.row) & (expired | old.top) then
        if admit_record() then
          push_flow_record(b2.row);
          next_b3.writes := true;
          if expired then next_b3.own := EVICT; else next_b3.own := ZERO_COUNTS; endif;
        else
          scan_row := b2.row;
        endif;
      endif;
    endswitch;
    reference[b2.row] := own_result(next_b3.data, next_b3.own);
  endif;

  -- B3: write-buffer insert, unless the command directly behind, of the same row, writes it
  -- too; that command took this result through the loop and carries it on
  kept_draining := false;
  if b3.valid & b3.writes & !superseded then
    if b3.op = AGING then
      insert_own_write(b3.row, b3_result(), drain, drain_regular);
    else
      insert_command_write(b3.row, b3.data, drain, drain_regular, kept_draining);
    endif;
  endif;
  -- drain to the macro
  if drain then
    memory[drain_row] := drain_data;
    if !kept_draining then remove_oldest(drain_regular); endif;
  endif;

  -- dispatch's model: a command is assumed to read and to write, and the command issued in the
  -- previous cycle (now at B1) loses its write when this one supersedes it
  if command.valid & (command.op = UPDATE | command.op = FLOW_CLEAR)
     & b1.valid & b1.op != AGING & b1.row = command.row then
    model_in_flight[1] := false;
  endif;
  entering := model_in_flight[WB_ENTER_DELAY];
  if !command.valid & model_entered > 0 then
    model_entered := model_entered - 1;
  endif;
  if entering then model_entered := model_entered + 1; endif;
  for d := WB_ENTER_DELAY to 2 by -1 do
    model_in_flight[d] := model_in_flight[d-1];
  endfor;
  model_in_flight[1] := command.valid;

  -- export, of an item that was in the slot when the cycle began
  if export & items_at_start > 0 then slot_pop(); endif;

  -- B1 to B2, with the capture from B3
  b2 := b1;
  if b2.valid & b2.source = CAPTURE_AT_B1 then
    b2.source := COPY;
    b2.data := b3_result();
  endif;
  b3 := next_b3;
  b1 := next_b1;
  if !b1.valid then undefine b1; b1.valid := false; endif;
  if !b2.valid then undefine b2; b2.valid := false; endif;
  if !b3.valid then undefine b3; b3.valid := false; endif;
end;

procedure reset_bank();
begin
  undefine b1; b1.valid := false;
  undefine b2; b2.valid := false;
  undefine b3; b3.valid := false;
  for i: entry_index_t do
    undefine buffer[i];
    buffer[i].valid := false;
  endfor;
  undefine reserved;
  reserved.valid := false;
  model_entered := 0;
  for d: delay_index_t do model_in_flight[d] := false; endfor;
  undefine slot;
  slot_count := 0;
  credits_used := 0;
  for r: row_t do owed[r] := false; endfor;
  init_done := false;
  sweep_row := 0;
  scan_row := 0;
  for r: row_t do reference[r] := zero_flow(); endfor;
end;

ruleset t: tag_t do
  startstate "power-up with arbitrary rows"
  begin
    for r: row_t do
      memory[r].valid := true;
      memory[r].tag := t;
      memory[r].version := VERSIONS-1;
      memory[r].top := true;
    endfor;
    reset_bank();
  end;
endruleset;

-- Rules

-- Choices that change nothing are not offered, so that each state is reached by fewer rules.
-- A crossing is offered to an update at B2 that hits a row with its top bits clear, and only
-- when TOP_BITS is 1; with 0 the counters never reach their top bits.
function crossing_possible(): boolean;
var f: flow_t;
begin
  if TOP_BITS = 0 | !(b2.valid & b2.op = UPDATE) then return false; endif;
  f := b2_old();
  return f.valid & f.tag = b2.tag & !f.top;
end;

function choice_matters(expired: boolean; crossing: boolean; export: boolean): boolean;
begin
  return (!expired | (b2.valid & b2.op = AGING))
       & (!crossing | crossing_possible())
       & (export = (slot_count > 0) | (STREAM_STOPS = 1 & !export));
end;

ruleset expired: boolean; crossing: boolean; export: boolean do

  rule "no command"
    choice_matters(expired, crossing, export)
  ==>
  var c: stage_t;
  begin
    undefine c;
    c.valid := false;
    clock(c, expired, crossing, export);
  end;

  ruleset r: row_t; t: tag_t do
    rule "update"
      choice_matters(expired, crossing, export) & init_done & !dispatch_holds()
    ==>
    var c: stage_t;
    begin
      undefine c;
      c.valid := true;
      c.op := UPDATE;
      c.row := r;
      c.tag := t;
      clock(c, expired, crossing, export);
    end;
  endruleset;

  ruleset r: row_t do
    rule "flow read"
      choice_matters(expired, crossing, export) & init_done & !dispatch_holds() & credits_used < READ_CREDITS
    ==>
    var c: stage_t;
    begin
      undefine c;
      c.valid := true;
      c.op := FLOW_READ;
      c.row := r;
      credits_used := credits_used + 1;
      clock(c, expired, crossing, export);
    end;

    rule "flow clear"
      choice_matters(expired, crossing, export) & init_done & !dispatch_holds()
    ==>
    var c: stage_t;
    begin
      undefine c;
      c.valid := true;
      c.op := FLOW_CLEAR;
      c.row := r;
      clock(c, expired, crossing, export);
    end;
  endruleset;

endruleset;

rule "reset"
  true
==>
begin
  reset_bank();
end;

-- Properties

invariant "write buffer never exceeds dispatch's model"
  buffer_count() <= model_entered;

invariant "a row has at most one buffer entry"
  forall r: row_t do row_entries(r) <= 1 endforall;

invariant "newest copy of every row is the reference"
  init_done -> forall r: row_t do newest_is_reference(r) endforall;

-- A top bit in the row whose counts a record has carried would count them twice, and counts
-- that left the row without a record are lost.
invariant "every count is in exactly one record"
  init_done -> forall r: row_t do reference[r].valid -> reference[r].top = owed[r] endforall;

liveness "bank drains"
  init_done & !b1.valid & !b2.valid & !b3.valid & buffer_count() = 0 & !reserved.valid
  & slot_count = 0 & credits_used = 0 & model_entered = 0;

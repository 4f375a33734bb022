-- SIZES

const
  ENTRY_COUNT: 3;
  OP_COUNT: 2;
  MAX_LINES: 3;

type
  entry_id: 0..ENTRY_COUNT - 1;
  op_slot: 0..OP_COUNT - 1;
  op_count: 0..OP_COUNT;
  line_index: 0..MAX_LINES - 1;
  line_count: 0..MAX_LINES;
  status_t: enum { OK, ACCESS_FAULT, PAGE_FAULT };
  entry_state: enum { FREE, PENDING, ARRIVED };

  entry_t: record
    state: entry_state;
    squashed: boolean;
    op: op_slot;
    line: line_index;
  end;

  -- A fault on a line below trap_lines gives an exception: 0 for
  -- fault-only-first with vstart above 0, 1 or 2 for fault-only-first with
  -- vstart = 0 (2 when segment 0 spans the first two lines), and lines for
  -- an ordinary segment load.
  op_t: record
    lines: 1..MAX_LINES;
    trap_lines: line_count;
    sent: line_count;
    read: line_count;
    first: entry_id;
    faulted: boolean;
    fault_line: line_index;
    stopped: boolean;                      -- sequencer has seen the squash
  end;

-- STATE

var
  entry: array [entry_id] of entry_t;
  alloc: entry_id;
  op: array [op_slot] of op_t;
  head: op_slot;
  count: op_count;
  halted: boolean;
  request_valid: boolean;
  request_id: entry_id;
  l1d_holds: array [entry_id] of boolean;
  exception_done: boolean;                 -- exception completed, no kill yet

-- ORDER

function entry_age(e: entry_id): entry_id;
begin
  return (e + ENTRY_COUNT - alloc) % ENTRY_COUNT;
end;

function op_age(o: op_slot): op_slot;
begin
  return (o + OP_COUNT - head) % OP_COUNT;
end;

function op_live(o: op_slot): boolean;
begin
  return op_age(o) < count;
end;

function read_end(o: op_slot): line_count;
begin
  if op[o].faulted then
    return op[o].fault_line;
  end;
  return op[o].lines;
end;

function is_exception(o: op_slot): boolean;
begin
  return op[o].faulted & op[o].fault_line < op[o].trap_lines;
end;

-- The sequencer walks the operations in issue order and moves on once the
-- older one has sent every line or has stopped after a squash.
function is_sequencer_op(o: op_slot): boolean;
var older: op_slot;
begin
  if !op_live(o) then
    return false;
  end;
  if op[o].stopped | op[o].sent = op[o].lines then
    return false;
  end;
  for k: op_slot do
    if k < op_age(o) then
      older := (head + k) % OP_COUNT;
      if !op[older].stopped & op[older].sent < op[older].lines then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ENTRY UPDATES

procedure free_entry(e: entry_id);
begin
  entry[e].state := FREE;
  entry[e].squashed := false;
  undefine entry[e].op;
  undefine entry[e].line;
end;

procedure squash_entry(e: entry_id);
begin
  if entry[e].state = ARRIVED then
    free_entry(e);
  elsif entry[e].state = PENDING then
    entry[e].squashed := true;
    undefine entry[e].op;
    undefine entry[e].line;
  end;
end;

procedure drop_op(o: op_slot);
begin
  undefine op[o];
end;

-- RESPONSE

procedure receive_response(e: entry_id; status: status_t);
var o: op_slot;
    line: line_index;
    exception: boolean;
    age: op_count;
begin
  if entry[e].state != PENDING then
    error "response for an ID that is not outstanding";
  end;

  if entry[e].squashed then
    free_entry(e);
    return;
  end;

  entry[e].state := ARRIVED;
  if status = OK then
    return;
  end;

  -- lowest faulting line
  o := entry[e].op;
  line := entry[e].line;
  if !op[o].faulted | line < op[o].fault_line then
    op[o].faulted := true;
    op[o].fault_line := line;
  end;
  exception := line < op[o].trap_lines;

  -- squash
  for f: entry_id do
    if entry[f].state != FREE & !entry[f].squashed & entry_age(f) >= entry_age(e) then
      if exception | entry[f].op = o then
        squash_entry(f);
      end;
    end;
  end;

  -- younger operations on an exception
  if exception then
    age := op_age(o);
    for k: op_slot do
      if k > age & k < count then
        drop_op((head + k) % OP_COUNT);
      end;
    end;
    count := age + 1;
    halted := true;
  end;
end;

-- CORE

ruleset lines: 1..MAX_LINES; trap_lines: line_count do
  rule "core issues an operation"
    count < OP_COUNT & !halted & trap_lines <= lines
  ==>
  var o: op_slot;
  begin
    o := (head + count) % OP_COUNT;
    undefine op[o];
    op[o].lines := lines;
    op[o].trap_lines := trap_lines;
    op[o].sent := 0;
    op[o].read := 0;
    op[o].faulted := false;
    op[o].stopped := false;
    count := count + 1;
  end;
end;

rule "core kills"
  count > 0 | halted
==>
begin
  for o: op_slot do
    drop_op(o);
  end;
  count := 0;

  for e: entry_id do
    squash_entry(e);
  end;

  halted := false;
  exception_done := false;
end;

-- SEQUENCER

-- A request can still be allocated for an operation after its squash,
-- because the sequencer sees the squash late. Such an entry is squashed
-- as it is allocated, or its line would arrive for nobody.
ruleset o: op_slot do
  rule "sequencer requests a line"
    is_sequencer_op(o) & !request_valid & entry[alloc].state = FREE
  ==>
  begin
    if op[o].sent = 0 then
      op[o].first := alloc;
    end;

    entry[alloc].state := PENDING;
    if op[o].faulted then
      entry[alloc].squashed := true;
    else
      entry[alloc].squashed := false;
      entry[alloc].op := o;
      entry[alloc].line := op[o].sent;
    end;
    op[o].sent := op[o].sent + 1;

    request_valid := true;
    request_id := alloc;
    alloc := (alloc + 1) % ENTRY_COUNT;
  end;

  rule "sequencer sees the squash"
    op_live(o) & op[o].faulted & !op[o].stopped
  ==>
  begin
    op[o].stopped := true;
  end;
end;

-- L1D

rule "L1D accepts the request"
  request_valid
==>
begin
  if l1d_holds[request_id] then
    error "request for an ID that is still outstanding";
  end;
  l1d_holds[request_id] := true;
  request_valid := false;
  undefine request_id;
end;

ruleset e: entry_id; status: status_t do
  rule "L1D returns a line"
    l1d_holds[e]
  ==>
  begin
    l1d_holds[e] := false;
    receive_response(e, status);
  end;
end;

-- READER

rule "reader reads the next line"
  count > 0
  & op[head].read < op[head].sent
  & op[head].read < read_end(head)
  & entry[(op[head].first + op[head].read) % ENTRY_COUNT].state = ARRIVED
==>
var e: entry_id;
begin
  e := (op[head].first + op[head].read) % ENTRY_COUNT;
  if entry[e].op != head | entry[e].line != op[head].read then
    error "reader finds another operation's line";
  end;
  free_entry(e);
  op[head].read := op[head].read + 1;
end;

rule "operation completes"
  count > 0
  & op[head].read = read_end(head)
  & (op[head].faulted | op[head].sent = op[head].lines)
==>
begin
  if exception_done then
    error "younger operation completes after an exception";
  end;

  for e: entry_id do
    if entry[e].state != FREE & !entry[e].squashed then
      if entry[e].op = head then
        error "operation completes with a line still live";
      end;
    end;
  end;

  if is_exception(head) then
    exception_done := true;
  end;

  drop_op(head);
  head := (head + 1) % OP_COUNT;
  count := count - 1;
end;

-- RESET

startstate "reset"
begin
  for e: entry_id do
    free_entry(e);
    l1d_holds[e] := false;
  end;
  alloc := 0;

  for o: op_slot do
    drop_op(o);
  end;
  head := 0;
  count := 0;

  halted := false;
  request_valid := false;
  undefine request_id;
  exception_done := false;
end;

-- PROPERTIES

invariant "no ID is reused while a response for it can come"
  forall e: entry_id do
    (l1d_holds[e] | (request_valid & request_id = e)) -> entry[e].state = PENDING
  end;

invariant "every entry is free once the unit and the L1D are idle"
  (count = 0 & !request_valid & forall e: entry_id do !l1d_holds[e] end)
  -> forall e: entry_id do entry[e].state = FREE end;

liveness "the unit can always return to idle"
  count = 0 & !halted & forall e: entry_id do entry[e].state = FREE end;

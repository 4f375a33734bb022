-- SIZES

const
  ENTRY_COUNT: 3;
  OP_COUNT: 2;
  MAX_LINES: 3;

type
  entry_id: 0..ENTRY_COUNT - 1;
  response_choice: 0..ENTRY_COUNT;           -- ENTRY_COUNT for no response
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

  -- trap_lines as in the line ID model: a fault on a line below it is an
  -- exception, at or above it a truncation.
  op_t: record
    lines: 1..MAX_LINES;
    trap_lines: line_count;
    sent: line_count;
    first: entry_id;
    read: line_count;
    faulted: boolean;
    fault_line: line_index;
    cause: status_t;
    seen_fault: boolean;                     -- lowest fault taken at the port
    seen_line: line_index;
    seen_cause: status_t;
  end;

-- STATE

var
  entry: array [entry_id] of entry_t;
  alloc: entry_id;
  op: array [op_slot] of op_t;
  head: op_slot;
  count: op_count;
  halted: boolean;
  kill_reg: boolean;
  request_valid: boolean;
  request_id: entry_id;
  l1d_holds: array [entry_id] of boolean;
  rsp_valid: boolean;
  rsp_id: entry_id;
  rsp_status: status_t;
  exception_done: boolean;                   -- exception completed, no kill yet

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

function sending_done(o: op_slot): boolean;
begin
  return op[o].faulted | op[o].sent = op[o].lines;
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

-- CYCLE

-- Every decision reads the state at the start of the cycle, and all
-- updates follow the decisions, as they would at the clock edge.
procedure cycle(response: response_choice; status: status_t; req_ready: boolean;
                kill: boolean; issue_lines: line_count; issue_trap: line_count);
var
  kill_now: boolean;
  lbw_fault: boolean;
  lbw_exception: boolean;
  lbw_entry: entry_id;
  lbw_op: op_slot;
  lbw_line: line_index;
  lbw_age: entry_id;
  read_valid: boolean;
  read_entry: entry_id;
  complete: boolean;
  alloc_valid: boolean;
  alloc_op: op_slot;
  alloc_line: line_index;
  seeking: boolean;
  alloc_entry: entry_id;
  alloc_squash: boolean;
  alloc_kept: boolean;
  new_op: op_slot;
  o: op_slot;
begin
  -- KILL ACTION
  kill_now := kill_reg;

  -- LBW DECODE
  lbw_fault := false;
  lbw_exception := false;
  if rsp_valid & !kill_now then
    lbw_entry := rsp_id;
    if !entry[lbw_entry].squashed & rsp_status != OK then
      lbw_fault := true;
      lbw_op := entry[lbw_entry].op;
      lbw_line := entry[lbw_entry].line;
      lbw_age := entry_age(lbw_entry);
      lbw_exception := lbw_line < op[lbw_op].trap_lines;
    end;
  end;

  -- READER DECISION
  read_valid := false;
  complete := false;
  if count > 0 & !kill_now then
    if op[head].read < read_end(head) & op[head].read < op[head].sent then
      read_entry := (op[head].first + op[head].read) % ENTRY_COUNT;
      read_valid := entry[read_entry].state = ARRIVED;
      if read_valid then
        if entry[read_entry].op != head | entry[read_entry].line != op[head].read then
          error "reader finds another operation's line";
        end;
        if op[head].seen_fault then
          if op[head].read >= op[head].seen_line then
            error "reader reads a line at or above the lowest faulting line";
          end;
        end;
      end;
    elsif op[head].read = read_end(head) & sending_done(head) then
      complete := true;
    end;
  end;

  -- SEQUENCER DECISION
  alloc_valid := false;
  seeking := !halted & entry[alloc].state = FREE & (!request_valid | req_ready);
  for k: op_slot do
    o := (head + k) % OP_COUNT;
    if seeking & k < count then
      if !sending_done(o) then
        seeking := false;
        alloc_valid := true;
        alloc_op := o;
        alloc_line := op[o].sent;
      end;
    end;
  end;

  -- KILL
  if kill_now then
    for e: entry_id do
      squash_entry(e);
    end;
    for k: op_slot do
      undefine op[k];
    end;
    count := 0;
    halted := false;
    exception_done := false;
  end;

  -- LBW WRITE AND SQUASH
  -- A line that arrives in the cycle of a kill is freed, or it would stay
  -- arrived for an operation that no longer reads it.
  if rsp_valid then
    if kill_now | entry[rsp_id].squashed then
      free_entry(rsp_id);
    else
      entry[rsp_id].state := ARRIVED;
    end;
  end;

  if lbw_fault then
    if !op[lbw_op].faulted | lbw_line < op[lbw_op].fault_line then
      op[lbw_op].faulted := true;
      op[lbw_op].fault_line := lbw_line;
      op[lbw_op].cause := rsp_status;
    end;

    for f: entry_id do
      if entry[f].state != FREE & !entry[f].squashed & entry_age(f) >= lbw_age then
        if lbw_exception | entry[f].op = lbw_op then
          squash_entry(f);
        end;
      end;
    end;

    if lbw_exception then
      for k: op_slot do
        if k > op_age(lbw_op) & k < count then
          undefine op[(head + k) % OP_COUNT];
        end;
      end;
      count := op_age(lbw_op) + 1;
      halted := true;
    end;
  end;

  -- READER
  if read_valid then
    free_entry(read_entry);
    op[head].read := op[head].read + 1;
  end;

  -- COMPLETION
  if complete then
    for e: entry_id do
      if entry[e].state != FREE & !entry[e].squashed then
        if entry[e].op = head then
          error "operation completes with one of its lines outstanding";
        end;
      end;
    end;
    if exception_done then
      error "younger operation completes after an exception";
    end;
    if op[head].seen_fault != op[head].faulted then
      error "completion misses a fault";
    end;
    if op[head].faulted then
      if op[head].fault_line != op[head].seen_line | op[head].cause != op[head].seen_cause then
        error "completion reports another line's fault";
      end;
      if op[head].fault_line < op[head].trap_lines then
        exception_done := true;
      end;
    end;
    undefine op[head];
    head := (head + 1) % OP_COUNT;
    count := count - 1;
  end;

  -- SEQUENCER
  -- An allocation in the cycle of a squash, an exception or a kill that
  -- covers its operation is squashed with the other entries, because the
  -- sequencer only sees the squash in the next cycle.
  if alloc_valid then
    alloc_entry := alloc;
    alloc_kept := op_live(alloc_op) & !kill_now;
    alloc_squash := kill_now | (lbw_fault & (lbw_exception | lbw_op = alloc_op));
    entry[alloc_entry].state := PENDING;
    entry[alloc_entry].squashed := alloc_squash;
    if !alloc_squash then
      entry[alloc_entry].op := alloc_op;
      entry[alloc_entry].line := alloc_line;
    end;
    if alloc_kept then
      if op[alloc_op].sent = 0 then
        op[alloc_op].first := alloc_entry;
      end;
      op[alloc_op].sent := op[alloc_op].sent + 1;
    end;
    alloc := (alloc + 1) % ENTRY_COUNT;
  end;

  -- L1D REQUEST
  if request_valid & req_ready then
    if l1d_holds[request_id] then
      error "request for an ID that is still outstanding";
    end;
    l1d_holds[request_id] := true;
    request_valid := false;
    undefine request_id;
  end;
  if alloc_valid then
    request_valid := true;
    request_id := alloc_entry;
  end;

  -- RSP
  if response < ENTRY_COUNT then
    if entry[response].state != PENDING then
      error "response for an ID that is not outstanding";
    end;
    l1d_holds[response] := false;
    rsp_valid := true;
    rsp_id := response;
    rsp_status := status;
    if !entry[response].squashed & status != OK then
      o := entry[response].op;
      if !op_live(o) then
        error "response for a line of a discarded operation";
      end;
      if !op[o].seen_fault | entry[response].line < op[o].seen_line then
        op[o].seen_fault := true;
        op[o].seen_line := entry[response].line;
        op[o].seen_cause := status;
      end;
    end;
  else
    rsp_valid := false;
    undefine rsp_id;
    undefine rsp_status;
  end;

  -- ISSUE
  kill_reg := kill;
  if issue_lines > 0 then
    new_op := (head + count) % OP_COUNT;
    undefine op[new_op];
    op[new_op].lines := issue_lines;
    op[new_op].trap_lines := issue_trap;
    op[new_op].sent := 0;
    op[new_op].read := 0;
    op[new_op].faulted := false;
    op[new_op].seen_fault := false;
    count := count + 1;
  end;
end;

-- INPUTS

ruleset response: response_choice; status: status_t; req_ready: boolean;
        kill: boolean; issue_lines: line_count; issue_trap: line_count do
  rule "clock"
    (response = ENTRY_COUNT -> status = OK)
    & (response < ENTRY_COUNT -> l1d_holds[response])
    & (req_ready -> request_valid)
    & (kill -> (count > 0 | halted | issue_lines > 0))
    & issue_trap <= issue_lines
    & (issue_lines > 0 -> count < OP_COUNT)
  ==>
  begin
    cycle(response, status, req_ready, kill, issue_lines, issue_trap);
  end;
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
    undefine op[o];
  end;
  head := 0;
  count := 0;

  halted := false;
  kill_reg := false;
  request_valid := false;
  undefine request_id;
  rsp_valid := false;
  undefine rsp_id;
  undefine rsp_status;
  exception_done := false;
end;

-- PROPERTIES

invariant "no ID is reused while a response for it can come"
  forall e: entry_id do
    (l1d_holds[e] | (request_valid & request_id = e) | (rsp_valid & rsp_id = e))
    -> entry[e].state = PENDING
  end;

invariant "every entry is free once the unit and the L1D are idle"
  (count = 0 & !request_valid & !rsp_valid & forall e: entry_id do !l1d_holds[e] end)
  -> forall e: entry_id do entry[e].state = FREE end;

liveness "the unit can always return to idle"
  count = 0 & !halted & !kill_reg & !rsp_valid & !request_valid
  & forall e: entry_id do entry[e].state = FREE end;

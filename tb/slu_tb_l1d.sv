module slu_tb_l1d
  import slu_pkg::*;
  import slu_tb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [ADDR_BITS-1:6]      req_addr,
  input  logic [LB_ID_BITS-1:0]     req_id,
  output logic                      rsp_valid,
  output logic [LB_ID_BITS-1:0]     rsp_id,
  output logic [1:0]                rsp_status,
  output logic [LINE_BITS-1:0]      rsp_data
);

  typedef struct {
    int id;
    int seq;
    int index;
    int due;
  } pending_t;

  pending_t pending[$];
  bit outstanding[LB_ENTRIES];
  int outstanding_count = 0;
  bit held = 0;
  logic [ADDR_BITS-1:6] held_addr = '0;
  logic [LB_ID_BITS-1:0] held_id = '0;
  int last_due = 0;
  int ready_high[$];            // cycles with req_ready high, up to each cycle
  bit shown = 0;                // a response is on the port in this cycle
  int shown_id = 0;
  int shown_seq = 0;
  int shown_index = 0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_id = '0;
    rsp_status = '0;
    rsp_data = '0;
    foreach (outstanding[i])
      outstanding[i] = 1'b0;
  end

  // REQUEST ATTRIBUTION
  // A squashed or killed operation may still own a request that was on its
  // way, so live operations are matched first, then discarded ones, and one
  // whose squash or kill has closed its requests last.
  function automatic int ready_cycles(int from, int now);
    return ready_high[now] - ready_high[from];
  endfunction

  function automatic bit forbidden(slu_op op, int now);
    return op.forbid_cycle >= 0 && ready_cycles(op.forbid_cycle, now) >= 4;
  endfunction

  function automatic bit killed(slu_op op, int now);
    return op.killed_cycle >= 0 && ready_cycles(op.killed_cycle, now) >= 4;
  endfunction

  function automatic slu_op owner(longint line, int now);
    slu_op discarded_match = null;
    slu_op forbidden_match = null;
    foreach (requesting[i]) begin
      slu_op op = requesting[i];
      if (op.next_request < op.line_count && port_line(op.first_line + op.next_request) == line) begin
        if (forbidden(op, now) || killed(op, now)) begin
          if (forbidden_match == null)
            forbidden_match = op;
        end else if (op.discarded) begin
          if (discarded_match == null)
            discarded_match = op;
        end else begin
          return op;
        end
      end
    end
    return discarded_match != null ? discarded_match : forbidden_match;
  endfunction

  function automatic void prune(int now);
    while (requesting.size() > 0 && (requesting[0].next_request >= requesting[0].line_count ||
           (requesting[0].discarded && now > requesting[0].accept_cycle + 400)))
      void'(requesting.pop_front());
  endfunction

  task automatic new_request(int now);
    slu_op op = owner(longint'(req_addr), now);
    if (outstanding[req_id])
      fail($sformatf("request ID %0d presented again while outstanding (line %h)", req_id, req_addr));
    if (outstanding[LB_ID_BITS'(req_id + 1)])
      id_waited[LB_ID_BITS'(req_id + 1)] = 1'b1;
    if (op == null) begin
      fail($sformatf("request for line %h (ID %0d) is no operation's next line", req_addr, req_id));
      return;
    end
    if (forbidden(op, now))
      fail($sformatf("request for line %h of squashed %s, squash response in cycle %0d, l1d_req_ready high in %0d cycles since",
                     req_addr, op.describe(), op.forbid_cycle, ready_cycles(op.forbid_cycle, now)));
    else if (killed(op, now))
      fail($sformatf("request for line %h of %s, killed in cycle %0d, l1d_req_ready high in %0d cycles since",
                     req_addr, op.describe(), op.killed_cycle, ready_cycles(op.killed_cycle, now)));
    else if (op.killed_cycle >= 0 && now > op.killed_cycle)
      killed_requests++;
    if (outstanding_count + 1 > op.credits)
      fail($sformatf("request for line %h with %0d lines in flight, LINE_CREDITS %0d", req_addr,
                     outstanding_count, op.credits));
    outstanding[req_id] = 1'b1;
    outstanding_count++;
    if (outstanding_count > max_outstanding)
      max_outstanding = outstanding_count;
    pending.push_back('{id: req_id, seq: op.seq, index: op.next_request, due: -1});
    op.next_request++;
  endtask

  function automatic int delay_of(pending_t entry, int now);
    slu_op op = ops[entry.seq];
    int delay = l1d_in_order ? l1d_lat_min : $urandom_range(l1d_lat_max, l1d_lat_min);
    if (entry.index == 0 && !l1d_in_order && $urandom_range(99) < l1d_first_last_pct)
      delay += l1d_first_extra;
    delay += op.extra_delay[entry.index];
    return delay < 1 ? 1 : delay;
  endfunction

  // SQUASH AND KILL WINDOWS
  function automatic void squash(slu_op op, int when);
    op.forbid_cycle = when;
    if (op.next_request < op.line_count)
      bound_windows.push_back('{op: op, from: when, kill: 0});
  endfunction

  // A window counts only if its operation still has lines to request when
  // it closes, so that a run can tell whether it judged any.
  function automatic void close_windows(int now);
    int i = 0;
    while (i < bound_windows.size()) begin
      bound_window_t window = bound_windows[i];
      if (ready_cycles(window.from, now) < 4) begin
        i++;
        continue;
      end
      if (window.op.next_request < window.op.line_count) begin
        if (window.kill) begin
          kill_closed++;
        end else begin
          squash_closed++;
          if (now - window.from > 4)
            squash_closed_stalled++;
        end
      end
      bound_windows.delete(i);
    end
  endfunction

  // FAULTS SEEN AT THE PORT
  // A faulting response squashes the rest of its operation, and under an
  // exception every younger operation, from its response cycle on.
  // A squashed entry's status is ignored, and so is that of an operation
  // that a kill in this cycle or earlier has discarded.
  function automatic void note_fault(slu_op op, int index, int when);
    longint line = op.first_line + index;
    int first;
    if (op.discarded || (op.accept_cycle <= kill_cycle && kill_cycle <= when && !op.completed))
      return;
    if (op.fault_line >= 0 && line >= op.fault_line)
      return;
    op.fault_line = line;
    if (op.forbid_cycle < 0)
      squash(op, when);
    first = fault_segment(op, line);
    if (!(op.fof && first > 0)) begin
      for (int seq = op.seq + 1; seq < ops.size(); seq++)
        if (ops[seq].forbid_cycle < 0)
          squash(ops[seq], when);
      if (!exc_pending) begin
        exc_pending = 1;
        exc_cycle = when;
      end
    end
  endfunction

  always @(posedge clk) begin
    automatic int now = cycle;
    ready_high.push_back((ready_high.size() > 0 ? ready_high[$] : 0) + int'(req_ready));
    if (!rst_n) begin
      pending.delete();
      requesting.delete();
      bound_windows.delete();
      foreach (outstanding[i])
        outstanding[i] = 1'b0;
      outstanding_count = 0;
      held = 0;
      shown = 0;
      last_due = 0;
      req_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      // REQUEST PORT
      if (req_valid) begin
        if (held) begin
          if (req_addr != held_addr || req_id != held_id)
            fail($sformatf("request changed while waiting: line %h ID %0d, now line %h ID %0d",
                           held_addr, held_id, req_addr, req_id));
        end else begin
          new_request(now);
        end
        if (req_ready) begin
          for (int i = pending.size() - 1; i >= 0; i--)
            if (pending[i].id == int'(req_id) && pending[i].due < 0) begin
              pending[i].due = now + delay_of(pending[i], now);
              if (l1d_in_order && pending[i].due < last_due + l1d_gap)
                pending[i].due = last_due + l1d_gap;
              last_due = pending[i].due;
              ops[pending[i].seq].rsp_due[pending[i].index] = pending[i].due;
              break;
            end
        end
        held = !req_ready;
        held_addr = req_addr;
        held_id = req_id;
      end else begin
        if (held)
          fail($sformatf("request for line %h ID %0d withdrawn before it was taken", held_addr, held_id));
        held = 0;
      end

      // RESPONSE OF THIS CYCLE DONE
      if (shown) begin
        if (faulting(rsp_status))
          note_fault(ops[shown_seq], shown_index, now);
        outstanding[shown_id] = 1'b0;
        outstanding_count--;
        shown = 0;
      end

      // RESPONSE FOR THE NEXT CYCLE
      begin
        automatic int pick = -1;
        automatic int candidates = 0;
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].due < 0 || pending[i].due > now + 1) begin
            if (l1d_in_order)
              break;
            continue;
          end
          candidates++;
          if (pick < 0 || $urandom_range(candidates - 1) == 0)
            pick = i;
          if (l1d_in_order)
            break;
        end
        if (pick >= 0) begin
          automatic pending_t entry = pending[pick];
          automatic slu_op op = ops[entry.seq];
          automatic longint line = op.first_line + entry.index;
          automatic logic [1:0] status = status_of(line);
          pending.delete(pick);
          rsp_valid <= 1'b1;
          rsp_id <= entry.id[LB_ID_BITS-1:0];
          rsp_status <= status;
          rsp_data <= line_data(line);
          op.rsp_cycle[entry.index] = now + 1;
          shown = 1;
          shown_id = entry.id;
          shown_seq = entry.seq;
          shown_index = entry.index;
        end else begin
          logic [LINE_BITS-1:0] noise;
          for (int i = 0; i < LINE_BITS / 32; i++)
            noise[32*i +: 32] = $urandom;
          rsp_valid <= 1'b0;
          rsp_id <= LB_ID_BITS'($urandom);
          rsp_status <= 2'($urandom);
          rsp_data <= noise;
        end
      end

      req_ready <= $urandom_range(99) < l1d_ready_pct;
      close_windows(now);
      prune(now);
    end
    l1d_outstanding = outstanding_count;
    l1d_pending = pending.size();
  end

endmodule

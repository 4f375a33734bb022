module slu_tb_core
  import slu_pkg::*;
  import slu_tb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ISSUE
  output logic                      iss_valid,
  input  logic                      iss_ready,
  output logic                      iss_cfg,
  output logic [TAG_BITS-1:0]       iss_tag,
  output logic [ADDR_BITS-1:0]      iss_addr,
  output logic [2:0]                iss_nf,
  output logic [1:0]                iss_eew,
  output logic [1:0]                iss_emul,
  output logic [VL_BITS-1:0]        iss_vl,
  output logic [VL_BITS-1:0]        iss_vstart,
  output logic [4:0]                iss_vd,
  output logic                      iss_fof,
  output logic                      iss_kill,

  // COMPLETION
  input  logic                      cmp_valid,
  input  logic [TAG_BITS-1:0]       cmp_tag,
  input  logic                      cmp_fault,
  input  logic                      cmp_page_fault,
  input  logic                      cmp_second_page,
  input  logic                      cmp_trunc,
  input  logic [VL_BITS-1:0]        cmp_vl,

  // REGISTER FILE WRITE
  input  logic                      rf_wr_valid,
  output logic                      rf_wr_ready,
  input  logic [4:0]                rf_wr_index,
  input  logic [LINE_BITS-1:0]      rf_wr_data,
  input  logic [LINE_BYTES-1:0]     rf_wr_be
);

  slu_op current = null;        // item on the issue port
  slu_op packets[$];            // LINE_CREDITS and GATE_ENABLE packets not yet in effect
  int credits_in_effect = LB_ENTRIES;
  int kill_at = -1;             // kill scheduled after an exception
  int open_from = 0;            // oldest operation that may still complete
  int last_progress = 0;

  bit wr_held = 0;              // last cycle's write is still waiting
  logic [4:0] held_index = '0;
  logic [LINE_BITS-1:0] held_data = '0;
  logic [LINE_BYTES-1:0] held_be = '0;
  int wr_first_cycle = 0;
  int last_transfer = -10;
  int chain_cycle = -10;        // effective return of the last line read in order
  int chain_seq = -1;
  int chain_index = -1;

  initial begin
    iss_valid = 1'b0;
    iss_kill = 1'b0;
    iss_cfg = 1'b0;
    iss_tag = '0;
    iss_addr = '0;
    iss_nf = '0;
    iss_eew = '0;
    iss_emul = '0;
    iss_vl = '0;
    iss_vstart = '0;
    iss_vd = '0;
    iss_fof = 1'b0;
    rf_wr_ready = 1'b0;
  end

  // ISSUE TRANSFER
  function automatic void accept(int now);
    slu_op op = current;
    current = null;
    last_progress = now;
    if (op == null) begin
      fail("issue transfer without an offer");
      return;
    end
    if (op.kind == ITEM_CFG) begin
      packets_accepted++;
      if (op.cfg_reg == int'(CFG_LINE_CREDITS) || op.cfg_reg == int'(CFG_GATE_ENABLE)) begin
        op.seq = ops.size();
        op.doomed = exc_pending;
        packets.push_back(op);
      end
      if (op.cfg_reg == int'(CFG_LINE_CREDITS))
        credits = credits_of(op.cfg_value);
      return;
    end
    op.seq = ops.size();
    op.accept_cycle = now;
    op.credits = credits;
    ops.push_back(op);
    ops_since_reset++;
    resolve(op);
    if (doom_younger) begin
      op.doomed = 1;
    end else begin
      expect_op(op);
      if (op.exception)
        doom_younger = 1;
    end
    if (exc_pending)
      op.forbid_cycle = exc_cycle;
    if (op.line_count > 0)
      requesting.push_back(op);
  endfunction

  // PACKETS
  // A packet takes effect once every older operation has sent all its
  // requests. One accepted during an exception hold never does.
  function automatic void retire_packets();
    while (packets.size() > 0 && !packets[0].doomed) begin
      for (int seq = open_from; seq < packets[0].seq; seq++)
        if (!ops[seq].discarded && ops[seq].forbid_cycle < 0 && ops[seq].next_request < ops[seq].line_count)
          return;
      if (packets[0].cfg_reg == int'(CFG_GATE_ENABLE))
        gate_enable = packets[0].cfg_value[0];
      else
        credits_in_effect = credits_of(packets[0].cfg_value);
      void'(packets.pop_front());
    end
  endfunction

  // DISCARD
  function automatic void discard_open(int now);
    retire_packets();
    packets.delete();
    credits = credits_in_effect;
    for (int seq = open_from; seq < ops.size(); seq++)
      if (!ops[seq].completed)
        ops[seq].discarded = 1;
    open_from = ops.size();
    exp_writes.delete();
    exp_cmps.delete();
    doom_younger = 0;
    exc_pending = 0;
  endfunction

  // A kill also closes the requests of the operations that it discards.
  function automatic void note_kill(int now);
    for (int seq = open_from; seq < ops.size(); seq++)
      if (!ops[seq].completed && ops[seq].next_request < ops[seq].line_count) begin
        ops[seq].killed_cycle = now;
        bound_windows.push_back('{op: ops[seq], from: now, kill: 1});
      end
  endfunction

  // Drop the stream items that follow a trapping operation, up to its kill mark.
  function automatic void drop_to_kill_mark();
    int mark = -1;
    foreach (offers[i])
      if (offers[i].kind == ITEM_KILL) begin
        mark = i;
        break;
      end
    for (int i = 0; i <= mark; i++)
      void'(offers.pop_front());
    current = null;
  endfunction

  // COMPLETION
  function automatic void completion(int now);
    exp_cmp_t seen;
    exp_cmp_t want;
    seen.seq = -1;
    seen.tag = cmp_tag;
    seen.fault = cmp_fault;
    seen.page_fault = cmp_page_fault;
    seen.second_page = cmp_second_page;
    seen.trunc = cmp_trunc;
    seen.vl = cmp_vl;
    last_progress = now;
    if (exp_cmps.size() == 0) begin
      fail($sformatf("completion with none expected: %s", show_cmp(seen)));
      return;
    end
    want = exp_cmps.pop_front();
    if (want.tag[TAG_BITS-1:0] != cmp_tag || want.fault != cmp_fault || want.page_fault != cmp_page_fault ||
        want.second_page != cmp_second_page || want.trunc != cmp_trunc || want.vl[VL_BITS-1:0] != cmp_vl)
      fail($sformatf("completion of %s: expected %s, seen %s", ops[want.seq].describe(), show_cmp(want),
                     show_cmp(seen)));
    if (ops[want.seq].writes_left != 0)
      fail($sformatf("completion of %s with %0d writes still to come", ops[want.seq].describe(),
                     ops[want.seq].writes_left));
    ops[want.seq].completed = 1;
    cmps_done++;
    while (open_from < ops.size() && (ops[open_from].completed || ops[open_from].discarded))
      open_from++;
    if (vec_memory) begin
      if (file_cmps.size() == 0) begin
        fail($sformatf("completion beyond the vector file's list: %s", show_cmp(seen)));
      end else begin
        exp_cmp_t listed = file_cmps.pop_front();
        if (listed.tag[TAG_BITS-1:0] != cmp_tag || listed.fault != cmp_fault || listed.page_fault != cmp_page_fault ||
            listed.second_page != cmp_second_page || listed.trunc != cmp_trunc || listed.vl[VL_BITS-1:0] != cmp_vl)
          fail($sformatf("completion differs from the vector file: listed %s, seen %s", show_cmp(listed),
                         show_cmp(seen)));
      end
    end
    if (cmp_fault && kill_at < 0) begin
      kill_at = now + 1 + $urandom_range(kill_delay_max);
      drop_to_kill_mark();
    end
  endfunction

  // LATENCY
  // Lines count as returned in order: a line that returns before the one
  // ahead of it has been taken counts from the cycle after that one.
  function automatic void advance(slu_op op, int index);
    for (int i = chain_index + 1; i <= index; i++) begin
      int when = op.rsp_cycle[i];
      if (when < chain_cycle + 1)
        when = chain_cycle + 1;
      chain_cycle = when;
      chain_index = i;
    end
  endfunction

  function automatic int effective_return(slu_op op, int index);
    if (op.seq != chain_seq) begin
      if (chain_seq >= 0)
        advance(ops[chain_seq], ops[chain_seq].line_count - 1);
      chain_seq = op.seq;
      chain_index = -1;
    end
    advance(op, index);
    return chain_cycle;
  endfunction

  // Lines of nf 3, 5, 6 and 7 take up to three reader cycles, so line j
  // counts as read three cycles after the later of its return and the read
  // of line j - 1.
  function automatic int read_cycle(slu_op op, int last);
    int read = op.rsp_cycle[0] + 3;
    for (int j = 1; j <= last; j++)
      read = (op.rsp_cycle[j] > read ? op.rsp_cycle[j] : read) + 3;
    return read;
  endfunction

  // REGISTER FILE
  function automatic void write_port(int now);
    bit exempt = now == kill_cycle || now == kill_cycle + 1;
    bit new_write = 1;
    if (rf_wr_valid && wr_held && !(now == kill_cycle + 1 || now == kill_cycle + 2)) begin
      new_write = 0;
      if (rf_wr_index != held_index || rf_wr_be != held_be || rf_wr_data != held_data)
        fail($sformatf("write changed while waiting: %s, now %s", show_write(held_index, held_be, held_data),
                       show_write(rf_wr_index, rf_wr_be, rf_wr_data)));
    end else if (!rf_wr_valid && wr_held && !(now == kill_cycle + 1 || now == kill_cycle + 2)) begin
      fail($sformatf("write withdrawn before it was taken: %s", show_write(held_index, held_be, held_data)));
    end
    if (rf_wr_valid && new_write)
      wr_first_cycle = now;
    wr_held = rf_wr_valid && !rf_wr_ready;
    held_index = rf_wr_index;
    held_be = rf_wr_be;
    held_data = rf_wr_data;
    if (!rf_wr_valid || exempt)
      return;

    if (exp_writes.size() == 0) begin
      fail($sformatf("write with none expected: %s", show_write(rf_wr_index, rf_wr_be, rf_wr_data)));
      return;
    end
    begin
      exp_write_t want = exp_writes[0];
      slu_op op = ops[want.seq];
      if (!same_write(want, rf_wr_index, rf_wr_be, rf_wr_data)) begin
        fail($sformatf("write of %s: expected %s, seen %s", op.describe(),
                       show_write(want.index, want.be, want.data), show_write(rf_wr_index, rf_wr_be, rf_wr_data)));
        void'(exp_writes.pop_front());
        return;
      end
      if (new_write)
        for (int i = want.need_first; i <= want.need_last; i++)
          if (op.rsp_cycle[i] < 0 || op.rsp_cycle[i] >= now)
            fail($sformatf("write of v%0d of %s shown before line %0d of its segments returned", want.index,
                           op.describe(), i));
      if (!rf_wr_ready)
        return;

      void'(exp_writes.pop_front());
      op.writes_left--;
      writes_done++;
      last_progress = now;
      if (first_write_cycle < 0)
        first_write_cycle = now;
      last_write_cycle = now;
      bytes_written += $countones(rf_wr_be);
      if (!shapes_written.exists(op.nf * 4 + op.emul)) begin
        shapes_written[op.nf * 4 + op.emul] = 1;
        steady_write_cycle = now;
        steady_bytes = 0;
      end
      steady_bytes += $countones(rf_wr_be);
      if (vec_memory) begin
        if (file_writes.size() == 0) begin
          fail($sformatf("write beyond the vector file's list: %s", show_write(rf_wr_index, rf_wr_be, rf_wr_data)));
        end else begin
          exp_write_t listed = file_writes.pop_front();
          if (!same_write(listed, rf_wr_index, rf_wr_be, rf_wr_data))
            fail($sformatf("write differs from the vector file: listed %s, seen %s",
                           show_write(listed.index, listed.be, listed.data),
                           show_write(rf_wr_index, rf_wr_be, rf_wr_data)));
        end
      end
      if (latency_check && !op.trunc && !op.exception && op.nf != 2 && op.nf != 4 && op.nf != 8) begin
        int read = read_cycle(op, want.need_last);
        int limit = read + 9;
        if (last_transfer + 1 > limit)
          limit = last_transfer + 1;
        reader_checked++;
        if (wr_first_cycle > last_transfer + 1 && wr_first_cycle - read > reader_worst)
          reader_worst = wr_first_cycle - read;
        if (wr_first_cycle > limit)
          fail($sformatf("write of v%0d of %s shown in cycle %0d, its last line counts as read in cycle %0d (limit %0d)",
                         want.index, op.describe(), wr_first_cycle, read, limit));
      end else if (latency_check && !op.trunc && !op.exception) begin
        int ready_cycle = effective_return(op, want.need_last);
        int limit = ready_cycle + 10;
        if (last_transfer + 1 > limit)
          limit = last_transfer + 1;
        latency_checked++;
        if (last_transfer + 1 <= ready_cycle + 10 && wr_first_cycle - ready_cycle > latency_worst)
          latency_worst = wr_first_cycle - ready_cycle;
        if (wr_first_cycle > limit)
          fail($sformatf("write of v%0d of %s shown in cycle %0d, its last line counts from cycle %0d (limit %0d)",
                         want.index, op.describe(), wr_first_cycle, ready_cycle, limit));
      end
      last_transfer = now;
    end
  endfunction

  // RESET
  function automatic void flush(int now);
    discard_open(now);
    credits = LB_ENTRIES;
    credits_in_effect = LB_ENTRIES;
    gate_enable = 1;
    kill_at = -1;
    kill_cycle = -10;
    current = null;
    wr_held = 0;
    ops_since_reset = 0;
    chain_seq = -1;
    chain_cycle = -10;
    last_transfer = -10;
    last_progress = now;
  endfunction

  // DRIVE THE NEXT CYCLE
  task automatic drive(int now);
    bit kill_next = 0;
    bit free;
    if (kill_request) begin
      kill_next = 1;
      kill_request = 0;
    end
    if (kill_at == now + 1) begin
      kill_next = 1;
      kill_at = -1;
    end
    if (kill_next)
      kill_cycle = now + 1;
    iss_kill <= kill_next;

    // The null test goes through a variable because the simulator folds it
    // wrongly right after the conditional clear (seen in 5.046).
    if (hold_offers)
      current = null;
    free = current == null;

    // A kill mark whose trapping operation was already killed stands for nothing.
    if (free && kill_at < 0 && offers.size() > 0 && offers[0].kind == ITEM_KILL && open_from >= ops.size())
      void'(offers.pop_front());
    if (free && !hold_offers && !kill_next && kill_at < 0 && offers.size() > 0)
      if (offers[0].kind != ITEM_KILL && $urandom_range(99) >= issue_gap_pct)
        current = offers.pop_front();

    if (current != null) begin
      iss_valid <= 1'b1;
      iss_cfg <= current.kind == ITEM_CFG;
      if (current.kind == ITEM_CFG) begin
        iss_addr <= {current.cfg_reg[7:0], 8'($urandom), current.cfg_value[31:0]};
        iss_tag <= TAG_BITS'($urandom);
        iss_nf <= 3'($urandom);
        iss_eew <= 2'($urandom);
        iss_emul <= 2'($urandom);
        iss_vl <= VL_BITS'($urandom);
        iss_vstart <= VL_BITS'($urandom);
        iss_vd <= 5'($urandom);
        iss_fof <= 1'($urandom);
      end else begin
        iss_addr <= current.addr[ADDR_BITS-1:0];
        iss_tag <= current.tag[TAG_BITS-1:0];
        iss_nf <= 3'(current.nf - 1);
        iss_eew <= current.eew[1:0];
        iss_emul <= current.emul[1:0];
        iss_vl <= current.vl[VL_BITS-1:0];
        iss_vstart <= current.vstart[VL_BITS-1:0];
        iss_vd <= current.vd[4:0];
        iss_fof <= current.fof;
      end
    end else begin
      iss_valid <= 1'b0;
      iss_cfg <= 1'($urandom);
      iss_addr <= {16'($urandom), 32'($urandom)};
      iss_tag <= TAG_BITS'($urandom);
      iss_nf <= 3'($urandom);
      iss_eew <= 2'($urandom);
      iss_emul <= 2'($urandom);
      iss_vl <= VL_BITS'($urandom);
      iss_vstart <= VL_BITS'($urandom);
      iss_vd <= 5'($urandom);
      iss_fof <= 1'($urandom);
    end

    rf_wr_ready <= !(now + 1 == kill_cycle || now + 1 == kill_cycle + 1) && !rf_stall &&
                   $urandom_range(99) < rf_ready_pct;
  endtask

  always @(posedge clk) begin
    automatic int now = cycle;
    if (iss_valid && iss_ready)
      accept(now);
    // Outputs are not judged in reset, where the reset checks cover them.
    if (rst_n) begin
      if (cmp_valid && now != kill_cycle + 1)
        completion(now);
      write_port(now);
    end
    retire_packets();
    if (iss_kill) begin
      note_kill(now);
      discard_open(now);
    end
    if (!rst_n)
      flush(now);
    if ((exp_cmps.size() > 0 || exp_writes.size() > 0) && now - last_progress > 4000) begin
      fail($sformatf("no write or completion for 4000 cycles, %0d writes and %0d completions outstanding",
                     exp_writes.size(), exp_cmps.size()));
      last_progress = now;
    end
    core_busy = current != null || kill_at >= 0 || exp_cmps.size() > 0 || exp_writes.size() > 0 ||
                (offers.size() > 0 && !hold_offers);
    drive(now);
  end

endmodule

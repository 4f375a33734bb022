module slu_latency_tb;
  import slu_pkg::*;

  localparam int LINE_LIMIT = 8;
  localparam int SQUASH_LIMIT = 1;
  localparam int SQUASH_WATCH = 16;        // cycles before an unfinished squash is given up
  localparam int QUIET_CYCLES = 40;
  localparam int MAX_CYCLES = 200000;
  localparam real PERIOD_NS = 1.176;
  localparam real DRIVE_DELAY = 0.1;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  logic                      iss_valid = 1'b0;
  logic                      iss_ready;
  logic [TAG_BITS-1:0]       iss_tag = '0;
  logic [ADDR_BITS-1:0]      iss_addr = '0;
  logic [2:0]                iss_nf = '0;
  logic [1:0]                iss_eew = '0;
  logic [1:0]                iss_emul = '0;
  logic [VL_BITS-1:0]        iss_vl = '0;
  logic [VL_BITS-1:0]        iss_vstart = '0;
  logic                      iss_fof = 1'b0;
  logic                      iss_kill = 1'b0;

  logic                      cmp_valid;
  logic [TAG_BITS-1:0]       cmp_tag;
  logic                      cmp_fault;
  logic                      cmp_page_fault;
  logic                      cmp_second_page;
  logic                      cmp_trunc;
  logic [VL_BITS-1:0]        cmp_vl;

  logic                      l1d_req_valid;
  logic [ADDR_BITS-1:6]      l1d_req_addr;
  logic [LB_ID_BITS-1:0]     l1d_req_id;
  logic                      l1d_rsp_valid = 1'b0;
  logic [LB_ID_BITS-1:0]     l1d_rsp_id = '0;
  logic [1:0]                l1d_rsp_status = '0;
  logic [LINE_BITS-1:0]      l1d_rsp_data = '0;

  logic                      rf_wr_valid;
  logic                      rf_wr_ready = 1'b1;
  logic [4:0]                rf_wr_index;
  logic [LINE_BITS-1:0]      rf_wr_data;
  logic [LINE_BYTES-1:0]     rf_wr_be;

  biak_slu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_cfg         (1'b0),
    .iss_tag         (iss_tag),
    .iss_addr        (iss_addr),
    .iss_nf          (iss_nf),
    .iss_eew         (iss_eew),
    .iss_emul        (iss_emul),
    .iss_vl          (iss_vl),
    .iss_vstart      (iss_vstart),
    .iss_vd          (5'd0),
    .iss_fof         (iss_fof),
    .iss_kill        (iss_kill),
    .cmp_valid       (cmp_valid),
    .cmp_tag         (cmp_tag),
    .cmp_fault       (cmp_fault),
    .cmp_page_fault  (cmp_page_fault),
    .cmp_second_page (cmp_second_page),
    .cmp_trunc       (cmp_trunc),
    .cmp_vl          (cmp_vl),
    .l1d_req_valid   (l1d_req_valid),
    .l1d_req_ready   (1'b1),
    .l1d_req_addr    (l1d_req_addr),
    .l1d_req_id      (l1d_req_id),
    .l1d_rsp_valid   (l1d_rsp_valid),
    .l1d_rsp_id      (l1d_rsp_id),
    .l1d_rsp_status  (l1d_rsp_status),
    .l1d_rsp_data    (l1d_rsp_data),
    .rf_wr_valid     (rf_wr_valid),
    .rf_wr_ready     (rf_wr_ready),
    .rf_wr_index     (rf_wr_index),
    .rf_wr_data      (rf_wr_data),
    .rf_wr_be        (rf_wr_be)
  );

  // DESIGN SIGNALS READ
  logic [LB_ENTRIES-1:0]     entry_pending;
  logic [LB_ENTRIES-1:0]     entry_arrived;
  logic [LB_ENTRIES-1:0]     entry_squashed;
  logic [OP_ID_BITS-1:0]     entry_owner [LB_ENTRIES];
  logic [LB_ENTRIES-1:0]     entry_trap;
  logic [LB_ID_BITS-1:0]     alloc_ptr;
  logic                      alloc;
  logic [OP_ID_BITS-1:0]     alloc_op;
  logic                      kill;
  logic                      read_enable;           // reader reads the head line (RDA)
  logic [LB_ID_BITS-1:0]     read_address;
  logic                      release_valid;         // last read of the head line
  logic                      reader_step;
  logic                      reader_flushing;       // truncation flush from the held line
  line_desc_t                reader_head;
  logic [SB_COLUMNS-1:0]     reader_columns;        // columns written by this step, 3 cycles later
  logic                      slot_wait;             // operation held for staging slots
  logic [OP_PTR_BITS-1:0]    slot_wait_op;
  logic [SB_COLUMNS-1:0]     stage_write;           // staging macro write enables (SBW)

  assign entry_pending = dut.u_line_table.pending;
  assign entry_arrived = dut.u_line_table.arrived;
  assign entry_squashed = dut.u_line_table.squashed;
  assign entry_owner = dut.u_line_table.owner;
  assign entry_trap = dut.u_line_table.trap;
  assign alloc_ptr = dut.u_line_table.alloc_ptr;
  assign alloc = dut.alloc;
  assign alloc_op = dut.alloc_op;
  assign kill = dut.kill;
  assign read_enable = dut.u_reader.read_enable;
  assign read_address = dut.u_reader.read_address;
  assign release_valid = dut.u_reader.release_valid;
  assign reader_step = dut.u_reader.step;
  assign reader_flushing = dut.u_reader.flushing;
  assign reader_head = dut.u_reader.head;
  assign reader_columns = dut.u_reader.column_valid;
  assign slot_wait = dut.u_reader.gen_free && dut.u_reader.load_present && !dut.u_reader.load_desc.empty
                     && !dut.u_reader.slots_open && !dut.u_reader.exception;
  assign slot_wait_op = dut.u_reader.gen_ptr;
  assign stage_write = dut.u_staging.write_enable;

  // CLOCK
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // OPERATIONS AND PHASES
  typedef struct {
    bit                barrier;
    string             phase;
    int                latency;
    int                gap_max;
    int                stall_pct;
    logic [2:0]        nf_m1;
    logic [1:0]        eew;
    logic [1:0]        emul;
    int                vl;
    int                vstart;
    longint            addr;
    bit                fof;
  } item_t;

  item_t                     items[$];
  longint                    next_base = 64'h0000_0010_0000;
  logic [1:0]                line_status [longint];
  int                        line_extra [longint];

  function automatic void phase(string name, int latency, int gap_max, int stall_pct = 0);
    item_t item;
    item.barrier = 1;
    item.phase = name;
    item.latency = latency;
    item.gap_max = gap_max;
    item.stall_pct = stall_pct;
    items.push_back(item);
  endfunction

  // Returns the line address of the operation's first requested line.
  function automatic longint add_op(int nf, int eew, int emul, int vl, int vstart, int offset, bit fof);
    item_t item;
    item.barrier = 0;
    item.nf_m1 = 3'(nf - 1);
    item.eew = 2'(eew);
    item.emul = 2'(emul);
    item.vl = vl;
    item.vstart = vstart;
    item.addr = next_base + longint'(offset);
    item.fof = fof;
    items.push_back(item);
    next_base += 64'h2000;
    return (item.addr + longint'(vstart * (nf << eew))) >> 6;
  endfunction

  function automatic int full_vl(int emul, int eew);
    return (64 << emul) >> eew;
  endfunction

  function automatic int element_offset(int eew);
    return ($urandom_range(63, 1) >> eew) << eew;
  endfunction

  // Every shape of nf 2, 4 and 8, line aligned or at a random element offset.
  task automatic power_of_two_shapes(bit aligned, bit partial);
    for (int nf = 2; nf <= 8; nf = nf * 2)
      for (int emul = 0; (nf << emul) <= 8 && emul <= 2; emul++)
        for (int eew = 0; eew < 4; eew++) begin
          int vl = full_vl(emul, eew);
          int vstart = 0;
          if (partial) begin
            vl = $urandom_range(vl, 1);
            vstart = $urandom_range(vl - 1, 0) / 2;
          end
          void'(add_op(nf, eew, emul, vl, vstart, aligned ? 0 : element_offset(eew), 0));
        end
  endtask

  task automatic build_items();
    longint first;

    phase("nf 2/4/8 aligned, back to back, latency 6", 6, 0);
    power_of_two_shapes(1, 0);

    phase("nf 2/4/8 unaligned, back to back, latency 6", 6, 0);
    power_of_two_shapes(0, 0);
    power_of_two_shapes(0, 1);

    phase("nf 2/4/8 at latency 1", 1, 0);
    power_of_two_shapes(1, 0);
    power_of_two_shapes(0, 0);

    // One operation at a time, responses one to three cycles apart, some with line 0 late.
    phase("nf 2/4/8 one at a time, spaced and out of order", 6, 2);
    for (int n = 0; n < 24; n++) begin
      int nf = 2 << $urandom_range(2, 0);
      int emul = (nf == 8) ? 0 : $urandom_range(nf == 4 ? 1 : 2, 0);
      int eew = $urandom_range(3, 0);
      first = add_op(nf, eew, emul, full_vl(emul, eew), 0, (n % 2 == 0) ? 0 : element_offset(eew), 0);
      if (n % 3 == 0)
        line_extra[first] = 25;
      phase("nf 2/4/8 one at a time, spaced and out of order", 6, 2);
    end

    // The register file takes one write in ten, so the staging buffer fills.
    phase("nf 2/4/8 with the register-file port stalled", 6, 0, 90);
    power_of_two_shapes(1, 0);

    phase("nf 3/5/6/7, back to back, latency 6", 6, 0);
    for (int nf = 3; nf <= 7; nf++) begin
      if (nf == 4)
        continue;
      for (int eew = 0; eew < 4; eew++) begin
        void'(add_op(nf, eew, 0, full_vl(0, eew), 0, 0, 0));
        void'(add_op(nf, eew, 0, full_vl(0, eew), 0, element_offset(eew), 0));
      end
    end

    // FAULTS
    // Truncation at line 3 with lines 4 to 7 still in flight.
    phase("faults, latency 20", 20, 0);
    first = add_op(2, 3, 2, 32, 0, 0, 1);
    line_status[first + 3] = STATUS_ACCESS_FAULT;
    phase("faults, latency 20", 20, 0);

    // Exception at line 2 with a younger operation in flight.
    first = add_op(4, 1, 1, 64, 0, 0, 0);
    line_status[first + 2] = STATUS_PAGE_FAULT;
    void'(add_op(2, 0, 2, 256, 0, 0, 0));
    phase("faults, latency 20", 20, 0);

    // Exception at line 0 under fault-only-first, younger operation behind it.
    first = add_op(8, 0, 0, 64, 0, 16, 1);
    line_status[first] = STATUS_ACCESS_FAULT;
    void'(add_op(2, 2, 2, 64, 0, 0, 0));
    phase("faults, latency 20", 20, 0);

    // Faulting line returns after its younger lines have arrived.
    first = add_op(2, 1, 2, 128, 0, 8, 1);
    line_status[first + 4] = STATUS_PAGE_FAULT;
    line_extra[first + 4] = 12;
    phase("faults, latency 20", 20, 0);

    // Higher fault returns first, then the lower one.
    first = add_op(4, 2, 1, 32, 0, 0, 1);
    line_status[first + 2] = STATUS_ACCESS_FAULT;
    line_status[first + 5] = STATUS_ACCESS_FAULT;
    line_extra[first + 2] = 10;
    phase("faults, latency 20", 20, 0);

    // Exception in the first of three operations, younger lines arrived and pending.
    first = add_op(2, 3, 1, 16, 0, 0, 0);
    line_status[first + 3] = STATUS_ACCESS_FAULT;
    line_extra[first + 3] = 8;
    void'(add_op(4, 0, 1, 128, 0, 0, 0));
    void'(add_op(8, 3, 0, 8, 0, 0, 0));
    phase("faults, latency 4", 4, 0);

    // Back-to-back truncations at a short latency, one per 512-byte operation.
    for (int n = 0; n < 15; n++) begin
      int nf = 2 << (n % 3);
      int emul = 2 - (n % 3);
      int eew = n % 4;
      first = add_op(nf, eew, emul, full_vl(emul, eew), 0, (n % 2) ? element_offset(eew) : 0, 1);
      line_status[first + 2 + (n % 5)] = (n % 2) ? STATUS_PAGE_FAULT : STATUS_ACCESS_FAULT;
    end
    phase("end", 6, 0);
  endtask

  // CYCLE COUNT
  // The inputs of cycle k change just after the edge that ends cycle k - 1, and every
  // signal is sampled at the falling edge inside cycle k.
  int cycle = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // L1D RESPONDER
  typedef struct {
    int                      id;
    longint                  line;
    int                      due;
  } request_t;

  request_t                  requests[$];
  int                        latency = 6;
  int                        gap_max = 0;
  int                        stall_pct = 0;
  int                        next_response = 0;

  function automatic logic [LINE_BITS-1:0] line_data(longint line);
    logic [LINE_BITS-1:0] data;
    for (int i = 0; i < LINE_BITS / 64; i++)
      data[64*i +: 64] = {line[31:0], 32'(i) ^ 32'h5A5A_0000};
    return data;
  endfunction

  task automatic drive_response();
    int pick = -1;
    l1d_rsp_valid = 1'b0;
    if (cycle < next_response)
      return;
    foreach (requests[i])
      if (requests[i].due <= cycle && (pick < 0 || requests[i].due < requests[pick].due))
        pick = i;
    if (pick < 0)
      return;
    l1d_rsp_valid = 1'b1;
    l1d_rsp_id = LB_ID_BITS'(requests[pick].id);
    l1d_rsp_status = line_status.exists(requests[pick].line) ? line_status[requests[pick].line] : STATUS_OK;
    l1d_rsp_data = line_data(requests[pick].line);
    requests.delete(pick);
    next_response = cycle + 1 + (gap_max > 0 ? $urandom_range(gap_max, 0) : 0);
  endtask

  // ISSUE
  int                        item_index = 0;
  int                        quiet = 0;
  bit                        kill_due = 0;
  bit                        done = 0;
  string                     phase_name = "";
  int                        issued = 0;
  int                        completed = 0;
  int                        exceptions = 0;

  task automatic drive_issue();
    iss_kill = kill_due;
    kill_due = 0;
    iss_valid = 1'b0;
    if (iss_kill || item_index >= items.size())
      return;
    if (items[item_index].barrier) begin
      if (requests.size() > 0 || quiet < QUIET_CYCLES)
        return;
      if (items[item_index].phase != phase_name)
        end_phase();
      phase_name = items[item_index].phase;
      latency = items[item_index].latency;
      gap_max = items[item_index].gap_max;
      stall_pct = items[item_index].stall_pct;
      item_index++;
      if (item_index >= items.size()) begin
        done = 1;
        return;
      end
      if (items[item_index].barrier)
        return;
    end
    iss_valid = 1'b1;
    iss_tag = TAG_BITS'(item_index);
    iss_addr = ADDR_BITS'(items[item_index].addr);
    iss_nf = items[item_index].nf_m1;
    iss_eew = items[item_index].eew;
    iss_emul = items[item_index].emul;
    iss_vl = VL_BITS'(items[item_index].vl);
    iss_vstart = VL_BITS'(items[item_index].vstart);
    iss_fof = items[item_index].fof;
  endtask

  // LINE RECORDS
  typedef struct {
    int                      entry;
    int                      op;
    int                      line;
    int                      start;
    int                      reads;
    int                      in_flight;             // steps not yet written
    int                      last_write;
    bit                      released;
    bit                      contended;
  } line_t;

  typedef struct {
    int                      record;                // -1 for truncation flush words
    logic [SB_COLUMNS-1:0]   columns;
  } step_t;

  line_t                     lines[$];
  step_t                     steps[$];
  int                        response_cycle [LB_ENTRIES];
  int                        slot_wait_cycle [1 << OP_PTR_BITS];
  int                        active = -1;           // record of the line being read
  int                        last_step = -1;        // last reader cycle of the line before

  // Results per phase and in total.
  int                        phase_lines = 0;
  int                        phase_worst = 0;
  int                        phase_worst_raw = 0;
  int                        phase_multi = 0;
  int                        phase_contended = 0;
  int                        phase_contended_worst = 0;
  int                        phase_no_words = 0;
  int                        total_lines = 0;
  int                        total_worst = 0;
  int                        total_contended = 0;
  int                        over_limit = 0;

  function automatic void finish_line(int index);
    int count = lines[index].last_write - lines[index].start - (lines[index].reads - 1);
    int raw = lines[index].last_write - lines[index].start;
    if (lines[index].contended) begin
      if (raw > phase_contended_worst)
        phase_contended_worst = raw;
      phase_contended++;
      total_contended++;
      return;
    end
    phase_lines++;
    total_lines++;
    if (lines[index].reads > 1)
      phase_multi++;
    if (count > phase_worst)
      phase_worst = count;
    if (raw > phase_worst_raw)
      phase_worst_raw = raw;
    if (count > total_worst)
      total_worst = count;
    if (count > LINE_LIMIT) begin
      over_limit++;
      fail($sformatf("line %0d of operation %0d (ID %0d): %0d cycles from cycle %0d to its staging write",
                     lines[index].line, lines[index].op, lines[index].entry, count, lines[index].start));
    end
  endfunction

  function automatic void end_phase();
    if (phase_name != "" && phase_lines == 0)
      fail($sformatf("no line was measured in phase '%s'", phase_name));
    if (phase_name != "")
      $display("- %s: %0d lines, worst %0d cycles, %0d lines with extra reader cycles (worst %0d without deducting them), %0d contended (worst %0d), %0d without words",
               phase_name, phase_lines, phase_worst, phase_multi, phase_worst_raw, phase_contended,
               phase_contended_worst, phase_no_words);
    phase_lines = 0;
    phase_worst = 0;
    phase_worst_raw = 0;
    phase_multi = 0;
    phase_contended = 0;
    phase_contended_worst = 0;
    phase_no_words = 0;
  endfunction

  // LINE MONITOR
  function automatic void watch_lines();
    if (|stage_write) begin
      if (steps.size() == 0) begin
        fail($sformatf("staging write %b with no reader step before it", stage_write));
      end else begin
        step_t step = steps.pop_front();
        if (step.columns != stage_write)
          fail($sformatf("staging write %b, reader step had columns %b", stage_write, step.columns));
        if (step.record >= 0) begin
          lines[step.record].last_write = cycle;
          lines[step.record].in_flight--;
          if (lines[step.record].released && lines[step.record].in_flight == 0)
            finish_line(step.record);
        end
      end
    end

    // A kill clears the step pipeline, so lines still in it are not counted.
    if (kill) begin
      steps.delete();
      active = -1;
      last_step = -1;
      return;
    end

    if (slot_wait)
      slot_wait_cycle[slot_wait_op] = cycle;

    if (read_enable) begin
      if (active < 0) begin
        line_t line;
        int previous_end = last_step >= 0 ? last_step + 1 : 0;
        line.entry = read_address;
        line.op = reader_head.op;
        line.line = reader_head.line;
        line.start = response_cycle[read_address] > previous_end ? response_cycle[read_address] : previous_end;
        line.reads = 0;
        line.in_flight = 0;
        line.last_write = -1;
        line.released = 0;
        line.contended = line.line == 0 && slot_wait_cycle[reader_head.op] >= line.start;
        lines.push_back(line);
        active = lines.size() - 1;
      end else if (read_address != lines[active].entry) begin
        fail($sformatf("reader moved from ID %0d to %0d without a release", lines[active].entry, read_address));
      end
      lines[active].reads++;
      if (|reader_columns) begin
        steps.push_back('{record: active, columns: reader_columns});
        lines[active].in_flight++;
      end
      last_step = cycle;
      if (release_valid) begin
        lines[active].released = 1;
        if (lines[active].in_flight == 0 && lines[active].last_write < 0)
          phase_no_words++;
        else if (lines[active].in_flight == 0)
          finish_line(active);
        active = -1;
      end
    end else if (reader_step && reader_flushing) begin
      if (|reader_columns)
        steps.push_back('{record: -1, columns: reader_columns});
      last_step = cycle;
    end
  endfunction

  // SQUASH MONITOR
  // A faulting response in cycle r is decoded in r + 1. Its entry, every younger entry of
  // its operation, or of any operation when it traps, and an entry allocated for them in
  // r + 1 must be squashed or free from r + 2 on.
  typedef struct {
    int                      decode;
    int                      entry;
    logic [LB_ENTRIES-1:0]   targets;
  } squash_t;

  squash_t                   squashes[$];
  int                        fault_entry = -1;      // faulting response in the previous cycle
  int                        squash_count = 0;
  int                        squash_younger = 0;    // squashes with a younger entry to clear
  int                        squash_worst = 0;
  int                        squash_unfinished = 0;

  function automatic void watch_squash();
    for (int s = squashes.size() - 1; s >= 0; s--) begin
      for (int i = 0; i < LB_ENTRIES; i++)
        if (squashes[s].targets[i] && (entry_squashed[i] || (!entry_pending[i] && !entry_arrived[i])))
          squashes[s].targets[i] = 1'b0;
      if (squashes[s].targets == '0) begin
        int taken = cycle - squashes[s].decode;
        if (taken > squash_worst)
          squash_worst = taken;
        if (taken > SQUASH_LIMIT)
          fail($sformatf("squash of the fault on ID %0d decoded in cycle %0d took %0d cycles",
                         squashes[s].entry, squashes[s].decode, taken));
        squashes.delete(s);
      end else if (cycle - squashes[s].decode >= SQUASH_WATCH) begin
        squash_unfinished++;
        fail($sformatf("squash of the fault on ID %0d decoded in cycle %0d left %0d entries unsquashed for %0d cycles",
                       squashes[s].entry, squashes[s].decode, $countones(squashes[s].targets), SQUASH_WATCH));
        squashes.delete(s);
      end
    end

    if (fault_entry >= 0 && !entry_squashed[fault_entry] && !kill) begin
      squash_t squash;
      int fault_op = entry_owner[fault_entry];
      bit trap = entry_trap[fault_entry];
      squash.decode = cycle;
      squash.entry = fault_entry;
      squash.targets = '0;
      squash.targets[fault_entry] = 1'b1;
      for (int age = 1; age < LB_ENTRIES; age++) begin
        int i = (fault_entry + age) % LB_ENTRIES;
        if (i == int'(alloc_ptr))
          break;
        if ((entry_pending[i] || entry_arrived[i]) && !entry_squashed[i] && (trap || entry_owner[i] == fault_op))
          squash.targets[i] = 1'b1;
      end
      if (alloc && (trap || alloc_op == fault_op))
        squash.targets[alloc_ptr] = 1'b1;
      squash_count++;
      if ($countones(squash.targets) > 1)
        squash_younger++;
      squashes.push_back(squash);
    end
    fault_entry = -1;
    if (l1d_rsp_valid && (l1d_rsp_status == STATUS_ACCESS_FAULT || l1d_rsp_status == STATUS_PAGE_FAULT))
      fault_entry = l1d_rsp_id;
  endfunction

  // PORT MONITOR
  function automatic void watch_ports();
    if (l1d_req_valid) begin
      longint line = longint'(l1d_req_addr);
      int extra = line_extra.exists(line) ? line_extra[line] : 0;
      requests.push_back('{id: int'(l1d_req_id), line: line, due: cycle + latency + extra});
    end

    if (iss_valid && iss_ready) begin
      issued++;
      item_index++;
    end

    if (cmp_valid) begin
      completed++;
      if (cmp_fault) begin
        exceptions++;
        kill_due = 1;
      end
    end

    if (l1d_req_valid || l1d_rsp_valid || rf_wr_valid || cmp_valid || iss_valid || iss_kill)
      quiet = 0;
    else
      quiet++;
  endfunction

  // SAMPLE EVERY CYCLE
  always @(negedge clk)
    if (rst_n) begin
      if (l1d_rsp_valid)
        response_cycle[l1d_rsp_id] = cycle;
      watch_squash();
      watch_lines();
      watch_ports();
    end

  // DRIVE EVERY CYCLE
  initial begin
    int seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("- seed %0d", seed);
    void'($urandom(seed));
    foreach (response_cycle[i])
      response_cycle[i] = 0;
    foreach (slot_wait_cycle[i])
      slot_wait_cycle[i] = -1;
    build_items();

    repeat (10) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    while (!done && cycle < MAX_CYCLES) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycle++;
      drive_response();
      drive_issue();
      rf_wr_ready = stall_pct == 0 || $urandom_range(99) >= stall_pct;
    end

    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    $display("- operations issued %0d, completed %0d, exceptions %0d", issued, completed, exceptions);
    $display("- lines measured %0d, contended %0d, over %0d cycles %0d", total_lines, total_contended,
             LINE_LIMIT, over_limit);
    $display("- faults decoded %0d, with younger entries %0d, worst squash %0d cycles, %0d squashes unfinished",
             squash_count, squash_younger, squash_worst, squash_unfinished);
    if (!done)
      fail($sformatf("run stopped at cycle %0d in phase '%s' before the last phase", cycle, phase_name));
    if (steps.size() > 0)
      fail($sformatf("%0d reader steps never reached the staging buffer", steps.size()));
    if (squashes.size() > 0)
      fail($sformatf("%0d squashes still open at the end", squashes.size()));
    if (total_lines == 0)
      fail("no line was measured");
    if (squash_count == 0 || squash_younger == 0)
      fail("no squash with a younger entry was measured");
    if (completed == 0)
      fail("no operation completed");
    if (errors == 0)
      $display("LATENCY PASS: worst line return to staging write %0d cycles over %0d lines, squash %0d cycle over %0d faults",
               total_worst, total_lines, squash_worst, squash_count);
    else
      $display("LATENCY FAIL: %0d errors, worst line return to staging write %0d cycles over %0d lines, worst squash %0d cycles over %0d faults, %0d unfinished",
               errors, total_worst, total_lines, squash_worst, squash_count, squash_unfinished);
  endtask

endmodule

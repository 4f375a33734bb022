package slu_tb_pkg;
  import slu_pkg::*;

  localparam int REG_BYTES = 64;
  localparam int PAGE_BYTES = 4096;

  // STREAM ITEMS
  typedef enum int {ITEM_OP, ITEM_CFG, ITEM_KILL} item_kind_e;

  class slu_op;
    item_kind_e kind = ITEM_OP;
    int seq = -1;

    // fields as issued
    int tag;
    longint addr;
    int nf;                     // fields, 2 to 8
    int eew;                    // log2 of the element bytes
    int emul;                   // log2 of the registers per field
    int vl;
    int vstart;
    int vd;
    bit fof;
    int cfg_reg;
    longint cfg_value;

    // derived shape
    int width;
    int regs;
    int segment;
    longint first_line;
    int line_count;

    // expected outcome
    int vend;
    bit trunc;
    bit exception;
    bit page_fault;
    bit second_page;
    int cmp_vl;

    // progress at the ports
    int accept_cycle = -1;
    bit doomed;                 // younger than an exception, never written
    bit discarded;              // killed or reset
    bit completed;
    int credits = LB_ENTRIES;
    int next_request;
    int forbid_cycle = -1;      // first squash seen at the response port
    int killed_cycle = -1;      // kill that discarded it
    longint fault_line = -1;    // lowest faulting line returned so far
    int writes_left;
    int rsp_cycle[];
    int rsp_due[];              // response cycle planned at acceptance
    int extra_delay[];          // added response delay of each line

    function void shape(int tag_in, longint addr_in, int nf_in, int eew_in, int emul_in,
                        int vl_in, int vstart_in, int vd_in, bit fof_in);
      tag = tag_in;
      addr = addr_in;
      nf = nf_in;
      eew = eew_in;
      emul = emul_in;
      vl = vl_in;
      vstart = vstart_in;
      vd = vd_in;
      fof = fof_in;
      width = 1 << eew;
      regs = 1 << emul;
      segment = nf * width;
      line_count = 0;
      first_line = 0;
      if (vl > vstart) begin
        first_line = (addr + longint'(vstart) * segment) >> 6;
        line_count = int'(((addr + longint'(vl) * segment - 1) >> 6) - first_line + 1);
      end
      rsp_cycle = new[line_count];
      rsp_due = new[line_count];
      extra_delay = new[line_count];
      foreach (rsp_cycle[i]) begin
        rsp_cycle[i] = -1;
        rsp_due[i] = -1;
        extra_delay[i] = 0;
      end
    endfunction

    function string describe();
      if (kind == ITEM_CFG)
        return $sformatf("cfg %0h=%0h", cfg_reg, cfg_value);
      if (kind == ITEM_KILL)
        return "kill";
      return $sformatf("op#%0d tag %0d addr %h nf %0d E %0d EMUL %0d vl %0d vstart %0d vd %0d fof %0d",
                       seq, tag, addr[47:0], nf, width, regs, vl, vstart, vd, fof);
    endfunction
  endclass

  typedef struct {
    int seq;
    int index;
    logic [REG_BYTES-1:0] be;
    logic [LINE_BITS-1:0] data;
    int need_first;             // lines of the op that the register needs
    int need_last;
  } exp_write_t;

  // A squash or kill closes an operation's requests once l1d_req_ready has
  // been high in four cycles after it.
  typedef struct {
    slu_op op;
    int from;
    bit kill;
  } bound_window_t;

  typedef struct {
    int seq;
    int tag;
    bit fault;
    bit page_fault;
    bit second_page;
    bit trunc;
    int vl;
  } exp_cmp_t;

  // RUN STATE
  int cycle = 0;
  int errors = 0;
  slu_op ops[$];
  slu_op offers[$];
  slu_op requesting[$];
  exp_write_t exp_writes[$];
  exp_cmp_t exp_cmps[$];
  exp_write_t file_writes[$];
  exp_cmp_t file_cmps[$];
  int credits = LB_ENTRIES;      // for operations accepted from now on
  bit gate_enable = 1;           // GATE_ENABLE bit 0 in effect
  int kill_cycle = -10;           // last cycle with iss_kill
  bit doom_younger = 0;
  bit exc_pending = 0;
  int exc_cycle = 0;
  int ops_since_reset = 0;
  int l1d_outstanding = 0;
  int l1d_pending = 0;
  bit core_busy = 0;
  bound_window_t bound_windows[$];

  // KNOBS
  int l1d_ready_pct = 100;
  int l1d_lat_min = 4;
  int l1d_lat_max = 4;
  bit l1d_in_order = 1;
  int l1d_gap = 1;                // least spacing of in-order responses
  int l1d_first_last_pct = 0;
  int l1d_first_extra = 30;
  int rf_ready_pct = 100;
  bit rf_stall = 0;
  int issue_gap_pct = 0;
  bit hold_offers = 0;
  bit kill_request = 0;
  int kill_delay_max = 2;
  bit latency_check = 0;
  int reset_countdown = 0;

  // STATISTICS
  int first_write_cycle = -1;
  int last_write_cycle = -1;
  longint bytes_written = 0;
  bit shapes_written[int];        // nf and EMUL of every operation written so far
  int steady_write_cycle = -1;    // first write of the last shape to appear
  longint steady_bytes = 0;
  int writes_done = 0;
  int cmps_done = 0;
  int packets_accepted = 0;
  int max_outstanding = 0;
  int latency_worst = 0;
  int latency_checked = 0;
  bit id_waited[LB_ENTRIES];      // still out when the ring came round to it
  int squash_closed = 0;          // squash windows closed with lines left to request
  int squash_closed_stalled = 0;  // the same with l1d_req_ready low inside the window
  int kill_closed = 0;            // kill windows closed with lines left to request
  int killed_requests = 0;        // first presented for a killed operation before its window closed
  int reader_checked = 0;
  int reader_worst = 0;

  // PROBE BENCH
  event run_end;                  // the run's own checks are done
  string gate_probes[$];
  logic gate_enables[$];          // sampled at the last clock edge
  string stage_probes[$];
  int stage_writes[$];            // probe of each staging write since the last look

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // MEMORY IMAGE
  bit vec_memory = 0;
  longint unsigned data_seed = 64'h5bd1_e995_0000_0001;
  logic [LINE_BITS-1:0] vec_lines[longint];
  logic [1:0] line_status[longint];

  function automatic logic [7:0] hash_byte(longint unsigned addr);
    longint unsigned x;
    x = (addr ^ data_seed) * 64'h9e37_79b9_7f4a_7c15;
    x = x ^ (x >> 29);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    return x[39:32] ^ x[63:56];
  endfunction

  // Line addresses wrap from 2^42 - 1 to 0. Operations keep their lines
  // unwrapped, so only the port and the memory image see the wrap.
  function automatic longint port_line(longint line);
    return line & ((longint'(1) << (ADDR_BITS - 6)) - 1);
  endfunction

  function automatic logic [LINE_BITS-1:0] line_data(longint line);
    logic [LINE_BITS-1:0] data;
    line = port_line(line);
    if (vec_memory) begin
      if (vec_lines.exists(line))
        return vec_lines[line];
      fail($sformatf("line %0h is not in the vector file", line));
      return '0;
    end
    for (int i = 0; i < LINE_BYTES; i++)
      data[8*i +: 8] = hash_byte((line << 6) + i);
    return data;
  endfunction

  function automatic logic [1:0] status_of(longint line);
    return line_status.exists(line) ? line_status[line] : STATUS_OK;
  endfunction

  function automatic logic [7:0] mem_byte(longint addr);
    addr &= (longint'(1) << ADDR_BITS) - 1;
    if (vec_memory) begin
      if (!vec_lines.exists(addr >> 6)) begin
        fail($sformatf("line %0h is not in the vector file", addr >> 6));
        return '0;
      end
      return vec_lines[addr >> 6][8*(addr & 63) +: 8];
    end
    return hash_byte(addr);
  endfunction

  function automatic bit faulting(logic [1:0] status);
    return status == STATUS_ACCESS_FAULT || status == STATUS_PAGE_FAULT;
  endfunction

  // REFERENCE MODEL
  function automatic int fault_segment(slu_op op, longint line);
    longint line_addr = line << 6;
    int segment = 0;
    if (line_addr > op.addr)
      segment = int'((line_addr - op.addr) / op.segment);
    return segment < op.vstart ? op.vstart : segment;
  endfunction

  function automatic void resolve(slu_op op);
    op.vend = op.vl;
    op.cmp_vl = op.vl;
    op.trunc = 0;
    op.exception = 0;
    op.page_fault = 0;
    op.second_page = 0;
    for (int i = 0; i < op.line_count; i++) begin
      longint line = op.first_line + i;
      logic [1:0] status = status_of(line);
      if (faulting(status)) begin
        int first = fault_segment(op, line);
        op.vend = first;
        op.cmp_vl = first;
        if (op.fof && first > 0) begin
          op.trunc = 1;
        end else begin
          op.exception = 1;
          op.page_fault = status == STATUS_PAGE_FAULT;
          op.second_page = op.addr + longint'(first) * op.segment < (line << 6) && (line & 63) == 0;
        end
        break;
      end
    end
  endfunction

  // Lines whose bytes belong to the segments of register k. A register waits
  // for them under vl, because a fault in them can still lower vend, but not
  // for lines above the first faulting one.
  function automatic void needed_lines(slu_op op, int k, output int first, output int last);
    int seg_lo = (REG_BYTES * k) / op.width;
    int seg_hi = (REG_BYTES * (k + 1)) / op.width - 1;
    longint fault = -1;
    if (seg_lo < op.vstart)
      seg_lo = op.vstart;
    if (seg_hi > op.vl - 1)
      seg_hi = op.vl - 1;
    first = int'(((op.addr + longint'(seg_lo) * op.segment) >> 6) - op.first_line);
    last = int'(((op.addr + longint'(seg_hi + 1) * op.segment - 1) >> 6) - op.first_line);
    for (int i = 0; i < op.line_count; i++)
      if (faulting(status_of(op.first_line + i))) begin
        fault = i;
        break;
      end
    if (fault >= 0 && last > fault)
      last = int'(fault);
  endfunction

  function automatic void expect_op(slu_op op);
    exp_cmp_t cmp;
    op.writes_left = 0;
    if (op.vend > op.vstart) begin
      int k_lo = (op.vstart * op.width) / REG_BYTES;
      int k_hi = (op.vend * op.width - 1) / REG_BYTES;
      for (int k = k_lo; k <= k_hi; k++)
        for (int f = 0; f < op.nf; f++) begin
          exp_write_t write;
          write.seq = op.seq;
          write.index = op.vd + f * op.regs + k;
          write.be = '0;
          write.data = '0;
          for (int j = 0; j < REG_BYTES; j++) begin
            int element = (REG_BYTES * k + j) / op.width;
            if (element >= op.vstart && element < op.vend) begin
              write.be[j] = 1'b1;
              write.data[8*j +: 8] = mem_byte(op.addr + longint'(element) * op.segment
                                              + f * op.width + (j % op.width));
            end
          end
          needed_lines(op, k, write.need_first, write.need_last);
          exp_writes.push_back(write);
          op.writes_left++;
        end
    end
    cmp.seq = op.seq;
    cmp.tag = op.tag;
    cmp.fault = op.exception;
    cmp.page_fault = op.page_fault;
    cmp.second_page = op.second_page;
    cmp.trunc = op.trunc;
    cmp.vl = op.cmp_vl;
    exp_cmps.push_back(cmp);
  endfunction

  function automatic int credits_of(longint value);
    int low = int'(value & 255);
    return (low == 0 || low > LB_ENTRIES) ? LB_ENTRIES : low;
  endfunction

  // STREAM BUILDING
  function automatic slu_op make_op(int tag, longint addr, int nf, int eew, int emul,
                                    int vl, int vstart, int vd, bit fof);
    slu_op op = new();
    op.shape(tag, addr, nf, eew, emul, vl, vstart, vd, fof);
    return op;
  endfunction

  function automatic void offer(slu_op op);
    offers.push_back(op);
  endfunction

  function automatic void offer_cfg(int register, longint value);
    slu_op item = new();
    item.kind = ITEM_CFG;
    item.cfg_reg = register;
    item.cfg_value = value;
    offers.push_back(item);
  endfunction

  function automatic void offer_kill_mark();
    slu_op item = new();
    item.kind = ITEM_KILL;
    offers.push_back(item);
  endfunction

  function automatic void set_status(slu_op op, int index, logic [1:0] status);
    line_status[op.first_line + index] = status;
  endfunction

  // VECTOR FILES
  function automatic bit load_vectors(string path);
    int fd;
    int count;
    int number = 0;
    string text;
    string kind;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      return 0;
    end
    vec_memory = 1;
    vec_lines.delete();
    line_status.delete();
    while ($fgets(text, fd) > 0) begin
      number++;
      kind = "";
      if ($sscanf(text, "%s", kind) != 1 || kind.len() == 0 || kind[0] == "#")
        continue;
      if (kind == "line") begin
        longint line;
        int status;
        logic [LINE_BITS-1:0] data;
        count = $sscanf(text, "line %h %d %h", line, status, data);
        if (count != 3 || status < 0 || status > 3) begin
          fail($sformatf("%s:%0d: bad line record", path, number));
          continue;
        end
        if (vec_lines.exists(line))
          fail($sformatf("%s:%0d: line %0h listed twice", path, number, line));
        vec_lines[line] = data;
        line_status[line] = status[1:0];
      end else if (kind == "op") begin
        int tag, nf, eew, emul, vl, vstart, vd, fof;
        longint addr;
        count = $sscanf(text, "op %d %h %d %d %d %d %d %d %d", tag, addr, nf, eew, emul, vl, vstart, vd, fof);
        if (count != 9) begin
          fail($sformatf("%s:%0d: bad op record", path, number));
          continue;
        end
        offer(make_op(tag, addr, nf, eew, emul, vl, vstart, vd, fof[0]));
      end else if (kind == "cfg") begin
        int register;
        longint value;
        count = $sscanf(text, "cfg %h %h", register, value);
        if (count != 2) begin
          fail($sformatf("%s:%0d: bad cfg record", path, number));
          continue;
        end
        offer_cfg(register, value);
      end else if (kind == "kill") begin
        offer_kill_mark();
      end else if (kind == "expect_wr") begin
        exp_write_t write;
        count = $sscanf(text, "expect_wr %d %h %h", write.index, write.be, write.data);
        if (count != 3) begin
          fail($sformatf("%s:%0d: bad expect_wr record", path, number));
          continue;
        end
        write.seq = -1;
        file_writes.push_back(write);
      end else if (kind == "expect_cmp") begin
        exp_cmp_t cmp;
        int fault, page_fault, second_page, trunc;
        count = $sscanf(text, "expect_cmp %d %d %d %d %d %d", cmp.tag, fault, page_fault,
                        second_page, trunc, cmp.vl);
        if (count != 6) begin
          fail($sformatf("%s:%0d: bad expect_cmp record", path, number));
          continue;
        end
        cmp.seq = -1;
        cmp.fault = fault[0];
        cmp.page_fault = page_fault[0];
        cmp.second_page = second_page[0];
        cmp.trunc = trunc[0];
        file_cmps.push_back(cmp);
      end else begin
        fail($sformatf("%s:%0d: unknown record %s", path, number, kind));
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit same_write(exp_write_t want, logic [4:0] index, logic [REG_BYTES-1:0] be,
                                    logic [LINE_BITS-1:0] data);
    if (index != want.index[4:0] || be != want.be)
      return 0;
    for (int j = 0; j < REG_BYTES; j++)
      if (be[j] && data[8*j +: 8] != want.data[8*j +: 8])
        return 0;
    return 1;
  endfunction

  function automatic string show_write(int index, logic [REG_BYTES-1:0] be, logic [LINE_BITS-1:0] data);
    return $sformatf("v%0d be %h data %h", index, be, data);
  endfunction

  function automatic string show_cmp(exp_cmp_t cmp);
    return $sformatf("tag %0d fault %0d page %0d second %0d trunc %0d vl %0d", cmp.tag, cmp.fault,
                     cmp.page_fault, cmp.second_page, cmp.trunc, cmp.vl);
  endfunction

endpackage

module biak_slu_tb;
  import slu_pkg::*;
  import slu_tb_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  logic                      iss_valid;
  logic                      iss_ready;
  logic                      iss_cfg;
  logic [TAG_BITS-1:0]       iss_tag;
  logic [ADDR_BITS-1:0]      iss_addr;
  logic [2:0]                iss_nf;
  logic [1:0]                iss_eew;
  logic [1:0]                iss_emul;
  logic [VL_BITS-1:0]        iss_vl;
  logic [VL_BITS-1:0]        iss_vstart;
  logic [4:0]                iss_vd;
  logic                      iss_fof;
  logic                      iss_kill;

  logic                      cmp_valid;
  logic [TAG_BITS-1:0]       cmp_tag;
  logic                      cmp_fault;
  logic                      cmp_page_fault;
  logic                      cmp_second_page;
  logic                      cmp_trunc;
  logic [VL_BITS-1:0]        cmp_vl;

  logic                      l1d_req_valid;
  logic                      l1d_req_ready;
  logic [ADDR_BITS-1:6]      l1d_req_addr;
  logic [LB_ID_BITS-1:0]     l1d_req_id;
  logic                      l1d_rsp_valid;
  logic [LB_ID_BITS-1:0]     l1d_rsp_id;
  logic [1:0]                l1d_rsp_status;
  logic [LINE_BITS-1:0]      l1d_rsp_data;

  logic                      rf_wr_valid;
  logic                      rf_wr_ready;
  logic [4:0]                rf_wr_index;
  logic [LINE_BITS-1:0]      rf_wr_data;
  logic [LINE_BYTES-1:0]     rf_wr_be;

  // DESIGN
  biak_slu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_cfg         (iss_cfg),
    .iss_tag         (iss_tag),
    .iss_addr        (iss_addr),
    .iss_nf          (iss_nf),
    .iss_eew         (iss_eew),
    .iss_emul        (iss_emul),
    .iss_vl          (iss_vl),
    .iss_vstart      (iss_vstart),
    .iss_vd          (iss_vd),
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
    .l1d_req_ready   (l1d_req_ready),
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

  // CORE AND L1D MODELS
  slu_tb_core core (
    .clk             (clk),
    .rst_n           (rst_n),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_cfg         (iss_cfg),
    .iss_tag         (iss_tag),
    .iss_addr        (iss_addr),
    .iss_nf          (iss_nf),
    .iss_eew         (iss_eew),
    .iss_emul        (iss_emul),
    .iss_vl          (iss_vl),
    .iss_vstart      (iss_vstart),
    .iss_vd          (iss_vd),
    .iss_fof         (iss_fof),
    .iss_kill        (iss_kill),
    .cmp_valid       (cmp_valid),
    .cmp_tag         (cmp_tag),
    .cmp_fault       (cmp_fault),
    .cmp_page_fault  (cmp_page_fault),
    .cmp_second_page (cmp_second_page),
    .cmp_trunc       (cmp_trunc),
    .cmp_vl          (cmp_vl),
    .rf_wr_valid     (rf_wr_valid),
    .rf_wr_ready     (rf_wr_ready),
    .rf_wr_index     (rf_wr_index),
    .rf_wr_data      (rf_wr_data),
    .rf_wr_be        (rf_wr_be)
  );

  slu_tb_l1d l1d (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (l1d_req_valid),
    .req_ready  (l1d_req_ready),
    .req_addr   (l1d_req_addr),
    .req_id     (l1d_req_id),
    .rsp_valid  (l1d_rsp_valid),
    .rsp_id     (l1d_rsp_id),
    .rsp_status (l1d_rsp_status),
    .rsp_data   (l1d_rsp_data)
  );

  // CLOCK AND RESET
  real period_ns = 1.176;
  int max_cycles = 100000;
  string test = "workload";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every process reads the same count on a rising edge.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (reset_countdown > 0) begin
      rst_n <= 1'b0;
      reset_countdown--;
    end else begin
      rst_n <= 1'b1;
    end

  // RESET CHECKS
  // The handshake outputs are low from the cycle after rst_n is first
  // sampled low, iss_ready returns in the third cycle after the first cycle
  // with rst_n high, and the other outputs wait for a new operation.
  bit rst_n_before = 1'b1;
  int reset_low_cycle = -1;
  int reset_high_cycle = -1;
  int resets_seen = 0;

  always @(posedge clk) begin
    automatic int now = cycle;
    if (!rst_n && rst_n_before) begin
      reset_low_cycle = now;
      reset_high_cycle = -1;
      resets_seen++;
    end
    if (rst_n && !rst_n_before)
      reset_high_cycle = now;
    if (reset_low_cycle >= 0 && now > reset_low_cycle && (reset_high_cycle < 0 || now <= reset_high_cycle + 2))
      if (iss_ready || l1d_req_valid || rf_wr_valid || cmp_valid)
        fail($sformatf("in reset: iss_ready %b l1d_req_valid %b rf_wr_valid %b cmp_valid %b (reset from cycle %0d)",
                       iss_ready, l1d_req_valid, rf_wr_valid, cmp_valid, reset_low_cycle));
    if (reset_high_cycle >= 0 && now == reset_high_cycle + 3 && !iss_ready)
      fail($sformatf("iss_ready low in the third cycle after reset (rst_n high from cycle %0d)", reset_high_cycle));
    if (reset_high_cycle >= 0 && now >= reset_high_cycle + 3 && ops_since_reset == 0)
      if (l1d_req_valid || rf_wr_valid || cmp_valid)
        fail($sformatf("output raised after reset before any operation: l1d_req_valid %b rf_wr_valid %b cmp_valid %b",
                       l1d_req_valid, rf_wr_valid, cmp_valid));
    rst_n_before = rst_n;
  end

  // ACCEPTED REQUESTS
  int request_cycles[$];

  always @(posedge clk)
    if (rst_n && l1d_req_valid && l1d_req_ready)
      request_cycles.push_back(cycle);

  // WATCHDOG AND VERDICT
  bit finishing = 0;
  int first_error_cycle = -1;

  always @(posedge clk) begin
    if (errors > 0 && first_error_cycle < 0)
      first_error_cycle = cycle;
    if (!finishing && (errors >= 5 || (first_error_cycle >= 0 && cycle > first_error_cycle + 20))) begin
      finishing = 1;
      report_state();
      $display("BENCH FAIL %0d errors in test %s", errors, test);
      $finish;
    end
    if (!finishing && cycle > max_cycles) begin
      finishing = 1;
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, max_cycles));
      report_state();
      $display("BENCH FAIL watchdog in test %s", test);
      $finish;
    end
  end

  function automatic void report_state();
    $display("state: cycle %0d, %0d operations accepted, %0d offers left, %0d writes and %0d completions expected, %0d lines outstanding",
             cycle, ops.size(), offers.size(), exp_writes.size(), exp_cmps.size(), l1d_outstanding);
    if (exp_writes.size() > 0)
      $display("next write expected: %s of %s", show_write(exp_writes[0].index, exp_writes[0].be, exp_writes[0].data),
               ops[exp_writes[0].seq].describe());
    if (offers.size() > 0)
      $display("next offer: %s", offers[0].describe());
    if (exp_cmps.size() > 0)
      $display("next completion expected: %s of %s", show_cmp(exp_cmps[0]), ops[exp_cmps[0].seq].describe());
  endfunction

  // STIMULUS HELPERS
  localparam longint TOP = longint'(1) << ADDR_BITS;
  int tag_next = 0;
  bit used_page[longint];

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int quiet = 30);
    int still = 0;
    while (still < quiet) begin
      @(negedge clk);
      if (offers.size() == 0 && !core_busy && l1d_outstanding == 0 && l1d_pending == 0)
        still++;
      else
        still = 0;
    end
  endtask

  task automatic pulse_reset(int length);
    hold_offers = 1;
    reset_countdown = length;
    @(negedge clk);
    while (reset_countdown > 0)
      @(negedge clk);
  endtask

  function automatic longint fresh_page();
    longint page;
    do
      page = ((longint'($urandom) << 4) ^ longint'($urandom_range(15))) & 64'hf_ffff_ffff;
    while (page == 0 || page + 1 >= TOP >> 12 || used_page.exists(page) || used_page.exists(page + 1));
    used_page[page] = 1;
    used_page[page + 1] = 1;
    return page;
  endfunction

  // A base aligned to the element width, in a fresh pair of pages. Some are
  // placed near the end of the first page so that the operation crosses it.
  function automatic longint fresh_base(int width, int line_offset = -1);
    longint page = fresh_page();
    int offset;
    if ($urandom_range(99) < 20)
      offset = PAGE_BYTES - $urandom_range(600, 1);
    else
      offset = $urandom_range(PAGE_BYTES - 1);
    if (line_offset >= 0)
      offset = (offset & ~63) + line_offset;
    return (page << 12) + (offset & ~(width - 1));
  endfunction

  function automatic int pick_vd(int nf, int emul);
    int regs = 1 << emul;
    return regs * $urandom_range((32 - nf * regs) / regs);
  endfunction

  function automatic slu_op new_op(longint addr, int nf, int eew, int emul, int vl, int vstart = 0,
                                   int vd = -1, bit fof = 0);
    slu_op op = make_op(tag_next, addr, nf, eew, emul, vl, vstart, vd < 0 ? pick_vd(nf, emul) : vd, fof);
    tag_next = (tag_next + 1) % 64;
    return op;
  endfunction

  function automatic int vlmax(int eew, int emul);
    return (64 << emul) >> eew;
  endfunction

  function automatic slu_op random_op(bit fof = 0);
    int nf = $urandom_range(8, 2);
    int eew = $urandom_range(3);
    int emul;
    int vl;
    int vstart = 0;
    int top;
    do
      emul = $urandom_range(2);
    while ((nf << emul) > 8);
    top = vlmax(eew, emul);
    case ($urandom_range(9))
      0, 1, 2, 3: vl = top;
      4, 5, 6:    vl = $urandom_range(top, 1);
      7:          vl = $urandom_range(top < 9 ? top : 9, 1);
      8:          vl = $urandom_range(top, 0);
      default:    vl = 0;
    endcase
    case ($urandom_range(9))
      0, 1:    vstart = $urandom_range(vl);
      2:       vstart = vl;
      3:       vstart = $urandom_range(511, vl);
      default: vstart = 0;
    endcase
    return new_op(fresh_base(1 << eew), nf, eew, emul, vl, vstart, -1, fof);
  endfunction

  // The same shape again with a short vl, as at the end of a strip-mined loop.
  function automatic slu_op tail_of(slu_op full);
    int vl = $urandom_range(full.vl < 12 ? full.vl : 12, 1);
    return new_op(fresh_base(full.width), full.nf, full.eew, full.emul, vl, 0, full.vd, full.fof);
  endfunction

  // Give one line of the operation a faulting or reserved status, and
  // follow an exception with younger operations and the kill mark.
  function automatic void random_fault(slu_op op);
    if (op.line_count == 0)
      return;
    set_status(op, $urandom_range(op.line_count - 1), 2'($urandom_range(3, 1)));
    if ($urandom_range(3) == 0 && op.line_count > 1)
      set_status(op, $urandom_range(op.line_count - 1), 2'($urandom_range(2, 1)));
  endfunction

  function automatic void offer_checked(slu_op op);
    offer(op);
    resolve(op);
    if (op.exception) begin
      for (int i = $urandom_range(2); i > 0; i--)
        offer(random_op());
      offer_kill_mark();
    end
  endfunction

  task automatic random_traffic(int count, int fault_pct = 0, int tail_pct = 15, int cfg_pct = 0);
    for (int i = 0; i < count; i++) begin
      slu_op op = random_op($urandom_range(1));
      if ($urandom_range(99) < cfg_pct) begin
        if ($urandom_range(1))
          offer_cfg(CFG_LINE_CREDITS, $urandom_range(1) ? longint'($urandom_range(9, 1)) : longint'($urandom));
        else
          offer_cfg(CFG_GATE_ENABLE, $urandom_range(1));
      end
      if ($urandom_range(99) < fault_pct)
        random_fault(op);
      offer_checked(op);
      if ($urandom_range(99) < tail_pct && op.vl > 0 && op.exception == 0) begin
        slu_op tail = tail_of(op);
        if ($urandom_range(99) < fault_pct)
          random_fault(tail);
        offer_checked(tail);
      end
      while (offers.size() > 8)
        @(negedge clk);
    end
  endtask

  task automatic settings(int lat_min, int lat_max, bit in_order, int l1d_ready, int rf_ready, int gap = 0,
                          int first_last = 0);
    l1d_lat_min = lat_min;
    l1d_lat_max = lat_max;
    l1d_in_order = in_order;
    l1d_ready_pct = l1d_ready;
    rf_ready_pct = rf_ready;
    issue_gap_pct = gap;
    l1d_first_last_pct = first_last;
  endtask

  task automatic run_one(slu_op op);
    offer_checked(op);
    wait_idle(4);
  endtask

  // Offer 9-line operations against a slow L1D and compare the most lines
  // in flight with the credits that should apply. Up to 8 credits, one
  // operation at 40 cycles shows the bound. Above 8, sixteen operations
  // (144 lines) at 200 cycles, so that every one of up to 128 credits is
  // used before the first response returns.
  task automatic probe_credits(int expected, string what);
    int count = expected < 9 ? 1 : 16;
    int latency = expected < 9 ? 40 : 200;
    int lines = 9 * count;
    int bound = expected < lines ? expected : lines;
    int was_min = l1d_lat_min;
    int was_max = l1d_lat_max;
    bit was_order = l1d_in_order;
    settings(latency, latency, 1, 100, 100);
    wait_idle(4);
    max_outstanding = 0;
    for (int i = 0; i < count; i++)
      offer_checked(new_op(fresh_base(1, 8), 8, 0, 0, 64));
    wait_idle(4);
    if (max_outstanding != bound)
      fail($sformatf("%s: %0d lines in flight at most, expected %0d", what, max_outstanding, bound));
    l1d_lat_min = was_min;
    l1d_lat_max = was_max;
    l1d_in_order = was_order;
  endtask

  // TESTS
  // Back-to-back line-aligned 512-byte operations of nf 2, 4 and 8 with a
  // response every cycle, first at a short and then at a long latency.
  task automatic stream(int count, int latency);
    int shapes[3][2] = '{'{2, 2}, '{4, 1}, '{8, 0}};
    settings(latency, latency, 1, 100, 100);
    first_write_cycle = -1;
    bytes_written = 0;
    shapes_written.delete();
    steady_write_cycle = -1;
    steady_bytes = 0;
    for (int i = 0; i < count; i++) begin
      int pick = $urandom_range(2);
      int eew = $urandom_range(3);
      int emul = shapes[pick][1];
      offer(new_op(fresh_base(1 << eew, 0), shapes[pick][0], eew, emul, vlmax(eew, emul), 0, 0));
      while (offers.size() > 8)
        @(negedge clk);
    end
    wait_idle();
  endtask

  function automatic real kib_cycles(int from_cycle, longint bytes);
    return real'(last_write_cycle - from_cycle + 1) * 1024.0 / real'(bytes);
  endfunction

  // The sustained rate counts from the first write of the last shape (nf and
  // EMUL) to appear. Until then the writes can fall behind once more, to a
  // shape whose registers wait for more of their lines.
  task automatic test_workload();
    real sustained_rate;
    real short_rate;
    real long_rate;
    latency_check = 1;
    stream(420, 6);
    sustained_rate = kib_cycles(steady_write_cycle, steady_bytes);
    short_rate = kib_cycles(first_write_cycle, bytes_written);
    $display("FIGURE kib_cycles %0.3f", sustained_rate);
    $display("FIGURE slices %0d", XBAR_SLICES);
    $display("workload: %0.3f cycles per KiB over %0d bytes from cycle %0d, %0.3f over all %0d bytes",
             sustained_rate, steady_bytes, steady_write_cycle, short_rate, bytes_written);
    $display("workload: %0d writes, worst latency %0d cycles over %0d writes", writes_done, latency_worst,
             latency_checked);

    // slots taken at setup would cap the rate beyond about 45 cycles of latency
    stream(160, 64);
    long_rate = kib_cycles(first_write_cycle, bytes_written);
    $display("FIGURE kib_cycles_long %0.3f", long_rate);
    if (long_rate > short_rate * 1.02)
      fail($sformatf("%0.3f cycles per KiB at 64 cycles of latency, %0.3f at 6", long_rate, short_rate));
  endtask

  task automatic test_shapes();
    // every nf and eew, aligned and offset
    settings(3, 3, 1, 100, 100);
    for (int nf = 2; nf <= 8; nf++)
      for (int eew = 0; eew < 4; eew++) begin
        offer(new_op(fresh_base(1 << eew, 0), nf, eew, 0, vlmax(eew, 0)));
        offer(new_op(fresh_base(1 << eew, $urandom_range(63) & ~((1 << eew) - 1)), nf, eew, 0, vlmax(eew, 0)));
      end

    // EMUL 2 and 4, fractional, vstart, empty and tails
    for (int eew = 0; eew < 4; eew++) begin
      offer(new_op(fresh_base(1 << eew), 2, eew, 2, vlmax(eew, 2)));
      offer(new_op(fresh_base(1 << eew), 4, eew, 1, vlmax(eew, 1)));
      offer(new_op(fresh_base(1 << eew), 3, eew, 1, vlmax(eew, 1) - 1));
      offer(new_op(fresh_base(1 << eew), 5, eew, 0, (vlmax(eew, 0) + 3) / 4));
    end
    offer(new_op(fresh_base(1, 0), 3, 0, 0, 10));
    offer(new_op(fresh_base(1, 0), 3, 0, 1, 10));
    offer(new_op(fresh_base(1, 0), 3, 0, 0, 64, 20));
    offer(new_op(fresh_base(2), 2, 1, 1, 64, 33));
    offer(new_op(fresh_base(1), 8, 0, 0, 64, 63));
    offer(new_op(fresh_base(1), 3, 0, 0, 0));
    offer(new_op(fresh_base(4), 4, 2, 1, 12, 12));
    offer(new_op(fresh_base(2), 2, 1, 0, 5, 9));
    offer(new_op(fresh_base(1), 7, 0, 0, 64));
    offer(new_op(fresh_base(1), 7, 0, 0, 9));
    offer(new_op(fresh_base(8, 56), 8, 3, 0, 1));
    offer(new_op((fresh_page() << 12) + PAGE_BYTES - 8, 8, 3, 0, 8));
    wait_idle();

    // out of order, line 0 often last, both ports stalling, packets
    settings(1, 40, 0, 85, 70, 20, 25);
    random_traffic(200, 0, 20, 10);
    wait_idle();
    offer_cfg(CFG_LINE_CREDITS, 128);
    offer_cfg(CFG_GATE_ENABLE, 1);

    // every nf and eew with vstart above 0 and a random vl
    settings(2, 12, 0, 100, 100);
    for (int nf = 2; nf <= 8; nf++)
      for (int eew = 0; eew < 4; eew++) begin
        int emul;
        int vl;
        do
          emul = $urandom_range(2);
        while ((nf << emul) > 8);
        vl = $urandom_range(vlmax(eew, emul), 1);
        offer(new_op(fresh_base(1 << eew), nf, eew, emul, vl, $urandom_range(vl, 1)));
      end
    wait_idle();

    // long register-file stalls with sporadic traffic
    settings(2, 10, 0, 100, 100);
    for (int round = 0; round < 4; round++) begin
      rf_stall = 1;
      for (int i = 0; i < 6; i++) begin
        offer(random_op());
        cycles($urandom_range(20, 2));
      end
      cycles(60);
      rf_stall = 0;
      cycles($urandom_range(30, 5));
    end
    wait_idle();

    // back to back with a short fixed latency
    settings(1, 1, 1, 100, 100);
    random_traffic(40, 0, 25);
    wait_idle();

    // line addresses wrap from 2^42 - 1 to 0
    offer(new_op(TOP - 200, 8, 3, 0, 8));
    offer(new_op(TOP - 512, 8, 3, 0, 8));
    offer(new_op(TOP - 64, 2, 0, 0, 64, 40));
    offer(new_op(TOP - 8, 3, 2, 1, 32, 0, -1, 1));
    for (int i = 0; i < 8; i++) begin
      int nf = $urandom_range(8, 2);
      int eew = $urandom_range(3);
      int emul = nf > 4 ? 0 : $urandom_range(nf > 2 ? 1 : 2);
      int vl = $urandom_range(vlmax(eew, emul), 1);
      offer(new_op(TOP - (longint'($urandom_range(600, 1)) & ~longint'((1 << eew) - 1)), nf, eew, emul, vl,
                   $urandom_range(3) == 0 ? $urandom_range(vl - 1) : 0));
    end
    wait_idle();
  endtask

  task automatic test_faults();
    slu_op op;
    slu_op younger;
    longint page;
    settings(5, 5, 1, 100, 100);

    // L4: line 1 faults at segment 32, both causes, in and out of order
    for (int status = 1; status <= 2; status++)
      for (int late = 0; late < 2; late++) begin
        op = new_op(fresh_base(1, 0), 2, 0, 0, 64);
        set_status(op, 1, 2'(status));
        op.extra_delay[0] = late ? 30 : 0;
        settings(5, 5, late == 0, 100, 100);
        run_one(op);
      end
    settings(5, 5, 1, 100, 100);

    // fault-only-first: truncation with a younger operation, trap at element 0
    op = new_op(fresh_base(4), 3, 2, 0, 16, 0, -1, 1);
    set_status(op, 1, STATUS_PAGE_FAULT);
    offer_checked(op);
    offer_checked(new_op(fresh_base(1), 2, 0, 0, 64));
    op = new_op(fresh_base(2, 0), 2, 1, 0, 32, 0, -1, 1);
    set_status(op, 0, STATUS_ACCESS_FAULT);
    offer_checked(op);
    wait_idle(4);

    // vstart > 0 with the fault at vstart: fault-only-first truncates, otherwise traps
    op = new_op(fresh_base(1, 0), 4, 0, 0, 64, 3, -1, 1);
    set_status(op, 0, STATUS_PAGE_FAULT);
    offer_checked(op);
    op = new_op(fresh_base(8), 2, 3, 1, 16, 9, -1, 1);
    set_status(op, op.line_count - 1, STATUS_ACCESS_FAULT);
    offer_checked(op);
    op = new_op(fresh_base(1, 0), 4, 0, 0, 64, 3);
    set_status(op, 0, STATUS_ACCESS_FAULT);
    offer_checked(op);
    wait_idle(4);

    // L3: younger operations arrive while the faulting line is late
    for (int size = 0; size < 2; size++) begin
      op = size ? new_op(fresh_base(1, 0), 2, 0, 2, 256) : new_op(fresh_base(1, 0), 2, 0, 0, 64);
      set_status(op, op.line_count - 1, STATUS_ACCESS_FAULT);
      op.extra_delay[op.line_count - 1] = 60;
      settings(3, 3, 0, 100, 100);
      offer(op);
      offer(new_op(fresh_base(1), 4, 0, 1, 128));
      offer(new_op(fresh_base(2), 2, 1, 0, 32));
      offer_kill_mark();
      offer(new_op(fresh_base(1), 3, 0, 0, 20));
      wait_idle(4);
    end

    // L7: a segment crossing a page faults on both sides, lower line's cause wins
    for (int order = 0; order < 2; order++)
      for (int swap = 0; swap < 2; swap++) begin
        page = fresh_page();
        op = new_op((page << 12) + PAGE_BYTES - 32, 8, 3, 0, 8, 0, -1, order == 1 && swap == 1);
        set_status(op, 0, swap ? STATUS_PAGE_FAULT : STATUS_ACCESS_FAULT);
        set_status(op, 1, swap ? STATUS_ACCESS_FAULT : STATUS_PAGE_FAULT);
        op.extra_delay[order] = 40;
        settings(4, 4, 0, 100, 100);
        run_one(op);
      end

    // fault only in the second page of a crossing segment, with and without vstart
    page = fresh_page();
    op = new_op((page << 12) + PAGE_BYTES - 32, 8, 3, 0, 8);
    set_status(op, 1, STATUS_PAGE_FAULT);
    run_one(op);
    page = fresh_page();
    op = new_op((page << 12) + PAGE_BYTES - 140, 6, 2, 0, 16, 5);
    line_status[(((page << 12) + PAGE_BYTES) >> 6)] = STATUS_PAGE_FAULT;
    run_one(op);
    page = fresh_page();
    op = new_op((page << 12) + PAGE_BYTES - 140, 6, 2, 0, 16, 5);
    line_status[(((page << 12) + PAGE_BYTES) >> 6) - 1] = STATUS_ACCESS_FAULT;
    line_status[(((page << 12) + PAGE_BYTES) >> 6)] = STATUS_PAGE_FAULT;
    run_one(op);

    // an older line of a faulted operation still outstanding: page fault returns after access fault
    page = fresh_page();
    op = new_op((page << 12) + PAGE_BYTES - 8, 8, 3, 0, 8);
    set_status(op, 0, STATUS_PAGE_FAULT);
    set_status(op, 1, STATUS_ACCESS_FAULT);
    op.extra_delay[0] = 50;
    settings(2, 2, 0, 100, 100);
    run_one(op);

    // L2: nf = 2, EMUL = 4, vl = 256, line 2 faults
    for (int fof = 0; fof < 2; fof++) begin
      op = new_op(fresh_base(1, 0), 2, 0, 2, 256, 0, 0, fof);
      set_status(op, 2, STATUS_ACCESS_FAULT);
      settings(3, 20, 0, 100, 100);
      offer_checked(op);
      offer_checked(new_op(fresh_base(1), 2, 0, 2, 256));
      wait_idle(4);
    end

    // L6: base ...001, nf = 2, vl = 64, fault-only-first, the faulting line 2 returns last
    page = fresh_page();
    op = new_op((page << 12) + 1, 2, 0, 0, 64, 0, -1, 1);
    set_status(op, 2, STATUS_ACCESS_FAULT);
    op.extra_delay[2] = 30;
    settings(2, 2, 0, 100, 100);
    run_one(op);

    // a later fault returning first does not decide the outcome
    op = new_op(fresh_base(1, 0), 3, 0, 1, 128, 0, -1, 1);
    set_status(op, 4, STATUS_PAGE_FAULT);
    set_status(op, 2, STATUS_ACCESS_FAULT);
    op.extra_delay[2] = 25;
    settings(2, 2, 0, 100, 100);
    run_one(op);

    // faults past the wrap at 2^42 - 1, segment 5 the first faulting one
    for (int fof = 0; fof < 2; fof++)
      for (int late = 0; late < 2; late++) begin
        op = new_op(TOP - 200, 8, 3, 0, 8, 0, -1, fof);
        set_status(op, 6, fof ? STATUS_ACCESS_FAULT : STATUS_PAGE_FAULT);
        op.extra_delay[6] = late ? 20 : 0;
        settings(2, 2, late == 0, 100, 100);
        run_one(op);
      end
    settings(2, 2, 0, 100, 100);

    // status 11 is treated as OK
    op = new_op(fresh_base(2), 5, 1, 0, 32);
    for (int i = 0; i < op.line_count; i++)
      set_status(op, i, STATUS_RESERVED);
    run_one(op);

    // squash timing at a latency of 1: the faulting operation's own walk, and
    // a younger operation that is walking when the faulting line returns,
    // with l1d_req_ready always high, then high in half the cycles
    for (int stall = 0; stall < 2; stall++)
      for (int fof = 0; fof < 2; fof++)
        for (int late = 0; late < 2; late++) begin
          op = new_op(fresh_base(1, 8), 8, 0, 0, late ? 16 : 64, 0, -1, fof);
          set_status(op, 1, STATUS_ACCESS_FAULT);
          op.extra_delay[1] = late ? 6 : 0;
          settings(1, 1, 0, stall ? 50 : 100, 100);
          offer(op);
          offer(new_op(fresh_base(1, 8), 8, 0, 0, 64));
          resolve(op);
          if (op.exception)
            offer_kill_mark();
          wait_idle(4);
        end

    // the next operation's first line reaches the reader in the cycle in which a
    // truncation ends, found by sweeping the offer gap and the latency
    for (int latency = 1; latency <= 3; latency++)
      for (int gap = 0; gap < 12; gap++) begin
        op = new_op(fresh_base(1, 0), 2, 0, 0, 64, 0, -1, 1);
        set_status(op, 1, STATUS_ACCESS_FAULT);
        settings(latency, latency, 1, 100, 100);
        offer(op);
        while (op.accept_cycle < 0)
          @(negedge clk);
        cycles(gap);
        offer(new_op(fresh_base(1, 0), 2, 0, 0, 64));
        wait_idle(4);
      end

    // every faulting line position of full operations of every nf and eew at a random offset
    settings(1, 8, 0, 100, 100);
    for (int nf = 2; nf <= 8; nf++)
      for (int eew = 0; eew < 4; eew++) begin
        int emul;
        int lines;
        do
          emul = $urandom_range(2);
        while ((nf << emul) > 8);
        lines = new_op(fresh_base(1 << eew), nf, eew, emul, vlmax(eew, emul)).line_count;
        for (int index = 0; index < lines; index++) begin
          op = new_op(fresh_base(1 << eew, $urandom_range(63) & ~((1 << eew) - 1)), nf, eew, emul, vlmax(eew, emul),
                      0, -1, $urandom_range(1));
          if (index < op.line_count)
            set_status(op, index, 2'($urandom_range(2, 1)));
          offer_checked(op);
          while (offers.size() > 8)
            @(negedge clk);
        end
      end
    wait_idle(4);

    // every nf and eew with one faulting line, some with vstart above 0
    settings(2, 12, 0, 100, 90);
    for (int nf = 2; nf <= 8; nf++)
      for (int eew = 0; eew < 4; eew++) begin
        int emul;
        int top;
        do
          emul = $urandom_range(2);
        while ((nf << emul) > 8);
        top = vlmax(eew, emul);
        op = new_op(fresh_base(1 << eew), nf, eew, emul, top, $urandom_range(2) == 0 ? $urandom_range(top - 1) : 0,
                    -1, $urandom_range(1));
        set_status(op, $urandom_range(op.line_count - 1), 2'($urandom_range(2, 1)));
        offer_checked(op);
      end
    wait_idle(4);

    // R1: an operation and a packet offered after the exception is detected
    // are held, then discarded by the kill
    op = new_op(fresh_base(1, 0), 4, 0, 1, 128);
    set_status(op, 3, STATUS_PAGE_FAULT);
    op.extra_delay[0] = 40;
    settings(4, 4, 0, 100, 100);
    offer(op);
    while (op.rsp_cycle[3] < 0 || cycle <= op.rsp_cycle[3])
      @(negedge clk);
    offer(new_op(fresh_base(2), 2, 1, 0, 32));
    offer_cfg(CFG_LINE_CREDITS, 1);
    offer_kill_mark();
    wait_idle(4);
    probe_credits(128, "LINE_CREDITS packet offered under an exception hold");

    // R3: truncation of nf = 2, eew = 8, EMUL = 4 at offset 56 with the staging buffer full
    settings(3, 3, 0, 100, 100);
    rf_stall = 1;
    for (int i = 0; i < 9; i++)
      offer(new_op(fresh_base(2, 0), 2, 1, 2, 128));
    op = new_op(fresh_base(8, 56), 2, 3, 2, 32, 0, -1, 1);
    set_status(op, 2, STATUS_ACCESS_FAULT);
    offer_checked(op);
    offer(new_op(fresh_base(8, 56), 2, 3, 2, 32));
    offer(new_op(fresh_base(1), 3, 0, 1, 100));
    cycles(150);
    rf_stall = 0;
    wait_idle(4);

    // random faults, out of order, with stalls
    settings(1, 30, 0, 90, 75, 15, 20);
    random_traffic(80, 35, 15);
    wait_idle();
    settings(2, 2, 1, 100, 100);
    random_traffic(30, 40, 10);
    wait_idle();
    if (squash_closed_stalled == 0)
      fail("no squash closed with lines left to request and l1d_req_ready low after the faulting response");
  endtask

  task automatic test_kill();
    slu_op op;
    // nine lines in flight at 100 cycles, then sixteen operations that reuse the IDs
    settings(100, 100, 1, 100, 100);
    op = new_op(fresh_base(1, 8), 8, 0, 0, 64);
    offer(op);
    while (op.next_request < op.line_count)
      @(negedge clk);
    if (l1d_outstanding != 9)
      fail($sformatf("%0d lines outstanding before the kill, expected 9", l1d_outstanding));
    kill_request = 1;
    cycles(2);
    for (int i = 0; i < 16; i++)
      offer(new_op(fresh_base(8, 8), 8, 3, 0, 8));
    wait_idle();

    // kills at random points of random traffic
    settings(1, 25, 0, 90, 80, 10, 20);
    for (int round = 0; round < 12; round++) begin
      random_traffic(6, 10, 20);
      cycles($urandom_range(60, 2));
      kill_request = 1;
      cycles(3);
    end
    wait_idle();

    // kill while the register-file port is stalled
    settings(2, 6, 0, 100, 100);
    rf_stall = 1;
    for (int i = 0; i < 4; i++)
      offer(new_op(fresh_base(2), 4, 1, 1, 64));
    while (!rf_wr_valid)
      @(negedge clk);
    cycles(12);
    kill_request = 1;
    cycles(2);
    rf_stall = 0;
    random_traffic(4);
    wait_idle();

    // kill while a request waits for l1d_req_ready
    settings(3, 3, 1, 100, 100);
    offer(new_op(fresh_base(1), 4, 0, 1, 128));
    cycles(4);
    l1d_ready_pct = 0;
    cycles(6);
    kill_request = 1;
    cycles(5);
    l1d_ready_pct = 100;
    random_traffic(4);
    wait_idle();

    // L2 with a kill after the faulting response
    op = new_op(fresh_base(1, 0), 2, 0, 2, 256, 0, 0, 1);
    set_status(op, 2, STATUS_ACCESS_FAULT);
    op.extra_delay[0] = 40;
    settings(5, 5, 0, 100, 100);
    offer(op);
    while (op.rsp_cycle[2] < 0)
      @(negedge clk);
    cycles(3);
    kill_request = 1;
    cycles(2);
    random_traffic(4);
    wait_idle();

    // D2: a faulting line of a killed operation returns 300 cycles late,
    // after the request IDs have gone round the ring, so its ID must wait
    op = new_op(fresh_base(1, 0), 4, 0, 1, 128);
    set_status(op, 3, STATUS_PAGE_FAULT);
    op.extra_delay[3] = 300;
    settings(4, 4, 0, 100, 100);
    offer(op);
    while (op.rsp_cycle[7] < 0)
      @(negedge clk);
    kill_request = 1;
    cycles(2);
    settings(1, 6, 0, 100, 100);
    for (int i = 0; i < 20; i++)
      offer(new_op(fresh_base(4, 4), 4, 2, 1, 32));
    wait_idle();

    // D3: a kill in the cycle of the faulting response, or after it but before
    // the exception completes, needs no second kill
    for (int gap = 0; gap <= 2; gap += 2) begin
      op = new_op(fresh_base(1, 0), 4, 0, 1, 128);
      set_status(op, 2, STATUS_ACCESS_FAULT);
      op.extra_delay[0] = 30;
      settings(5, 5, 0, 100, 100);
      offer(op);
      while (op.rsp_due[2] < 0)
        @(negedge clk);
      while (cycle < op.rsp_due[2] + gap - 1)
        @(negedge clk);
      kill_request = 1;
      cycles(2);
      if (op.rsp_cycle[2] != op.rsp_due[2])
        fail($sformatf("faulting line returned in cycle %0d, planned for %0d", op.rsp_cycle[2], op.rsp_due[2]));
      random_traffic(6);
      wait_idle();
    end

    // D11: a packet behind an operation that has not sent all its requests dies with the kill
    begin
      int packets_before = packets_accepted;
      settings(5, 5, 1, 0, 100);
      offer(new_op(fresh_base(1, 8), 8, 0, 0, 64));
      offer_cfg(CFG_LINE_CREDITS, 2);
      while (packets_accepted == packets_before)
        @(negedge clk);
      cycles(4);
      kill_request = 1;
      cycles(3);
      l1d_ready_pct = 100;
      wait_idle(4);
      probe_credits(128, "LINE_CREDITS packet discarded by a kill");
    end

    // kill with the issue queue full behind a long operation
    settings(30, 30, 1, 100, 100);
    for (int i = 0; i < 4; i++)
      offer(new_op(fresh_base(1), 2, 0, 2, 256));
    cycles(8);
    kill_request = 1;
    cycles(1);
    random_traffic(3);
    wait_idle();

    // every ID still out when the ring comes round to it
    ring_turn();
    if (kill_closed == 0)
      fail("no kill closed the requests of an operation with lines left to request");
  endtask

  // The lines of 15 killed operations return at least 7 cycles apart in
  // request order, and new operations follow the ring behind them, so the
  // allocation must wait at each of these IDs. 120 lines rather than 128 keep
  // LINE_CREDITS from holding the allocation back, which would hide an ID
  // wrongly seen as free.
  task automatic ring_turn();
    int waited;
    settings(2, 2, 0, 100, 100);
    foreach (id_waited[i])
      id_waited[i] = 1'b0;
    for (int round = 0; round < 4; round++) begin
      slu_op killed[$];
      for (int i = 0; i < 15; i++) begin
        slu_op op = new_op(fresh_base(1, 0), 8, 0, 0, 64);
        foreach (op.extra_delay[j])
          op.extra_delay[j] = 160 + 6 * (8 * i + j);
        offer(op);
        killed.push_back(op);
      end
      while (killed[14].next_request < killed[14].line_count)
        @(negedge clk);
      kill_request = 1;
      cycles(2);
      for (int i = 0; i < 18; i++)
        offer(new_op(fresh_base(1, 0), 8, 0, 0, 64));
      wait_idle();
      waited = 0;
      foreach (id_waited[i])
        waited += id_waited[i];
      if (waited == LB_ENTRIES)
        break;
    end
    $display("kill: %0d of %0d IDs were still out when the ring came round to them", waited, LB_ENTRIES);
    if (waited != LB_ENTRIES)
      fail($sformatf("only %0d of %0d IDs were still out when the ring came round to them", waited, LB_ENTRIES));
  endtask

  task automatic test_reset();
    slu_op op;
    settings(1, 20, 0, 90, 80, 10, 15);
    offer_cfg(CFG_LINE_CREDITS, 2);
    offer_cfg(CFG_GATE_ENABLE, 0);
    random_traffic(6);
    for (int round = 0; round < 10; round++) begin
      int start;
      random_traffic(4, round % 3 == 0 ? 20 : 0, 20);
      cycles($urandom_range(80, 3));
      pulse_reset(8);

      // the offer in the first cycle after reset is taken when iss_ready rises
      op = new_op(fresh_base(2), 3, 1, 0, 32);
      offers.delete();
      offer(op);
      start = cycle + 1;
      hold_offers = 0;
      while (op.accept_cycle < 0 && cycle < start + 10)
        @(negedge clk);
      if (op.accept_cycle != start + 3)
        fail($sformatf("operation offered in cycle %0d after reset accepted in cycle %0d, expected %0d", start,
                       op.accept_cycle, start + 3));
    end
    wait_idle();

    // configuration registers return to their reset values
    offer_cfg(CFG_LINE_CREDITS, 1);
    probe_credits(1, "LINE_CREDITS 1");
    pulse_reset(8);
    hold_offers = 0;
    probe_credits(128, "LINE_CREDITS after reset");

    // reset with nothing in flight, then traffic
    pulse_reset(8);
    hold_offers = 0;
    settings(1, 12, 0, 100, 100);
    random_traffic(10);
    wait_idle();
  endtask

  task automatic test_config();
    slu_op op;
    probe_credits(128, "LINE_CREDITS at reset");
    offer_cfg(CFG_LINE_CREDITS, 1);
    probe_credits(1, "LINE_CREDITS 1");
    offer_cfg(CFG_LINE_CREDITS, 3);
    probe_credits(3, "LINE_CREDITS 3");
    offer_cfg(CFG_LINE_CREDITS, 'h102);
    probe_credits(2, "LINE_CREDITS 0x102");
    offer_cfg(8'h02, 1);
    offer_cfg(8'hff, 1);
    probe_credits(2, "LINE_CREDITS after packets to other registers");
    offer_cfg(CFG_LINE_CREDITS, 0);
    probe_credits(128, "LINE_CREDITS 0");
    offer_cfg(CFG_LINE_CREDITS, 5);
    offer_cfg(CFG_LINE_CREDITS, 200);
    probe_credits(128, "LINE_CREDITS 200");

    // a packet behind an operation applies after that operation's requests
    settings(40, 40, 1, 100, 100);
    max_outstanding = 0;
    op = new_op(fresh_base(1, 8), 8, 0, 0, 64);
    offer(op);
    offer_cfg(CFG_LINE_CREDITS, 1);
    offer(new_op(fresh_base(1, 8), 8, 0, 0, 64));
    wait_idle(4);
    if (max_outstanding != 9)
      fail($sformatf("operation ahead of a LINE_CREDITS packet reached %0d lines in flight, expected 9", max_outstanding));

    // gates held open, then closing between bursts
    offer_cfg(CFG_LINE_CREDITS, 4);
    offer_cfg(CFG_GATE_ENABLE, 0);
    settings(1, 20, 0, 90, 80, 10, 15);
    random_traffic(15);
    wait_idle();
    offer_cfg(CFG_GATE_ENABLE, 'hffff_fffe);
    random_traffic(10);
    wait_idle();
    offer_cfg(CFG_GATE_ENABLE, 1);
    offer_cfg(CFG_LINE_CREDITS, 128);
    for (int burst = 0; burst < 6; burst++) begin
      random_traffic(3);
      wait_idle($urandom_range(60, 5));
    end
    random_traffic(30, 10, 15, 25);
    wait_idle();
  endtask

  // The port bound holds for nf of 2, 4 and 8 with vl*E a multiple of 8,
  // lines returned in address order, one operation at a time and
  // rf_wr_ready high. Line 0 returning last is counted as if the lines had
  // returned in order from its return on.
  task automatic test_latency();
    int reader_fields[4] = '{3, 5, 6, 7};
    slu_op op;
    latency_check = 1;
    for (int i = 0; i < 80; i++) begin
      int nf = 2 << $urandom_range(2);
      int eew = $urandom_range(3);
      int emul;
      int vl;
      int vstart = 0;
      do
        emul = $urandom_range(2);
      while ((nf << emul) > 8);
      do
        vl = $urandom_range(vlmax(eew, emul), 1);
      while ((vl << eew) % 8 != 0);
      if ($urandom_range(3) == 0)
        vstart = $urandom_range(vl - 1);
      op = new_op(fresh_base(1 << eew), nf, eew, emul, vl, vstart);
      settings(6, 6, 1, 100, 100);
      l1d_gap = $urandom_range(3, 1);
      run_one(op);
    end

    // O3: line 0 returns last
    l1d_gap = 1;
    for (int i = 0; i < 16; i++) begin
      int nf = 2 << $urandom_range(2);
      int eew = $urandom_range(3);
      int emul = nf == 2 ? 2 : nf == 4 ? 1 : 0;
      op = new_op(fresh_base(1 << eew, 0), nf, eew, emul, vlmax(eew, emul));
      op.extra_delay[0] = 25;
      settings(6, 6, 0, 100, 100);
      run_one(op);
    end
    $display("latency: %0d writes checked, worst %0d cycles from the counted return to rf_wr_valid",
             latency_checked, latency_worst);

    // reader rates of nf 3, 5, 6 and 7 over every eew, EMUL and line offset
    latency_check = 0;
    stream_rate(3, 1.48);
    stream_rate(5, 1.54);
    stream_rate(6, 1.40);
    stream_rate(7, 1.28);

    // reader-cycle bound of nf 3, 5, 6 and 7, one operation at a time, whole
    // and then partial with a random offset, one line in three returning late
    latency_check = 1;
    foreach (reader_fields[n])
      for (int eew = 0; eew < 4; eew++)
        for (int emul = 0; (reader_fields[n] << emul) <= 8; emul++)
          for (int whole = 1; whole >= 0; whole--) begin
            int vl = vlmax(eew, emul);
            int vstart = 0;
            if (!whole) begin
              do
                vl = $urandom_range(vlmax(eew, emul), 1);
              while ((vl << eew) % 8 != 0);
              vstart = $urandom_range(vl - 1);
            end
            op = new_op(fresh_base(1 << eew, whole ? 0 : -1), reader_fields[n], eew, emul, vl, vstart);
            if ($urandom_range(2) == 0)
              op.extra_delay[$urandom_range(op.line_count - 1)] = 20;
            settings(6, 6, 1, 100, 100);
            l1d_gap = $urandom_range(4, 1);
            run_one(op);
          end
    latency_check = 0;
    l1d_gap = 1;
    $display("latency: %0d writes of nf 3, 5, 6 and 7 checked, worst %0d cycles after the last line counts as read, not counting writes shown right after the older one",
             reader_checked, reader_worst);
    if (reader_checked == 0)
      fail("no write of nf 3, 5, 6 or 7 held to the reader-cycle bound");
  endtask

  // Full-length operations back to back with a response every cycle, so
  // the reader sets the pace. The span from the first to the last write
  // over the lines read is compared with the specification's rate.
  task automatic stream_rate(int nf, real stated);
    int lines = 0;
    real rate;
    settings(4, 4, 1, 100, 100);
    first_write_cycle = -1;
    for (int eew = 0; eew < 4; eew++)
      for (int emul = 0; (nf << emul) <= 8; emul++)
        for (int offset = 0; offset < LINE_BYTES; offset += 1 << eew) begin
          slu_op op = new_op(fresh_base(1 << eew, offset), nf, eew, emul, vlmax(eew, emul));
          lines += op.line_count;
          offer(op);
          while (offers.size() > 8)
            @(negedge clk);
        end
    wait_idle();
    rate = real'(last_write_cycle - first_write_cycle + 1) / real'(lines);
    $display("FIGURE line_cycles_nf%0d %0.3f", nf, rate);
    if (rate > stated + 0.03)
      fail($sformatf("nf %0d: %0.3f cycles a line over %0d lines, the specification gives %0.2f", nf, rate, lines,
                     stated));
  endtask

  // Random traffic at long latencies, with faults and kills, keeps the descriptor window full, so
  // operations are set up again from their records and exceptions cut the window.
  task automatic test_long_faults();
    settings(40, 120, 0, 100, 100);
    random_traffic(300, 20, 15);
    wait_idle();
    settings(60, 60, 1, 100, 100);
    random_traffic(300, 10, 30);
    wait_idle();
    settings(20, 110, 0, 90, 85, 5, 20);
    for (int round = 0; round < 12; round++) begin
      random_traffic(40, 10, 20);
      cycles($urandom_range(120, 2));
      kill_request = 1;
      cycles(3);
    end
    wait_idle();
  endtask

  // Two-line operations stay in flight for the whole L1D latency, so at one
  // line a cycle about latency / 2 of them are out at once. One lost cycle
  // reads 1.0025, so the bound allows only for the division. Both latencies
  // are measured before either is judged, because a run stops soon after
  // its first error.
  task automatic test_long_latency();
    int latencies[3] = '{64, 110, 122};
    real rates[3];
    if (credits != 128 || !gate_enable)
      fail($sformatf("LINE_CREDITS %0d and GATE_ENABLE %0d after reset, expected 128 and 1", credits, gate_enable));
    latency_check = 1;
    foreach (latencies[i])
      long_stream(latencies[i], rates[i]);
    short_stream(150);
    $display("long_latency: %0d writes held to the port latency bound, worst %0d cycles", latency_checked,
             latency_worst);
    foreach (latencies[i])
      if (rates[i] > 1.001)
        fail($sformatf("%0.3f cycles a line at %0d cycles of L1D latency, the rate must be one line a cycle",
                       rates[i], latencies[i]));
  endtask

  // One-line operations at a latency beyond what the line buffer covers fill the operation table
  // before the line buffer, so setup must wait for a free entry. The scoreboard checks every result.
  task automatic short_stream(int latency);
    settings(latency, latency, 1, 100, 100);
    max_outstanding = 0;
    for (int k = 0; k < 200; k++)
      offer(new_op(64'h700_0000 + 64 * k, 2, 0, 0, 32, 0, 8 * (k % 3)));
    wait_idle();
    $display("long_latency: 200 one-line operations at %0d cycles of latency, %0d lines in flight at most",
             latency, max_outstanding);
  endtask

  // The rate is the span from the first to the last accepted request over
  // the 399 steps between them. Every line must be answered exactly the
  // latency after its request, in request order.
  task automatic long_stream(int latency, output real rate);
    int first_seq = ops.size();
    int lines = 0;
    rate = 0.0;
    settings(latency, latency, 1, 100, 100);
    max_outstanding = 0;
    request_cycles.delete();
    for (int k = 0; k < 200; k++)
      offer(new_op(64'h600_0000 + 1024 * k, 2, 0, 0, 64, 0, 8 * (k % 3)));
    wait_idle();

    if (ops.size() - first_seq != 200)
      fail($sformatf("latency %0d: %0d of 200 operations accepted", latency, ops.size() - first_seq));
    for (int seq = first_seq; seq < ops.size(); seq++) begin
      slu_op op = ops[seq];
      if (!op.completed)
        fail($sformatf("latency %0d: %s did not complete", latency, op.describe()));
      for (int i = 0; i < op.line_count; i++) begin
        if (lines >= request_cycles.size() || op.rsp_cycle[i] != request_cycles[lines] + latency)
          fail($sformatf("latency %0d: line %0d of %s answered in cycle %0d, not %0d cycles after request %0d",
                         latency, i, op.describe(), op.rsp_cycle[i], latency, lines));
        lines++;
      end
    end
    if (lines != 400 || request_cycles.size() != 400) begin
      fail($sformatf("latency %0d: %0d requests accepted for %0d lines, expected 400", latency,
                     request_cycles.size(), lines));
      return;
    end

    rate = real'(request_cycles[399] - request_cycles[0]) / 399.0;
    $display("FIGURE line_cycles_lat%0d %0.3f", latency, rate);
    $display("long_latency: 400 lines requested from cycle %0d to %0d at %0d cycles of latency, %0d in flight at most",
             request_cycles[0], request_cycles[399], latency, max_outstanding);
  endtask

  task automatic test_vectors();
    string list;
    string path;
    int start = 0;
    if (!$value$plusargs("vec=%s", list)) begin
      fail("test vectors needs +vec=FILE[,FILE]");
      return;
    end
    settings(1, 30, 0, 90, 80, 10, 20);
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        path = list.substr(start, i - 1);
        start = i + 1;
        if (!load_vectors(path))
          return;
        $display("vectors: %s, %0d items, %0d writes, %0d completions", path, offers.size(), file_writes.size(),
                 file_cmps.size());
        wait_idle();
        if (file_writes.size() > 0 || file_cmps.size() > 0)
          fail($sformatf("%s: %0d listed writes and %0d completions never seen", path, file_writes.size(),
                         file_cmps.size()));
        offer_cfg(CFG_LINE_CREDITS, 128);
        offer_cfg(CFG_GATE_ENABLE, 1);
        wait_idle(4);
      end
  endtask

  // PROGRAM
  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    data_seed = {32'($urandom), 32'($urandom)};
    hold_offers = 1;
    reset_countdown = 10;
    @(negedge clk);
    while (reset_countdown > 0)
      @(negedge clk);
    hold_offers = 0;
    cycles(4);

    case (test)
      "workload": test_workload();
      "long_latency": test_long_latency();
      "long_faults": test_long_faults();
      "shapes":   test_shapes();
      "faults":   test_faults();
      "kill":     test_kill();
      "reset":    test_reset();
      "config":   test_config();
      "latency":  test_latency();
      "vectors":  test_vectors();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    wait_idle();
    -> run_end;
    @(negedge clk);
    if (errors == 0) begin
      $display("test %s: %0d operations, %0d writes, %0d completions, %0d resets in %0d cycles", test, ops.size(),
               writes_done, cmps_done, resets_seen, cycle);
      $display("requests closed with lines left: %0d squashes (%0d with l1d_req_ready low in between), %0d kills (%0d requests first presented before the close)",
               squash_closed, squash_closed_stalled, kill_closed, killed_requests);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

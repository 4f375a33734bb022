module slu_xcheck_tb;

  // The RTL package is not read here, because Icarus cannot elaborate its
  // functions, so the port sizes are repeated.
  localparam int SCAN_CHAINS = 16;
  localparam int TAG_BITS = 6;
  localparam int ADDR_BITS = 48;
  localparam int VL_BITS = 9;
  localparam int LB_ID_BITS = 7;
  localparam int LINE_BITS = 512;
  localparam int LINE_BYTES = 64;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ACCESS_FAULT = 2'b01;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;
  logic                      iss_valid = 1'b0;
  logic                      iss_ready;
  logic                      iss_cfg = 1'b0;
  logic [TAG_BITS-1:0]       iss_tag = '0;
  logic [ADDR_BITS-1:0]      iss_addr = '0;
  logic [2:0]                iss_nf = '0;
  logic [1:0]                iss_eew = '0;
  logic [1:0]                iss_emul = '0;
  logic [VL_BITS-1:0]        iss_vl = '0;
  logic [VL_BITS-1:0]        iss_vstart = '0;
  logic [4:0]                iss_vd = '0;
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
  logic                      l1d_req_ready = 1'b1;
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

  biak_slu dut (.*);

  // L1D
  // Every request is answered three cycles after it is taken, in order.
  // A line whose address has bit 12 set returns an access fault.
  localparam int DELAY = 3;
  logic [LB_ID_BITS-1:0] id_pipe [DELAY];
  logic [ADDR_BITS-1:6]  addr_pipe [DELAY];
  logic                  valid_pipe [DELAY];

  initial
    for (int i = 0; i < DELAY; i++)
      valid_pipe[i] = 1'b0;

  always @(posedge clk) begin
    for (int i = DELAY - 1; i > 0; i--) begin
      valid_pipe[i] <= valid_pipe[i - 1];
      id_pipe[i] <= id_pipe[i - 1];
      addr_pipe[i] <= addr_pipe[i - 1];
    end
    valid_pipe[0] <= rst_n && l1d_req_valid === 1'b1 && l1d_req_ready;
    id_pipe[0] <= l1d_req_id;
    addr_pipe[0] <= l1d_req_addr;
    l1d_rsp_valid <= rst_n && valid_pipe[DELAY - 1];
    l1d_rsp_id <= id_pipe[DELAY - 1];
    l1d_rsp_status <= addr_pipe[DELAY - 1][12] ? STATUS_ACCESS_FAULT : STATUS_OK;
    l1d_rsp_data <= {8{addr_pipe[DELAY - 1], 22'h2a_5a5a}};
  end

  // CHECKS
  // The handshake outputs are judged from the cycle after rst_n is first
  // sampled low, scan_out once the unit has left reset.
  int cycle = 0;
  int reset_seen = -1;
  int released = -1;
  int unknown = 0;
  int writes = 0;
  int completions = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    if (!rst_n && reset_seen < 0)
      reset_seen = cycle;
    if (rst_n && reset_seen >= 0 && released < 0)
      released = cycle;
    if (reset_seen >= 0 && cycle > reset_seen)
      if (^{iss_ready, l1d_req_valid, rf_wr_valid, cmp_valid} === 1'bx) begin
        unknown++;
        if (unknown <= 5)
          $display("cycle %0d: iss_ready %b l1d_req_valid %b rf_wr_valid %b cmp_valid %b", cycle, iss_ready,
                   l1d_req_valid, rf_wr_valid, cmp_valid);
      end
    if (released >= 0 && cycle >= released + 3 && ^scan_out === 1'bx) begin
      unknown++;
      if (unknown <= 5)
        $display("cycle %0d: scan_out %b", cycle, scan_out);
    end
    if (rf_wr_valid === 1'b1 && rf_wr_ready)
      writes++;
    if (cmp_valid === 1'b1)
      completions++;
    cycle++;
  end

  // STIMULUS
  task automatic issue(input logic [47:0] addr, input int nf, input int vl, input bit fof);
    @(negedge clk);
    iss_valid = 1'b1;
    iss_addr = addr;
    iss_nf = 3'(nf - 1);
    iss_vl = VL_BITS'(vl);
    iss_fof = fof;
    iss_tag = iss_tag + 1;
    @(posedge clk);
    for (int waited = 0; iss_ready !== 1'b1 && waited < 100; waited++)
      @(posedge clk);
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  task automatic wait_completions(input int count);
    int waited = 0;
    while (completions < count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
  endtask

  initial begin
    // Without a reset the outputs are judged from the first cycle, which
    // shows that the check sees unknown values.
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      reset_seen = 0;
      released = 0;
    end
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // two operations, then one that traps on the line at 0x1000, then the kill
    issue(48'h0000_0000_0fc0, 2, 32, 1'b0);
    issue(48'h0000_0000_0f00, 4, 16, 1'b1);
    wait_completions(2);
    issue(48'h0000_0000_0fc0, 2, 64, 1'b0);
    wait_completions(3);
    @(negedge clk);
    iss_kill = 1'b1;
    @(negedge clk);
    iss_kill = 1'b0;
    issue(48'h0000_0000_0800, 3, 21, 1'b0);
    wait_completions(4);
    repeat (20) @(posedge clk);

    if (unknown == 0 && completions == 4 && writes > 0) begin
      $display("xcheck: %0d writes, %0d completions, no unknown control output", writes, completions);
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d unknown control outputs, %0d writes, %0d completions of 4", unknown, writes,
               completions);
      $fatal(1, "XCHECK FAIL");
    end
    $finish;
  end

endmodule

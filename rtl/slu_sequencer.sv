// Operation setup, operation table and line request walk.
module slu_sequencer
  import slu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        reset_first,
  input  logic                        reset_second,
  input  logic                        kill,

  // ISSUE
  input  logic                        op_take,
  input  issue_op_t                   op_in,
  output logic                        setup_ready,
  output logic                        walk_idle,
  output logic                        busy,

  // SQUASH
  input  logic                        squash_valid,
  input  logic [OP_ID_BITS-1:0]       squash_op,
  input  logic                        squash_exception,
  input  logic [OP_ENTRIES-1:0]       fault_valid,
  input  logic [3:0]                  fault_line [OP_ENTRIES],

  // LINE ALLOCATION
  input  logic                        alloc_ready,
  input  logic [LB_ID_BITS-1:0]       alloc_id,
  output logic                        alloc,
  output logic [OP_ID_BITS-1:0]       alloc_op,
  output logic                        alloc_trap,

  // L1D REQUEST
  output logic                        l1d_req_valid,
  input  logic                        l1d_req_ready,
  output logic [LINE_ADDR_BITS-1:0]   l1d_req_addr,
  output logic [LB_ID_BITS-1:0]       l1d_req_id,

  // OPERATION TABLE
  input  logic                        op_release,
  output logic [LB_ID_BITS-1:0]       op_first_id [OP_ENTRIES],
  output logic [OP_ENTRIES-1:0]       op_started,
  output logic [OP_PTR_BITS-1:0]      op_tail,
  output logic [OP_PTR_BITS-1:0]      op_head,
  output logic                        op_write,
  output logic [OP_ID_BITS-1:0]       op_write_index,

  // DESCRIPTOR WINDOW
  output op_desc_t                    op_window [OP_WINDOW],
  output logic [OP_PTR_BITS-1:0]      window_tail,
  output logic                        window_write,
  output logic [WINDOW_BITS-1:0]      window_write_index,
  output op_desc_t                    window_write_desc
);

  // SETUP
  logic                        retire;
  logic                        table_full;
  logic                        walk_full;
  logic                        drop_setup;
  logic                        exception_now;
  logic [OP_ID_BITS-1:0]       exception_age;
  logic [OP_PTR_BITS-1:0]      exception_tail;
  op_desc_t                    desc;
  issue_op_t                   desc_op;
  logic                        setup_busy;

  slu_setup u_setup (
    .clk(clk),
    .flush(reset || drop_setup),
    .in_valid(op_take),
    .in_op(op_in),
    .in_ready(setup_ready),
    .hold(table_full || walk_full),
    .out_take(retire),
    .out_desc(desc),
    .out_op(desc_op),
    .busy(setup_busy)
  );

  assign table_full = op_span(op_tail, op_head) == OP_PTR_BITS'(OP_ENTRIES);
  assign drop_setup = kill || exception_now;

  assign op_write = retire;
  assign op_write_index = op_tail[OP_ID_BITS-1:0];

  // OPERATION RECORDS
  op_record_t                  records [OP_ENTRIES];

  always_ff @(posedge clk) begin
    if (retire) begin
      records[op_tail[OP_ID_BITS-1:0]].tag <= desc_op.tag;
      records[op_tail[OP_ID_BITS-1:0]].addr <= desc_op.addr[11:0];
      records[op_tail[OP_ID_BITS-1:0]].nf_m1 <= desc_op.nf_m1;
      records[op_tail[OP_ID_BITS-1:0]].eew <= desc_op.eew;
      records[op_tail[OP_ID_BITS-1:0]].emul <= desc_op.emul;
      records[op_tail[OP_ID_BITS-1:0]].vl <= desc_op.vl;
      records[op_tail[OP_ID_BITS-1:0]].vstart <= desc_op.vstart;
      records[op_tail[OP_ID_BITS-1:0]].vd <= desc_op.vd;
      records[op_tail[OP_ID_BITS-1:0]].fof <= desc_op.fof;
    end
  end

  // WALK QUEUE
  // Operations wait for the walk in a short queue, so the line address is held only until the walk.
  walk_desc_t                  walk_queue [WALK_ENTRIES];
  logic [OP_PTR_BITS-1:0]      walk_ptr;

  assign walk_full = op_span(op_tail, walk_ptr) == OP_PTR_BITS'(WALK_ENTRIES);

  always_ff @(posedge clk) begin
    if (retire) begin
      walk_queue[op_tail[WALK_BITS-1:0]].empty <= desc.empty;
      walk_queue[op_tail[WALK_BITS-1:0]].lines <= desc.lines;
      walk_queue[op_tail[WALK_BITS-1:0]].first_line <= desc.first_line;
      walk_queue[op_tail[WALK_BITS-1:0]].fof <= desc.fof;
      walk_queue[op_tail[WALK_BITS-1:0]].vstart_zero <= desc.vstart == '0;
      walk_queue[op_tail[WALK_BITS-1:0]].segment_spans <= desc.segment_spans;
    end
  end

  // DESCRIPTOR WINDOW
  // The reader, drain and completion read full descriptors of the oldest OP_WINDOW operations only.
  // An operation set up while the window has room and nothing waits for it enters at once; any
  // later one is set up again from its record once the window has room.
  logic [OP_PTR_BITS-1:0]      rebuild_ptr;
  logic                        rebuild_feed;
  logic                        rebuild_ready;
  logic                        rebuild_take;
  logic                        rebuild_busy;
  op_desc_t                    rebuild_desc;
  issue_op_t                   rebuild_op;
  issue_op_t                   rebuild_in;
  logic                        enter_direct;
  logic [OP_PTR_BITS-1:0]      window_cut;

  always_comb begin
    rebuild_in = '0;
    rebuild_in.tag = records[rebuild_ptr[OP_ID_BITS-1:0]].tag;
    rebuild_in.addr[11:0] = records[rebuild_ptr[OP_ID_BITS-1:0]].addr;
    rebuild_in.nf_m1 = records[rebuild_ptr[OP_ID_BITS-1:0]].nf_m1;
    rebuild_in.eew = records[rebuild_ptr[OP_ID_BITS-1:0]].eew;
    rebuild_in.emul = records[rebuild_ptr[OP_ID_BITS-1:0]].emul;
    rebuild_in.vl = records[rebuild_ptr[OP_ID_BITS-1:0]].vl;
    rebuild_in.vstart = records[rebuild_ptr[OP_ID_BITS-1:0]].vstart;
    rebuild_in.vd = records[rebuild_ptr[OP_ID_BITS-1:0]].vd;
    rebuild_in.fof = records[rebuild_ptr[OP_ID_BITS-1:0]].fof;
  end

  assign rebuild_feed = rebuild_ptr != op_tail && op_span(rebuild_ptr, op_head) < OP_PTR_BITS'(OP_WINDOW)
                     && !exception_now && !kill;

  slu_setup u_rebuild (
    .clk(clk),
    .flush(reset || drop_setup),
    .in_valid(rebuild_feed),
    .in_op(rebuild_in),
    .in_ready(rebuild_ready),
    .hold(1'b0),
    .out_take(rebuild_take),
    .out_desc(rebuild_desc),
    .out_op(rebuild_op),
    .busy(rebuild_busy)
  );

  assign enter_direct = retire && !rebuild_busy && rebuild_ptr == op_tail
                     && op_span(op_tail, op_head) < OP_PTR_BITS'(OP_WINDOW);
  assign window_write = enter_direct || rebuild_take;
  assign window_write_index = window_tail[WINDOW_BITS-1:0];
  assign window_write_desc = enter_direct ? desc : rebuild_desc;

  // An exception keeps the window up to the excepting operation.
  assign window_cut = op_span(window_tail, op_head) > OP_PTR_BITS'(exception_age) + OP_PTR_BITS'(1)
                    ? exception_tail : window_tail;

  always_ff @(posedge clk) begin
    if (window_write)
      op_window[window_write_index] <= window_write_desc;
  end

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      window_tail <= '0;
      rebuild_ptr <= '0;
    end else if (exception_now) begin
      window_tail <= window_cut;
      rebuild_ptr <= window_cut;
    end else begin
      if (window_write)
        window_tail <= op_next(window_tail);
      if (enter_direct)
        rebuild_ptr <= op_next(rebuild_ptr);
      else if (rebuild_feed && rebuild_ready)
        rebuild_ptr <= op_next(rebuild_ptr);
    end
  end

  // WALK STATE
  logic                        walk_valid;
  logic [OP_ID_BITS-1:0]       walk_op;
  logic [3:0]                  walk_line;
  logic [3:0]                  walk_last;
  logic [LINE_ADDR_BITS-1:0]   walk_addr;
  logic                        walk_fof;
  logic                        walk_vstart_zero;
  logic                        walk_spans;

  logic                        walk_stop;
  logic                        walk_dropped;
  logic                        request_room;
  logic                        walk_finish;
  logic                        walk_free;
  logic                        next_present;
  walk_desc_t                  next_desc;
  logic                        walk_load;

  assign next_present = walk_ptr != op_tail;
  assign next_desc = walk_queue[walk_ptr[WALK_BITS-1:0]];
  assign walk_stop = fault_valid[walk_op] && walk_line >= fault_line[walk_op];
  assign walk_dropped = exception_now && walk_op != squash_op;
  assign alloc = walk_valid && !walk_stop && !walk_dropped && alloc_ready && request_room && !kill;
  assign alloc_op = walk_op;
  assign alloc_trap = !walk_fof || (walk_vstart_zero && (walk_line == 4'd0 || (walk_line == 4'd1 && walk_spans)));
  assign walk_finish = alloc && walk_line == walk_last;
  assign walk_free = !walk_valid || walk_finish || walk_stop;

  // Younger operations are dropped by moving the tail back behind the excepting one.
  assign exception_age = op_age(squash_op, op_head);
  assign exception_tail = op_advance(op_head, OP_PTR_BITS'(exception_age) + OP_PTR_BITS'(1));

  assign exception_now = squash_valid && squash_exception;
  assign walk_load = walk_free && next_present && !next_desc.empty && !exception_now;

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      walk_valid <= 1'b0;
      walk_ptr <= '0;
    end else if (exception_now) begin
      walk_valid <= walk_valid && walk_op == squash_op && !walk_free;
      walk_ptr <= exception_tail;
    end else if (walk_free) begin
      walk_valid <= walk_load;
      if (next_present)
        walk_ptr <= op_next(walk_ptr);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_op <= walk_ptr[OP_ID_BITS-1:0];
      walk_line <= 4'd0;
      walk_last <= next_desc.lines - 4'd1;
      walk_addr <= next_desc.first_line;
      walk_fof <= next_desc.fof;
      walk_vstart_zero <= next_desc.vstart_zero;
      walk_spans <= next_desc.segment_spans;
    end else if (alloc) begin
      walk_line <= walk_line + 4'd1;
      walk_addr <= walk_addr + LINE_ADDR_BITS'(1);
    end
  end

  // FIRST ENTRY OF EACH OPERATION
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      op_started <= '0;
    end else begin
      if (retire)
        op_started[op_tail[OP_ID_BITS-1:0]] <= 1'b0;
      if (alloc && walk_line == 4'd0)
        op_started[walk_op] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc && walk_line == 4'd0)
      op_first_id[walk_op] <= alloc_id;
  end

  // TABLE POINTERS
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      op_tail <= '0;
      op_head <= '0;
    end else begin
      if (exception_now)
        op_tail <= exception_tail;
      else if (retire)
        op_tail <= op_next(op_tail);
      if (op_release)
        op_head <= op_next(op_head);
    end
  end

  // REQUEST PORT
  logic                        out_valid;
  logic                        skid_valid;
  logic [LINE_ADDR_BITS-1:0]   skid_addr;
  logic [LB_ID_BITS-1:0]       skid_id;
  logic                        out_pop;
  logic                        out_load;

  assign request_room = !skid_valid;
  assign out_pop = out_valid && l1d_req_ready;
  assign out_load = !out_valid || out_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        l1d_req_addr <= skid_addr;
        l1d_req_id <= skid_id;
        skid_valid <= alloc;
      end else begin
        out_valid <= alloc;
        if (alloc) begin
          l1d_req_addr <= walk_addr;
          l1d_req_id <= alloc_id;
        end
      end
    end else if (alloc) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid buffer takes every request, so its enable does not wait for l1d_req_ready.
  always_ff @(posedge clk) begin
    if (alloc) begin
      skid_addr <= walk_addr;
      skid_id <= alloc_id;
    end
  end

  assign l1d_req_valid = out_valid && !reset_first && !reset_second;

  // STATUS
  assign walk_idle = !setup_busy && !walk_valid && walk_ptr == op_tail;
  assign busy = setup_busy || walk_valid || op_tail != op_head || out_valid || skid_valid;

endmodule

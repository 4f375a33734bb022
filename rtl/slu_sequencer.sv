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
  output op_desc_t                    op_table [OP_ENTRIES],
  output logic [LB_ID_BITS-1:0]       op_first_id [OP_ENTRIES],
  output logic [OP_ENTRIES-1:0]       op_started,
  output logic [OP_PTR_BITS-1:0]      op_tail,
  output logic [OP_PTR_BITS-1:0]      op_head,
  output logic                        op_write,
  output logic [OP_ID_BITS-1:0]       op_write_index,
  output op_desc_t                    op_write_desc
);

  // SETUP STAGE REGISTERS
  typedef struct packed {
    issue_op_t                 op;
    logic [6:0]                size;         // segment bytes
    logic                      empty;
    logic [9:0]                start_bytes;  // vstart * size
    logic [9:0]                end_bytes;    // vl * size
    logic [1:0]                reg_lo;
    logic [1:0]                reg_hi;
    logic [WORD_BITS-1:0]      word_lo;
  } setup_one_t;

  typedef struct packed {
    setup_one_t                one;
    logic [3:0]                lines;
    logic [LINE_ADDR_BITS-1:0] first_line;
    logic [3:0]                first_index;  // first line minus the line of A
    logic [6:0]                first_offset;
    logic [6:0]                head_bytes;   // bytes of the first line at and above the start
    logic [6:0]                head_count;   // whole segments in head_bytes
    logic [3:0]                slots;
    logic                      segment_spans;
  } setup_two_t;

  typedef struct packed {
    setup_two_t                two;
    logic [VL_BITS-1:0]        first_count;
    logic [5:0]                first_rem;
  } setup_three_t;

  logic                        s0_valid;
  issue_op_t                   s0;
  logic                        s1_valid;
  setup_one_t                  s1;
  logic                        s2_valid;
  setup_two_t                  s2;
  logic                        s2q_valid;
  setup_two_t                  s2q;
  logic                        s3_valid;
  setup_three_t                s3;

  logic                        advance;
  logic                        retire;
  logic                        table_full;
  logic                        drop_setup;
  logic                        exception_now;
  op_desc_t                    desc;

  // STAGE 0 TO 1
  setup_one_t                  one;
  logic [12:0]                 vstart_scaled;
  logic [12:0]                 vl_scaled;

  always_comb begin
    one.op = s0;
    one.size = segment_bytes(s0.nf_m1, s0.eew);
    one.empty = s0.vl <= s0.vstart;
    one.start_bytes = 10'(s0.vstart * one.size);
    one.end_bytes = 10'(s0.vl * one.size);
    vstart_scaled = 13'(s0.vstart) << s0.eew;
    vl_scaled = (13'(s0.vl) << s0.eew) - 13'd1;
    one.reg_lo = vstart_scaled[7:6];
    one.reg_hi = vl_scaled[7:6];
    one.word_lo = vstart_scaled[8:3];
  end

  // STAGE 1 TO 2
  setup_two_t                  two;
  logic [10:0]                 start_byte;
  logic [10:0]                 end_byte;
  logic [4:0]                  first_index;
  logic [4:0]                  last_index;
  logic [3:0]                  fields;
  logic [2:0]                  registers;
  logic [7:0]                  head_scaled;

  always_comb begin
    two.one = s1;
    start_byte = 11'(s1.op.addr[5:0]) + 11'(s1.start_bytes);
    end_byte = 11'(s1.op.addr[5:0]) + 11'(s1.end_bytes) - 11'd1;
    first_index = start_byte[10:6];
    last_index = end_byte[10:6];
    two.lines = 4'(last_index - first_index) + 4'd1;
    two.first_line = s1.op.addr[ADDR_BITS-1:6];
    two.first_index = first_index[3:0];
    two.first_offset = {first_index[0], 6'd0} - {1'b0, s1.op.addr[5:0]};
    two.head_bytes = 7'd64 - {1'b0, start_byte[5:0]};
    two.head_count = '0;
    fields = 4'(s1.op.nf_m1) + 4'd1;
    registers = 3'(s1.reg_hi) - 3'(s1.reg_lo) + 3'd1;
    two.slots = s1.empty ? 4'd0 : 4'(fields * registers);
    two.segment_spans = (7'(s1.op.addr[5:0]) + s1.size) > 7'd64;
  end

  // STAGE 2: SEGMENTS IN THE FIRST LINE
  setup_two_t                  quotient;

  always_comb begin
    quotient = s2;
    quotient.first_line = s2.first_line + LINE_ADDR_BITS'(s2.first_index);
    head_scaled = {1'b0, s2.head_bytes} >> s2.one.op.eew;
    quotient.head_count = divide_fields(head_scaled, s2.one.op.nf_m1);
  end

  // STAGE 2 TO 3
  setup_three_t                three;
  logic [12:0]                 head_used;

  always_comb begin
    three.two = s2q;
    head_used = 13'(s2q.head_count) * 13'(s2q.one.size);
    three.first_count = s2q.one.op.vstart + VL_BITS'(s2q.head_count);
    three.first_rem = 6'(13'(s2q.head_bytes) - head_used);
  end

  // STAGE 3: SKEWS AND TABLE ENTRY
  logic [WORD_BITS-1:0]        first_words [FIELDS];
  logic [WORD_BITS-1:0]        words_low;
  logic [WORD_BITS-1:0]        words_high;
  logic [6:0]                  skew_base;

  always_comb begin
    words_low = field_words({1'b0, s3.first_count}, s3.two.one.op.vl, s3.two.one.op.eew);
    words_high = field_words({1'b0, s3.first_count} + 10'd1, s3.two.one.op.vl, s3.two.one.op.eew);
    desc.tag = s3.two.one.op.tag;
    desc.nf_m1 = s3.two.one.op.nf_m1;
    desc.eew = s3.two.one.op.eew;
    desc.emul = s3.two.one.op.emul;
    desc.vl = s3.two.one.op.vl;
    desc.vstart = s3.two.one.op.vstart;
    desc.vd = s3.two.one.op.vd;
    desc.fof = s3.two.one.op.fof;
    desc.empty = s3.two.one.empty;
    desc.lines = s3.two.lines;
    desc.first_line = s3.two.first_line;
    desc.first_offset = s3.two.first_offset;
    desc.first_count = s3.first_count;
    desc.first_rem = s3.first_rem;
    desc.word_lo = s3.two.one.word_lo;
    desc.slots = s3.two.slots;
    desc.reg_lo = s3.two.one.reg_lo;
    desc.reg_hi = s3.two.one.reg_hi;
    desc.segment_spans = s3.two.segment_spans;
    for (int f = 0; f < FIELDS; f++) begin
      if ({1'b0, s3.first_rem} >= (7'(f + 1) << s3.two.one.op.eew))
        first_words[f] = words_high;
      else
        first_words[f] = words_low;
      skew_base = divide_fields(8'(8 * f), s3.two.one.op.nf_m1);
      desc.skew[f] = skew_base[2:0] - first_words[f][2:0];
    end
  end

  // SETUP PIPELINE
  assign table_full = op_span(op_tail, op_head) == OP_PTR_BITS'(OP_ENTRIES);
  assign drop_setup = kill || exception_now;
  assign retire = s3_valid && !table_full && !drop_setup;
  assign advance = !s3_valid || retire;
  assign setup_ready = !s0_valid || advance;

  always_ff @(posedge clk) begin
    if (reset || drop_setup) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2q_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (setup_ready)
        s0_valid <= op_take;
      if (advance) begin
        s1_valid <= s0_valid;
        s2_valid <= s1_valid;
        s2q_valid <= s2_valid;
        s3_valid <= s2q_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_ready && op_take)
      s0 <= op_in;
    if (advance) begin
      s1 <= one;
      s2 <= two;
      s2q <= quotient;
      s3 <= three;
    end
  end

  assign op_write = retire;
  assign op_write_index = op_tail[OP_ID_BITS-1:0];
  assign op_write_desc = desc;

  // OPERATION TABLE
  always_ff @(posedge clk) begin
    if (retire)
      op_table[op_tail[OP_ID_BITS-1:0]] <= desc;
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
  logic [OP_PTR_BITS-1:0]      walk_ptr;

  logic                        walk_stop;
  logic                        walk_dropped;
  logic                        request_room;
  logic                        walk_finish;
  logic                        walk_free;
  logic                        next_present;
  op_desc_t                    next_desc;
  logic [OP_ID_BITS-1:0]       exception_age;
  logic [OP_PTR_BITS-1:0]      exception_tail;
  logic                        walk_load;

  assign next_present = walk_ptr != op_tail;
  assign next_desc = op_table[walk_ptr[OP_ID_BITS-1:0]];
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
      walk_vstart_zero <= next_desc.vstart == '0;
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
  assign walk_idle = !s0_valid && !s1_valid && !s2_valid && !s2q_valid && !s3_valid && !walk_valid && walk_ptr == op_tail;
  assign busy = s0_valid || s1_valid || s2_valid || s2q_valid || s3_valid || walk_valid || op_tail != op_head
             || out_valid || skid_valid;

endmodule

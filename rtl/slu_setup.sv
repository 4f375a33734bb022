// Setup pipeline that turns an issued operation into its descriptor.
module slu_setup
  import slu_pkg::*;
(
  input  logic                        clk,
  input  logic                        flush,
  input  logic                        in_valid,
  input  issue_op_t                   in_op,
  output logic                        in_ready,
  input  logic                        hold,
  output logic                        out_take,
  output op_desc_t                    out_desc,
  output issue_op_t                   out_op,
  output logic                        busy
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

  // PIPELINE CONTROL
  logic                        advance;

  assign out_take = s3_valid && !hold && !flush;
  assign advance = !s3_valid || out_take;
  assign in_ready = !s0_valid || advance;
  assign out_desc = desc;
  assign out_op = s3.two.one.op;
  assign busy = s0_valid || s1_valid || s2_valid || s2q_valid || s3_valid;

  always_ff @(posedge clk) begin
    if (flush) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2q_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (in_ready)
        s0_valid <= in_valid;
      if (advance) begin
        s1_valid <= s0_valid;
        s2_valid <= s1_valid;
        s2q_valid <= s2_valid;
        s3_valid <= s2q_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid)
      s0 <= in_op;
    if (advance) begin
      s1 <= one;
      s2 <= two;
      s2q <= quotient;
      s3 <= three;
    end
  end

endmodule

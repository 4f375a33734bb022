// Shared sizes and types of the segment load unit.
package slu_pkg;

  // CROSSBAR
  localparam int XBAR_SLICES = 4;                  // 16-byte output slices, 2 to 4
  localparam int XBAR_WORDS = 2 * XBAR_SLICES;     // 8-byte words placed per cycle
  localparam int LANE_BITS = (XBAR_WORDS > 4) ? 3 : 2;

  // LINES AND REGISTERS
  localparam int LINE_BYTES = 64;
  localparam int LINE_BITS = 512;
  localparam int ADDR_BITS = 48;
  localparam int LINE_ADDR_BITS = ADDR_BITS - 6;
  localparam int LB_ENTRIES = 128;
  localparam int LB_ID_BITS = 7;
  localparam int SB_SLOTS = 64;
  localparam int SB_SLOT_BITS = 6;
  localparam int SB_COLUMNS = 8;
  localparam int OP_ENTRIES = 80;                 // two-line operations of every latency the line buffer covers
  localparam int OP_ID_BITS = 7;
  localparam int OP_WINDOW = 16;                  // operations with a full descriptor, a divisor of OP_ENTRIES
  localparam int WINDOW_BITS = 4;
  localparam int WALK_ENTRIES = 8;                // operations set up ahead of the walk, a divisor of OP_ENTRIES
  localparam int WALK_BITS = 3;
  localparam int VL_BITS = 9;
  localparam int TAG_BITS = 6;
  localparam int SCAN_CHAINS = 16;

  // DERIVED SIZES
  localparam int FIELDS = 8;
  localparam int OP_PTR_BITS = OP_ID_BITS + 1;     // ring pointer with wrap bit
  localparam int SLOT_PTR_BITS = SB_SLOT_BITS + 1;
  localparam int WORD_BITS = 6;                    // word index within one field

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ACCESS_FAULT = 2'b01;
  localparam logic [1:0] STATUS_PAGE_FAULT = 2'b10;
  localparam logic [1:0] STATUS_RESERVED = 2'b11;

  // CONFIGURATION REGISTERS
  localparam logic [7:0] CFG_LINE_CREDITS = 8'h00;
  localparam logic [7:0] CFG_GATE_ENABLE = 8'h01;

  // ISSUED OPERATION
  typedef struct packed {
    logic [TAG_BITS-1:0]       tag;
    logic [ADDR_BITS-1:0]      addr;
    logic [2:0]                nf_m1;
    logic [1:0]                eew;
    logic [1:0]                emul;
    logic [VL_BITS-1:0]        vl;
    logic [VL_BITS-1:0]        vstart;
    logic [4:0]                vd;
    logic                      fof;
  } issue_op_t;

  // OPERATION RECORD
  // The issue fields that setup needs again to rebuild a descriptor. Address bits above 11 only
  // reach the line walk.
  typedef struct packed {
    logic [TAG_BITS-1:0]       tag;
    logic [11:0]               addr;
    logic [2:0]                nf_m1;
    logic [1:0]                eew;
    logic [1:0]                emul;
    logic [VL_BITS-1:0]        vl;
    logic [VL_BITS-1:0]        vstart;
    logic [4:0]                vd;
    logic                      fof;
  } op_record_t;

  // LINE WALK ENTRY
  typedef struct packed {
    logic                      empty;
    logic [3:0]                lines;
    logic [LINE_ADDR_BITS-1:0] first_line;
    logic                      fof;
    logic                      vstart_zero;
    logic                      segment_spans;
  } walk_desc_t;

  // OPERATION DESCRIPTOR
  typedef struct packed {
    logic [TAG_BITS-1:0]       tag;
    logic [2:0]                nf_m1;
    logic [1:0]                eew;
    logic [1:0]                emul;
    logic [VL_BITS-1:0]        vl;
    logic [VL_BITS-1:0]        vstart;
    logic [4:0]                vd;
    logic                      fof;
    logic                      empty;          // vl <= vstart
    logic [3:0]                lines;
    logic [LINE_ADDR_BITS-1:0] first_line;
    logic [6:0]                first_offset;   // first line address minus A, mod 128
    logic [VL_BITS-1:0]        first_count;    // segments complete at the end of the first line
    logic [5:0]                first_rem;
    logic [WORD_BITS-1:0]      word_lo;
    logic [FIELDS-1:0][2:0]    skew;
    logic [3:0]                slots;
    logic [1:0]                reg_lo;
    logic [1:0]                reg_hi;
    logic                      segment_spans;  // segment 0 reaches the second line
  } op_desc_t;

  // ONE LINE FOR THE READER
  typedef struct packed {
    logic [OP_PTR_BITS-1:0]    op;
    logic [LB_ID_BITS-1:0]     entry;
    logic [3:0]                line;
    logic                      last;
    logic [FIELDS-1:0][7:0]    wanted;         // columns of the words still to place
    logic [FIELDS-1:0]         flush_word;     // field has a partial word at truncation
    logic [FIELDS-1:0][2:0]    column;         // column of the first word of the line
    logic [FIELDS-1:0][2:0]    word_phase;     // first word index mod 8
    logic [FIELDS-1:0][6:0]    window_base;    // window index of byte 0 of the first word
    logic [FIELDS-1:0][5:0]    slot;           // slot of the first word's register
    logic [VL_BITS-1:0]        count;          // segments complete after the line
    logic [VL_BITS-1:0]        flush_vend;
    logic                      second_page;
    logic [2:0]                nf_m1;
    logic [1:0]                eew;
  } line_desc_t;

  // SCHEDULE OF ONE CYCLE
  typedef struct packed {
    logic [FIELDS-1:0][7:0]    take;
    logic                      done;
  } schedule_t;

  function automatic logic [6:0] segment_bytes(input logic [2:0] nf_m1, input logic [1:0] eew);
    logic [6:0] fields;
    fields = 7'(nf_m1) + 7'd1;
    return fields << eew;
  endfunction

  // Quotient by the field count, exact for values up to 128.
  function automatic logic [6:0] divide_fields(input logic [7:0] value, input logic [2:0] nf_m1);
    logic [9:0] reciprocal;
    logic [17:0] product;
    case (nf_m1)
      3'd1: reciprocal = 10'd512;
      3'd2: reciprocal = 10'd342;
      3'd3: reciprocal = 10'd256;
      3'd4: reciprocal = 10'd205;
      3'd5: reciprocal = 10'd171;
      3'd6: reciprocal = 10'd147;
      default: reciprocal = 10'd128;
    endcase
    product = 18'(value) * 18'(reciprocal);
    return product[16:10];
  endfunction

  // Whole segments in a line and the bytes left over, as {quotient, remainder}
  function automatic logic [12:0] line_step(input logic [2:0] nf_m1, input logic [1:0] eew);
    case ({nf_m1, eew})
      5'b00100: return {7'd32, 6'd0};
      5'b00101: return {7'd16, 6'd0};
      5'b00110: return {7'd8, 6'd0};
      5'b00111: return {7'd4, 6'd0};
      5'b01000: return {7'd21, 6'd1};
      5'b01001: return {7'd10, 6'd4};
      5'b01010: return {7'd5, 6'd4};
      5'b01011: return {7'd2, 6'd16};
      5'b01100: return {7'd16, 6'd0};
      5'b01101: return {7'd8, 6'd0};
      5'b01110: return {7'd4, 6'd0};
      5'b01111: return {7'd2, 6'd0};
      5'b10000: return {7'd12, 6'd4};
      5'b10001: return {7'd6, 6'd4};
      5'b10010: return {7'd3, 6'd4};
      5'b10011: return {7'd1, 6'd24};
      5'b10100: return {7'd10, 6'd4};
      5'b10101: return {7'd5, 6'd4};
      5'b10110: return {7'd2, 6'd16};
      5'b10111: return {7'd1, 6'd16};
      5'b11000: return {7'd9, 6'd1};
      5'b11001: return {7'd4, 6'd8};
      5'b11010: return {7'd2, 6'd8};
      5'b11011: return {7'd1, 6'd8};
      5'b11100: return {7'd8, 6'd0};
      5'b11101: return {7'd4, 6'd0};
      5'b11110: return {7'd2, 6'd0};
      5'b11111: return {7'd1, 6'd0};
      default: return {7'd32, 6'd0};
    endcase
  endfunction

  // Complete words of a field with count elements, the last partial word once vend is reached
  function automatic logic [WORD_BITS-1:0] field_words(input logic [VL_BITS:0] count,
                                                       input logic [VL_BITS-1:0] vend,
                                                       input logic [1:0] eew);
    logic [12:0] scaled;
    if (count >= {1'b0, vend})
      scaled = (13'(vend) << eew) + 13'd7;
    else
      scaled = 13'(count) << eew;
    return scaled[8:3];
  endfunction

  // Run of count columns from start, wrapping at 8
  function automatic logic [7:0] column_run(input logic [3:0] count, input logic [2:0] start);
    logic [15:0] run;
    run = ((16'd1 << count) - 16'd1) << start;
    return run[7:0] | run[15:8];
  endfunction

  function automatic logic [7:0] rotate_up(input logic [7:0] mask);
    return {mask[6:0], mask[7]};
  endfunction

  // Column schedule for a crossbar as wide as the staging buffer. Fields accepted in order
  // never share a column, so the word limit only matters for the first field that would
  // fill exactly the remaining free columns, which then takes them and ends the cycle.
  function automatic schedule_t schedule_columns(input logic [FIELDS-1:0][7:0] wanted);
    logic [FIELDS-1:0][FIELDS-1:0] overlap;
    logic [FIELDS-1:0] accept;
    logic [FIELDS-1:0] partial;
    logic [FIELDS-1:0][7:0] used;
    logic [FIELDS-1:0][7:0] free;
    logic [FIELDS-1:0][7:0] start;
    logic blocked;
    logic cut;
    schedule_t result;

    // PAIRWISE OVERLAP
    for (int g = 0; g < FIELDS; g++)
      for (int f = 0; f < FIELDS; f++)
        overlap[g][f] = |(wanted[g] & wanted[f]);

    // ACCEPT CHAIN
    for (int f = 0; f < FIELDS; f++) begin
      blocked = 1'b0;
      for (int g = 0; g < f; g++)
        blocked = blocked | (accept[g] & overlap[g][f]);
      accept[f] = !blocked;
    end

    // COLUMNS USED BEFORE EACH FIELD
    for (int f = 0; f < FIELDS; f++) begin
      used[f] = '0;
      for (int g = 0; g < f; g++)
        used[f] = used[f] | (wanted[g] & {8{accept[g]}});
      free[f] = ~used[f];
      start[f] = wanted[f] & ~rotate_up(wanted[f]);
    end

    // PARTIAL TAKE
    for (int f = 0; f < FIELDS; f++)
      partial[f] = !accept[f]
                 && (|free[f])
                 && !(|(free[f] & ~wanted[f]))
                 && !(|(free[f] & ~start[f] & ~rotate_up(free[f])));

    cut = 1'b0;
    for (int f = 0; f < FIELDS; f++) begin
      if (cut)
        result.take[f] = '0;
      else if (accept[f])
        result.take[f] = wanted[f];
      else if (partial[f])
        result.take[f] = free[f];
      else
        result.take[f] = '0;
      cut = cut | partial[f];
    end
    result.done = &accept;
    return result;
  endfunction

  // Column schedule with a word limit below the column count, taken field by field
  function automatic schedule_t schedule_limited(input logic [FIELDS-1:0][7:0] wanted,
                                                 input int limit);
    logic [7:0] used;
    logic [7:0] run;
    logic [7:0] start;
    int taken;
    int count;
    int room;
    int first;
    schedule_t result;
    used = '0;
    taken = 0;
    result.done = 1'b1;
    for (int f = 0; f < FIELDS; f++) begin
      count = 0;
      for (int c = 0; c < 8; c++)
        count = count + int'(wanted[f][c]);
      room = limit - taken;
      if (count > room)
        count = room;
      start = wanted[f] & ~rotate_up(wanted[f]);
      first = 0;
      for (int c = 0; c < 8; c++)
        if (start[c])
          first = c;
      run = column_run(4'(count), 3'(first));
      if (count > 0 && !(|(run & used))) begin
        result.take[f] = run;
        used = used | run;
        taken = taken + count;
      end else begin
        result.take[f] = '0;
      end
      if (|(wanted[f] & ~result.take[f]))
        result.done = 1'b0;
    end
    return result;
  endfunction

  // OPERATION TABLE RING
  // A pointer is a wrap bit above an entry index that runs from 0 to OP_ENTRIES - 1, so the
  // table need not hold a power of two entries.
  function automatic logic [OP_PTR_BITS-1:0] op_next(input logic [OP_PTR_BITS-1:0] pointer);
    if (pointer[OP_ID_BITS-1:0] == OP_ID_BITS'(OP_ENTRIES - 1))
      return {~pointer[OP_ID_BITS], OP_ID_BITS'(0)};
    return pointer + OP_PTR_BITS'(1);
  endfunction

  // Entries from one pointer up to a later one, 0 to OP_ENTRIES
  function automatic logic [OP_PTR_BITS-1:0] op_span(input logic [OP_PTR_BITS-1:0] later,
                                                     input logic [OP_PTR_BITS-1:0] earlier);
    logic [OP_PTR_BITS-1:0] later_index;
    later_index = {1'b0, later[OP_ID_BITS-1:0]};
    if (later[OP_ID_BITS] != earlier[OP_ID_BITS])
      later_index = later_index + OP_PTR_BITS'(OP_ENTRIES);
    return later_index - {1'b0, earlier[OP_ID_BITS-1:0]};
  endfunction

  // Place of an entry behind the head, 0 to OP_ENTRIES - 1
  function automatic logic [OP_ID_BITS-1:0] op_age(input logic [OP_ID_BITS-1:0] entry,
                                                   input logic [OP_PTR_BITS-1:0] head);
    logic [OP_PTR_BITS-1:0] entry_index;
    entry_index = {1'b0, entry};
    if (entry < head[OP_ID_BITS-1:0])
      entry_index = entry_index + OP_PTR_BITS'(OP_ENTRIES);
    return OP_ID_BITS'(entry_index - {1'b0, head[OP_ID_BITS-1:0]});
  endfunction

  // A pointer moved on by 0 to OP_ENTRIES entries
  function automatic logic [OP_PTR_BITS-1:0] op_advance(input logic [OP_PTR_BITS-1:0] pointer,
                                                        input logic [OP_PTR_BITS-1:0] count);
    logic [OP_PTR_BITS-1:0] sum;
    sum = {1'b0, pointer[OP_ID_BITS-1:0]} + count;
    if (sum >= OP_PTR_BITS'(OP_ENTRIES))
      return {~pointer[OP_ID_BITS], OP_ID_BITS'(sum - OP_PTR_BITS'(OP_ENTRIES))};
    return {pointer[OP_ID_BITS], OP_ID_BITS'(sum)};
  endfunction

endpackage

// In-order line reader with the word schedule and truncation.
module slu_reader
  import slu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              kill,

  // OPERATIONS
  input  op_desc_t                          op_window [OP_WINDOW],
  input  logic [LB_ID_BITS-1:0]             op_first_id [OP_ENTRIES],
  input  logic [OP_ENTRIES-1:0]             op_started,
  input  logic [OP_PTR_BITS-1:0]            window_tail,
  input  logic [OP_PTR_BITS-1:0]            op_head,
  input  logic                              window_write,
  input  logic [WINDOW_BITS-1:0]            window_write_index,
  input  op_desc_t                          window_write_desc,

  // FAULTS
  input  logic [OP_ENTRIES-1:0]             fault_valid,
  input  logic [3:0]                        fault_line [OP_ENTRIES],
  input  logic [OP_ENTRIES-1:0]             fault_page,
  input  logic [OP_ENTRIES-1:0]             fault_exception,

  input  logic                              squash_valid,
  input  logic [OP_ID_BITS-1:0]             squash_op,
  input  logic                              squash_exception,

  // SLOT RING
  input  logic [SLOT_PTR_BITS-1:0]          slot_tail,
  input  logic [SLOT_PTR_BITS-1:0]          slot_free,
  output logic                              slot_alloc,
  output logic [3:0]                        slot_count,
  output logic                              slot_rewind,
  output logic [SLOT_PTR_BITS-1:0]          slot_rewind_tail,

  // LINE TABLE
  output logic [LB_ID_BITS-1:0]             query_id,
  output logic [LB_ID_BITS-1:0]             query_next_id,
  output logic [LB_ID_BITS-1:0]             query_push_id,
  output logic                              query_take_next,
  output logic                              query_take_push,
  input  logic                              query_arrived,
  output logic                              release_valid,
  output logic [LB_ID_BITS-1:0]             release_id,

  // LINE BUFFER READ
  output logic                              buffer_read,
  output logic [LB_ID_BITS-1:0]             buffer_read_id,

  // STEP TO THE CROSSBAR
  output logic                              step_window_load,
  output logic [7:0][6:0]                   step_byte_offset,
  output logic [XBAR_WORDS-1:0][6:0]        step_lane_base,
  output logic [SB_COLUMNS-1:0]             step_column_valid,
  output logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0] step_column_slot,
  output logic [SB_COLUMNS-1:0][LANE_BITS-1:0] step_column_lane,

  // RESULTS
  output logic [OP_WINDOW-1:0]              read_done,
  output logic [VL_BITS-1:0]                result_vend [OP_WINDOW],
  output logic [OP_WINDOW-1:0]              result_fault,
  output logic [OP_WINDOW-1:0]              result_page,
  output logic [OP_WINDOW-1:0]              result_second,
  output logic [OP_WINDOW-1:0]              result_trunc,
  output logic                              progress_valid,
  output logic [OP_ID_BITS-1:0]             progress_op,
  output logic [VL_BITS-1:0]                progress_count
);

  // LINE GENERATOR STATE
  logic                                     gen_valid;
  logic [OP_PTR_BITS-1:0]                   gen_ptr;         // next operation to load
  logic [OP_PTR_BITS-1:0]                   gen_op;
  logic [3:0]                               gen_line;
  logic [3:0]                               gen_last;
  logic [LB_ID_BITS-1:0]                    gen_first_id;
  logic [VL_BITS-1:0]                       gen_count;       // segments complete at the line end
  logic [5:0]                               gen_rem;
  logic [VL_BITS-1:0]                       gen_prev_count;
  logic [5:0]                               gen_prev_rem;
  logic [FIELDS-1:0][WORD_BITS-1:0]         gen_words;       // next word of each field
  logic [6:0]                               gen_offset;      // line address minus A, mod 128
  logic [5:0]                               gen_page;        // line address bits 11:6
  logic [2:0]                               gen_nf_m1;
  logic [1:0]                               gen_eew;
  logic [6:0]                               gen_size;
  logic [6:0]                               gen_step_count;
  logic [5:0]                               gen_step_rem;
  logic [VL_BITS-1:0]                       gen_vl;
  logic [VL_BITS-1:0]                       gen_vstart;
  logic [FIELDS-1:0][2:0]                   gen_skew;
  logic [SB_SLOT_BITS-1:0]                  gen_slot_base;
  logic [1:0]                               gen_reg_lo;
  logic [WORD_BITS-1:0]                     gen_words_low;   // words of a field with Q elements
  logic [WORD_BITS-1:0]                     gen_words_high;  // words of a field with Q + 1 elements
  logic [WORD_BITS-1:0]                     gen_words_flush; // words once the previous line's Q is vend

  // READ STATE
  logic                                     head_valid;
  line_desc_t                               head;
  logic                                     head_fresh;      // loaded in the previous cycle
  logic                                     flushing;
  logic                                     fault_hit;
  logic                                     next_valid;
  line_desc_t                               next_line;

  // LINE DESCRIPTOR
  line_desc_t                               desc;
  logic [WORD_BITS-1:0]                     words_low;
  logic [WORD_BITS-1:0]                     words_high;
  logic [WORD_BITS-1:0]                     words_flush;
  logic [FIELDS-1:0][WORD_BITS-1:0]         line_words;
  logic [3:0]                               fields;
  logic [3:0]                               word_count;
  logic [7:0]                               phase_product;

  assign fields = 4'(gen_nf_m1) + 4'd1;

  always_comb begin
    words_low = gen_words_low;
    words_high = gen_words_high;
    words_flush = gen_words_flush;
    desc.op = gen_op;
    desc.entry = gen_first_id + LB_ID_BITS'(gen_line);
    desc.line = gen_line;
    desc.last = gen_line == gen_last;
    desc.count = (gen_count < gen_vl) ? gen_count : gen_vl;
    desc.flush_vend = (gen_line == 4'd0) ? gen_vstart : gen_prev_count;
    desc.second_page = gen_line != 4'd0 && gen_prev_rem != 6'd0 && gen_page == 6'd0;
    desc.nf_m1 = gen_nf_m1;
    desc.eew = gen_eew;
    for (int f = 0; f < FIELDS; f++) begin
      if (3'(f) > gen_nf_m1)
        line_words[f] = gen_words[f];
      else if ({1'b0, gen_rem} >= (7'(f + 1) << gen_eew))
        line_words[f] = words_high;
      else
        line_words[f] = words_low;
      word_count = 4'(line_words[f] - gen_words[f]);
      desc.column[f] = gen_words[f][2:0] + gen_skew[f];
      desc.word_phase[f] = gen_words[f][2:0];
      desc.wanted[f] = column_run(word_count, desc.column[f]);
      desc.flush_word[f] = 3'(f) <= gen_nf_m1 && gen_line != 4'd0 && words_flush > gen_words[f];
      phase_product = 8'(gen_words[f][3:0]) * 8'(fields);
      desc.window_base[f] = {phase_product[3:0], 3'd0} + (7'(f) << gen_eew) - gen_offset + 7'd64;
      desc.slot[f] = gen_slot_base
                   + SB_SLOT_BITS'(4'(gen_words[f][WORD_BITS-1:3]) - 4'(gen_reg_lo)) * SB_SLOT_BITS'(fields)
                   + SB_SLOT_BITS'(f);
    end
  end

  // SCHEDULE
  logic                                     arrived;
  logic                                     flush_start;
  logic                                     step;
  schedule_t                                schedule;
  logic [FIELDS-1:0][7:0]                   take;
  logic                                     line_done;
  logic                                     consume;
  logic                                     redirect;
  logic [FIELDS-1:0][7:0]                   flush_wanted;
  logic                                     read_enable;
  logic [LB_ID_BITS-1:0]                    read_address;

  assign query_id = head.entry;
  assign arrived = query_arrived;

  // The fault lookup is registered, so it is trusted only once the line has been held a cycle.
  // A truncation first loads its flush words into the wanted masks and schedules them from
  // the next cycle, which keeps the fault lookup out of the schedule.
  assign flush_start = head_valid && !flushing && !head_fresh && fault_hit && !arrived;
  assign step = head_valid && (flushing || arrived);

  always_comb begin
    for (int f = 0; f < FIELDS; f++)
      flush_wanted[f] = head.flush_word[f] ? (8'd1 << head.column[f]) : 8'd0;
    if (XBAR_WORDS == SB_COLUMNS)
      schedule = schedule_columns(head.wanted);
    else
      schedule = schedule_limited(head.wanted, XBAR_WORDS);
    take = schedule.take;
  end

  assign line_done = step && schedule.done;
  assign redirect = line_done && flushing;
  assign consume = !head_valid || line_done;

  assign read_enable = head_valid && arrived && !flushing;
  assign read_address = head.entry;
  assign release_valid = line_done && !flushing;
  assign release_id = head.entry;

  // GENERATOR CONTROL
  // The generator hands a line over whenever the second queue entry is free, so its state
  // never waits for the schedule of the head line.
  op_desc_t                                 load_desc;
  logic                                     load_present;
  logic                                     gen_push;
  logic                                     gen_free;
  logic                                     gen_load;
  logic                                     gen_skip;
  logic                                     gen_stays;       // generator remains on the head operation
  logic [12:0]                              load_step;
  logic [6:0]                               load_size;
  logic [6:0]                               rem_sum;
  logic                                     rem_wrap;
  logic [VL_BITS-1:0]                       count_next;
  logic [VL_BITS:0]                         count_step;
  logic [WORD_BITS-1:0]                     words_step_zero;
  logic [WORD_BITS-1:0]                     words_step_one;
  logic [WORD_BITS-1:0]                     words_step_two;
  logic                                     slots_open;
  logic                                     exception;
  logic [OP_ID_BITS-1:0]                    exception_age;
  logic [OP_PTR_BITS-1:0]                   exception_tail;
  logic                                     generator_past;
  logic                                     next_younger;
  logic                                     squash_in_window;
  logic [OP_WINDOW-1:0]                     slot_assigned;
  logic [SLOT_PTR_BITS-1:0]                 slot_end [OP_WINDOW];

  assign exception = squash_valid && squash_exception;
  assign load_desc = op_window[gen_ptr[WINDOW_BITS-1:0]];
  assign load_present = gen_ptr != window_tail && (op_started[gen_ptr[OP_ID_BITS-1:0]] || load_desc.empty);
  assign slots_open = SLOT_PTR_BITS'(SB_SLOTS) - (slot_tail - slot_free) >= SLOT_PTR_BITS'(load_desc.slots);
  assign gen_push = gen_valid && !next_valid && !exception;
  assign gen_free = !gen_valid || (gen_push && desc.last);
  assign gen_load = gen_free && load_present && !load_desc.empty && slots_open && !exception;
  assign gen_skip = gen_free && load_present && load_desc.empty && !exception;
  assign gen_stays = gen_valid && gen_op == head.op && !(gen_push && desc.last);
  assign load_size = segment_bytes(load_desc.nf_m1, load_desc.eew);
  assign load_step = line_step(load_desc.nf_m1, load_desc.eew);
  assign rem_sum = {1'b0, gen_rem} + {1'b0, gen_step_rem};
  assign rem_wrap = rem_sum >= gen_size;
  assign count_step = {1'b0, gen_count} + 10'(gen_step_count);
  assign count_next = VL_BITS'(count_step) + VL_BITS'(rem_wrap);

  // Word limits of the next line for both outcomes of the remainder step.
  assign words_step_zero = field_words(count_step, gen_vl, gen_eew);
  assign words_step_one = field_words(count_step + 10'd1, gen_vl, gen_eew);
  assign words_step_two = field_words(count_step + 10'd2, gen_vl, gen_eew);

  // EXCEPTION
  // Younger operations lose their slots, and a generator that has moved past the
  // excepting operation goes back to the new end of the table.
  assign exception_age = op_age(squash_op, op_head);
  assign exception_tail = op_advance(op_head, OP_PTR_BITS'(exception_age) + OP_PTR_BITS'(1));
  assign generator_past = op_span(gen_ptr, op_head) > OP_PTR_BITS'(exception_age) + OP_PTR_BITS'(1);
  assign next_younger = op_span(next_line.op, op_head) > OP_PTR_BITS'(exception_age);
  // Only an operation in the window can hold slots, and its window entry may be reused by a younger one.
  assign squash_in_window = op_span(window_tail, op_head) > OP_PTR_BITS'(exception_age);
  assign slot_rewind = exception && squash_in_window && slot_assigned[squash_op[WINDOW_BITS-1:0]];
  assign slot_rewind_tail = slot_end[squash_op[WINDOW_BITS-1:0]];
  assign slot_alloc = gen_load;
  assign slot_count = load_desc.slots;

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      gen_valid <= 1'b0;
      gen_ptr <= '0;
    end else if (redirect && gen_stays) begin
      gen_valid <= 1'b0;
    end else if (exception && generator_past) begin
      gen_valid <= 1'b0;
      gen_ptr <= exception_tail;
    end else if (gen_free) begin
      gen_valid <= gen_load;
      if (gen_load || gen_skip)
        gen_ptr <= op_next(gen_ptr);
    end
  end

  // SLOTS OF EACH OPERATION
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      slot_assigned <= '0;
    end else begin
      if (window_write)
        slot_assigned[window_write_index] <= 1'b0;
      if (gen_load)
        slot_assigned[gen_ptr[WINDOW_BITS-1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (gen_load)
      slot_end[gen_ptr[WINDOW_BITS-1:0]] <= slot_tail + SLOT_PTR_BITS'(load_desc.slots);
  end

  // A free generator loads the table entry whether or not it starts it, which keeps the slot and
  // presence checks out of these enables. Nothing reads the state while gen_valid is low.
  always_ff @(posedge clk) begin
    if (gen_free) begin
      gen_op <= gen_ptr;
      gen_line <= 4'd0;
      gen_last <= load_desc.lines - 4'd1;
      gen_first_id <= op_first_id[gen_ptr[OP_ID_BITS-1:0]];
      gen_count <= load_desc.first_count;
      gen_rem <= load_desc.first_rem;
      gen_words_low <= field_words({1'b0, load_desc.first_count}, load_desc.vl, load_desc.eew);
      gen_words_high <= field_words({1'b0, load_desc.first_count} + 10'd1, load_desc.vl, load_desc.eew);
      for (int f = 0; f < FIELDS; f++)
        gen_words[f] <= load_desc.word_lo;
      gen_offset <= load_desc.first_offset;
      gen_page <= load_desc.first_line[5:0];
      gen_nf_m1 <= load_desc.nf_m1;
      gen_eew <= load_desc.eew;
      gen_size <= load_size;
      gen_step_count <= load_step[12:6];
      gen_step_rem <= load_step[5:0];
      gen_vl <= load_desc.vl;
      gen_vstart <= load_desc.vstart;
      gen_skew <= load_desc.skew;
      gen_slot_base <= slot_tail[SB_SLOT_BITS-1:0];
      gen_reg_lo <= load_desc.reg_lo;
    end else if (gen_push) begin
      gen_line <= gen_line + 4'd1;
      gen_prev_count <= gen_count;
      gen_prev_rem <= gen_rem;
      gen_count <= count_next;
      gen_words_low <= rem_wrap ? words_step_one : words_step_zero;
      gen_words_high <= rem_wrap ? words_step_two : words_step_one;
      gen_words_flush <= field_words({1'b0, gen_count}, gen_count, gen_eew);
      gen_rem <= rem_wrap ? 6'(rem_sum - gen_size) : 6'(rem_sum);
      gen_words <= line_words;
      gen_offset <= gen_offset + 7'd64;
      gen_page <= gen_page + 6'd1;
    end
  end

  // LINE QUEUE
  // The head line is read and scheduled, the next line waits behind it. A line that the
  // generator hands over goes straight to the head when the head is free.
  logic                                     keep_next;
  logic                                     keep_push;
  logic                                     head_take;

  always_comb begin
    keep_next = next_valid;
    keep_push = gen_push;
    if (redirect) begin
      keep_next = next_valid && next_line.op != head.op;
      keep_push = gen_push && desc.op != head.op;
    end
    if (exception && next_younger)
      keep_next = 1'b0;
  end

  assign head_take = consume && (keep_next || keep_push);

  // The line table looks up the arrival of the line that the head holds in the next cycle.
  assign query_next_id = next_line.entry;
  assign query_push_id = desc.entry;
  assign query_take_next = consume && keep_next;
  assign query_take_push = consume && !keep_next;

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (consume)
        head_valid <= keep_next || keep_push;
      if (consume)
        next_valid <= keep_next && keep_push;
      else
        next_valid <= keep_next || keep_push;
      if (consume)
        flushing <= 1'b0;
      else if (flush_start)
        flushing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    head_fresh <= head_take;
    fault_hit <= fault_valid[head.op[OP_ID_BITS-1:0]] && fault_line[head.op[OP_ID_BITS-1:0]] == head.line;
    if (consume) begin
      if (keep_next)
        head <= next_line;
      else
        head <= desc;
    end else if (flush_start) begin
      head.wanted <= flush_wanted;
    end else if (step) begin
      for (int f = 0; f < FIELDS; f++)
        head.wanted[f] <= head.wanted[f] & ~take[f];
    end
    if (consume ? (keep_next && keep_push) : keep_push)
      next_line <= desc;
  end

  // COLUMN SELECTS
  logic [7:0][3:0]                          phase_step;
  logic [FIELDS-1:0][7:0][6:0]              field_base;
  logic [FIELDS-1:0][7:0][SB_SLOT_BITS-1:0] field_slot;
  logic [SB_COLUMNS-1:0]                    column_valid;
  logic [SB_COLUMNS-1:0][6:0]               column_base;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  column_slot;
  logic [2:0]                               distance;
  logic [3:0]                               head_fields;
  logic [6:0]                               head_size;

  assign head_fields = 4'(head.nf_m1) + 4'd1;
  assign head_size = segment_bytes(head.nf_m1, head.eew);

  always_comb begin
    for (int j = 0; j < 8; j++)
      phase_step[j] = 4'(head_fields * 4'(j));
    for (int f = 0; f < FIELDS; f++) begin
      for (int c = 0; c < 8; c++) begin
        distance = 3'(c) - head.column[f];
        field_base[f][c] = {head.window_base[f][6:3] + phase_step[distance], head.window_base[f][2:0]};
        if ({1'b0, head.word_phase[f]} + {1'b0, distance} >= 4'd8)
          field_slot[f][c] = head.slot[f] + SB_SLOT_BITS'(head_fields);
        else
          field_slot[f][c] = head.slot[f];
      end
    end
    for (int c = 0; c < SB_COLUMNS; c++) begin
      column_valid[c] = 1'b0;
      column_base[c] = '0;
      column_slot[c] = '0;
      for (int f = 0; f < FIELDS; f++) begin
        column_valid[c] = column_valid[c] | (take[f][c] && step);
        column_base[c] = column_base[c] | (field_base[f][c] & {7{take[f][c]}});
        column_slot[c] = column_slot[c] | (field_slot[f][c] & {SB_SLOT_BITS{take[f][c]}});
      end
      // A truncation reads the previous line from the held read data, so its window half is swapped.
      if (flushing)
        column_base[c][6] = !column_base[c][6];
    end
  end

  // LANES
  logic [XBAR_WORDS-1:0][6:0]               lane_base;
  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]     column_lane;

  if (XBAR_WORDS == SB_COLUMNS) begin : g_lane_column
    always_comb begin
      for (int c = 0; c < SB_COLUMNS; c++) begin
        lane_base[c] = column_base[c];
        column_lane[c] = LANE_BITS'(c);
      end
    end
  end else begin : g_lane_rank
    logic [7:0] first_column;
    int rank;
    int start;
    always_comb begin
      rank = 0;
      column_lane = '0;
      for (int f = 0; f < FIELDS; f++) begin
        first_column = head.wanted[f] & ~rotate_up(head.wanted[f]);
        start = 0;
        for (int c = 0; c < 8; c++)
          if (first_column[c])
            start = c;
        for (int j = 0; j < 8; j++) begin
          if (take[f][(start + j) % 8]) begin
            column_lane[(start + j) % 8] = LANE_BITS'(rank);
            rank = rank + 1;
          end
        end
      end
      for (int i = 0; i < XBAR_WORDS; i++) begin
        lane_base[i] = '0;
        for (int c = 0; c < SB_COLUMNS; c++)
          if (column_valid[c] && column_lane[c] == LANE_BITS'(i))
            lane_base[i] = lane_base[i] | column_base[c];
      end
    end
  end

  // STEP REGISTER
  // The line-buffer read leaves through this register too, so the banks are read in the cycle in which the
  // crossbar adds its selects.
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      step_column_valid <= '0;
      step_window_load <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      step_column_valid <= column_valid;
      step_window_load <= line_done && !flushing;
      buffer_read <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    buffer_read_id <= read_address;
  end

  always_ff @(posedge clk) begin
    step_lane_base <= lane_base;
    step_column_slot <= column_slot;
    step_column_lane <= column_lane;
    for (int b = 0; b < 8; b++)
      step_byte_offset[b] <= 7'(7'(b >> head.eew) * head_size) + 7'(b & ((1 << head.eew) - 1));
  end

  // PUBLISH AFTER THE STAGING WRITE
  typedef struct packed {
    logic                    valid;
    logic [OP_ID_BITS-1:0]   op;
    logic [VL_BITS-1:0]      count;
    logic                    finished;
    logic                    truncated;
    logic                    exception;
    logic                    page;
    logic                    second;
  } publish_t;

  publish_t                  publish_now;
  publish_t                  publish [3];

  always_comb begin
    publish_now.valid = line_done;
    publish_now.op = head.op[OP_ID_BITS-1:0];
    publish_now.count = flushing ? head.flush_vend : head.count;
    publish_now.finished = flushing || head.last;
    publish_now.truncated = flushing;
    publish_now.exception = fault_exception[head.op[OP_ID_BITS-1:0]];
    publish_now.page = fault_page[head.op[OP_ID_BITS-1:0]];
    publish_now.second = head.second_page;
  end

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      for (int s = 0; s < 3; s++)
        publish[s].valid <= 1'b0;
    end else begin
      publish[0] <= publish_now;
      publish[1] <= publish[0];
      publish[2] <= publish[1];
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      read_done <= '0;
      progress_valid <= 1'b0;
    end else begin
      if (window_write)
        read_done[window_write_index] <= window_write_desc.empty;
      if (publish[2].valid) begin
        if (publish[2].finished) begin
          read_done[publish[2].op[WINDOW_BITS-1:0]] <= 1'b1;
          progress_valid <= 1'b0;
        end else begin
          progress_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (publish[2].valid) begin
      progress_op <= publish[2].op;
      progress_count <= publish[2].count;
    end
    if (window_write) begin
      result_vend[window_write_index] <= window_write_desc.vl;
      result_fault[window_write_index] <= 1'b0;
      result_page[window_write_index] <= 1'b0;
      result_second[window_write_index] <= 1'b0;
      result_trunc[window_write_index] <= 1'b0;
    end
    if (publish[2].valid && publish[2].truncated) begin
      result_vend[publish[2].op[WINDOW_BITS-1:0]] <= publish[2].count;
      result_fault[publish[2].op[WINDOW_BITS-1:0]] <= publish[2].exception;
      result_page[publish[2].op[WINDOW_BITS-1:0]] <= publish[2].exception && publish[2].page;
      result_second[publish[2].op[WINDOW_BITS-1:0]] <= publish[2].exception && publish[2].second;
      result_trunc[publish[2].op[WINDOW_BITS-1:0]] <= !publish[2].exception;
    end
  end

endmodule

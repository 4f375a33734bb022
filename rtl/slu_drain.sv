// Slot drain, column de-skew, byte enables and the register-file write port.
module slu_drain
  import slu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                reset_first,
  input  logic                                reset_second,
  input  logic                                kill,

  // OPERATIONS
  input  op_desc_t                            op_window [OP_WINDOW],
  input  logic [OP_PTR_BITS-1:0]              window_tail,
  input  logic [OP_WINDOW-1:0]                read_done,
  input  logic [VL_BITS-1:0]                  result_vend [OP_WINDOW],
  input  logic                                progress_valid,
  input  logic [OP_ID_BITS-1:0]               progress_op,
  input  logic [VL_BITS-1:0]                  progress_count,
  input  logic [SLOT_PTR_BITS-1:0]            slot_free,

  // STAGING READ
  output logic                                read_enable,
  output logic [SB_SLOT_BITS-1:0]             read_address,
  input  logic [SB_COLUMNS-1:0][63:0]         read_data,
  output logic                                slot_release,

  // COMPLETION RECORDS
  output logic                                record_push,
  output logic [OP_ID_BITS-1:0]               record_op,
  output logic [4:0]                          record_sequence,
  input  logic                                record_room,
  output logic                                write_accept,

  // REGISTER FILE WRITE
  output logic                                rf_wr_valid,
  input  logic                                rf_wr_ready,
  output logic [4:0]                          rf_wr_index,
  output logic [LINE_BITS-1:0]                rf_wr_data,
  output logic [LINE_BYTES-1:0]               rf_wr_be
);

  // SLOT WALK STATE
  logic                                       slot_valid;
  logic [OP_PTR_BITS-1:0]                     drain_ptr;      // next operation to load
  logic [OP_ID_BITS-1:0]                      drain_op;
  logic                                       drain_empty;    // operation holds no slot
  logic [1:0]                                 drain_reg;
  logic [2:0]                                 drain_field;
  logic [2:0]                                 drain_nf_m1;
  logic [1:0]                                 drain_eew;
  logic [1:0]                                 drain_emul;
  logic [VL_BITS-1:0]                         drain_vl;
  logic [VL_BITS-1:0]                         drain_vstart;
  logic [4:0]                                 drain_vd;
  logic [1:0]                                 drain_reg_hi;
  logic [FIELDS-1:0][2:0]                     drain_skew;
  logic [4:0]                                 issued;

  // DECISION
  logic                                       finished;
  logic [VL_BITS-1:0]                         vend;
  logic [12:0]                                vend_bytes;
  logic                                       writes;
  logic [VL_BITS:0]                           reg_end;        // first segment after the register
  logic                                       segments_ready;
  logic                                       last_slot;
  logic                                       issue_room;
  logic                                       record_ok;
  logic                                       do_write;
  logic                                       do_skip;
  logic                                       do_empty;
  logic                                       op_end;
  logic                                       load_free;
  logic                                       load;
  op_desc_t                                   load_desc;

  logic                                       stage_valid;   // read data of the macros is pending
  logic [1:0]                                 out_count;     // entries of the output queue in use

  assign finished = read_done[drain_op[WINDOW_BITS-1:0]];
  assign vend = finished ? result_vend[drain_op[WINDOW_BITS-1:0]] : drain_vl;
  assign vend_bytes = 13'(vend) << drain_eew;
  assign writes = vend > drain_vstart && {5'd0, drain_reg, 6'd0} < vend_bytes;
  assign reg_end = 10'(drain_reg + 3'd1) << (3'd6 - 3'(drain_eew));
  assign segments_ready = finished
                       || (progress_valid && progress_op == drain_op && {1'b0, progress_count} >= reg_end);
  assign last_slot = drain_reg == drain_reg_hi && drain_field == drain_nf_m1;
  assign issue_room = !stage_valid || out_count != 2'd2;
  assign record_ok = !last_slot || record_room;

  assign do_write = slot_valid && !drain_empty && writes && segments_ready && issue_room && record_ok && !kill;
  assign do_skip = slot_valid && !drain_empty && !writes && finished && record_ok && !kill;
  assign do_empty = slot_valid && drain_empty && record_room && !kill;
  assign op_end = ((do_write || do_skip) && last_slot) || do_empty;

  assign load_desc = op_window[drain_ptr[WINDOW_BITS-1:0]];
  assign load_free = !slot_valid || op_end;
  assign load = load_free && drain_ptr != window_tail && !kill;

  assign read_enable = do_write;
  // Slots drain in ring order, so the next slot is always the head of the ring.
  assign read_address = slot_free[SB_SLOT_BITS-1:0];
  assign slot_release = do_write || do_skip;

  assign record_push = op_end;
  assign record_op = drain_op;
  assign record_sequence = issued + 5'(do_write);

  // SLOT WALK
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      slot_valid <= 1'b0;
      drain_ptr <= '0;
      issued <= '0;
    end else begin
      if (load_free)
        slot_valid <= load;
      if (load)
        drain_ptr <= op_next(drain_ptr);
      if (do_write)
        issued <= issued + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      drain_op <= drain_ptr[OP_ID_BITS-1:0];
      drain_empty <= load_desc.slots == 4'd0;
      drain_reg <= load_desc.reg_lo;
      drain_field <= 3'd0;
      drain_nf_m1 <= load_desc.nf_m1;
      drain_eew <= load_desc.eew;
      drain_emul <= load_desc.emul;
      drain_vl <= load_desc.vl;
      drain_vstart <= load_desc.vstart;
      drain_vd <= load_desc.vd;
      drain_reg_hi <= load_desc.reg_hi;
      drain_skew <= load_desc.skew;
    end else if (do_write || do_skip) begin
      if (drain_field == drain_nf_m1) begin
        drain_field <= 3'd0;
        drain_reg <= drain_reg + 2'd1;
      end else begin
        drain_field <= drain_field + 3'd1;
      end
    end
  end

  // BYTE ENABLES
  logic [VL_BITS-1:0]                         reg_first;      // first segment of the register
  logic [6:0]                                 elements;       // elements in a register
  logic [6:0]                                 element_lo;
  logic [6:0]                                 element_hi;
  logic [63:0]                                element_on;
  logic [LINE_BYTES-1:0]                      byte_enable;
  logic [4:0]                                 index;

  always_comb begin
    reg_first = VL_BITS'({drain_reg, 6'd0} >> drain_eew);
    elements = 7'd64 >> drain_eew;
    if (drain_vstart > reg_first)
      element_lo = 7'(drain_vstart - reg_first);
    else
      element_lo = 7'd0;
    if (vend >= reg_first + VL_BITS'(elements))
      element_hi = elements;
    else
      element_hi = 7'(vend - reg_first);
    for (int i = 0; i < 64; i++)
      element_on[i] = 7'(i) >= element_lo && 7'(i) < element_hi;
    for (int j = 0; j < LINE_BYTES; j++)
      byte_enable[j] = element_on[j >> drain_eew];
    index = drain_vd + 5'(drain_field << drain_emul) + 5'(drain_reg);
  end

  // DE-SKEW STAGE
  // The macros hold their read data until the next read, so this stage waits in place.
  logic [4:0]                                 stage_index;
  logic [LINE_BYTES-1:0]                      stage_be;
  logic [2:0]                                 stage_skew;
  logic [LINE_BITS-1:0]                       aligned;
  logic                                       stage_move;

  assign stage_move = stage_valid && out_count != 2'd2;

  always_ff @(posedge clk) begin
    if (reset || kill)
      stage_valid <= 1'b0;
    else
      stage_valid <= do_write || (stage_valid && !stage_move);
  end

  always_ff @(posedge clk) begin
    if (do_write) begin
      stage_index <= index;
      stage_be <= byte_enable;
      stage_skew <= drain_skew[drain_field];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++)
      aligned[64*p +: 64] = read_data[3'(p) + stage_skew];
  end

  // OUTPUT QUEUE
  // Two entries in a ring. Entries are written from registered occupancy alone, and rf_wr_ready moves only
  // the read pointer and the count, so the late ready input reaches a few flops and no wide enable.
  logic                                       out_pop;
  logic                                       out_write;     // entry written next
  logic                                       out_read;      // entry on the port
  logic [1:0][4:0]                            entry_index;
  logic [1:0][LINE_BITS-1:0]                  entry_data;
  logic [1:0][LINE_BYTES-1:0]                 entry_be;

  assign out_pop = rf_wr_valid && rf_wr_ready;
  assign write_accept = out_pop;

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      out_count <= 2'd0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_count <= out_count + 2'(stage_move) - 2'(out_pop);
      if (stage_move)
        out_write <= !out_write;
      if (out_pop)
        out_read <= !out_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (stage_move && out_write == 1'(entry)) begin
        entry_index[entry] <= stage_index;
        entry_data[entry] <= aligned;
        entry_be[entry] <= stage_be;
      end
    end
  end

  assign rf_wr_valid = out_count != 2'd0 && !reset_first && !reset_second;
  assign rf_wr_index = entry_index[out_read];
  assign rf_wr_data = entry_data[out_read];
  assign rf_wr_be = entry_be[out_read];

endmodule

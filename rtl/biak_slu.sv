// Top level of the segment load unit.
module biak_slu
  import slu_pkg::*;
(
  // CLOCK, RESET AND SCAN
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // ISSUE
  input  logic                      iss_valid,
  output logic                      iss_ready,
  input  logic                      iss_cfg,
  input  logic [TAG_BITS-1:0]       iss_tag,
  input  logic [ADDR_BITS-1:0]      iss_addr,
  input  logic [2:0]                iss_nf,        // fields minus one
  input  logic [1:0]                iss_eew,       // log2 of element bytes
  input  logic [1:0]                iss_emul,      // log2 of registers per field
  input  logic [VL_BITS-1:0]        iss_vl,
  input  logic [VL_BITS-1:0]        iss_vstart,
  input  logic [4:0]                iss_vd,
  input  logic                      iss_fof,
  input  logic                      iss_kill,

  // COMPLETION
  output logic                      cmp_valid,
  output logic [TAG_BITS-1:0]       cmp_tag,
  output logic                      cmp_fault,
  output logic                      cmp_page_fault,
  output logic                      cmp_second_page,
  output logic                      cmp_trunc,
  output logic [VL_BITS-1:0]        cmp_vl,

  // L1D REQUEST
  output logic                      l1d_req_valid,
  input  logic                      l1d_req_ready,
  output logic [ADDR_BITS-1:6]      l1d_req_addr,
  output logic [LB_ID_BITS-1:0]     l1d_req_id,

  // L1D RESPONSE
  input  logic                      l1d_rsp_valid,
  input  logic [LB_ID_BITS-1:0]     l1d_rsp_id,
  input  logic [1:0]                l1d_rsp_status,
  input  logic [LINE_BITS-1:0]      l1d_rsp_data,

  // REGISTER FILE WRITE
  output logic                      rf_wr_valid,
  input  logic                      rf_wr_ready,
  output logic [4:0]                rf_wr_index,
  output logic [LINE_BITS-1:0]      rf_wr_data,
  output logic [LINE_BYTES-1:0]     rf_wr_be
);

  // RESET AND CLOCK GATES
  logic                                      reset_first;
  logic                                      reset_second;
  logic                                      gate_enable;
  logic                                      clk_control;
  logic                                      clk_read;
  logic                                      clk_stage;

  slu_reset_pipe u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_first(reset_first),
    .reset_second(reset_second)
  );

  slu_clock_gate u_gate_control (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(clk_control)
  );

  slu_clock_gate u_gate_read (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(clk_read)
  );

  slu_clock_gate u_gate_stage (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(clk_stage)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // INTERNAL SIGNALS
  logic                                      kill;
  logic [7:0]                                line_credits;
  logic                                      busy_control;
  logic                                      busy_lines;
  logic                                      setup_ready;
  logic                                      walk_idle;
  logic                                      op_take;
  issue_op_t                                 op_issued;

  logic                                      squash_valid;
  logic [OP_ID_BITS-1:0]                     squash_op;
  logic                                      squash_exception;
  logic [OP_ENTRIES-1:0]                     fault_valid;
  logic [3:0]                                fault_line [OP_ENTRIES];
  logic [OP_ENTRIES-1:0]                     fault_page;
  logic [OP_ENTRIES-1:0]                     fault_exception;

  logic                                      alloc_ready;
  logic [LB_ID_BITS-1:0]                     alloc_id;
  logic                                      alloc;
  logic [OP_ID_BITS-1:0]                     alloc_op;
  logic                                      alloc_trap;

  logic [LB_ID_BITS-1:0]                     op_first_id [OP_ENTRIES];
  logic [OP_ENTRIES-1:0]                     op_started;
  logic [OP_PTR_BITS-1:0]                    op_tail;
  logic [OP_PTR_BITS-1:0]                    op_head;
  logic                                      op_write;
  logic [OP_ID_BITS-1:0]                     op_write_index;
  op_desc_t                                  op_window [OP_WINDOW];
  logic [OP_PTR_BITS-1:0]                    window_tail;
  logic                                      window_write;
  logic [WINDOW_BITS-1:0]                    window_write_index;
  op_desc_t                                  window_write_desc;
  logic                                      op_release;

  logic [SLOT_PTR_BITS-1:0]                  slot_tail;
  logic [SLOT_PTR_BITS-1:0]                  slot_free;
  logic                                      slot_alloc;
  logic [3:0]                                slot_count;
  logic                                      slot_rewind;
  logic [SLOT_PTR_BITS-1:0]                  slot_rewind_tail;
  logic                                      slot_release;

  logic [LB_ID_BITS-1:0]                     query_id;
  logic [LB_ID_BITS-1:0]                     query_next_id;
  logic [LB_ID_BITS-1:0]                     query_push_id;
  logic                                      query_take_next;
  logic                                      query_take_push;
  logic                                      query_arrived;
  logic                                      release_valid;
  logic [LB_ID_BITS-1:0]                     release_id;
  logic                                      buffer_write;
  logic [LB_ID_BITS-1:0]                     buffer_write_id;
  logic                                      buffer_read;
  logic [LB_ID_BITS-1:0]                     buffer_read_id;
  logic [LINE_BITS-1:0]                      buffer_data;

  logic                                      step_window_load;
  logic [7:0][6:0]                           step_byte_offset;
  logic [XBAR_WORDS-1:0][6:0]                step_lane_base;
  logic [SB_COLUMNS-1:0]                     step_column_valid;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]   step_column_slot;
  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]      step_column_lane;

  logic [SB_COLUMNS-1:0]                     stage_write;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]   stage_write_slot;
  logic [SB_COLUMNS-1:0][63:0]               stage_write_data;
  logic                                      stage_read;
  logic [SB_SLOT_BITS-1:0]                   stage_read_slot;
  logic [SB_COLUMNS-1:0][63:0]               stage_data;

  logic [OP_WINDOW-1:0]                      read_done;
  logic [VL_BITS-1:0]                        result_vend [OP_WINDOW];
  logic [OP_WINDOW-1:0]                      result_fault;
  logic [OP_WINDOW-1:0]                      result_page;
  logic [OP_WINDOW-1:0]                      result_second;
  logic [OP_WINDOW-1:0]                      result_trunc;
  logic                                      progress_valid;
  logic [OP_ID_BITS-1:0]                     progress_op;
  logic [VL_BITS-1:0]                        progress_count;

  logic                                      record_push;
  logic [OP_ID_BITS-1:0]                     record_op;
  logic [4:0]                                record_sequence;
  logic                                      record_room;
  logic                                      write_accept;

  // ISSUE
  slu_issue u_issue (
    .clk(clk),
    .reset_first(reset_first),
    .reset_second(reset_second),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_cfg(iss_cfg),
    .iss_tag(iss_tag),
    .iss_addr(iss_addr),
    .iss_nf(iss_nf),
    .iss_eew(iss_eew),
    .iss_emul(iss_emul),
    .iss_vl(iss_vl),
    .iss_vstart(iss_vstart),
    .iss_vd(iss_vd),
    .iss_fof(iss_fof),
    .iss_kill(iss_kill),
    .setup_ready(setup_ready),
    .walk_idle(walk_idle),
    .exception(squash_valid && squash_exception),
    .op_take(op_take),
    .op(op_issued),
    .busy(busy_control || busy_lines),
    .kill(kill),
    .line_credits(line_credits),
    .gate_enable(gate_enable)
  );

  // SEQUENCER
  slu_sequencer u_sequencer (
    .clk(clk_control),
    .reset(reset_second),
    .reset_first(reset_first),
    .reset_second(reset_second),
    .kill(kill),
    .op_take(op_take),
    .op_in(op_issued),
    .setup_ready(setup_ready),
    .walk_idle(walk_idle),
    .busy(busy_control),
    .squash_valid(squash_valid),
    .squash_op(squash_op),
    .squash_exception(squash_exception),
    .fault_valid(fault_valid),
    .fault_line(fault_line),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .alloc(alloc),
    .alloc_op(alloc_op),
    .alloc_trap(alloc_trap),
    .l1d_req_valid(l1d_req_valid),
    .l1d_req_ready(l1d_req_ready),
    .l1d_req_addr(l1d_req_addr),
    .l1d_req_id(l1d_req_id),
    .op_release(op_release),
    .op_first_id(op_first_id),
    .op_started(op_started),
    .op_tail(op_tail),
    .op_head(op_head),
    .op_write(op_write),
    .op_write_index(op_write_index),
    .op_window(op_window),
    .window_tail(window_tail),
    .window_write(window_write),
    .window_write_index(window_write_index),
    .window_write_desc(window_write_desc)
  );

  // LINE TABLE
  slu_line_table u_line_table (
    .clk(clk_control),
    .reset(reset_second),
    .reset_first(reset_first),
    .kill(kill),
    .l1d_rsp_valid(l1d_rsp_valid),
    .l1d_rsp_id(l1d_rsp_id),
    .l1d_rsp_status(l1d_rsp_status),
    .line_credits(line_credits),
    .alloc(alloc),
    .alloc_op(alloc_op),
    .alloc_trap(alloc_trap),
    .alloc_ready(alloc_ready),
    .alloc_id(alloc_id),
    .op_first_id(op_first_id),
    .op_write(op_write),
    .op_write_index(op_write_index),
    .query_id(query_id),
    .query_next_id(query_next_id),
    .query_push_id(query_push_id),
    .query_take_next(query_take_next),
    .query_take_push(query_take_push),
    .query_arrived(query_arrived),
    .release_valid(release_valid),
    .release_id(release_id),
    .buffer_write(buffer_write),
    .buffer_write_id(buffer_write_id),
    .fault_valid(fault_valid),
    .fault_line(fault_line),
    .fault_page(fault_page),
    .fault_exception(fault_exception),
    .squash_valid(squash_valid),
    .squash_op(squash_op),
    .squash_exception(squash_exception),
    .busy(busy_lines)
  );

  // LINE BUFFER
  slu_line_buffer u_line_buffer (
    .clk(clk_read),
    .scan_en(scan_en),
    .l1d_rsp_valid(l1d_rsp_valid),
    .l1d_rsp_data(l1d_rsp_data),
    .write_enable(buffer_write),
    .write_id(buffer_write_id),
    .read_enable(buffer_read),
    .read_id(buffer_read_id),
    .read_data(buffer_data)
  );

  // READER
  slu_reader u_reader (
    .clk(clk_read),
    .reset(reset_second),
    .kill(kill),
    .op_window(op_window),
    .op_first_id(op_first_id),
    .op_started(op_started),
    .window_tail(window_tail),
    .op_head(op_head),
    .window_write(window_write),
    .window_write_index(window_write_index),
    .window_write_desc(window_write_desc),
    .fault_valid(fault_valid),
    .fault_line(fault_line),
    .fault_page(fault_page),
    .fault_exception(fault_exception),
    .squash_valid(squash_valid),
    .squash_op(squash_op),
    .squash_exception(squash_exception),
    .slot_tail(slot_tail),
    .slot_free(slot_free),
    .slot_alloc(slot_alloc),
    .slot_count(slot_count),
    .slot_rewind(slot_rewind),
    .slot_rewind_tail(slot_rewind_tail),
    .query_id(query_id),
    .query_next_id(query_next_id),
    .query_push_id(query_push_id),
    .query_take_next(query_take_next),
    .query_take_push(query_take_push),
    .query_arrived(query_arrived),
    .release_valid(release_valid),
    .release_id(release_id),
    .buffer_read(buffer_read),
    .buffer_read_id(buffer_read_id),
    .step_window_load(step_window_load),
    .step_byte_offset(step_byte_offset),
    .step_lane_base(step_lane_base),
    .step_column_valid(step_column_valid),
    .step_column_slot(step_column_slot),
    .step_column_lane(step_column_lane),
    .read_done(read_done),
    .result_vend(result_vend),
    .result_fault(result_fault),
    .result_page(result_page),
    .result_second(result_second),
    .result_trunc(result_trunc),
    .progress_valid(progress_valid),
    .progress_op(progress_op),
    .progress_count(progress_count)
  );

  // CROSSBAR
  slu_xbar u_xbar (
    .clk(clk_read),
    .reset(reset_second),
    .kill(kill),
    .read_data(buffer_data),
    .window_load(step_window_load),
    .byte_offset(step_byte_offset),
    .lane_base(step_lane_base),
    .column_valid(step_column_valid),
    .column_slot(step_column_slot),
    .column_lane(step_column_lane),
    .write_enable(stage_write),
    .write_address(stage_write_slot),
    .write_data(stage_write_data)
  );

  // STAGING
  slu_staging u_staging (
    .clk(clk_stage),
    .reset(reset_second),
    .kill(kill),
    .scan_en(scan_en),
    .write_enable(stage_write),
    .write_address(stage_write_slot),
    .write_data(stage_write_data),
    .read_enable(stage_read),
    .read_address(stage_read_slot),
    .read_data(stage_data),
    .slot_alloc(slot_alloc),
    .slot_count(slot_count),
    .slot_release(slot_release),
    .slot_rewind(slot_rewind),
    .slot_rewind_tail(slot_rewind_tail),
    .slot_tail(slot_tail),
    .slot_free(slot_free)
  );

  // DRAIN
  slu_drain u_drain (
    .clk(clk_stage),
    .reset(reset_second),
    .reset_first(reset_first),
    .reset_second(reset_second),
    .kill(kill),
    .op_window(op_window),
    .window_tail(window_tail),
    .read_done(read_done),
    .result_vend(result_vend),
    .progress_valid(progress_valid),
    .progress_op(progress_op),
    .progress_count(progress_count),
    .slot_free(slot_free),
    .read_enable(stage_read),
    .read_address(stage_read_slot),
    .read_data(stage_data),
    .slot_release(slot_release),
    .record_push(record_push),
    .record_op(record_op),
    .record_sequence(record_sequence),
    .record_room(record_room),
    .write_accept(write_accept),
    .rf_wr_valid(rf_wr_valid),
    .rf_wr_ready(rf_wr_ready),
    .rf_wr_index(rf_wr_index),
    .rf_wr_data(rf_wr_data),
    .rf_wr_be(rf_wr_be)
  );

  // COMPLETION
  slu_complete u_complete (
    .clk(clk_stage),
    .reset(reset_second),
    .reset_first(reset_first),
    .reset_second(reset_second),
    .kill(kill),
    .record_push(record_push),
    .record_op(record_op),
    .record_sequence(record_sequence),
    .record_room(record_room),
    .write_accept(write_accept),
    .op_window(op_window),
    .result_vend(result_vend),
    .result_fault(result_fault),
    .result_page(result_page),
    .result_second(result_second),
    .result_trunc(result_trunc),
    .op_release(op_release),
    .cmp_valid(cmp_valid),
    .cmp_tag(cmp_tag),
    .cmp_fault(cmp_fault),
    .cmp_page_fault(cmp_page_fault),
    .cmp_second_page(cmp_second_page),
    .cmp_trunc(cmp_trunc),
    .cmp_vl(cmp_vl)
  );

endmodule

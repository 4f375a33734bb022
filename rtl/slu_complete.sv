// Completion port in issue order.
module slu_complete
  import slu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       reset_first,
  input  logic                       reset_second,
  input  logic                       kill,

  // FROM THE DRAIN
  input  logic                       record_push,
  input  logic [OP_ID_BITS-1:0]      record_op,
  input  logic [4:0]                 record_sequence,
  output logic                       record_room,
  input  logic                       write_accept,

  // OPERATIONS
  input  op_desc_t                   op_window [OP_WINDOW],
  input  logic [VL_BITS-1:0]         result_vend [OP_WINDOW],
  input  logic [OP_WINDOW-1:0]       result_fault,
  input  logic [OP_WINDOW-1:0]       result_page,
  input  logic [OP_WINDOW-1:0]       result_second,
  input  logic [OP_WINDOW-1:0]       result_trunc,
  output logic                       op_release,

  // COMPLETION PORT
  output logic                       cmp_valid,
  output logic [TAG_BITS-1:0]        cmp_tag,
  output logic                       cmp_fault,
  output logic                       cmp_page_fault,
  output logic                       cmp_second_page,
  output logic                       cmp_trunc,
  output logic [VL_BITS-1:0]         cmp_vl
);

  // RECORDS
  // Each record holds the count of writes issued up to the operation's last one. Records
  // leave one a cycle, so the accepted count can pass a waiting record's count.
  logic [OP_ID_BITS-1:0]             record_ops [4];
  logic [4:0]                        record_sequences [4];
  logic [1:0]                        read_ptr;
  logic [1:0]                        write_ptr;
  logic [2:0]                        record_count;
  logic [4:0]                        accepted;
  logic [4:0]                        distance;
  logic                              fire;
  logic [OP_ID_BITS-1:0]             fire_op;
  logic                              valid_q;

  assign record_room = record_count != 3'd4;
  assign fire_op = record_ops[read_ptr];
  assign distance = accepted - record_sequences[read_ptr];
  assign fire = record_count != 3'd0 && !distance[4] && !kill;
  assign op_release = fire;

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      read_ptr <= '0;
      write_ptr <= '0;
      record_count <= '0;
      accepted <= '0;
    end else begin
      if (record_push)
        write_ptr <= write_ptr + 2'd1;
      if (fire)
        read_ptr <= read_ptr + 2'd1;
      record_count <= record_count + 3'(record_push) - 3'(fire);
      if (write_accept)
        accepted <= accepted + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_ops[write_ptr] <= record_op;
      record_sequences[write_ptr] <= record_sequence;
    end
  end

  // COMPLETION REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= fire;
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      cmp_tag <= op_window[fire_op[WINDOW_BITS-1:0]].tag;
      cmp_fault <= result_fault[fire_op[WINDOW_BITS-1:0]];
      cmp_page_fault <= result_page[fire_op[WINDOW_BITS-1:0]];
      cmp_second_page <= result_second[fire_op[WINDOW_BITS-1:0]];
      cmp_trunc <= result_trunc[fire_op[WINDOW_BITS-1:0]];
      cmp_vl <= result_vend[fire_op[WINDOW_BITS-1:0]];
    end
  end

  assign cmp_valid = valid_q && !reset_first && !reset_second;

endmodule

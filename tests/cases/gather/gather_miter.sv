// Both gathers side by side, with the byte offsets that the reader gives for every line shape.
module gather_miter
  import slu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     kill,
  input  logic [LINE_BITS-1:0]                     read_data,
  input  logic                                     window_load,
  input  logic [2:0]                               nf_m1,
  input  logic [1:0]                               eew,
  input  logic [XBAR_WORDS-1:0][6:0]               lane_base,
  input  logic [SB_COLUMNS-1:0]                    column_valid,
  input  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  column_slot,
  input  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]     column_lane,
  output logic                                     mismatch
);

  // BYTE OFFSETS
  // The reader's own expression for its step register.
  logic [7:0][6:0]                                 byte_offset;
  logic [6:0]                                      size;

  assign size = segment_bytes(nf_m1, eew);

  always_comb begin
    for (int b = 0; b < 8; b++)
      byte_offset[b] = 7'(7'(b >> eew) * size) + 7'(b & ((1 << eew) - 1));
  end

  // GATHERS
  logic [XBAR_WORDS-1:0][63:0]                     word_new;
  logic [XBAR_WORDS-1:0][63:0]                     word_frozen;
  logic [SB_COLUMNS-1:0]                           valid_new;
  logic [SB_COLUMNS-1:0]                           valid_frozen;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]         slot_new;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]         slot_frozen;
  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]            lane_new;
  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]            lane_frozen;

  slu_deinterleave u_new (
    .clk(clk),
    .reset(reset),
    .kill(kill),
    .read_data(read_data),
    .window_load(window_load),
    .byte_offset(byte_offset),
    .lane_base(lane_base),
    .column_valid(column_valid),
    .column_slot(column_slot),
    .column_lane(column_lane),
    .lane_word(word_new),
    .word_valid(valid_new),
    .word_slot(slot_new),
    .word_lane(lane_new)
  );

  slu_deinterleave_frozen u_frozen (
    .clk(clk),
    .reset(reset),
    .kill(kill),
    .read_data(read_data),
    .window_load(window_load),
    .byte_offset(byte_offset),
    .lane_base(lane_base),
    .column_valid(column_valid),
    .column_slot(column_slot),
    .column_lane(column_lane),
    .lane_word(word_frozen),
    .word_valid(valid_frozen),
    .word_slot(slot_frozen),
    .word_lane(lane_frozen)
  );

  assign mismatch = word_new != word_frozen || valid_new != valid_frozen || slot_new != slot_frozen
                 || lane_new != lane_frozen;

endmodule

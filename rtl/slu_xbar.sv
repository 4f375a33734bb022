// Crossbar from the line-buffer read data to the staging columns.
module slu_xbar
  import slu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     kill,

  // STEP FROM THE READER
  input  logic [LINE_BITS-1:0]                     read_data,
  input  logic                                     window_load,
  input  logic [7:0][6:0]                          byte_offset,
  input  logic [XBAR_WORDS-1:0][6:0]               lane_base,
  input  logic [SB_COLUMNS-1:0]                    column_valid,
  input  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  column_slot,
  input  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]     column_lane,

  // STAGING WRITE
  output logic [SB_COLUMNS-1:0]                    write_enable,
  output logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  write_address,
  output logic [SB_COLUMNS-1:0][63:0]              write_data
);

  logic [XBAR_WORDS-1:0][63:0]                     lane_word;
  logic [SB_COLUMNS-1:0]                           word_valid;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]         word_slot;
  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]            word_lane;

  slu_deinterleave u_deinterleave (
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
    .lane_word(lane_word),
    .word_valid(word_valid),
    .word_slot(word_slot),
    .word_lane(word_lane)
  );

  slu_pack u_pack (
    .lane_word(lane_word),
    .word_valid(word_valid),
    .word_slot(word_slot),
    .word_lane(word_lane),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

endmodule

// The gather of the frozen RTL (commit 0a3724f), renamed, as the reference of the gather check (make gather-reference).
module slu_deinterleave_frozen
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

  // GATHERED WORDS
  output logic [XBAR_WORDS-1:0][63:0]              lane_word,
  output logic [SB_COLUMNS-1:0]                    word_valid,
  output logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  word_slot,
  output logic [SB_COLUMNS-1:0][LANE_BITS-1:0]     word_lane
);

  // SELECT REGISTER
  // The selects are added while the line-buffer banks are read, so the gather starts from registers.
  logic [XBAR_WORDS-1:0][7:0][6:0]                 select;
  logic                                            select_window_load;
  logic [SB_COLUMNS-1:0]                           select_valid;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]         select_slot;
  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]            select_lane;

  always_ff @(posedge clk) begin
    if (reset || kill) begin
      select_valid <= '0;
      select_window_load <= 1'b0;
    end else begin
      select_valid <= column_valid;
      select_window_load <= window_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < XBAR_WORDS; lane++)
      for (int b = 0; b < 8; b++)
        select[lane][b] <= lane_base[lane] + byte_offset[b];
    select_slot <= column_slot;
    select_lane <= column_lane;
  end

  // WINDOW
  // Bytes 0 to 63 are the previous line of the operation, 64 to 127 the line just read.
  logic [LINE_BITS-1:0]                            window;
  logic [2*LINE_BITS-1:0]                          window_bytes;

  always_ff @(posedge clk) begin
    if (select_window_load)
      window <= read_data;
  end

  assign window_bytes = {read_data, window};

  // GATHER
  // The last byte of every needed word lies in the upper half and a word spans at most
  // 57 bytes, so byte b of a word never comes from below index 8*(b+1).
  logic [XBAR_WORDS-1:0][63:0]                     gathered;

  for (genvar lane = 0; lane < XBAR_WORDS; lane++) begin : g_lane
    for (genvar b = 0; b < 8; b++) begin : g_byte
      always_comb begin
        gathered[lane][8*b +: 8] = '0;
        for (int index = 8 * (b + 1); index < 128; index++)
          if (select[lane][b] == 7'(index))
            gathered[lane][8*b +: 8] = gathered[lane][8*b +: 8] | window_bytes[8*index +: 8];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset || kill)
      word_valid <= '0;
    else
      word_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    lane_word <= gathered;
    word_slot <= select_slot;
    word_lane <= select_lane;
  end

endmodule

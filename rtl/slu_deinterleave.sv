// Window gather of whole words from the previous and the current line.
module slu_deinterleave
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

  // STEP REGISTER
  // Word bases and byte offsets are registered while the line-buffer banks are read, so the gather starts
  // from registers.
  logic [XBAR_WORDS-1:0][6:0]                      select_base;
  logic [7:0][6:0]                                 select_offset;
  logic [XBAR_WORDS-1:0][7:0]                      select_inside;   // byte index at or above 8*(b+1)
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
    select_base <= lane_base;
    select_offset <= byte_offset;
    for (int lane = 0; lane < XBAR_WORDS; lane++)
      for (int b = 0; b < 8; b++)
        select_inside[lane][b] <= 7'(lane_base[lane] + byte_offset[b]) >= 7'(8 * (b + 1));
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
  // Each lane rotates the window by its word base, and each output byte then takes the rotated byte at its
  // offset within the word. A byte offset is always the stride offset of the line's shape, so byte b picks
  // from at most 18 offsets. Byte b of a word never comes from below index 8*(b+1), and such a byte reads
  // as zero. A gather of each byte straight from the window, with the base and offset added, fanned every
  // window bit out to 64 selects and did not route (run 036 record).
  function automatic logic [6:0] stride_offset(input int b, input int nf_m1, input int eew);
    return 7'(7'(b >> eew) * segment_bytes(3'(nf_m1), 2'(eew))) + 7'(b & ((1 << eew) - 1));
  endfunction

  logic [XBAR_WORDS-1:0][63:0]                     gathered;

  for (genvar lane = 0; lane < XBAR_WORDS; lane++) begin : g_lane
    logic [2*LINE_BITS-1:0]                        rotated;

    always_comb begin
      rotated = window_bytes;
      for (int stage = 6; stage >= 0; stage--)
        if (select_base[lane][stage])
          rotated = (rotated >> (8 << stage)) | (rotated << (2 * LINE_BITS - (8 << stage)));
    end

    for (genvar b = 0; b < 8; b++) begin : g_byte
      always_comb begin
        gathered[lane][8*b +: 8] = '0;
        for (int eew = 0; eew < 4; eew++)
          for (int nf_m1 = 0; nf_m1 < FIELDS; nf_m1++)
            if (select_offset[b] == stride_offset(b, nf_m1, eew))
              gathered[lane][8*b +: 8] = rotated[8*stride_offset(b, nf_m1, eew) +: 8];
        if (!select_inside[lane][b])
          gathered[lane][8*b +: 8] = '0;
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

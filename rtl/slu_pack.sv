// Steering of the gathered words to their staging columns.
module slu_pack
  import slu_pkg::*;
(
  // GATHERED WORDS
  input  logic [XBAR_WORDS-1:0][63:0]              lane_word,
  input  logic [SB_COLUMNS-1:0]                    word_valid,
  input  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  word_slot,
  input  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]     word_lane,

  // STAGING WRITE
  output logic [SB_COLUMNS-1:0]                    write_enable,
  output logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  write_address,
  output logic [SB_COLUMNS-1:0][63:0]              write_data
);

  logic [SB_COLUMNS-1:0][63:0]                     steered;

  // With one lane per column the lane is the column.
  if (XBAR_WORDS == SB_COLUMNS) begin : g_direct
    assign steered = lane_word;
  end else begin : g_steer
    always_comb begin
      for (int c = 0; c < SB_COLUMNS; c++)
        steered[c] = lane_word[word_lane[c]];
    end
  end

  assign write_enable = word_valid;
  assign write_address = word_slot;
  assign write_data = steered;

endmodule

// Drives both gathers through every line shape and word base with random line data.
module gather_sim;
  import slu_pkg::*;

  logic                                     clk = 1'b0;
  logic                                     reset = 1'b1;
  logic                                     kill = 1'b0;
  logic [LINE_BITS-1:0]                     read_data;
  logic                                     window_load;
  logic [2:0]                               nf_m1;
  logic [1:0]                               eew;
  logic [XBAR_WORDS-1:0][6:0]               lane_base;
  logic [SB_COLUMNS-1:0]                    column_valid;
  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  column_slot;
  logic [SB_COLUMNS-1:0][LANE_BITS-1:0]     column_lane;
  logic                                     mismatch;
  int                                       compared;
  int                                       errors;

  gather_miter u_miter (.*);

  always #5 clk = !clk;

  // STIMULUS
  // Every shape meets every base in every lane, eight times over with new line data.
  initial begin
    compared = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    for (int round = 0; round < 8; round++)
      for (int shape = 0; shape < 32; shape++)
        for (int step = 0; step < 128; step++) begin
          @(negedge clk);
          nf_m1 = 3'(shape);
          eew = 2'(shape >> 3);
          for (int lane = 0; lane < XBAR_WORDS; lane++)
            lane_base[lane] = 7'(step + 37 * lane + round);
          for (int word = 0; word < LINE_BITS / 32; word++)
            read_data[32*word +: 32] = $urandom;
          window_load = $urandom_range(0, 1) == 1;
          kill = $urandom_range(0, 63) == 0;
          column_valid = 8'($urandom);
          for (int column = 0; column < SB_COLUMNS; column++) begin
            column_slot[column] = SB_SLOT_BITS'($urandom);
            column_lane[column] = LANE_BITS'($urandom);
          end
        end
    repeat (4) @(posedge clk);
    $display("gather check: %0d cycles compared, %0d mismatches", compared, errors);
    if (errors == 0 && compared > 32000)
      $display("GATHER PASS");
    else
      $display("GATHER FAIL");
    $finish;
  end

  // COMPARISON
  // The pipelines are full from the fourth edge after reset.
  int cycle;

  always @(posedge clk) begin
    if (reset)
      cycle <= 0;
    else
      cycle <= cycle + 1;
    if (!reset && cycle >= 3) begin
      compared <= compared + 1;
      if (mismatch)
        errors <= errors + 1;
    end
  end

endmodule

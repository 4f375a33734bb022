// Comparison of the line table's arrival look-ahead with the entry state.
module slu_arrival_check
  import slu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic [LB_ID_BITS-1:0]     query_id,
  input  logic                      query_arrived,
  input  logic [LB_ENTRIES-1:0]     arrived
);

  bit                               reset_seen = 1'b0;
  int                               checks = 0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      checks <= checks + 1;
      if (query_arrived !== arrived[query_id])
        $error("ARRIVAL MISMATCH entry %0d: flag %b, entry state %b", query_id, query_arrived, arrived[query_id]);
    end
  end

  final
    $display("ARRIVAL CHECKS %0d", checks);

endmodule

bind slu_line_table slu_arrival_check u_arrival_check (
  .clk(clk),
  .reset(reset),
  .query_id(query_id),
  .query_arrived(query_arrived),
  .arrived(arrived)
);

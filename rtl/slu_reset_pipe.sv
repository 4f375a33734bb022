// Two-stage registration of the synchronous reset.
module slu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic reset_first,
  output logic reset_second
);

  always_ff @(posedge clk) begin
    reset_first <= !rst_n;
    reset_second <= reset_first;
  end

endmodule

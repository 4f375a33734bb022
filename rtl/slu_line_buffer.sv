// Response data register and the eight line-buffer banks.
module slu_line_buffer
  import slu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // L1D RESPONSE
  input  logic                   l1d_rsp_valid,
  input  logic [LINE_BITS-1:0]   l1d_rsp_data,

  // WRITE AND READ
  input  logic                   write_enable,
  input  logic [LB_ID_BITS-1:0]  write_id,
  input  logic                   read_enable,
  input  logic [LB_ID_BITS-1:0]  read_id,
  output logic [LINE_BITS-1:0]   read_data
);

  logic [LINE_BITS-1:0]          response_data;

  always_ff @(posedge clk) begin
    if (l1d_rsp_valid)
      response_data <= l1d_rsp_data;
  end

  // Bank k holds bytes 8k to 8k+7 of every line.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    slu_lb_ram u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_address(write_id),
      .write_data(response_data[64*bank +: 64]),
      .read_enable(read_enable),
      .read_address(read_id),
      .read_data(read_data[64*bank +: 64])
    );
  end

endmodule

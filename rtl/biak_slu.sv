// Top level of the segment load unit.
module biak_slu
  import slu_pkg::*;
(
  // CLOCK, RESET AND SCAN
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // ISSUE
  input  logic                      iss_valid,
  output logic                      iss_ready,
  input  logic                      iss_cfg,
  input  logic [TAG_BITS-1:0]       iss_tag,
  input  logic [ADDR_BITS-1:0]      iss_addr,
  input  logic [2:0]                iss_nf,        // fields minus one
  input  logic [1:0]                iss_eew,       // log2 of element bytes
  input  logic [1:0]                iss_emul,      // log2 of registers per field
  input  logic [VL_BITS-1:0]        iss_vl,
  input  logic [VL_BITS-1:0]        iss_vstart,
  input  logic [4:0]                iss_vd,
  input  logic                      iss_fof,
  input  logic                      iss_kill,

  // COMPLETION
  output logic                      cmp_valid,
  output logic [TAG_BITS-1:0]       cmp_tag,
  output logic                      cmp_fault,
  output logic                      cmp_page_fault,
  output logic                      cmp_second_page,
  output logic                      cmp_trunc,
  output logic [VL_BITS-1:0]        cmp_vl,

  // L1D REQUEST
  output logic                      l1d_req_valid,
  input  logic                      l1d_req_ready,
  output logic [ADDR_BITS-1:6]      l1d_req_addr,
  output logic [LB_ID_BITS-1:0]     l1d_req_id,

  // L1D RESPONSE
  input  logic                      l1d_rsp_valid,
  input  logic [LB_ID_BITS-1:0]     l1d_rsp_id,
  input  logic [1:0]                l1d_rsp_status,
  input  logic [LINE_BITS-1:0]      l1d_rsp_data,

  // REGISTER FILE WRITE
  output logic                      rf_wr_valid,
  input  logic                      rf_wr_ready,
  output logic [4:0]                rf_wr_index,
  output logic [LINE_BITS-1:0]      rf_wr_data,
  output logic [LINE_BYTES-1:0]     rf_wr_be
);

endmodule

// Shared sizes and types of the segment load unit.
package slu_pkg;

  // CROSSBAR
  localparam int XBAR_SLICES = 4;                  // 16-byte output slices, 2 to 4
  localparam int XBAR_WORDS = 2 * XBAR_SLICES;     // 8-byte words placed per cycle

  // LINES AND REGISTERS
  localparam int LINE_BYTES = 64;
  localparam int LINE_BITS = 512;
  localparam int ADDR_BITS = 48;
  localparam int LINE_ADDR_BITS = ADDR_BITS - 6;
  localparam int LB_ENTRIES = 128;
  localparam int LB_ID_BITS = 7;
  localparam int SB_SLOTS = 64;
  localparam int SB_SLOT_BITS = 6;
  localparam int SB_COLUMNS = 8;
  localparam int OP_ENTRIES = 16;
  localparam int OP_ID_BITS = 4;
  localparam int VL_BITS = 9;
  localparam int TAG_BITS = 6;
  localparam int SCAN_CHAINS = 16;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ACCESS_FAULT = 2'b01;
  localparam logic [1:0] STATUS_PAGE_FAULT = 2'b10;
  localparam logic [1:0] STATUS_RESERVED = 2'b11;

  // CONFIGURATION REGISTERS
  localparam logic [7:0] CFG_LINE_CREDITS = 8'h00;
  localparam logic [7:0] CFG_GATE_ENABLE = 8'h01;

endpackage

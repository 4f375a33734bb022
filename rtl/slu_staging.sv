// Staging buffer columns and the slot ring.
module slu_staging
  import slu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     kill,
  input  logic                                     scan_en,

  // WRITE FROM THE CROSSBAR
  input  logic [SB_COLUMNS-1:0]                    write_enable,
  input  logic [SB_COLUMNS-1:0][SB_SLOT_BITS-1:0]  write_address,
  input  logic [SB_COLUMNS-1:0][63:0]              write_data,

  // READ FOR THE DRAIN
  input  logic                                     read_enable,
  input  logic [SB_SLOT_BITS-1:0]                  read_address,
  output logic [SB_COLUMNS-1:0][63:0]              read_data,

  // SLOT RING
  input  logic                                     slot_alloc,
  input  logic [3:0]                               slot_count,
  input  logic                                     slot_release,
  input  logic                                     slot_rewind,
  input  logic [SLOT_PTR_BITS-1:0]                 slot_rewind_tail,
  output logic [SLOT_PTR_BITS-1:0]                 slot_tail,
  output logic [SLOT_PTR_BITS-1:0]                 slot_free
);

  for (genvar column = 0; column < SB_COLUMNS; column++) begin : g_column
    slu_sb_ram u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_enable[column]),
      .write_address(write_address[column]),
      .write_data(write_data[column]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[column])
    );
  end

  // SLOT RING
  always_ff @(posedge clk) begin
    if (reset || kill) begin
      slot_tail <= '0;
      slot_free <= '0;
    end else begin
      if (slot_rewind)
        slot_tail <= slot_rewind_tail;
      else if (slot_alloc)
        slot_tail <= slot_tail + SLOT_PTR_BITS'(slot_count);
      if (slot_release)
        slot_free <= slot_free + SLOT_PTR_BITS'(1);
    end
  end

endmodule

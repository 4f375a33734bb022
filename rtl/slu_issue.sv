// Issue queue, configuration registers, kill and the group clock enable.
module slu_issue
  import slu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_first,
  input  logic                   reset_second,

  // ISSUE PORT
  input  logic                   iss_valid,
  output logic                   iss_ready,
  input  logic                   iss_cfg,
  input  logic [TAG_BITS-1:0]    iss_tag,
  input  logic [ADDR_BITS-1:0]   iss_addr,
  input  logic [2:0]             iss_nf,
  input  logic [1:0]             iss_eew,
  input  logic [1:0]             iss_emul,
  input  logic [VL_BITS-1:0]     iss_vl,
  input  logic [VL_BITS-1:0]     iss_vstart,
  input  logic [4:0]             iss_vd,
  input  logic                   iss_fof,
  input  logic                   iss_kill,

  // SEQUENCER
  input  logic                   setup_ready,
  input  logic                   walk_idle,
  input  logic                   exception,
  output logic                   op_take,
  output issue_op_t              op,

  // UNIT STATE
  input  logic                   busy,
  output logic                   kill,
  output logic [7:0]             line_credits,
  output logic                   gate_enable
);

  // QUEUE STATE
  logic [1:0]      entry_valid;
  logic [1:0]      entry_cfg;
  issue_op_t       entry_op [2];
  logic            older;          // older entry when both are valid
  logic            ready_q;
  logic            blocked;        // exception seen, waiting for kill
  logic            wake;
  logic            gate_open;
  logic            gate_control;   // GATE_ENABLE bit 0

  logic            accept;
  logic            head;
  logic            head_valid;
  logic            head_cfg;
  logic            apply_cfg;
  logic            pop;
  logic            drop;
  logic            target;
  logic [1:0]      valid_next;
  issue_op_t       offered;
  logic [7:0]      credit_value;

  assign offered.tag = iss_tag;
  assign offered.addr = iss_addr;
  assign offered.nf_m1 = iss_nf;
  assign offered.eew = iss_eew;
  assign offered.emul = iss_emul;
  assign offered.vl = iss_vl;
  assign offered.vstart = iss_vstart;
  assign offered.vd = iss_vd;
  assign offered.fof = iss_fof;

  assign iss_ready = ready_q && !reset_first && !reset_second;
  assign accept = iss_valid && iss_ready;

  // HEAD OF QUEUE
  assign head = (entry_valid == 2'b11) ? older : entry_valid[1];
  assign head_valid = |entry_valid;
  assign head_cfg = entry_cfg[head];
  assign op = entry_op[head];

  // An operation leaves only while the sequencer group is clocked in this cycle.
  assign op_take = head_valid && !head_cfg && !blocked && !exception && !kill && gate_open && setup_ready;
  assign apply_cfg = head_valid && head_cfg && !blocked && !exception && !kill && walk_idle;
  assign pop = op_take || apply_cfg;
  assign drop = kill || exception;

  // WRITE TARGET
  assign target = entry_valid[0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      valid_next[i] = entry_valid[i];
      if (pop && head == 1'(i))
        valid_next[i] = 1'b0;
      if (drop)
        valid_next[i] = 1'b0;
      if (accept && target == 1'(i))
        valid_next[i] = 1'b1;
    end
  end

  // QUEUE REGISTERS
  always_ff @(posedge clk) begin
    if (reset_second) begin
      entry_valid <= '0;
      older <= 1'b0;
      ready_q <= 1'b0;
      blocked <= 1'b0;
      wake <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (accept)
        older <= !target;
      ready_q <= !(&valid_next);
      if (kill)
        blocked <= 1'b0;
      else if (exception)
        blocked <= 1'b1;
      wake <= |valid_next;
    end
  end

  // QUEUE DATA
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept && target == 1'(i)) begin
        entry_cfg[i] <= iss_cfg;
        entry_op[i] <= offered;
      end
    end
  end

  // KILL
  always_ff @(posedge clk) begin
    if (reset_second)
      kill <= 1'b0;
    else
      kill <= iss_kill;
  end

  // CONFIGURATION REGISTERS
  // Zero and values above 128 act as 128, so the stored value is already the limit.
  assign credit_value = (op.addr[7:0] == 8'd0 || op.addr[7:0] > 8'd128) ? 8'd128 : op.addr[7:0];

  always_ff @(posedge clk) begin
    if (reset_second) begin
      line_credits <= 8'd128;
      gate_control <= 1'b1;
    end else if (apply_cfg) begin
      if (op.addr[47:40] == CFG_LINE_CREDITS)
        line_credits <= credit_value;
      if (op.addr[47:40] == CFG_GATE_ENABLE)
        gate_control <= op.addr[0];
    end
  end

  // GROUP CLOCK ENABLE
  always_ff @(posedge clk) begin
    gate_open <= reset_first || reset_second || wake || busy || !gate_control;
  end

  assign gate_enable = gate_open;

endmodule

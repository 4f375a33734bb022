module slu_gate_probe
  import slu_tb_pkg::*;
(
  input  logic clock,
  input  logic enable
);

  int index;

  initial begin
    index = gate_probes.size();
    gate_probes.push_back($sformatf("%m"));
    gate_enables.push_back(1'b0);
  end

  always @(posedge clock)
    gate_enables[index] = enable;

endmodule

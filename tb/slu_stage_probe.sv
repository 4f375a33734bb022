module slu_stage_probe
  import slu_tb_pkg::*;
(
  input  logic clock,
  input  logic write_enable
);

  int index;

  initial begin
    index = stage_probes.size();
    stage_probes.push_back($sformatf("%m"));
  end

  always @(posedge clock)
    if (write_enable)
      stage_writes.push_back(index);

endmodule

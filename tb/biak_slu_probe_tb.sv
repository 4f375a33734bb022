module biak_slu_probe_tb;
  import slu_pkg::*;
  import slu_tb_pkg::*;

  biak_slu_tb bench ();

  // The probes sit on the kit's clock gate cell and on the staging macro,
  // because the mutant netlists are flattened and keep no wrapper scope.
  bind ICGx2_ASAP7_75t_R slu_gate_probe u_gate_probe (.clock(CLK), .enable(ENA));
  bind fakeregfile_64x64 slu_stage_probe u_stage_probe (.clock(wclk), .write_enable(wen_in));

  // Cycles from the last port activity after which every group gate enable must be low.
  localparam int GATE_SETTLE = 4;

  // PORT ACTIVITY
  int last_work = 0;            // last cycle with work seen at the ports
  int issues[$];                // cycles of issue transfers not yet judged
  int reset_low = -1;           // first cycle of the last reset
  int first_response = -1;      // first response after it
  bit rst_n_before = 1'b1;

  always @(posedge bench.clk) begin
    automatic int now = cycle;
    if (!bench.rst_n || bench.iss_kill || bench.l1d_req_valid || bench.l1d_rsp_valid || bench.rf_wr_valid ||
        bench.cmp_valid)
      last_work = now;
    if (bench.iss_valid && bench.iss_ready) begin
      last_work = now;
      issues.push_back(now);
    end
    if (!bench.rst_n) begin
      if (rst_n_before)
        reset_low = now;
      first_response = -1;
    end else if (bench.l1d_rsp_valid && first_response < 0) begin
      first_response = now;
    end
    rst_n_before = bench.rst_n;
  end

  // CHECKS
  // Each check looks at the cycle that ended at the last rising edge, when
  // the bench has taken in that cycle's transfers.
  int gate_last_high[3] = '{-1, -1, -1};
  int idle_checked = 0;
  int openings_checked = 0;
  int stage_checked = 0;
  int stage_write_count = 0;

  always @(negedge bench.clk) begin
    automatic int now = cycle - 1;
    if (now == 2) begin
      if (gate_probes.size() != 3)
        fail($sformatf("%0d clock gate probes, expected the 3 group gates", gate_probes.size()));
      foreach (gate_probes[i])
        if (!has_text(gate_probes[i], "u_gate_"))
          fail($sformatf("clock gate probe outside the group gate wrappers: %s", gate_probes[i]));
      if (stage_probes.size() != SB_COLUMNS)
        fail($sformatf("%0d staging macro probes, expected %0d", stage_probes.size(), SB_COLUMNS));
      foreach (stage_probes[i])
        if (!has_text(stage_probes[i], "u_staging"))
          fail($sformatf("64x64 macro probe outside the staging buffer: %s", stage_probes[i]));
    end

    // idle unit, gates closed
    if (bench.core.open_from < ops.size() || l1d_outstanding > 0)
      last_work = now;
    foreach (gate_enables[i])
      if (i < 3 && gate_enables[i])
        gate_last_high[i] = now;
    if (gate_enable && now - last_work >= GATE_SETTLE) begin
      idle_checked++;
      foreach (gate_enables[i])
        if (gate_enables[i])
          fail($sformatf("%s: enable high in cycle %0d, with GATE_ENABLE at 1 and no work at the ports since cycle %0d",
                         gate_probes[i], now, last_work));
    end

    // work arrives, gates open
    while (issues.size() > 0 && now >= issues[0] + 3) begin
      openings_checked++;
      foreach (gate_probes[i])
        if (i < 3 && gate_last_high[i] <= issues[0])
          fail($sformatf("%s: enable not high in the 3 cycles after the issue transfer in cycle %0d", gate_probes[i],
                         issues[0]));
      void'(issues.pop_front());
    end

    // no staging write from the cleared pipeline after a reset
    if (reset_low >= 0 && now >= reset_low + 3 && (first_response < 0 || now < first_response + 5)) begin
      stage_checked++;
      foreach (stage_writes[i])
        fail($sformatf("%s: staging write in cycle %0d, reset from cycle %0d and no line returned since",
                       stage_probes[stage_writes[i]], now, reset_low));
    end
    stage_write_count += stage_writes.size();
    stage_writes.delete();
  end

  function automatic bit has_text(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // SUMMARY
  always @(run_end) begin
    $display("probes: %0d idle cycles with the gates closed, %0d issue transfers with the gates opening, %0d cycles without staging writes after reset, %0d staging writes",
             idle_checked, openings_checked, stage_checked, stage_write_count);
    if (idle_checked == 0)
      fail("no idle cycle with GATE_ENABLE at 1 was checked");
    if (stage_checked == 0)
      fail("no cycle after reset was checked for staging writes");
  end

endmodule

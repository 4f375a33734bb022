#!/usr/bin/env python3
"""Idle standard-cell power of the final layout against the full-load power of the sustained workload."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import MACRO_MODELS, ROOT, cell_models, top_ports  # noqa: E402

LIMIT = 0.15
PERIOD_NS = 1.176
RESET_CYCLES = 16
SETTLE_CYCLES = 64
WINDOW_CYCLES = 512

# Reset, then hold every request input idle with the clock running. The ready inputs stay high, as a
# core and an L1D with nothing to do would hold them.
TESTBENCH = """`timescale 1ns/1ps
module idle_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;

  biak_slu dut (
{connections}
  );

  always #{half_period} clk = ~clk;

  initial begin
    repeat ({reset_cycles}) @(posedge clk);
    rst_n = 1'b1;
    repeat ({settle_cycles}) @(posedge clk);
    $dumpfile("idle.vcd");
    $dumpvars(0, dut);
    repeat ({window_cycles}) @(posedge clk);
    $finish;
  end
endmodule
"""

POWER_SCRIPT = """set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {{RVT LVT SLVT}} {{
  foreach group {{AO INVBUF OA SIMPLE SEQ}} {{
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${{group}}_${{vt}}_TT_nldm_2*.lib*] 0]
  }}
}}
foreach macro {{fakeregfile_128x64 fakeregfile_64x64}} {{
  read_liberty $platform/lib/NLDM/$macro.lib
}}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
read_vcd -scope idle_tb/dut {vcd}
report_power -digits 6
"""


def connections(ports):
    lines = []
    for name, (direction, _) in sorted(ports.items()):
        if name in ("clk", "rst_n"):
            value = name
        elif name in ("l1d_req_ready", "rf_wr_ready"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def simulate(work, netlist, flow_home):
    netlist_text = Path(netlist).read_text()
    used_cells = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", netlist_text, re.M))
    models = cell_models(work, flow_home, used_cells)
    bench = work / "idle_tb.v"
    bench.write_text(TESTBENCH.format(connections=connections(top_ports(netlist_text)), half_period=PERIOD_NS / 2,
                                      reset_cycles=RESET_CYCLES, settle_cycles=SETTLE_CYCLES,
                                      window_cycles=WINDOW_CYCLES))
    sources = [str(bench), str(Path(netlist).resolve()), str(models)] + [str(ROOT / name) for name in MACRO_MODELS]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", "idle.vvp", "-s", "idle_tb"] + sources,
                              cwd=work, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        sys.exit("idle: the netlist did not compile")
    run = subprocess.run(["vvp", "-n", "idle.vvp"], cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode or not (work / "idle.vcd").exists():
        sys.exit("idle: the simulation did not finish")


def idle_power(work, odb, spef):
    script = work / "power.tcl"
    if spef:
        parasitics = f"read_spef {Path(spef).resolve()}"
    else:
        parasitics = "source $platform/setRC.tcl\nestimate_parasitics -placement"
    script.write_text(POWER_SCRIPT.format(odb=Path(odb).resolve(), sdc=ROOT / "flow/constraints/func.sdc",
                                          parasitics=parasitics, vcd=work / "idle.vcd"))
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], cwd=work, capture_output=True, text=True)
    (work / "power.log").write_text(result.stdout + result.stderr)
    groups = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = float(fields[4]) * 1e3
    if result.returncode or "Total" not in groups:
        sys.exit("idle: report_power gave no total")
    annotated = re.search(r"Annotated (\d+) pin activities|(\d+) pins? (?:were )?annotated", result.stdout)
    return groups, annotated.group(0) if annotated else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("netlist")
    parser.add_argument("spef", help="extracted parasitics; an empty name estimates them from placement")
    parser.add_argument("full_load", help="report.json of the sign-off run, whose power check ran the workload")
    parser.add_argument("--work", default="build/idle_power")
    parser.add_argument("--reuse", action="store_true", help="keep the idle simulation of an earlier run")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("idle: FLOW_HOME is not set")
    for path in (args.odb, args.netlist, args.spef, args.full_load):
        if path and not Path(path).exists():
            sys.exit(f"idle: {path} not found")
    figures = json.loads(Path(args.full_load).read_text()).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"idle: {args.full_load} has no power_mw figure")
    full_cells = figures["power_mw"] - figures.get("macro_power_mw", 0.0) - figures.get("pad_power_mw", 0.0)

    work = Path(args.work).resolve()
    if not (args.reuse and (work / "idle.vcd").exists()):
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        simulate(work, args.netlist, flow_home)
    groups, annotated = idle_power(work, args.odb, args.spef)
    idle_cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)

    ratio = idle_cells / full_cells
    print(f"idle: {WINDOW_CYCLES} cycles after reset at {PERIOD_NS} ns, typical corner {annotated}")
    for name in ("Sequential", "Combinational", "Clock"):
        print(f"idle: {name.lower()} {groups.get(name, 0.0):.3f} mW")
    print(f"idle: standard cells {idle_cells:.3f} mW, full load {full_cells:.3f} mW "
          f"(sign-off workload, macros left out), {100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%)")
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"idle: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist and checks it at every scan_out."""
import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
MACRO_MODELS = ["rtl/sim/fakeregfile_128x64.sv", "rtl/sim/fakeregfile_64x64.sv"]
CHAINS = 16

# The Liberty gives the clock gate as a state table, which read_liberty leaves out.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{last_chain}:0] scan_in = '0;
  wire [{last_chain}:0] scan_out;
  reg [{last_chain}:0] pattern [0:{last_cycle}];
  integer cycle;

  biak_slu dut (
{connections}
  );

  always #5 clk = ~clk;

  initial begin
    $readmemh("pattern.hex", pattern);
    for (cycle = 0; cycle <= {last_cycle}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      $display("OUT %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
"""


def read_chains(path):
    members = {chain: [] for chain in range(CHAINS)}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                members[int(fields[0])].append(fields[1])
    return members


def library_files(flow_home):
    directory = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*"))
            if not found:
                sys.exit(f"scan: no {group} {threshold} Liberty in {directory}")
            files.append(found[0])
    return files


def cell_models(work, flow_home, used_cells):
    plain = []
    for path in library_files(flow_home):
        target = work / path.name.replace(".gz", "")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        plain.append(str(target))
    script = "; ".join(f"read_liberty -ignore_miss_func {name}" for name in plain)
    models = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}"], check=True, cwd=work)
    with open(models, "a") as handle:
        for cell in sorted(cell for cell in used_cells if cell.startswith("ICG")):
            handle.write(CLOCK_GATE.format(name=cell))
    return models


def top_ports(netlist_text):
    header = re.search(r"module\s+biak_slu\s*\((.*?)\);(.*?)endmodule", netlist_text, re.S)
    if not header:
        sys.exit("scan: no module biak_slu in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2)):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def connections(ports):
    lines = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "clk":
            value = "clk"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name == "scan_en":
            value = "1'b1"
        elif name == "rst_n":
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def cut_chain(netlist_text, instance):
    """Ties the SI pin of one flop low, for the self-test."""
    plain = instance.replace("\\", "")
    pattern = re.compile(r"(\S+\s+\\?" + re.escape(plain) + r"\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)
    cut, count = pattern.subn(r"\1.SI(1'b0)", netlist_text, count=1)
    if count != 1:
        sys.exit(f"scan: no SI pin on {instance} to cut")
    return cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the stitching step, one 'chain instance' a line")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--cut", help="CHAIN:POSITION of a flop whose SI is tied low in the run-time copy")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("scan: FLOW_HOME is not set")
    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            sys.exit(f"scan: {tool} not found")
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    members = read_chains(args.chains)
    lengths = [len(members[chain]) for chain in range(CHAINS)]
    if min(lengths) == 0:
        sys.exit(f"scan: the chain list has empty chains: {lengths}")
    netlist_text = Path(args.netlist).read_text()
    if args.cut:
        chain, position = (int(field) for field in args.cut.split(":"))
        print(f"scan: SI of {members[chain][position]} tied low in the copy")
        netlist_text = cut_chain(netlist_text, members[chain][position])
    netlist = work / "netlist.v"
    netlist.write_text(netlist_text)
    used_cells = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", netlist_text, re.M))
    models = cell_models(work, flow_home, used_cells)

    # PATTERN
    # Long enough to flush every flop's start state and then pass a full chain of random bits.
    cycles = 2 * max(lengths) + 64
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))
    bench = work / "scan_shift_tb.v"
    bench.write_text(TESTBENCH.format(last_chain=CHAINS - 1, last_cycle=cycles - 1,
                                      connections=connections(top_ports(netlist_text))))

    # SIMULATION
    sources = [str(bench), str(netlist), str(models)] + [str(ROOT / name) for name in MACRO_MODELS]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", "scan.vvp", "-s", "scan_shift_tb"] + sources,
                              cwd=work, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        print(compiled.stderr[-3000:])
        sys.exit("scan: the netlist did not compile")
    run = subprocess.run(["vvp", "-n", "scan.vvp"], cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    observed = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            observed[int(fields[1])] = fields[2]
    if len(observed) != cycles:
        sys.exit(f"scan: the simulation gave {len(observed)} of {cycles} cycles")

    # CHECK
    # Bit t of the pattern leaves a chain of n flops after cycle t + n - 1, inverted once by each flop's QN.
    failed = 0
    for chain, length in enumerate(lengths):
        inversion = length % 2
        errors = 0
        first_error = None
        for cycle in range(length - 1, cycles):
            bit = observed[cycle][CHAINS - 1 - chain]
            expected = (pattern[cycle - length + 1] >> chain & 1) ^ inversion
            if bit != str(expected):
                errors += 1
                if first_error is None:
                    first_error = (cycle, bit)
        checked = cycles - length + 1
        if errors:
            failed += 1
            print(f"FAIL  chain {chain:2d}: {length} flops, {errors} of {checked} bits wrong, first at cycle {first_error[0]}")
        else:
            print(f"PASS  chain {chain:2d}: {length} flops, {checked} bits through scan_out[{chain}]")
    total = sum(lengths)
    if failed:
        print(f"scan: FAIL, {failed} of {CHAINS} chains broken")
        return 1
    print(f"scan: PASS, {CHAINS} chains, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Biak-SLU

Biak-SLU is the segment load unit of the server processor's out-of-order
vector core. It executes RISC-V unit-stride segment loads (2 to 8 fields,
8- to 64-bit elements, 512-bit registers) from whole 64-byte L1D lines. A
sequencer requests the lines, they return out of order into a 128-line
buffer, a gather crossbar builds whole register words from each line and
the one before it, and a 64-register staging buffer writes the destination
registers with byte enables. It is one flat ASAP7 block, `biak_slu`, at
850 MHz at the slow corner, with 16 two-port macros.

**The design is not signed off.** It is placed, scanned and has a clock
tree, but global routing still overflows, so there is no routed layout,
GDS or whole sign-off run yet.

## Targets

SS is 0.63 V, 100 C. Timing figures before routing use placement
parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps | -8.0 ps placed; -6.3 ps after the clock tree of run 002's placement | runs 003 (ba67690), 005 (b02e091) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.4 ps after the clock tree | run 005 (b02e091) |
| Port budgets | issue 590 ps, line return 530 ps, register-file write 470 ps, L1D request 530 ps | `signoff --early`: sdc, constrained and exceptions pass on the synthesized netlist and on the globally placed database | CI, 357cd62 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | 768 of 1,210 over, worst +114 ps at SS, open | run 007 |
| Line return to staging write | at most 8 cycles | 5 by the pipeline; at most 10 at the ports, checked by the bench | bench, e6ff99f |
| Squash of younger lines | one cycle | checked at the ports by the bench (no new request from c+4) | bench, e6ff99f |
| Throughput | `kib_cycles * slices <= 64` | 16.019 x 4 = 64.08, open | bench workload, e6ff99f |
| SLVT share | at most 32% of cells | 1.0% placed | run 003 |
| Idle power | at most 15% of full-load power | 0.295 mW idle at TT; full load not measured | run 005 |
| Static IR drop | at most 3% per rail | not measured | |
| Utilization, aspect | 47% at 1.6:1 | 47.0%, 235.44 x 146.88 um | run 002 |
| Cells | about 50,000 planned, 100,000 in the locked limits | 96,749 synthesized, 106,064 placed | runs 002, 003 |

## Status

Closed:

- specification, interface specification, design review tables (three
  reviews), reference and schedule models, two Murphi protocol models;
- full-size RTL with `XBAR_SLICES = 4`;
- testbench: ten runs pass, mutants 26 of 30 and 16 of 20, coverage 100%
  of lines and branches (`signoff --only lock,design,bench,mutants,coverage`);
- constraints for `func` and `shift`, synthesis, floorplan, power grid,
  placement within the placement bar, 16 scan chains of 582 or 583 flops
  (shift simulation of all chains passes on the clock-tree netlist), clock
  tree with the macro clock pins on the register tree.

Placement density and global-route overflow of run 002, made by
`make place-maps` (white is empty, red full, dark red over; macros in
blue): [density](runs/002_placement_density.png),
[overflow](runs/002_congestion.png).

Open (see `signoff/pending` and `runs/`):

- global routing does not converge (run 006: 30 congestion iterations
  did not clear it, and a two-iteration route leaves 4,125 overflow in two
  strips at the inner pin edges of the line-buffer groups), so detailed routing, GDS and the whole sign-off run
  have not been done;
- the line-rate goal is 0.1% over, from a 4-cycle gap in register writes
  at the start of the mixed-shape workload;
- port-register clock arrivals spread beyond 30 ps, and staging macros 4
  to 7 are clocked up to 232 ps after the register mean;
- the cell count is about twice the plan's estimate, because the gather
  selects from a 128-byte window (see the specification, Word gather);
- `nf` of 3, 5, 6 and 7 run at 1.28 to 1.54 cycles a line, not one;
- idle power and IR drop are not measured yet. RTL freeze is not declared.

## Using the repository

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog, Python 3, `rumur`
for the protocol models, and the `signoff` command, which is the project's
sign-off. `make` builds every result from the committed files into
`build/`.

| Command | What it does |
|---|---|
| `make ci` | the CI tests: sign-off function checks, model tests, flow through global placement with its checks |
| `make rtl-sim` | every bench run with Verilator |
| `make model` | the Murphi protocol models |
| `make schedule-report` | the word-schedule model over every shape |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make route`, `make final` | the back end, stage by stage |

The test command that CI runs is `make ci`. It took 25 minutes on a
clean clone at commit 4d513c7, most of it in the flow through global
placement.

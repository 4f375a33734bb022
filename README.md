# Biak-SLU

Biak-SLU is the segment load unit of the server processor's out-of-order
vector core. It executes RISC-V unit-stride segment loads (2 to 8 fields,
8- to 64-bit elements, 512-bit registers) from whole 64-byte L1D lines. A
sequencer requests the lines, they return out of order into a 128-line
buffer, a gather crossbar builds whole register words from each line and
the one before it, and a 64-register staging buffer writes the destination
registers with byte enables. It is one flat ASAP7 block, `biak_slu`, at
850 MHz at the slow corner, with 16 two-port macros.

![Layout after global routing, run 010](doc/layout.png)

The picture is the database of run 010 after global routing (OpenROAD's
`save_image`): the power grid over the core, the 16 macros in four corner
groups, the clock and issue pins on the west edge and the data pins on the
south and north edges.

**The design is not signed off.** It is placed, scanned, has a clock tree
and is routed globally with 479 overflow left for detailed routing. The
first detailed-routing round left 170,863 markers, and the run had not
finished when these figures were written, so no routed database exists. No GDS and no whole sign-off run exist
yet, and setup is missed by 82 ps after the tree.

Figures are from commit 31bf3e5 and the runs named in each row (see
`runs/`).

## Targets

SS is 0.63 V, 100 C. Timing figures before routing use placement or
global-route parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps | +0.1 ps placed; -81.8 ps (TNS -3.47 ns) after the clock tree and its repair; -248.8 ps on global-route parasitics, no repair there | runs 008 (d62aedf), 009, 010 (31bf3e5) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +7.7 ps after the tree (10,774 hold buffers); -56.2 ps on global-route parasitics | runs 009, 010 (31bf3e5) |
| Port budgets | issue 590 ps, line return 530 ps, register-file write 470 ps, L1D request 530 ps | `signoff --early`: sdc, constrained and exceptions pass on the globally placed database | CI, 31bf3e5 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | response register 106 ps after the mean at FF (run 009); not measured on a final layout | run 009 |
| Line return to staging write | at most 8 cycles | 5 cycles over 1,196 lines (`make check-latency`) | c3f859d |
| Squash of younger lines | one cycle | 1 cycle over 22 faults (`make check-latency`) | c3f859d |
| Throughput | `kib_cycles * slices <= 64` | 16.019 x 4 = 64.08, open | bench workload |
| SLVT share | at most 32% of cells | not measured on a final layout | |
| Idle power | at most 15% of full-load power | 0.295 mW idle at TT (run 005); full load not measured | run 005 |
| Static IR drop | at most 3% per rail | not measured | |
| Utilization, aspect | 47% at 1.6:1 | 47.0%, 235.44 x 146.88 um | run 008 |
| Column density | at most 60% in any bin | 60.8% after global placement, 60.4% placed, open | run 008 |
| Cells | about 50,000 planned, 100,000 in the locked limits | 96,733 synthesized, 99,997 placed, 117,185 after the tree and hold repair | runs 008, 009 |
| Global-route overflow | none | 479, over the inner macros of the east groups | run 010 |

`signoff run --early` on the globally routed database passes lock,
placement, exceptions, constrained and sdc (run 010).
`signoff run --only lock,design,bench,coverage,mutants,size` passed all
six on 31bf3e5's RTL (mutants 26 of 30 and 16 of 20, coverage 100% of
lines and branches, 96,733 synthesized cells).

## Status

Closed:

- specification, interface specification, design review tables (three
  reviews), reference and schedule models, two Murphi protocol models;
- full-size RTL with `XBAR_SLICES = 4`;
- testbench: ten runs pass; the latency check of the line pipeline and
  the squash (`make check-latency`, with two failing cases);
- constraints for `func` and `shift`, synthesis, floorplan with channel
  keep-outs, power grid, placement, 16 scan chains, clock tree with the
  macro clock pins on the register tree, global routing.

Open (see `signoff/pending` and `runs/`):

- detailed routing (170,863 markers after its first round, run 010), GDS
  and the whole sign-off run; `make signoff` has not been run to its end;
- global routing leaves 479 overflow on M6 over line-buffer banks 4 and 5
  and staging columns 4 and 5 (run 010);
- setup after the tree misses by 82 ps at synthesized clock-gate enables,
  and hold needed 10,774 buffers, most for the response register, which
  its leaf gate clocks 106 ps after the mean at FF (run 009);
- the column's densest bin is 60.8%, over the 60% plan;
- the line-rate goal is 0.1% over, from a 4-cycle gap in register writes
  at the start of the mixed-shape workload;
- the cell count is about twice the plan's estimate, because the gather
  selects from a 128-byte window (see the specification, Word gather);
- `nf` of 3, 5, 6 and 7 run at 1.28 to 1.54 cycles a line, not one;
- power, IR drop, SLVT share and port-register spread are not measured
  on a final layout. RTL freeze is not declared.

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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the back end, stage by stage |
| `make signoff` | GDS, bump file, `signoff run` and the project's own checks (hours; outside CI) |
| `make check-latency` | the line pipeline and squash latency on the RTL |

The test command that CI runs is `make ci`. It took 24 minutes on a
clean clone at commit 31bf3e5, most of it in the flow through global
placement.

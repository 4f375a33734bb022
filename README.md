# Biak-SLU

Biak-SLU is the segment load unit of the server processor's out-of-order
vector core. It executes RISC-V unit-stride segment loads (2 to 8 fields,
8- to 64-bit elements, 512-bit registers) from whole 64-byte L1D lines. A
sequencer requests the lines, they return out of order into a 128-line
buffer, a gather crossbar builds whole register words from each line and
the one before it, and a 64-register staging buffer writes the destination
registers with byte enables. It is one flat ASAP7 block, `biak_slu`, at
850 MHz at the slow corner, with 16 two-port macros.

![Routed layout, run 011](doc/layout.png)

The picture is the GDS of run 011 (`make layout-image`, KLayout with the
platform's layer colours): the 16 macros in four corner groups (their
views are empty boxes in the kit), the data-path column between them, and
the routed cells. It is drawn from a layout with 102,860 routing markers.

**The design is not signed off.** Run 011 is placed, scanned, has a clock
tree with cloned leaf gates, is routed globally with 163 overflow and in
detail for two rounds, which leave 102,860 markers, and is streamed to
GDS. The whole sign-off run on it is recorded below; the detailed
router's markers, setup, hold and the port-register clock spread are
open.

Figures are from the runs named in each row (see `runs/`); run 011's
flow is commit 3b4378a, and its whole sign-off run read the configuration
of commit 633f434.

## Targets

SS is 0.63 V, 100 C. Timing figures before routing use placement or
global-route parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps | sign-off on the routed layout: -348 ps at SS (1,656 endpoints), -86 ps at TT; -69.5 ps after the tree and its repair, -214.2 ps on global-route parasitics | run 011 (3b4378a) |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | sign-off: -35 ps at SS, -28 ps at TT, -32 ps at FF (203 endpoints); +9.6 ps after the tree (10,635 hold buffers) | run 011 |
| Port budgets | issue 590 ps, line return 530 ps, register-file write 470 ps, L1D request 530 ps | see the sign-off rows below | run 011 |
| Port registers within 30 ps of the mean clock arrival | 30 ps | 563 of 1,376 over at SS (worst -96.0 ps), 567 at FF (worst +59.1 ps); register skew 261 ps at SS (`make check-clock`) | run 011 |
| Line return to staging write | at most 8 cycles | 5 cycles over 1,196 lines (`make check-latency`) | c3f859d |
| Squash of younger lines | one cycle | 1 cycle over 22 faults (`make check-latency`) | c3f859d |
| Throughput | `kib_cycles * slices <= 64` | 16.019 x 4 = 64.08, open | bench workload |
| SLVT share | at most 32% of cells | 2.1% (2,339 of 113,235 cells, `make check-slvt`) | run 011 |
| Idle power | at most 15% of full-load power | 0.6%: standard cells 0.332 mW idle at TT against 52.458 mW on the sign-off workload (`make check-idle-power`) | run 011 |
| Static IR drop | at most 3% per rail | VDD 2.19%, VSS 1.69% with the VSS bumps mirrored from the VDD bumps through the die centre (`signoff run --only ir`, map `runs/011_ir_drop_mirrored_bumps.png`); VSS was 3.02% with the grid started at the die corner | run 011 layout, commit of this row |
| Utilization, aspect | 47% at 1.6:1 | 47.0%, 235.44 x 146.88 um | run 011 |
| Column density | at most 60% in any bin | 66.2% in the densest bin of the routed layout, open | run 011 |
| Cells | about 50,000 planned, 100,000 in the locked limits | 96,733 synthesized, 99,997 placed, 108,325 after the tree and hold repair | runs 008, 011 |
| Global-route overflow | none | 163, along the pin edges of the east inner macros | run 011 |
| Detailed routing | no marker | 102,860 after two rounds | run 011 |

The whole sign-off run on run 011's layout (`signoff run
signoff/biak_slu.toml -j 8 --record`, 33 minutes) ended `SIGNOFF FAIL`:
20 checks pass (lock, size, structure, placement, design, bench, grid,
coverage 100%, equiv, crossings, gatesim, parasitics, corners, macros,
rtl, power 151.0 mW, mutants, exceptions, constrained, sdc); routing,
drc, lvs, slack, clocks, electrical and ir fail, each now a row of
`signoff/pending` with its figure and cause; the line-rate goal is open.
Its figures are in `runs/signoff.csv`, and the record is
`runs/011_cts_clones_route.rst`.

## Status

Closed:

- specification, interface specification, design review tables (three
  reviews), reference and schedule models, two Murphi protocol models;
- full-size RTL with `XBAR_SLICES = 4`;
- testbench: ten runs pass, and three runs of a probe bench on the clock
  gate enables and the staging writes; the latency check of the line
  pipeline and the squash (`make check-latency`, with two failing cases);
- constraints for `func` and `shift`, synthesis, floorplan with channel
  keep-outs for placement, power grid, placement, 16 scan chains grouped
  by clock gate, clock tree with cloned leaf gates and the macro clock
  pins on the register tree, global and detailed routing, GDS, and a
  whole sign-off run on it (run 011);
- own checks on the final layout: the scan shift simulation passes on all
  16 chains, SLVT share 2.1%, the four-state run, the latency check, and
  the floorplan check but for the column's density.

Open (see `signoff/pending` and `runs/`):

- detailed routing stops after two rounds with 102,860 markers, because
  each round takes about an hour and the router's memory reaches the
  machine's; drc, lvs (1,390 shorts) and routing fail on them;
- setup misses by 348 ps and hold by 35 ps on the routed layout, with no
  repair after the tree there; slew fails on 1,523 pins, mostly scan
  inputs at the end of long scan hops and the enables of cloned clock
  gates, which no repair saw after the cloning and stitching;
- port registers spread up to 96 ps from the register mean (limit 30 ps)
  and the registers 261 ps at SS: the tree builder balances the gated
  branches only coarsely, and the hold repair pays for it with 10,635
  buffers;
- global routing leaves 163 overflow along the pin edges of the east
  inner macros;
- VSS drop 3.02%, over 3% by 0.02 points;
- the column's densest bin is 66.2%, over the 60% plan;
- the line-rate goal is 0.1% over, from a 4-cycle gap in register writes
  at the start of the mixed-shape workload;
- the cell count is about twice the plan's estimate, because the gather
  selects from a 128-byte window (see the specification, Word gather);
- `nf` of 3, 5, 6 and 7 run at 1.28 to 1.54 cycles a line, not one;
- three mutants of the sign-off draw survive the benches (28 of 30 and 19
  of 20 are caught, 27 and 18 by the port bench alone, which is what
  counts at a release); none of them changes what the specification
  fixes, and the verification notes give the reason for each;
- RTL freeze is not declared: the setup misses after routing are not yet
  read for RTL causes.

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
| `make layout-image` | `doc/layout.png` from the final GDS |
| `make ir-map` | the drop of each rail from the whole sign-off run, with the bump feed points |
| `make signoff` | GDS, bump file, `signoff run` and the project's own checks (hours; outside CI) |
| `make check-latency` | the line pipeline and squash latency on the RTL |

The test command that CI runs is `make ci`. It took 26 minutes on a
clean clone at commit 633f434, most of it in the flow through global
placement.

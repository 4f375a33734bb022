# Biak-SLU

Biak-SLU is the segment load unit of the server processor's out-of-order
vector core. It executes RISC-V unit-stride segment loads (2 to 8 fields,
8- to 64-bit elements, 512-bit registers) from whole 64-byte L1D lines. A
sequencer requests the lines, they return out of order into a 128-line
buffer, a gather crossbar builds whole register words from each line and
the one before it, and a 64-register staging buffer writes the destination
registers with byte enables. It is one flat ASAP7 block, `biak_slu`, at
850 MHz at the slow corner, with 16 two-port macros. The poisoned-line ECO
is the level `biak_slu_eco`, with the same top cell.

![Routed layout, run 043](doc/layout.png)

The picture is the GDS of run 043 (`make layout-image`, KLayout with the
platform's layer colours): the 16 macros in four corner groups (their views
are empty boxes in the kit), the data-path column between them, and the
routed cells. Run 043 is run 041's detailed route of the current RTL
(commit f4a6133) with the repair on the routed database of commit a0e13e3.

## Sign-off of the frozen design

`signoff run signoff/biak_slu.toml --record` on run 043's layout (commit
a0e13e3 with the pending rows of this commit) passed 26 checks: size,
structure, placement, design, equiv, bench, coverage, mutants, grid,
macros, crossings, lvs, parasitics, slack, corners, power, rtl,
exceptions, constrained, clocks, sdc, drc, ir, routing, goals and lock.
Two did not pass:

- `electrical` is open: 74 pins over the 320 ps slew limit at SS (74 at
  TT, 102 at FF), worst 456 ps at the inputs of gates that the repair on
  the global-route wires had cloned (row `biak_slu:electrical` in
  `signoff/pending`). The slew repair with buffers mends them on run
  048's layout, which then fails the routing and drc checks, and its fix
  pass moves those violations to new places (run 049, below), so run 043
  stays the flow's default layout;
- `gatesim` failed in that run on the register-file models' own check,
  which stopped every gate-level run at the first clock edge: with every
  register started at one, both ports of a line-buffer macro read and
  wrote the last address before reset had cleared the enables. The check
  now starts after the first idle cycle (`make check-macro-model-cases`
  shows it passing at the first edge and stopping after an idle cycle),
  and in the release run below gatesim passes all 20 gate-level runs.

Its figures are in `runs/signoff.csv`. The run with `--release` on the
same layout, after the models' change (commit fd65d28), passed 28 checks,
gatesim and record among them, and failed only electrical, on the same
74 pins, so a run without `--release` would end `SIGNOFF OPEN` on the
pending row.

| Check | Run 041, extracted | Run 043 (repair on the routed database) |
|---|---|---|
| Setup at SS | -56.4 ps, 129 endpoints, TNS -2.23 ns, from `select_base[5]` into `lane_word[31]` (design review G1) | +9.3 ps (line-buffer bank 1 into `lane_word[410]`); TT +149.9 ps, FF +217.4 ps |
| Hold | +4.6 ps at SS, -1.1 ps at FF on one line-buffer write-data pin | +4.6 ps at SS, +10.2 ps at TT, +0.6 ps at FF |
| Slew over 320 ps | 77 pins at SS, 74 at TT, 101 at FF | 74 at SS, 74 at TT, 102 at FF (open) |
| Clock-pin slew at TT | 61.7 ps on 3 pins | 54.3 ps, none over 60 ps |
| Port-register spread | 51.8 ps at SS (sign-off limit 58.8 ps) | 52.8 ps at SS, 47.5 ps at TT, 45.2 ps at FF |
| Routing, LVS, DRC | no marker, no short, DRC clean outside the stock-block rules | the same (0 router violations, 0 opens, 0 shorts) |
| Static IR drop | not run | 2.11% on VDD, 1.71% on VSS |
| Power, sustained workload at TT | not run | 146.1 mW |

### Repair on the routed database

Run 041 is the first detailed route of the frozen RTL's rotating gather
(commit f4a6133): four rounds left no marker (2 hours 2 minutes, 39.6 GB
peak at 6 threads). The last misses are repaired on that route in
scripted steps, each of which saves its result (back-end notes, Repair on
the routed database; record `runs/042_routed_repair.rst`):

1. `route_clock_slew.tcl` times the extracted route at TT alone and makes
   the two clock buffers over the worst clock pins faster (R to SL):
   61.7 ps to 54.3 ps;
2. `route_repair.tcl` times the extracted route at SS and FF (its worst
   setup slack on run 041 was the sign-off's to the picosecond) and
   repairs setup with threshold swaps only, swaps the drivers of slew
   nets, and makes the clock buffers of four macros with hold misses
   faster; 756 cells change flavour;
3. `route_apply.py` makes the swaps on the routed database with the
   database alone and stops if a cell moved or a net lost a wire (`make
   route-apply-cases` shows it stopping on a size change).

A swap changes only the implant layer of a cell's outline, so no wire
moves. The slew of run 043 was wire-bound: 74 pins on five long,
high-fanout nets of the select-base copies, mostly on M2 and M3. With
`SLEW_REPAIR=1` the slew repair with buffers (back-end notes, Slew repair
with buffers; record `runs/046_slew_buffers.rst`) follows the swaps:

4. `route_slew.tcl` repairs the 10 nets with a pin over 300 ps, each alone
   with the resizer's net repair: 13 new buffers and one resized, placed in
   runs of fillers near the repair's points;
5. `route_conflicts.py` takes the wires off the 60 other nets that ran over
   the new cells on M1 or M2;
6. `eco_route.py` routes the 84 nets in windows of the database, with only
   3 um corridors around their guides kept as obstructions (32.8 GB for the
   largest window, which covered 46% of the die), and `eco_splice.py` puts
   the wires in; `route_cleanup.py` and a second pass of windows reroute
   the 5 nets at the 9 markers that the first pass left beside line-buffer
   bank 5's pins, and that pass leaves none; a fix pass (run 049) then
   routes again both nets of each place of run 048's router-rule
   violations (`flow/route_fix/markers.txt`, generated from the sign-off's
   routing report by `scripts/route_fix_markers.py`) with their neighbours
   within 0.1 um, 86 nets in two windows, and a second fix pass the 4 nets
   at the 3 markers that it left;
7. `route_restore.py` gives every other net its swapped wire back, because
   the timing session of step 4 had written 21,122 untouched wires in
   another encoding, whose GDS lost 9 wire ends (run 046);
8. a second pass of steps 2 and 3 repairs the setup of the paths through
   the new buffers (-16.8 ps to +10.0 ps at SS in the flow's own timing).

Run 042 had shown that the detailed router on the whole block cannot take
a repair that adds cells within the machine's 47 GB; the windows can.

`signoff run signoff/biak_slu.toml --record` on run 048's layout (the
steps above, commit 7d40297, run one by one in a results folder of their
own, `-D layout=` that folder) ended `SIGNOFF FAIL` with 23 checks
passing. Electrical passes at every corner (no pin over the slew limit),
and slack (setup +6.7 ps at SS, hold +0.6 ps at FF), clocks, lvs, ir, power, sdc, rtl,
bench, coverage and mutants pass. It failed:

- `routing`: 44 violations of the router's own rules (end-of-line
  keep-out and spacing, corner spacing, on M2 to M5) between nets that the
  windows routed and their neighbours, at about ten places, e.g.
  (158.34, 68.94) and (116.91, 61.46) um. The window copies hold the other
  nets' wires as obstructions, and the routers' end-of-line and corner
  rules did not see them as the full database does; the splice's own rule
  check on the full database, which would have found them, does not fit in
  the machine;
- `drc`: 2 markers of the deck's M4.S.2 at (196.84, 7.93) um beside
  line-buffer bank 5's pins, in the deck's 77 of 384 windows;
- `size`, `equiv` and `gatesim` stopped at their start: the folder given
  with `-D layout=` lacked the synthesized netlist, so they did not
  judge the layout (gatesim's 10 final-netlist runs passed).

The same run on run 049's layout (the fix pass above on run 048's route,
commit 8e2d08f, run one by one in a results folder of its own; sign-off at
commit 30a1c98) ended `SIGNOFF FAIL` with 24 checks passing, size, equiv
and gatesim (20 of 20 runs) among them. The fix moved the violations
instead of removing them: `routing` failed on 41 router-rule violations at
new places, every one between a net that the fix pass routed and a
neighbour that it did not, one of them a short on M4 at (157.53, 37.69)
um, where a rerouted wire left its 3 um corridor and crossed a wire that
the window copy did not hold, which `lvs` reports as well; `drc` failed
on 3 deck markers (M2.S.6 at (158.07, 23.12), M4.S.2 at (219.70, 7.79)
um), and `electrical` on 6 pins at FF at 320.7 ps against 320 ps, loads of
a net that the fix pass routed on a longer path (record
`runs/049_route_fix.rst`). Setup was +10.0 ps at SS and hold +0.6 ps at
FF. Window copies that hold the neighbours as obstructions cannot close
this check; copies that hold them as fixed nets were tried once, and the
router stopped on its connectivity check of those nets.

The record runs wrote run 048's and run 049's figures to
`runs/signoff.csv`; that file is kept at run 043's whole run, the
reference of the default layout, and the two runs' figures are in their
records.

## Release 1.0

Release 1.0 is commit 1da56f6 of `main`, with the frozen design on run
043's layout and the poisoned-line ECO made on it. Later commits add the
slew repair with buffers (`SLEW_REPAIR=1`, off by default), which the
release, its ECO and its hand-off views do not use. It replaces the first release 1.0
(commit 22398b9, tag `release-1.0`), which was made from run 012's database
of the RTL before the freeze. **Neither design is signed off:** both end with the slew of
74 pins open (above), which the `--release` bars do not allow.

| Design | Layout | Sign-off | Run |
|---|---|---|---|
| `biak_slu` | run 043: run 041's route of the current RTL, repaired on the routed database | `--release`: `SIGNOFF FAIL`, 28 checks pass, among them gatesim (20 of 20 runs), record, slack, clocks, routing, drc, lvs, ir and mutants; only electrical fails, on the 74 slew pins | run 043 |
| `biak_slu_eco` | the ECO on run 043's layout (run 045) | `SIGNOFF OPEN` without `--release`: 28 checks pass, frozen, equiv and gatesim (24 of 24 runs) among them; only electrical is open, on the frozen layout's 74 slew pins. `--release`: `SIGNOFF FAIL`, 29 checks pass, record among them; only electrical fails | run 045 |

`make release` runs both `--release` sign-off runs, the own checks, the
ECO's own run with its change count, and the hand-off of both designs, on
the flow's own layout or on another routed folder given with `LAYOUT=`.
For this release the same steps ran as separate commands side by side on
run 043's layout, not as one `make release`. The layout itself is rebuilt
from the committed files by `make gds`; a clean clone has rebuilt run
041's files through the repair on the global-route wires, byte for byte
(run 044), and not yet the rest (`signoff/pending`, clean_rebuild).

The hand-off folders `build/handoff/biak_slu` and
`build/handoff/biak_slu_eco` hold the database, GDS, abstract LEF,
netlist, SPEF and a Liberty timing model for each of SS, TT and FF, and
the SDC of `func` and `shift` (`make handoff`, checked by
`scripts/check_handoff.py`: both folders pass with all 12 views, and a
damaged copy fails on exactly its two damaged views). The integration notes
(`doc/integration.rst`) cover the pins, the timing models, clock latency,
power and bumps, reset and scan, and the ECO.

## Targets

SS is 0.63 V, 100 C. Figures of the frozen design come from run 043's
layout: the whole sign-off run at commit a0e13e3 (`runs/signoff.csv`) and
the own checks at the same layout. Figures of the ECO come from its own
run on the ECO of run 043's layout (run 045).

| Target | Limit | `biak_slu`, run 043 | `biak_slu_eco`, run 045 |
|---|---|---|---|
| Setup, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps | +9.3 ps at SS (line-buffer bank 1 into `lane_word[410]`), +149.9 ps at TT, +217.4 ps at FF; before the repair on the routed database -56.4 ps (run 041) | +9.3 ps at SS, +149.9 ps at TT, +217.4 ps at FF (the frozen design's paths) |
| Hold at SS, TT and FF | slack >= 0 | +4.6 ps at SS, +10.2 ps at TT, +0.6 ps at FF | +4.6 ps at SS, +10.2 ps at TT, +0.6 ps at FF |
| Port budgets | issue 590 ps, line return 530 ps, register-file write 470 ps, L1D request 530 ps | set in the SDC as the limits give (sign-off `sdc` passes); output setup +158.9 ps at SS, output hold +40.2 ps at FF | as the frozen design (sign-off `sdc` passes) |
| Port-register spread | 58.8 ps (sign-off), 30 ps (plan) | 52.8 ps at SS, 47.5 ps at TT, 45.2 ps at FF (sign-off passes); 40 of 1,707 over the plan's 30 ps at SS, worst +43.6 ps, 1 at FF (`make check-clock`, open) | the tree unchanged |
| Clock-pin slew | at most 60 ps at TT | 54.3 ps (61.7 ps before the repair, run 041) | 54.3 ps |
| Slew and load | 320 ps, 23 fF | 74 pins over the slew limit at SS, 74 at TT, 102 at FF, worst 456 ps (open); none over the load limit | 74 pins at SS, 74 at TT, 102 at FF (open, the frozen layout's) |
| Routing, DRC, LVS | no marker, no error | no router violation, open or short; DRC deck clean (258 rules); LVS traces every net to the cells' pins | the same; the frozen table passes with the three removed ties listed |
| Global-route overflow | none | none after the tree (run 041, calibrated capacities) | the ECO's four nets routed again in a window around them, no marker after round 2 (12 after round 0) |
| Change count of the ECO | under 2% of instances; outline, pins, macros and grid unchanged | | 9 of 144,669 instances other than fillers (0.006%): two spare gates and the changed register rewired, three tie cells removed, three cells on changed nets; outline, pins, macros and grid unchanged (`make eco-count`) |
| Static IR drop | at most 3% per rail | 2.11% on VDD, 1.71% on VSS | 2.11% on VDD, 1.71% on VSS |
| Power on the sustained workload | reported | 146.1 mW at TT (macros 97.5 mW) | 146.1 mW at TT |
| Line return to staging write | at most 8 cycles | 5 cycles over 1,196 lines (`make check-latency`) | the same pipeline |
| Squash of younger lines | one cycle | 1 cycle over 22 faults (`make check-latency`) | the same pipeline |
| Throughput | `kib_cycles * slices <= 64` | 16.000 x 4 = 64.0, at the limit (sustained rate) | 16.000 x 4 = 64.0 |
| SLVT share | at most 32% of cells | 5.8% (8,099 of 138,752 cells, `make check-slvt`) | not run |
| Idle power | at most 15% of full-load power | 0.8%: standard cells 0.383 mW idle at TT against 48.579 mW on the sign-off workload (`make check-idle-power`) | not run |
| Scan shift, 16 chains | every chain shifts | 16 chains, 9,057 flops, each shifts through its `scan_out` (`make check-scan`) | not run |
| Four-state run after reset | no unknown control output | none after reset, 11 writes and 4 completions (`make xcheck`, Icarus) | not run |
| Utilization, aspect | 47% at 1.6:1 | 53.5% of the core synthesized (open), 58.8% placed with the tree, repair and hold buffers; core 235.008 x 147.150 um | as the frozen design |
| Die area | at most 36,300 um2 | 36,251 um2 (239.328 x 151.470 um) | the same outline |
| Column density | at most 60% in any bin | 71.1% in the densest 14.7 um bin (open), 59.2% over the whole column (`make check-final-floorplan`) | not run |
| Cells | 100,000 in the locked limits (sign-off `size` passes) | 124,000 synthesized, 138,752 placed with the tree, repair and hold buffers | 123,690 synthesized from the patched RTL, 138,749 placed |

## Status

Closed:

- **RTL freeze at commit 0a3724f.** Later RTL changes need a reason from
  a report, a review or a failing test (record `runs/014_rtl_freeze.rst`);
- specification, interface specification, design review tables (six
  reviews: the plan twice, the changed data path, the ECO plan, the
  edge-row floorplan and the rotating gather, and the findings of runs
  008 to 016, C1 to C8),
  reference and schedule models, two Murphi protocol models;
- full-size RTL with `XBAR_SLICES = 4`;
- testbench: ten runs pass, and three runs of a probe bench on the clock
  gate enables and the staging writes; the latency check of the line
  pipeline and the squash (`make check-latency`, with two failing cases);
  the arrival check of the line table (`make check-arrival`);
- the throughput goal: `kib_cycles` is the sustained rate from the first
  write of the stream's last new shape, 16.000 x 4 = 64.0 (verification
  notes, Throughput figures);
- global-route capacities calibrated on run 012's round 0 (M2 55%, M3
  35%, M4 25%, M5 10%, M6 15%, M7 10%, run 017), and the region
  adjustment over the macros removed, which had made the router count up
  to 15 million M7 tracks where the layer has 0.84 million (run 018);
- the cause of the overflow: 57.5% of it lies on the gather's data inputs
  (the line-buffer read data 32.5%, the window register 25.0%), each bit
  of which feeds up to 64 select terms (`scripts/congestion_nets.py`, run
  021), and the cause of the east–west difference at the inner macros,
  the control units in the west that push the crossbar east (run 018);
- the rotating gather (commit f4a6133): trials of the gather alone showed
  that the window half of its selects made the whole overflow, and a
  rotation in each lane followed by a stride-offset selection routes
  with no overflow before the tree (run 038) and after it (run 041), at
  the calibrated capacities on the locked die. It is proved equal to the
  frozen gather (`make prove-gather`), checked against it in CI (`make
  check-gather`, with a failing case), and reviewed (design review,
  G1 to G4);
- a balance step for the gated clock branches after the tree (run 019),
  leaf buffers balanced below the group gates (runs 026, 028), and the
  tree fixed in place before the hold repair, whose legalization had
  moved its delay buffers apart: on the frozen netlist every port
  register lies within the plan's 30 ps at SS and FF (worst +29.9 ps),
  with setup at -0.8 ps and hold at +8.5 ps (run 033), and on the
  rotating gather's tree none of 1,708 is over (worst +28.2 ps, run 041),
  both placement estimates;
- the calibration checked on a second placement: round 0 on the frozen
  netlist's tree (run 035) gave the same markers per routing cell
  against use as run 012's round;
- spare gates for the ECO, two clusters of 17 beside the response-status
  registers and the line-buffer write enable (physical notes, Spare
  cells);
- the poisoned-line ECO: RTL patch (one inverter and one AND gate in front
  of `response_status[1]`), bench patch with seven directed cases and a
  mixed workload, the ECO plan (`doc/eco.rst`) and its review, the
  scripted ECO stage (`make eco`), its change count (`make eco-count`,
  which fails on a moved macro, a wider die, 3,000 moved cells and a
  missing file) and `signoff/biak_slu_eco.toml`. On run 043's layout
  (run 045) it takes two spare gates beside the response-status registers
  and removes three of their tie cells, adds no cell, and routes its four
  nets again in a window, which came clean after round 2, and its own run ends `SIGNOFF OPEN` with only the frozen layout's slew open (run 045);
- hand-off views of both designs with SPEF and a timing model for each
  corner, each written in an OpenROAD session of its own, and a check of
  the folders (`make handoff`, `make handoff-cases`);
- constraints for `func` and `shift`, synthesis, floorplan with channel
  keep-outs for placement, power grid, placement, 16 scan chains grouped
  by clock gate and repaired after stitching, clock tree with cloned leaf
  gates and every register file on a buffer of its own, repair on the
  global-route wires, global and detailed routing, GDS;
- static IR drop within 3% on both rails (2.11% and 1.71% on run 043),
  with the bump grid placed at the phase rule of the back-end notes
  (Bumps);
- the detailed route of the frozen RTL (run 041, no marker after four
  rounds) and its repair on the routed database by threshold swaps in
  place (run 043): setup +9.3 ps at SS, hold +0.6 ps at FF, clock-pin
  slew 54.3 ps at TT, port-register spread 52.8 ps, and routing, DRC,
  LVS, IR, power, RTL, equivalence, bench, coverage, gatesim and mutants
  all pass in the `--release` run (design review G1, C4 to C6);
- the register-file models' check on a read and a write of one address
  starts after the first idle cycle, so that a gate-level run that starts
  every register at one does not stop before reset (`make
  check-macro-model-cases`).

Open (see `signoff/pending` and `runs/`):

- slew: 74 pins over the 320 ps limit at SS on run 043's layout (row
  `biak_slu:electrical`, and the ECO's as well). The slew repair with
  buffers (`SLEW_REPAIR=1`) mends every pin on run 048's layout, where
  slack also passes, but its window routes leave 44 router-rule violations
  and 2 deck markers beside their nets (record `runs/046_slew_buffers.rst`),
  and the fix pass moved them to new places (run 049: 41 violations, 3
  deck markers, an LVS short, 6 FF pins at 320.7 ps; record
  `runs/049_route_fix.rst`). This is the fifth attempt at the finding.
  Every other check of `signoff run --release` passes on run 043's layout;
- the ECO's scripts now share the slew repair's placement and window
  steps; rebuilt with them on run 043's layout (run 050, commit fd4afad)
  the ECO gives the same change count (`make eco-count`: 9 of 144,669,
  and its four failing cases fail) and a window route with no marker
  after round 2, and its own run ends `SIGNOFF OPEN` with 29 checks
  passing (frozen, equiv, gatesim 24 of 24, routing, drc, lvs, record
  among them) and only electrical open, on the frozen layout's slew pins;
- release 1.0 is therefore not signed off, and its `--release` runs fail
  on the open item (Release 1.0 above);
- `make signoff` has rebuilt the layout from a clean clone only through
  the repair on the global-route wires (run 044, byte for byte), not yet
  through detailed routing and the repair on the routed database;
- 40 of 1,707 port registers lie more than the plan's 30 ps from the mean
  at SS on the routed layout (worst +43.6 ps), though all are within the
  sign-off's 58.8 ps;
- the rotating gather is larger than the plan allows for: 124,000 cells
  fill 53.5% of the locked core against the plan's 47% (design review
  G2), and its zero mask only clears bytes that are never written (G3);
- the column's densest bin is 71.1% on run 043's layout, over the plan's
  60%;
- the cell count is over the plan's estimate, because the gather rotates
  a 128-byte window in each of eight lanes (specification, Word gather);
- `nf` of 3, 5, 6 and 7 run at 1.28 to 1.53 cycles a line, not one,
  because such a line completes more words than the crossbar places in a
  cycle, or its fields' words meet in one staging column (specification,
  Word gather; `make schedule-report`);
- two mutants of the sign-off draw survive the benches (93.3% of all and
  95% of the control mutants are caught); none of them changes what the
  specification fixes, and the verification notes give the reason for
  each;
- run 022's placer crashed twice (SIGFPE in its timing-driven buffering)
  when it estimated congestion with the global router; that run was made
  without timing-driven placement.

## Using the repository

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog, Python 3, `rumur`
for the protocol models, and the `signoff` command, which is the project's
sign-off. `make` builds every result from the committed files into
`build/`.

| Command | What it does |
|---|---|
| `make ci` | the CI tests: sign-off function checks, model tests, the gather check, flow through global placement with its checks |
| `make rtl-sim` | every bench run with Verilator |
| `make model` | the Murphi protocol models |
| `make schedule-report` | the word-schedule model over every shape |
| `make place` | synthesis, floorplan and placement |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the back end, stage by stage; `make route` ends with the repair on the routed database |
| `make route-apply-cases`, `make check-macro-model-cases` | the swap step stopping on a size change, and the register-file models' check passing before reset and stopping after it |
| `make layout-image` | `doc/layout.png` from the final GDS |
| `make release` | release 1.0 on the flow's own layout (or `LAYOUT=`): both `--release` sign-off runs, the own checks, the ECO's own run and change count, and the hand-off of both designs (hours; outside CI) |
| `make handoff` | the views of both designs (database, GDS, abstract LEF, netlist, SPEF and timing model for SS, TT and FF, SDC of each mode) in `build/handoff/biak_slu` and `build/handoff/biak_slu_eco`; `LAYOUT=` names another routed database |
| `make ir-map` | the drop of each rail from the whole sign-off run, with the bump feed points |
| `make signoff` | GDS, bump file, `signoff run` and the project's own checks, then the ECO and its own run (hours; outside CI) |
| `make eco-sources`, `make eco-rtl-sim` | the patched RTL and bench under `build/eco`, and the ECO bench runs |
| `make eco`, `make eco-count`, `make eco-signoff` | the ECO stage on the frozen routed database (or on `LAYOUT`, with `ECO_BASE_COMMIT` for a database of an older RTL), the change count against it, and `signoff run signoff/biak_slu_eco.toml` |
| `make check-latency` | the line pipeline and squash latency on the RTL |
| `make check-gather`, `make prove-gather` | the gather against the frozen RTL's gather, by simulation (in CI) and by proof, each with its failing case |

The test command that CI runs is `make ci`. Its steps run side by side:
the sign-off function checks of `biak_slu` and of `biak_slu_eco` (with the
ECO's early check on its synthesized netlist), the model tests, the
gather check and the flow through global placement with its checks. On a
clean clone at commit 80d2919 it took 28 minutes (1,681 s) beside a
6-thread detailed route. At commit fd65d28 it took 38 minutes (2,262 s),
beside two sign-off runs and the hand-off, and at commit 1da56f6 34
minutes (2,066 s) beside the ECO's 8-thread release run. Since the CI
steps run side by side, clean clones passed in 16 to 18 minutes: 938 s
alone at commit 9cf9e2e, and 954 s at commit 8e2d08f beside run 049's
swap pass and final steps. CI aims at 20 minutes.

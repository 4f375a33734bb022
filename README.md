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

![Routed layout, run 041](doc/layout.png)

The picture is the GDS of run 041 (commit f4a6133, `make layout-image`,
KLayout with the platform's layer colours): the 16 macros in four corner
groups (their views are empty boxes in the kit), the data-path column
between them, and the routed cells. Its detailed route left no marker.

## Current RTL: the rotating gather

The frozen RTL (commit 0a3724f) never routed: its gather selected every
output byte from the 128-byte window by the sum of word base and offset, so
each window and read-data bit fed up to 64 selects, and its global route
overflowed at the locked die in every floorplan tried (28,515 at best).
Trials of the gather alone (run 036 record) showed that the window half of
those selects made the whole overflow. Since commit f4a6133 each lane
rotates the window by its word base and each byte then takes the rotated
byte at its stride offset. The new gather gives the frozen gather's words
in every cycle: `make prove-gather` proves the two equal as a sequential
miter (ABC `pdr`, 310 s), and `make check-gather`, in CI, simulates both
through every shape and base. Bench, coverage and mutants pass with the
figures they had.

Run 041 takes this RTL through the whole flow on the locked die (core
235.008 x 147.150 um, corner groups):

| Stage | Result |
|---|---|
| Synthesis | 124,016 cells, 53.5% of the core (plan 47%, open) |
| Clock tree | setup -0.3 ps, hold +9.8 ps, 6,558 hold buffers; none of 1,708 port registers over 30 ps at SS or FF (worst +28.2 ps), placement estimates |
| Global route at the calibrated capacities | no overflow (M2 64%, M3 49%, M4 57%, M5 26%, M6 47%, M7 3%), 1.30 m |
| Repair on the global-route wires | setup -12.0 ps (TNS -0.22 ns), hold +0.8 ps |
| Detailed route, 6 threads | 42,435 markers after round 0 (run 012: 209,168), 6,460 after round 1, 5,020 after round 2, none after round 3; 2 hours 2 minutes in all, 39.6 GB peak |

A partial sign-off run on run 041's final layout (`signoff run
signoff/biak_slu.toml -D layout=... --only size,structure,placement,equiv,parasitics,corners,slack,electrical,clocks`)
passed size, structure, placement, equivalence, parasitics and corners,
and gave:

| Check | Run 041, extracted | Run 012 (release) |
|---|---|---|
| Setup at SS | -56.4 ps, 129 of 19,633 endpoints, TNS -2.23 ns, worst from `select_base[5]` into `lane_word[31]` (design review G1) | -162.4 ps, 680 endpoints |
| Hold | +4.6 ps at SS, +10.2 ps at TT, -1.1 ps at FF on one line-buffer write-data pin | -6.4 ps at SS, -14.8 ps at FF |
| Slew | 77 pins over 320 ps at SS (74 at TT, 101 at FF), worst 456 ps on a cloned gate | 149 pins at SS |
| Port-register spread (`make check-clock`) | 50 of 1,707 over the plan's 30 ps at SS (worst +42.6 ps, under sign-off's 58.8 ps), 1 at FF | 105.8 ps |
| Routing markers | none | 209,168 |
| Clocks | port-register spread within sign-off's limit; clock-pin slew 61.7 ps at TT on 3 of 9,057 pins (limit 60 ps) | 105.8 ps spread, 111.4 ps slew on 5 pins |
| LVS, DRC, grid, macros (a second partial run) | pass: LVS traces the GDS's metal and vias to the cells' pins with no short, and the deck finds nothing outside the 18 rules that stock blocks break too (77 of 384 windows); the only failed items are `signoff/pending`'s LVS and DRC rows, which describe run 012 | 2,853 shorts, 20 rules broken |

The layout picture above is run 041's GDS. The routing check, IR drop,
power, gatesim, the RTL check and the own checks other than the clock report
have not run on it, and `signoff/pending` still describes run 012's release
layout.

## Release 1.0

Release 1.0 is commit 22398b9 of `main`, the first commit whose files
rebuild it (`make release`). The commits after it add this note, run
records, and changes to the frozen netlist's tree and global-route steps,
which the release does not use: its database is built from the files of
commit ff45ef0. The layouts and figures are those of the first release
commit, d913be7, whose database the committed files could not yet
rebuild. **Release 1.0 is not signed off.** The RTL is frozen at commit 0a3724f,
but no layout of the frozen RTL is routed: at the global-route capacities
calibrated on detailed routing, its placement leaves 28,515 overflow at
best (run 021), and three different attempts (the macro arrangements and
capacities of runs 017 and 018, the edge rows, and the placer's own
congestion controls in runs 021 to 023) have not removed it. 57.5% of the
overflow lies on the gather's data inputs, which need about twice the room
that the column gives them. As the requirements provide for a target
missed after three attempts, the ECO, the hand-off and the release go on
from the best routed database, run 012's. Its netlist is of the RTL at
commit ba67690, three RTL commits before the freeze.

| Design | Layout | Sign-off at release (`--release`) | Run, commit |
|---|---|---|---|
| `biak_slu` | run 012 (RTL ba67690), rebuilt by `make release-layout` (run 027) | `SIGNOFF FAIL`: 22 checks pass; rtl, routing, drc, lvs, slack, clocks and electrical fail, each on a row of `signoff/pending` | run 025 (7338dd0); run 027 on the rebuilt database (22398b9) |
| `biak_slu_eco` | the ECO on run 012 (run 024), made again on the rebuilt database (run 027) | `SIGNOFF FAIL`: 24 checks pass, among them frozen, equiv, rtl, bench, gatesim and record; routing, drc, lvs, slack, clocks and electrical fail, each on a row of `signoff/pending` | run 025 (e3be1f1); run 027 on the rebuilt database (22398b9) |

The `rtl` check of `biak_slu` fails because run 012's netlist is not the
frozen RTL's. Every other failure is one of run 012's own misses. The ECO
passes the frozen, equivalence, RTL and bench checks on that database, and
fails only on what run 012 already had (2,854 LVS shorts against run 012's
2,853).

The committed files rebuild release 1.0. `make release-layout` rebuilds
run 012's database with the make of run 012's own commit (ff45ef0, copied
with `git archive`, one patch that restores run 012's order of the group
clock gates, 8 threads, one detailed-routing round; back-end notes,
Release database), and `make release` then runs both `--release`
sign-off runs, the own checks, the ECO and the hand-off of both designs:

```
make release-layout     # run 012's database, about 4 hours at 8 threads
make release            # sign-off of both designs, own checks, ECO, hand-off
```

The first rebuild (run 027, at commit 5c9fd93) gave run 012's database
again at every stage: its final DEF and netlist are the same files as run
012's, and its SPEF and GDS differ only in their dates. On it the release
steps gave run 025's verdicts again (the sign-off's `record` check found
every figure equal to run 012's), the own checks run 025's results, the
ECO the same 6 touched instances, and the hand-off folders passed their
check. The steps ran as separate commands side by side, not yet as one
`make release` from an empty build folder.

The hand-off folders `build/handoff/biak_slu` and `build/handoff/biak_slu_eco`
hold the database, GDS, abstract LEF, netlist, SPEF and a Liberty timing
model for each of SS, TT and FF, and the SDC of `func` and `shift`; both
passed the hand-off check (`scripts/check_handoff.py`). The integration
notes (`doc/integration.rst`) cover the pins, the timing models, clock
latency, power and bumps, reset and scan, and the ECO.

## Targets

SS is 0.63 V, 100 C. Timing figures before routing use placement or
global-route parasitics. Figures of the released layouts come from the
release runs (run 025). Figures of the current RTL, with the rotating
gather, come from run 041 at commit f4a6133, at the stage named.

| Target | Limit | `biak_slu`: run 012's layout / current RTL | `biak_slu_eco` on run 012 | Run, commit |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps | -162.4 ps (680 endpoints, TNS -23.5 ns), from line-buffer bank 7 into the gather; TT and FF pass. Current RTL: -0.3 ps after the tree (placement estimate), -12.0 ps after the repair on the global-route wires (the frozen gather: -545.8 ps there), -56.4 ps routed and extracted (129 endpoints, TNS -2.23 ns, from `select_base[5]`) | -162.4 ps (680 endpoints), the same path | run 025; run 041 (f4a6133); run 034 |
| Hold at SS, TT and FF | slack >= 0 | -6.4 ps at SS (7 endpoints), -3.0 ps at TT, -14.8 ps at FF (1 endpoint). Current RTL: +9.8 ps after the tree with 6,558 hold buffers, +0.8 ps after the repair on the global-route wires (693 more); routed +4.6 ps at SS, +10.2 ps at TT, -1.1 ps at FF (1 endpoint) | -6.4 ps at SS, -3.0 ps at TT, -14.8 ps at FF | run 025; run 041 |
| The ECO's changed register (`response_status[1]`) | slack >= 0 | | setup +262.7 ps, hold +123.5 ps at SS | run 024 |
| Port budgets | issue 590 ps, line return 530 ps, register-file write 470 ps, L1D request 530 ps | set in the SDC as the limits give (sign-off `sdc` passes); the port paths are in the slack above | as the frozen design | run 025 |
| Port-register spread | 58.8 ps (sign-off), 30 ps (plan) | 105.8 ps at SS (383 of 1,386 over 58.8 ps), 71.8 ps at TT, 67.8 ps at FF. Current RTL's tree: none of 1,708 over 30 ps at SS or FF (worst +28.2 ps at SS, +23.9 ps at FF), placement estimates; routed and extracted 50 of 1,707 over 30 ps at SS (worst +42.6 ps), 1 at FF (`make check-clock`) | 105.8 ps at SS (383 over), the tree unchanged | run 025; run 041 |
| Clock-pin slew | at most 60 ps at TT | 111.4 ps on 5 pins. Current RTL routed: 61.7 ps on 3 pins | 111.4 ps on 5 pins | run 025 |
| Slew and load | 320 ps, 23 fF | 149 pins over the slew limit at SS, none over the load limit. Current RTL routed: 77 pins over at SS, 74 at TT, 101 at FF (worst 456 ps) | 149 pins over at SS | run 025 |
| Routing, DRC, LVS | no marker, no error | 209,168 markers after one round; 20 DRC rules broken in the sampled windows; 2,853 LVS shorts. Current RTL: no routing marker after four rounds of run 041 (42,435 after round 0), no LVS short, DRC clean outside the rules that stock blocks break (the frozen gather: 252,496 and 300,531 markers after round 0, runs 034 and 035) | run 012's markers; 2,854 LVS shorts, one on the ECO's nets; 12 markers on the four ECO nets after its window route (36 before) | run 025; run 041 |
| Global-route overflow | none | current RTL at calibrated capacities: none before the tree (run 038's trial) or after it (run 041). Frozen gather at calibrated capacities: 28,515 before the tree (corner groups, run 021), 42,119 after it (run 034), 29,189 (run 018), 44,851 (edge rows); at the old capacities 1,035 after the tree (run 035); run 012: 165 at the old capacities | its four nets routed again in a window around them (16 markers left in the window) | runs 038, 041 (f4a6133); 021 (d7ef38e), 034, 035 (3e5413c), 018 (81296a6), 024 |
| Change count of the ECO | under 2% of instances; outline, pins, macros and grid unchanged | | 6 of 118,992 instances (0.005%), all unchanged (`make eco-count`) | run 024 |
| Static IR drop | at most 3% per rail | passes (sign-off `ir`) | passes | run 025 |
| Power on the sustained workload | reported | 151.8 mW at TT | 151.8 mW at TT | run 025 |
| Line return to staging write | at most 8 cycles | 5 cycles over 1,196 lines (`make check-latency`) | the same pipeline | run 012 at d70f357 |
| Squash of younger lines | one cycle | 1 cycle over 22 faults (`make check-latency`) | the same pipeline | run 012 at d70f357 |
| Throughput | `kib_cycles * slices <= 64` | 16.000 x 4 = 64.0, at the limit (sustained rate) | 16.000 x 4 = 64.0 | run 025 |
| SLVT share | at most 32% of cells | 4.7% (5,287 of 113,081 cells, `make check-slvt`) | 4.7% (5,287 of 113,083) | run 012 at d70f357 |
| Idle power | at most 15% of full-load power | 0.7%: standard cells 0.390 mW idle at TT against 53.281 mW on the sign-off workload (`make check-idle-power`) | not run | run 012 at d70f357 |
| Scan shift, 16 chains | every chain shifts | 16 chains, 9,324 flops, each shifts through its `scan_out` (`make check-scan`) | 16 chains, 9,324 flops, with run 012's chain order | run 012 at d70f357 |
| Four-state run after reset | no unknown control output | no unknown control output after reset, 11 writes and 4 completions (`make xcheck`, Icarus) | not run | run 012 at d70f357 |
| Utilization, aspect | 47% at 1.6:1 | 47.0%, core 235.44 x 146.88 um; frozen netlist 47.0%, core 235.01 x 147.15 um; current RTL 53.5% of the same core, open | as run 012 | runs 012, 015, 041 |
| Die area | at most 36,300 um2 | 36,252 um2 (239.76 x 151.20 um); frozen netlist 36,251 um2 | as run 012 | run 025; run 015 |
| Column density | at most 60% in any bin | 65.8% in the densest 14.7 um bin, open (48.2% over the whole column, `make check-final-floorplan`) | not run | run 012 at d70f357 |
| Cells | 100,000 in the locked limits | 96,733 synthesized, 113,081 routed with the hold and repair buffers; frozen netlist 96,782 synthesized; current RTL 124,016 synthesized | 96,955 synthesized (RTL ba67690 with the patch) | run 025; runs 015, 041 |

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
  missing file) and `signoff/biak_slu_eco.toml`. On run 012's database
  (run 024) it touched 6 instances, and its sign-off passed the frozen,
  equivalence, RTL and bench checks;
- hand-off views of both designs with SPEF and a timing model for each
  corner, each written in an OpenROAD session of its own, and a check of
  the folders (`make handoff`, `make handoff-cases`);
- constraints for `func` and `shift`, synthesis, floorplan with channel
  keep-outs for placement, power grid, placement, 16 scan chains grouped
  by clock gate and repaired after stitching, clock tree with cloned leaf
  gates and every register file on a buffer of its own, repair on the
  global-route wires, global and detailed routing, GDS;
- static IR drop within 3% on both rails on run 012, with the bump grid
  placed at the phase rule of the back-end notes (Bumps).

Open (see `signoff/pending` and `runs/`):

- no layout of the current RTL is signed off yet. Run 041 is routed without a marker and passes LVS and DRC, but setup misses by 56 ps, hold by 1 ps at FF, slew on 77 pins and clock-pin slew on 3, and the rest of its sign-off has not run. The ECO,
  the hand-off and release 1.0 still stand on run 012's database;
- release 1.0 is made from run 012's database, of the RTL before the
  freeze. `make signoff` and `make handoff` now pass the global-route
  check on the current RTL, but neither has run from a clean checkout;
- the rotating gather is larger than the plan allows for: 124,016 cells
  fill 53.5% of the locked core against the plan's 47% (design review
  G2), and its zero mask only clears bytes that are never written (G3).
  Run 038's trial, which shifted in zeros and had no mask, filled 48.7%;
- the select of the first rotation stage drives about 1,700 gate inputs
  in a lane (design review G1); the flow's repair buffers it, and the
  routed layout will show whether a copy of the base register is needed;
- on run 012's routed layout, and so in both released designs, setup
  misses by 162 ps at SS, hold by up to 15 ps, slew on 149 pins, and the
  port registers spread up to 106 ps; drc, lvs and routing fail on its
  209,168 markers;
- the column's densest bin is over the 60% plan (65.8% on run 012, 65.1%
  on the frozen netlist's placement);
- the cell count is over twice the plan's estimate, because the gather
  rotates a 128-byte window in each of eight lanes (see the specification,
  Word gather);
- `nf` of 3, 5, 6 and 7 run at 1.28 to 1.54 cycles a line, not one,
  because such a line completes more words than the crossbar places in a
  cycle, or its fields' words meet in one staging column (specification,
  Word gather; `make schedule-report`);
- three mutants of the sign-off draw survive the benches (28 of 30 and 19
  of 20 are caught, 27 and 18 by the port bench alone, which is what
  counts at a release); none of them changes what the specification
  fixes, and the verification notes give the reason for each;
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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | the back end, stage by stage |
| `make layout-image` | `doc/layout.png` from the final GDS |
| `make release-layout`, `make release` | run 012's routed database rebuilt from its own commit, then release 1.0: both `--release` sign-off runs, the own checks, the ECO and the hand-off of both designs (hours; outside CI) |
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
gather check and the flow through global placement with its checks. On a clean clone at commit
22398b9 it took 18 minutes (1,104 s), with a 6-thread sign-off run and a
hand-off run beside it, most of it in the flow through global placement.
At commit a32c754 it took 22 minutes (1,329 s), beside two repair runs on
the global-route wires and the start of a detailed-routing round. At commit
80d2919, after the last change to a file that CI reads, it took 28 minutes
(1,681 s), beside run 041's 6-thread detailed route.

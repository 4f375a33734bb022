# Biak-SLU

Biak-SLU is the segment load unit of the server processor's out-of-order
vector core. It executes RISC-V unit-stride segment loads (2 to 8 fields,
8- to 64-bit elements, 512-bit registers) from whole 64-byte L1D lines. A
sequencer keeps the records of up to 80 operations, with full descriptors
for the oldest 16, and requests the lines. They return out of order into a
128-line buffer, a gather crossbar builds whole register words from each line and
the one before it, and a 64-register staging buffer writes the destination
registers with byte enables. It is one flat ASAP7 block, `biak_slu`, at
850 MHz at the slow corner, with 16 two-port macros. The poisoned-line ECO
is the level `biak_slu_eco`, with the same top cell.

![Routed layout, run 061](doc/layout.png)

The picture is the GDS of run 061 (`make layout-image`, KLayout with the
platform's layer colours): the 16 macros in four corner groups (their views
are empty boxes in the kit), the data-path column between them, and the
routed cells. Run 061 is the first routed layout of the current RTL
(commit 2db136f and later, with the operation records), made at commit
3bc8089 (record `runs/061_first_route.rst`). It is not signed off
(below).

## Current RTL

Since commit 2db136f the operation table holds a 49-bit record for each
of 80 operations, and the reader, drain and completion read full
descriptors from a window of the oldest 16 (specification, Line buffer
and line table). With the 16-entry table of the frozen RTL, two-line
full-length operations ran at 1.09 cycles a line at an L1D latency of 20
and 3.79 at 110. They now run at one line a cycle up to a latency of 122,
where the line buffer binds every shape alike (bench run `long_latency`,
record `runs/055_operation_table.rst`). A flat table of 72 full
descriptors filled 73.1% of the locked core, and its tree step failed in
detailed placement (run 055). The `shift` constraints hold the scan
flops' SE pins and the register-file enables, so that every register is
clocked in shift (commit 62fbc09).

Runs 056 and 057 are `make gds` from an empty build folder at the RTL of
commit 2db136f (run 057 at commit cd92ef7, with the same RTL and flow
files), at 8 threads and detailed routing at 6. The slack and buffer figures of
every stage up to detailed routing, and round 0's violation counts at
50% and 70%, are equal in both, so the flow repeats at a fixed thread
count. The synthesized netlist has 144,895 cells (62.8% of
the core with scan flops). Placement with its setup repair ended at
-10.4 ps (placement estimate), and the tree step with its repair at -8.9
ps setup and +9.4 ps hold, after 6,652 hold buffers. Global routing
ended with no overflow at the calibrated capacities, after ten extra
iterations, with -128.2 ps setup and -32.6 ps hold in its estimate before
the repair on its wires. That repair (801 buffers for slew and load, 569
for hold) left -47.2 ps setup and +8.4 ps hold, and its incremental
global route ended with congestion (GRT-0115; the overflow count was not
reported). In run 057, detailed routing's round 0 took 66 minutes and
left 71,905 violations (run 051's left 44,059), and round 1 took 71
minutes and left 15,789 (run 051's left 6,812). The router's own peak
was 44,646 MB, of the machine's 48,327 MB. Round 2 had reached 80% of
the die with 13,744 violations when that run was stopped, so the current RTL has no routed
layout yet (record `runs/055_operation_table.rst`).

Run 058 (the same flow from an empty build folder, at commit 25dd5b4,
detailed routing from e15097f) repeated every figure of run 057 through
round 1, and took 1 h 42 min to detailed routing, 38 min for round 0
and 48 min for round 1; it was stopped in round 2. The router now writes
a marker report after every round, and `make marker-map` maps a round's
markers beside the placement density. The cells fill 72.4% of the free
area at global placement, so the placer raises the flow's target
density of 0.50 to 0.73, and to 0.79 after its timing-driven buffering;
after the tree the standard cells cover about 75% of the free area. In
round 1 the markers per 5 um bin rise from about 10 at a density of 0.6
to 0.8 to 22 at 0.8 to 0.9 and 49 over 0.9, and 41% of them lie in the
south strip under the line-buffer groups, most under the west group,
where the walk queue, the setup pipelines and the address registers sit
beside the response register and the banks' hold buffers. Run 059 moved
the request pins under the data-path column: at global placement the
request side stayed in the strip, so that change was not kept. Run 060,
a probe with a soft blockage over that strip, moved the request side
above the west group and doubled the bins over 0.8 (63 to 132), so it
was not kept either (record `runs/058_south_strip.rst`, picture
`runs/058_markers_round1.png`).

Run 061 is `make gds` at commit 3bc8089 from detailed routing on, on
run 058's results up to it, which the build folder had kept. Detailed
routing at 6 threads ended with no violation after round 21, in 2 h 49
min with a peak of 46.1 GB: round 2 removed few violations (15,789 to
13,731), round 3 removed 84% of the rest, and the later rounds took
minutes each. The repairs on the routed database and the final steps
took 26 minutes. The threshold swaps on the extracted route took setup
at SS from -87.4 to -25.5 ps in the flow's extraction.

## Sign-off of run 061 (current RTL)

`signoff run signoff/biak_slu.toml --record` on run 061's layout (58
minutes) ended `SIGNOFF FAIL` with 25 checks passing, routing (no router
violation), drc, lvs, gatesim (24 of 24), bench, equiv, coverage,
mutants, ir, power, sdc and goals among them. It fails slack and clocks
and leaves electrical open; its figures are in `runs/signoff.csv`. Rows
for the three items are in `signoff/pending` since that run, so a run on
the same layout would end `SIGNOFF OPEN`; none of it is signed off.

| Check | Run 061 | Left for a fix on the routed database |
|---|---|---|
| Setup | -10.4 ps at SS (`l1d_rsp_id[1]` into `u_line_table.hit_trap`, 2 of 30,640 endpoints), +122.7 ps at TT, +185.9 ps at FF; `shift` +4,010 ps at SS | a faster or added cell on the two paths |
| Hold | +14.2 ps at SS, +2.6 ps at TT, -5.1 ps at FF in `func` and `shift` (11 endpoints, 32.3 ps in all: a scan hop into an SI pin, two L1D response-data inputs, `scan_in[14]`, register paths) | a delay cell on each path; no flavour swap serves |
| Slew over 320 ps | 5 pins at SS (worst 343.7 ps), 1 at TT, 1 at FF: the loads of `net45501`, a BUFx6f (already SL) with 8 sinks over 109 x 55 um | a buffer that splits the net |
| Clock-pin slew at TT | 115.2 ps (limit 60 ps), 21 of 14,512 pins over, on five leaf nets whose drivers are already SL; the worst has 11 sinks over 75 x 36 um and 170 um of wire | a clock buffer that splits the net |
| Port-register spread | 45.4 ps at SS (sign-off limit 58.8 ps, passes); 698 of 1,938 over the plan's 30 ps at SS, 233 at FF (`make check-clock`) | |
| Routing, LVS, DRC | pass: 0 router violations, LVS 7 of 7, deck clean | |
| Static IR drop, power | 2.10%; 148.9 mW at TT on the sustained workload (macros 97.6 mW) | |

The own checks on run 061's layout: `make check-slvt` 6.8% (pass),
`make check-scan` 16 chains of 14,512 flops (pass), `make
check-final-floorplan` open on utilization and the column (73.4%, densest
bin 91.5%). The poisoned-line ECO on this layout (run 062, `make eco`)
takes two spare gates beside the response-status registers, adds no
cell, routes its four nets in a
window with no violation after round 0, and touches 9 of 166,848
instances (`make eco-count` passes). Its own run ended `SIGNOFF FAIL`
with 26 checks passing (frozen 11 of 11, equiv, gatesim 24 of 24,
routing, drc, lvs among them), failing slack and clocks on run 061's
misses and record on run 052's recorded figures; electrical was open.
A second run with `--record`, after the pending rows were written, ended
`SIGNOFF OPEN` (26 pass; slack, clocks and electrical open), and its
figures are the ECO rows of `runs/signoff.csv`.

`make handoff handoff-cases` on run 061's layout and its ECO wrote both
folders, which pass the hand-off check with all 12 views each (the
damaged copy fails on its two). The integration notes' figures and
release 1.0 are still of the RTL before commit 2db136f.

## Sign-off of run 051 (RTL before commit 2db136f)

`signoff run signoff/biak_slu.toml --record` on run 051's layout, the
flow's default (`make gds` with the flow files of commit d1bb777, run
on 4e380cb with those changes not yet committed), passed 27 checks, routing, drc, lvs, slack,
clocks, ir, gatesim (20 of 20) and mutants among them, and failed only
`electrical`: 3 pins at FF at 321.7 ps against the 320 ps limit, none at
SS and TT (row `biak_slu:electrical` in `signoff/pending`). Its figures
are in `runs/signoff.csv`. The run was made with that row taken out of
the list, so it ended `SIGNOFF FAIL`; the row is back. Runs 053 and 054 add one buffer on the
routed database: electrical then passes, but the window-routed nets
break the routing or the drc check beside line-buffer bank 5's pins
(below), so the default stays run 051's route (`SLEW_REPAIR=0`).

| Check | Run 043 (release 1.0's layout) | Run 051 (slew repair on the global-route wires) | Run 053 (one buffer on the routed database) |
|---|---|---|---|
| Setup at SS | +9.3 ps | +8.2 ps (`l1d_rsp_id[0]` into `hit_op[1]`); TT +150.9 ps, FF +226.7 ps | +8.0 ps |
| Hold | +4.6 ps at SS, +0.6 ps at FF | +9.3 ps at SS, +13.0 ps at TT, +1.1 ps at FF | +9.4 ps at SS, +1.1 ps at FF |
| Slew over 320 ps (SS, TT, FF) | 74, 74, 102, worst 456 ps | 0, 0, 3, worst 321.7 ps at FF | 0, 0, 0, worst 305.3 ps at FF |
| Clock-pin slew at TT | 54.3 ps | 54.2 ps | 54.2 ps |
| Port-register spread (sign-off limit 58.8 ps) | 52.8 ps at SS | 49.7 ps at SS, 45.1 ps at TT, 43.2 ps at FF | 49.6 ps at SS |
| Routing, LVS, DRC | pass | pass (0 router violations, 0 opens, 0 shorts) | routing fails: 8 router-rule violations at one spot, all on `net42597`; LVS and DRC pass |
| Static IR drop | 2.11% on VDD, 1.71% on VSS | 2.11%, 1.71% | 2.11%, 1.71% |
| Power, sustained workload at TT | 146.1 mW | 146.1 mW | 146.1 mW |
| Verdict | `SIGNOFF FAIL` (`--release`), 28 pass, electrical fails | `SIGNOFF FAIL`, 27 pass, electrical fails | `SIGNOFF FAIL`, 27 pass, routing fails |

### The slew finding

Run 043's 74 slew pins sat on five long, high-fanout nets of the
select-base copies (design review G1), and the repair on the routed
database could not mend them in place. Five attempts on the routed
database are recorded (`runs/042_routed_repair.rst`,
`runs/046_slew_buffers.rst`, `runs/049_route_fix.rst`): threshold swaps
(3 of 77 pins), buffers routed on the whole block (out of memory), and
buffers routed in windows whose copies hold the neighbours as
obstructions, which left router-rule violations beside the rerouted nets
(runs 048 and 049).

The cause lies before detailed routing (record
`runs/051_grt_slew_repair.rst`): the repair on the global-route wires
repaired slew first and setup after it, and the gates that its setup
repair cloned drove nets that were never repaired. Three of the five
nets were already over 320 ps in that step's own estimate (up to 388
ps). The step now repairs slew again after the setup repair, at a 30%
margin (the extracted slews ran up to 21% over the estimate), and hold
after that. Run 051 is the whole flow from that step on (`make gds`, 89
minutes, the earlier stages cached): 108 more nets buffered (173
buffers), detailed routing with no marker after round 5 in 1 hour 11
minutes at 6 threads (39.6 GB), and the repair on the routed database as
before (671 swaps). Its sign-off fails only on 3 pins at FF, 1.7 ps over
the limit, loads of a 64-load net whose driver is already the fastest
flavour; the flow's own extraction read them at 313.4 ps.

### Repair on the routed database

The last misses are repaired on the detailed route in scripted steps,
each of which saves its result (back-end notes, Repair on the routed
database; record `runs/042_routed_repair.rst`):

1. `route_clock_slew.tcl` times the extracted route at TT alone and makes
   the clock buffers over the worst clock pins faster (run 051: 61.3 ps
   to 54.2 ps);
2. `route_repair.tcl` times the extracted route at SS and FF, repairs
   setup with threshold swaps only, swaps the drivers of pins over 97% of
   the slew limit, and makes the clock buffers of macros with hold misses
   faster;
3. `route_apply.py` makes the swaps on the routed database with the
   database alone and stops if a cell moved or a net lost a wire (`make
   route-apply-cases` shows it stopping on a size change).

With `SLEW_REPAIR=1` the slew repair with buffers follows (back-end
notes, Slew repair with buffers): `route_slew.tcl` buffers each net with
a pin over 300 ps, `route_conflicts.py` takes the wires off the nets that
run over the new cells, `eco_route.py` routes those nets in windows of the
database and `eco_splice.py` puts the wires in, `route_cleanup.py` routes
again the nets at the windows' own markers, the fix pass
(`ROUTE_FIX=1`) routes again both nets of each place of a sign-off
routing report (`flow/route_fix/markers.txt`, written by
`scripts/route_fix_markers.py`, now from run 053's report) with their
neighbours within 0.1 um, `route_restore.py` gives every other net its
swapped wire back, and a second pass of steps 2 and 3 follows.

On run 051's route the slew repair buffers one net (one BUFx24) and
routes 9 nets again in one window (run 053): electrical passes at every
corner and setup is +8.0 ps, but the routing check fails on 8
router-rule violations beside line-buffer bank 5's pins, all on one of
the rerouted nets, whose window held its neighbours as obstructions. The
fix pass at that spot routes 14 nets again in one window, which the
router left clean after round 5 (run 054); that layout's sign-off then
failed drc on 2 markers of M4.S.2 at (194.51, 7.98) um, at the same spot.
That run was stopped before its routing check finished. Beside line-buffer bank 5's M4 pins the window routes
keep breaking the rules that the full route keeps (runs 048, 053, 054),
so `SLEW_REPAIR` stays 0. The net read 219.8 ps in the global-route
repair step's own estimate, just under the 224 ps that its 30% margin
repairs, and 313.4 ps extracted; buffering it in that step, before the
whole-block route, is the next attempt (record
`runs/051_grt_slew_repair.rst`).

## Release 1.0

Release 1.0 is commit 1da56f6 of `main`, with the frozen design on run
043's layout and the poisoned-line ECO made on it. Later commits add the
slew repair with buffers (`SLEW_REPAIR=1`, off by default) and the slew
repair after the setup repair on the global-route wires (run 051, the
flow's layout since), which the release, its ECO and its hand-off views
do not use. It replaces the first release 1.0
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
damaged copy fails on exactly its two damaged views). For release 1.0
they were made on run 043's layout and its ECO; `make handoff` now makes
them on the flow's layout, run 061, and its ECO (run 062), where both
folders pass the same check (`make handoff handoff-cases`, this session);
those views are of a layout that is not signed off. The integration notes
(`doc/integration.rst`) cover the pins, the timing models, clock latency,
power and bumps, reset and scan, and the ECO.

## Targets

SS is 0.63 V, 100 C. Figures of the current RTL come from run 061's
layout (commit 3bc8089): its whole sign-off run (`runs/signoff.csv`) and
the own checks at the same layout. Figures of run 051's layout, of the
RTL before commit 2db136f, come from its sign-off run (Sign-off of run
051 above; `runs/signoff.csv` held its figures until run 061) and the own
checks there, where a row names another run.
Figures of the ECO come from its own run on the ECO of run 051's layout
(run 052); those of the ECO on run 061's layout (run 062) are under
Sign-off of run 061 above and in its record. Release 1.0's figures (run 043 and its ECO, run 045) are in
its records and in the integration notes.

| Target | Limit | `biak_slu`, run 061 (current RTL) | `biak_slu`, run 051 | `biak_slu_eco`, run 052 |
|---|---|---|---|---|
| Setup, 5% OCV, 35 ps uncertainty | slack >= 0 at 1,176 ps | -10.4 ps at SS (open: `l1d_rsp_id[1]` into `u_line_table.hit_trap`, 2 endpoints), +122.7 ps at TT, +185.9 ps at FF; -87.4 ps before the repair on the routed database (flow's extraction) | +8.2 ps at SS (`l1d_rsp_id[0]` into `u_line_table.hit_op[1]`), +150.9 ps at TT, +226.7 ps at FF; before the repair on the routed database -62.4 ps (flow's extraction) | +8.2 ps at SS, +150.9 ps at TT, +226.7 ps at FF (the frozen design's paths) |
| Hold at SS, TT and FF | slack >= 0 | +14.2 ps at SS, +2.6 ps at TT, -5.1 ps at FF (open: 11 endpoints) | +9.3 ps at SS, +13.0 ps at TT, +1.1 ps at FF | +9.3 ps at SS, +13.0 ps at TT, +1.1 ps at FF |
| Port budgets | issue 590 ps, line return 530 ps, register-file write 470 ps, L1D request 530 ps | set in the SDC as the limits give (sign-off `sdc` passes) | set in the SDC as the limits give (sign-off `sdc` passes); output setup +160.2 ps at SS, output hold +39.9 ps at FF | as the frozen design (sign-off `sdc` passes) |
| Port-register spread | 58.8 ps (sign-off), 30 ps (plan) | 45.4 ps at SS (sign-off passes); 698 of 1,938 over the plan's 30 ps at SS, worst -45.4 ps, 233 at FF (`make check-clock`, open) | 49.7 ps at SS, 45.1 ps at TT, 43.2 ps at FF (sign-off passes); 42 of 1,707 over the plan's 30 ps at SS, worst +43.5 ps, 1 at FF (`make check-clock`, open) | the tree unchanged |
| Clock-pin slew | at most 60 ps at TT | 115.2 ps (open), 21 pins over; 121.8 ps before the repair | 54.2 ps (61.3 ps before the repair) | 54.2 ps |
| Slew and load | 320 ps, 23 fF | 5 pins at SS (worst 343.7 ps), 1 at TT, 1 at FF (open), loads of one net | none at SS and TT, 3 pins at FF at up to 321.7 ps (open; 74, 74 and 102 on run 043's layout); none over the load limit | 3 pins at FF (open, the frozen layout's) |
| Routing, DRC, LVS | no marker, no error | no router violation (after round 21); DRC deck clean; LVS passes | no router violation, open or short; DRC deck clean (258 rules); LVS traces every net to the cells' pins | the same; the frozen table passes with the three removed ties listed |
| Global-route overflow | none | none after the extra iterations (run 058's global route); the incremental route after its repair ended with congestion (GRT-0115) | none after the tree (run 041, calibrated capacities) and after the repair on its wires (run 051) | the ECO's four nets routed again in a window around them, no marker after round 2 (12 after round 0) |
| Change count of the ECO | under 2% of instances; outline, pins, macros and grid unchanged | the ECO on this layout (run 062): 9 of 166,848 instances other than fillers (0.005%); outline, pins, macros and grid unchanged (`make eco-count`) | | 9 of 144,847 instances other than fillers (0.006%): two spare gates and the changed register rewired, three tie cells removed, three cells on changed nets; outline, pins, macros and grid unchanged (`make eco-count`) |
| Static IR drop | at most 3% per rail | 2.10% | 2.11% on VDD, 1.71% on VSS | 2.11% on VDD, 1.71% on VSS |
| Power on the sustained workload | reported | 148.9 mW at TT (macros 97.6 mW) | 146.1 mW at TT (macros 97.5 mW, run 043) | 146.1 mW at TT |
| Line return to staging write | at most 8 cycles | 5 cycles over 1,196 lines (`make check-latency`, RTL of run 061) | 5 cycles over 1,196 lines (`make check-latency`) | the same pipeline |
| Squash of younger lines | one cycle | 1 cycle over 22 faults (`make check-latency`) | 1 cycle over 22 faults (`make check-latency`) | the same pipeline |
| Throughput | `kib_cycles * slices <= 64` | 16.000 x 4 = 64.0 (sign-off `goals` passes) | 16.000 x 4 = 64.0, at the limit (sustained rate) | 16.000 x 4 = 64.0 |
| SLVT share | at most 32% of cells | 6.8% (10,904 of 160,931 cells, `make check-slvt`) | 5.8% (8,040 of 138,930 cells, `make check-slvt`) | not run |
| Idle power | at most 15% of full-load power | 0.9%: standard cells 0.438 mW idle at TT against 51.268 mW on the sign-off workload (`make check-idle-power`) | 0.8%: standard cells 0.383 mW idle at TT against 48.598 mW on the sign-off workload (`make check-idle-power`) | not run |
| Scan shift, 16 chains | every chain shifts | 16 chains, 14,512 flops, each shifts through its `scan_out` (`make check-scan`) | 16 chains, 9,057 flops, each shifts through its `scan_out` (`make check-scan`) | not run |
| Four-state run after reset | no unknown control output | none after reset, 11 writes and 4 completions (`make xcheck`, Icarus) | none after reset, 11 writes and 4 completions (`make xcheck`, Icarus) | not run |
| Utilization, aspect | 47% at 1.6:1 | 62.8% of the core synthesized (open), 68.8% placed (sign-off figure); core 235.008 x 147.150 um | 53.5% of the core synthesized (open), 58.8% placed with the tree, repair and hold buffers (run 043); core 235.008 x 147.150 um | as the frozen design |
| Die area | at most 36,300 um2 | 36,251 um2, the same outline | 36,251 um2 (239.328 x 151.470 um) | the same outline |
| Column density | at most 60% in any bin | 91.5% in the densest 14.7 um bin (open), 73.4% over the whole column (`make check-final-floorplan`) | 71.3% in the densest 14.7 um bin (open), 59.4% over the whole column (`make check-final-floorplan`) | not run |
| Cells | 100,000 in the locked limits (sign-off `size` passes) | 144,879 synthesized (sign-off), 160,931 placed with the tree, repair and hold buffers | 124,000 synthesized, 138,930 placed with the tree, repair and hold buffers | 123,690 synthesized from the patched RTL |

## Status

Closed:

- **RTL freeze at commit 0a3724f.** Later RTL changes need a reason from
  a report, a review or a failing test (record `runs/014_rtl_freeze.rst`).
  Two followed: the rotating gather (commit f4a6133, from the global-route
  overflow) and the operation records with the descriptor window (commit
  2db136f, from the failing `long_latency` run);
- the line rate of two-line full-length operations at long L1D latencies:
  one line a cycle up to a latency of 122 on the RTL (`long_latency`), and
  random traffic with faults and kills at 40 to 120 cycles passes
  (`long_faults`, record `runs/055_operation_table.rst`);
- `shift` constraints that clock every register: SE of the scan flops and
  the register-file enables held by case analysis, the `scan_en` port
  free; the constraint check judges endpoints and clock arrivals in both
  modes and fails the old constraints (`make flow-check-cases`);
- specification, interface specification, design review tables (six
  reviews: the plan twice, the changed data path, the ECO plan, the
  edge-row floorplan and the rotating gather, and the findings of runs
  008 to 016, C1 to C8),
  reference and schedule models, two Murphi protocol models;
- full-size RTL with `XBAR_SLICES = 4`;
- testbench: twelve runs pass, and three runs of a probe bench on the clock
  gate enables and the staging writes. Since commit cd24b18 the port
  bench also checks the squash bound with `l1d_req_ready` low, first
  presentations after a kill, the line-address wrap at 2^42 and the
  reader-cycle bound of `nf` 3, 5, 6 and 7, each seen to fail on a
  scratch copy with a fault (verification notes, Results). The latency check of the line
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
  which fails on a moved macro, a wider die, 3% of the cells moved and a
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
- the cause of run 043's 74 slew pins: the repair on the global-route
  wires repaired slew before its setup repair made the nets of cloned
  gates; it now repairs slew again after setup and hold after that, and on
  run 051's layout no pin is over the limit at SS and TT, with every
  other sign-off check passing (record `runs/051_grt_slew_repair.rst`,
  design review G1);
- the detailed route of the current RTL (run 061): no router violation
  after round 21, in 2 h 49 min at 6 threads; its sign-off passes
  routing, drc, lvs, gatesim (24 of 24), bench, equiv, coverage, mutants,
  ir, power and sdc (record `runs/061_first_route.rst`);
- the register-file models' check on a read and a write of one address
  starts after the first idle cycle, so that a gate-level run that starts
  every register at one does not stop before reset (`make
  check-macro-model-cases`);
- the bench's LINE_CREDITS probe at 128 (at reset, after the values 0 and
  200, and after an exception hold, a kill and a reset) puts 144 lines
  at 200 cycles of latency, so all 128 credits are used and exactly 128
  lines must be in flight (commit aed968f). A copy of the RTL that stores
  127 for 0 and for values above 128 fails `+test=config`; the earlier
  probe used one 9-line operation and could not tell 127 from 128;
- `make signoff` runs the sign-off, the own checks and the ECO's own run
  one after another, each into `build/signoff/steps/STEP.log`, and ends
  with a summary of each step's result and the lines that name each miss
  with its figure, then `make signoff: FAIL` (exit 1), `OPEN` (exit 0,
  every miss left on `signoff/pending`, as the sign-off's own `SIGNOFF
  OPEN`) or `PASS`. Before, a failed step showed only make's error line
  at the end. `make check-clock` now leaves the port registers' 30 ps
  item open under the `clock_port_skew` row, as the floorplan check does
  for utilization and the column, and `make release` gives the own
  checks an empty pending list (back-end notes, Sign-off).

Open (see `signoff/pending` and `runs/`):

- the sign-off of the current RTL: run 061's layout fails slack (setup
  -10.4 ps at SS on 2 endpoints, hold -5.1 ps at FF on 11 endpoints) and
  clocks (clock-pin slew 115.2 ps at TT, limit 60 ps), and leaves 5 slew
  pins open (rows `biak_slu:slack`, `biak_slu:clocks` and
  `biak_slu:electrical`; Sign-off of run 061 above). Each needs a cell
  added on the routed database, which the repair there, by flavour swaps
  in place, cannot do. Then the ECO's own sign-off on the fixed layout,
  the hand-off views and the integration notes' figures of both designs;
- the placement density of the current RTL: 72.4% of the free area at
  global placement and about 75% after the tree, on the locked die;
  detailed routing leaves most markers in bins over 0.8, and 41% of
  round 1's in the south strip (record `runs/058_south_strip.rst`). Why
  the placer puts the request side under the west line-buffer group is
  not known;
- slew on the RTL before commit 2db136f: 3 pins at FF over the 320 ps
  limit by up to 1.7 ps on run 051's layout, loads of one 64-load net
  whose driver is already the fastest flavour. One buffer on the routed
  database mends them, but its window routes break the routing check
  (run 053: 8 router-rule violations) or, after the fix pass, the drc
  check (run 054: 2 markers of M4.S.2) at one spot beside line-buffer
  bank 5's pins, where run 048 had its deck markers too (record
  `runs/051_grt_slew_repair.rst`). Every other check of the sign-off
  passes on run 051's layout;
- the ECO rebuilt on run 051's layout (run 052) gives 9 of 144,847
  instances touched (`make eco-count`, with its four failing cases) and a
  window route with no marker after round 2, and its own run ends
  `SIGNOFF OPEN` with 28 checks passing (frozen 11 of 11, equiv, gatesim
  24 of 24, routing, drc, lvs among them) and only electrical open, on
  the frozen layout's 3 pins. `make handoff handoff-cases` on run 051's
  layout and that ECO wrote both folders, which pass the hand-off check
  with all 12 views each (the damaged copy fails on its two), as they do
  on run 061's and run 062's; the integration notes still give release
  1.0's figures. The ECO on run
  061's layout (run 062) touches 9 of 166,848 instances, and its own run
  fails only on run 061's misses (and record, before its figures were
  recorded again);
- release 1.0 is therefore not signed off, and its `--release` runs fail
  on the open item (Release 1.0 above);
- `make signoff` has not run end to end from a clean checkout with an
  empty build folder: a clean clone rebuilt the layout through the
  repair on the global-route wires (run 044, byte for byte), and run 061
  reached the GDS from run 058's results up to detailed routing. From an
  empty folder the flow to the GDS takes about 4 h 55 min here (1 h 40
  min to detailed routing, 2 h 49 min of it, 26 min after it), and the
  sign-off 58 minutes more (row `clean_rebuild`). From a clean checkout
  of commit 21d7168, `make signoff` exited with 2 and its last lines named
  no failed step. Of its steps, `make check-clock` failed in both modes
  on run 061's layout (the port registers above), while both sign-off
  runs end `SIGNOFF OPEN` under their pending rows with exit 0. With the
  summary and the open port-register item, run 061's figures lead to
  `make signoff: OPEN`, which is not signed off. Run 063 (`make gds` from
  an empty build folder at commit 9903556, 8 threads, detailed routing
  at 6) reached the GDS in 4 h 29 min with run 061's figures at every
  stage read (71,905 and 15,789 violations after rounds 0 and 1, none
  after round 21, 821 swaps). On it, the steps of `make signoff` up to
  the ECO, run by `scripts/signoff_steps.sh` in two groups side by side,
  gave: `signoff run` `SIGNOFF OPEN` (26 pass, record among them; slack,
  clocks and electrical open with run 061's figures), check-clock and
  check-final-floorplan OPEN, and check-slvt, check-scan, check-scan-cases,
  check-clock-cases, check-idle-power, check-idle-power-cases and
  route-apply-cases PASS. The layout-independent checks passed on the
  same RTL that day. `make eco-signoff` was not run on run 063, so
  `make signoff` has still not run end to end as one command;
- 698 of 1,938 port registers lie more than the plan's 30 ps from the
  mean at SS on run 061's layout (worst -45.4 ps) and 233 at FF, though
  the sign-off's spread, 45.4 ps, is within its 58.8 ps (42 of 1,707 on
  run 051's layout). `make check-clock` reports the item open under the
  `clock_port_skew` row; that row, like the `utilization` and
  `column_density` rows of the floorplan check, opens its item whatever
  the figure, and the check prints the figure of the layout it read;
- the netlist is larger than the plan allows for: 144,895 cells fill
  62.8% of the locked core against the plan's 47%, because of the
  rotating gather (design review G2, 53.5% before commit 2db136f) and the
  operation records, and the gather's zero mask only clears bytes that are
  never written (G3);
- the data-path column is 73.4% full on run 061's final layout, and its
  densest bin 91.5%, over the plan's 60% (69.8% and 80.6% after
  placement in run 056; 59.4% and 71.3% on run 051's layout);
- the cell count is over the plan's estimate, because the gather rotates
  a 128-byte window in each of eight lanes (specification, Word gather)
  and the table keeps 80 operation records;
- `nf` of 3, 5, 6 and 7 run at 1.28 to 1.54 cycles a line, not one,
  because such a line completes more words than the crossbar places in a
  cycle, or its fields' words meet in one staging column (specification,
  Latency and throughput, and Word gather; `make schedule-report`);
- three mutants of the sign-off draw survive the port bench (93.3% of
  all and 90% of the control mutants are caught, at the release bars,
  in the CI's function checks at commits 0f69ddf and cd24b18); none of them changes
  what the specification fixes, and the verification notes give the
  reason for each;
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
| `make signoff` | GDS, bump file, `signoff run`, the project's own checks, then the ECO and its own run, one after another, ending with a summary of each miss and its figure and `make signoff: FAIL`, `OPEN` or `PASS` (hours; outside CI; only `SIGNOFF PASS` of both runs is signed off) |
| `make signoff-steps-cases` | the step runner of `make signoff` on stand-in steps that pass, stay open and fail (in CI) |
| `make eco-sources`, `make eco-rtl-sim` | the patched RTL and bench under `build/eco`, and the ECO bench runs |
| `make eco`, `make eco-count`, `make eco-signoff` | the ECO stage on the frozen routed database (or on `LAYOUT`, with `ECO_BASE_COMMIT` for a database of an older RTL), the change count against it, and `signoff run signoff/biak_slu_eco.toml` |
| `make check-latency` | the line pipeline and squash latency on the RTL |
| `make check-gather`, `make prove-gather` | the gather against the frozen RTL's gather, by simulation (in CI) and by proof, each with its failing case |

The test command that CI runs is `make ci`. Its steps run side by side:
the sign-off function checks of `biak_slu` and of `biak_slu_eco` (with the
ECO's early check on its synthesized netlist), the model tests, the
gather check, the cases of `make signoff`'s step runner and the flow
through global placement with its checks. On a
clean clone at commit 80d2919 it took 28 minutes (1,681 s) beside a
6-thread detailed route. At commit fd65d28 it took 38 minutes (2,262 s),
beside two sign-off runs and the hand-off, and at commit 1da56f6 34
minutes (2,066 s) beside the ECO's 8-thread release run. Since the CI
steps run side by side, clean clones passed in 16 to 18 minutes: 938 s
alone at commit 9cf9e2e, and 954 s at commit 8e2d08f beside run 049's
swap pass and final steps, and 934 s at commit d1bb777 beside the
hand-off. With the operation records the CI's global placement alone
takes about 15 minutes (927 s): clean clones passed at commit 0f69ddf in
2,796 s beside run 056's tree and global-route steps, and at commit
7ff34e5 in 2,410 s beside its repair and detailed route. CI aims at 20
minutes. At commit cd92ef7 the CI passed in 2,186 s. At commit
cd24b18 (new bench checks) a clean clone passed the sign-off function
checks of both designs, the model tests and the gather check beside run
057's detailed route. Its placement step was stopped twice, to leave
memory to that route. A clean clone at commit c74793c passed the same
four steps, and the kernel stopped its floorplan step (signal 9) for
memory beside the route. The placement step has therefore not run to
the end since commit cd92ef7, and its inputs have not changed since.

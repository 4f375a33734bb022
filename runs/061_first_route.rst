Run 061: the first routed layout of the 80-operation RTL, its sign-off and its ECO
=================================================================================

Start
-----

The build folder came back with run 058's results through the repair on
the global-route wires (``5_1_grt.odb``). The checkout was new, so every
committed file was newer than those results. The result files were
touched once each in the order of their old dates, and ``make -n gds``
then named only detailed routing and the steps after it. Between commit
25dd5b4 (run 058's flow files up to global routing) and commit 3bc8089
(this run) no file changed that a step up to global routing reads; the
only change to detailed routing is the marker report after every round
(commit e15097f).

Run 061 is ``make gds NUM_CORES=8`` at commit 3bc8089 (RTL of commit
2db136f), from detailed routing on, at 6 threads for detailed routing.

Detailed routing
----------------

It ended with no violation after round 21, in 2 h 49 min (pin access
10 min), with a peak of 46,097 MB of the machine's 48,327 MB (the
router's own log). Rounds 0 and 1 left the same counts as runs 056 to
058.

.. list-table:: Run 061, detailed routing by round (router log)
   :header-rows: 1

   * - Round
     - Violations after it
     - Time
   * - 0
     - 71,905
     - 35 min
   * - 1
     - 15,789
     - 41 min
   * - 2
     - 13,731
     - 33 min
   * - 3
     - 2,198
     - 20 min
   * - 4
     - 940
     - 4 min
   * - 5 to 9
     - 475, 414, 305, 288, 77
     - 10 min
   * - 10 to 12
     - 16, 15, 15
     - 2 min
   * - 13 to 21
     - 7, 7, 7, 1, 1, 1, 1, 1, 0
     - 12 min

Round 2 removed few violations (15,789 to 13,731) and took as long as
round 1; round 3, with the router's larger ripup regions, removed 84% of
what was left. So runs 056 to 058, which were stopped in round 2, had
not yet reached the rounds that converge.

Repair on the routed database
-----------------------------

- Clock-pin slew at TT (``5_3_clock_slew.log``): 121.8 ps worst with 38
  pins over 60 ps before it; 12 clock buffers made faster; 115.2 ps worst
  with 22 pins over 60 ps after it. The five drivers still over are
  already the fastest flavour. The worst net,
  ``clknet_3_3__leaf_clk_read_regs`` (a BUFx12 of the read-side group),
  has only 11 sinks, but they spread over 75 x 36 um and its wire is
  170 um long (a probe of ``6_final.odb``); the second,
  ``clknet_2_2_0_clk_stage_regs``, has 15 sinks over 31 x 9 um and 84 um
  of wire (85.8 ps).
- Threshold swaps on the extracted route (``5_4_route_repair.log``): 821
  cells changed flavour. Setup at SS went from -87.4 ps (TNS -2.204 ns)
  to -25.5 ps (TNS -0.071 ns) in the flow's extraction. Hold at FF stayed
  at -6.1 ps: its hold step only makes a capture pin's own clock buffer
  faster, and every miss here sits on a clock net with several loads, so
  it left them as they are. Five slew pins are left, loads of
  ``net45501``, whose driver ``place45502`` (BUFx6f, already SL, placed
  by the placer's timing-driven buffering) drives 8 sinks over
  109 x 55 um with 240 um of wire.
- Final layout: 165,402 standard cells with the taps (19,590 um2), 16
  macros (4,120 um2), 130,465 fillers (``6_report.log``).

Sign-off
--------

``signoff run signoff/biak_slu.toml --record -j 8 --out
build/signoff/full`` on run 061's layout, 58 minutes. Figures below are
from its log and ``report.json``: setup +122.7 ps at TT and +185.9 ps at
FF, hold +14.2 ps at SS and +2.6 ps at TT, ``shift`` setup +4,010 ps at
SS, port-register spread 45.4 ps (limit 58.8 ps), static IR drop 2.10%,
power 148.9 mW at TT on the sustained workload (macros 97.6 mW), wire
1.195 m, 14,512 registers.

.. list-table:: Run 061 sign-off
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, structure, bench (15), equiv,
       grid, crossings, coverage, rtl, mutants, corners, macros,
       parasitics, constrained, sdc, exceptions
     - pass
   * - lvs
     - pass (7 of 7)
   * - gatesim
     - pass (24 of 24)
   * - power, ir
     - pass
   * - drc
     - pass (3 of 3)
   * - slack
     - fail: setup -10.4 ps at SS (``l1d_rsp_id[1]`` into
       ``u_line_table.hit_trap``, 2 of 30,640 endpoints); hold -5.1 ps
       at FF in ``func`` and ``shift`` on 11 endpoints, 32.3 ps in all;
       the worst five are a scan hop
       (``u_xbar.u_deinterleave.lane_word[123]`` QN into
       ``window[435]`` SI), ``l1d_rsp_data[382]`` and ``[305]`` into
       the response register, ``scan_in[14]`` into
       ``u_reader.progress_op[3]``, and ``u_drain.entry_data[917]``
       into ``u_reader.gen_skew[8]``
   * - electrical
     - open under the pending row: 5 slew pins at SS over 320 ps (worst
       343.7 ps at ``place45495/A``), 1 at TT (330.2 ps), 1 at FF
       (325.3 ps); the loads of ``net45501`` (the row then named run
       051's net)
   * - clocks
     - fail: clock-pin slew at TT 115.2 ps (limit 60 ps), 21 of 14,512
       pins over, in both modes; the other 8 items pass
   * - routing
     - pass (6 of 6; 0 router violations)
   * - record
     - not applicable: ``--record`` wrote 23 figures to ``runs/signoff.csv``
   * - verdict
     - ``SIGNOFF FAIL``: 25 pass; slack and clocks fail; electrical open

Own checks on run 061's layout
------------------------------

- ``make check-slvt``: 10,904 of 160,931 cells, 6.8% (limit 32%), pass.
- ``make check-scan``: 16 chains, 14,512 flops, each shifts through its
  ``scan_out``, pass.
- ``make check-clock``: fail in both modes. At SS 698 of 1,938 port
  registers lie more than the plan's 30 ps from the register mean (worst
  -45.4 ps at ``u_issue.entry_op[0][27]``), at FF 233 (worst +35.9 ps at
  ``u_line_buffer.response_data[321]``). Register insertion at SS 505.8
  to 664.6 ps (skew 158.8 ps), macro clock pins -107.1 to +30.3 ps from
  the register mean. The ``shift`` run gave the same figures.
- ``make check-final-floorplan``: open on utilization (62.8%), the
  column (73.4% over its whole, 91.5% in its densest 14.7 um bin); the
  pin, macro, layer and scan items pass.
- ``make check-idle-power``: standard cells 0.438 mW idle at TT against
  51.268 mW on the sign-off workload, 0.9% (limit 15%), pass.
- ``make check-latency``, ``make xcheck`` and ``make check-arrival`` on
  the RTL of this run: pass (5 cycles from line return to staging write
  over 1,196 lines, a squash of 1 cycle over 22 faults; no unknown control
  output after reset).
- ``make layout-image``: ``doc/layout.png``.

The poisoned-line ECO on run 061's layout (run 062)
---------------------------------------------------

``make eco-synth`` (5 min) and ``make eco`` (about 28 min) on run 061's
``6_final.odb``. The ECO took two spare gates beside the response-status registers
(``spare_status_1`` as the inverter, ``spare_status_9`` as the AND gate),
added no cell and removed three of their tie cells; its four nets were
routed again in one window, with no violation after round 0.
``make eco-count``: 9 of 166,848 instances other than fillers (0.005%,
limit 2%); outline, 1,302 pins, 16 macros and the power grid unchanged;
pass. Its own run (``make eco-signoff``, ``signoff run
signoff/biak_slu_eco.toml -D layout=...``, about an hour beside other runs)
ended ``SIGNOFF FAIL`` with 26 checks passing, frozen (11 of 11), equiv,
gatesim (24 of 24), bench, lvs, drc, routing and mutants among them. It
failed slack (setup -10.7 ps at SS on the same path as run 061's, hold
-5.1 ps at FF on the same 11 endpoints), clocks (the same 115.2 ps) and
record, whose ECO figures were still run 052's (the ECO of the RTL
before commit 2db136f: 123,690 synthesized cells against 145,240 now);
electrical was open on run 061's 5 pins. A second run with
``--record`` (``build/signoff/eco_record``, after the pending rows for
run 061's misses were written) ended ``SIGNOFF OPEN``: 26 checks pass,
slack, clocks and electrical are open under those rows, and its figures
replaced run 052's ECO rows in ``runs/signoff.csv``.

In the same target, ``make eco-count-cases`` failed: its case with
3,000 moved cells passed the count, because 3,000 (3,009 touched) is
1.8% of this layout's 166,848 instances, under the 2% limit, where it
had been over it on the smaller netlists. The case now moves 3% of the
placed standard cells (4,723 of 157,410, so 4,732 touched, 2.836%), and
the count fails on it as it must. The moved-macro and wider-die cases
failed as they must in both runs, and the missing-file case, which the
first run did not reach, in the second.

Hand-off views
--------------

``make handoff handoff-cases`` on run 061's layout and its ECO (about 40
minutes beside the ECO's second sign-off run): both folders pass the
hand-off check with all 12 views, and the damaged copy fails on its two
damaged views (an empty TT SPEF, a missing FF Liberty).

What this leaves
----------------

The layout routes, and every check of the sign-off except slack,
electrical and clocks passes on it. The misses are small and local: two
setup endpoints by up to 10.4 ps, eleven endpoints by up to 5.1 ps of
hold at FF, one net's five slew pins and five clock nets whose drivers
are at the fastest flavour. Each needs a cell added or a net split on
the routed database, which the flow's repair there (flavour swaps in
place) cannot do. The worst setup path (sign-off's report at SS) runs
from ``l1d_rsp_id[1]`` through two input buffers into ``place48742``, a
BUFx6f (SL) driving 80 loads (54.4 fF), whose load ``_269319_``
(OA211x2) then takes 201.6 ps; five more gates lead to
``u_line_table.hit_trap``. Splitting that 80-load net is the likely mend
there; it was not tried. Those fixes, the sign-off of both designs and the
hand-off were not made in this run.

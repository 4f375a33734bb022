Slew repair after the setup repair on the global-route wires (run 051)
=====================================================================

Runs 046 to 049 mended run 043's 74 slew pins on the routed database with
buffers, and every attempt failed the routing check, because the window
copies in which the new buffers' nets were routed hold their neighbours
as obstructions (records ``046_slew_buffers.rst`` and
``049_route_fix.rst``). Run 051 goes to the cause of the slew instead,
which lies before detailed routing, and routes the whole block again.

Cause
-----

The repair step on the global-route wires (``global_route_repair.tcl``)
repaired slew and load first and setup after it. The setup repair then
cloned 32 gates and buffered loads (run 041: 95 buffers, 32 clones), and
the nets that it made were never repaired for slew. A probe on run 041's
result of that step (``5_1_grt.odb``, the step's own global-route
parasitics, not committed) read the five nets that carried run 043's slew
pins:

.. list-table:: Run 041's repair step, global-route estimate, against run 043's sign-off
   :header-rows: 1

   * - Net
     - Loads
     - Worst load slew, estimate
     - Worst load slew, sign-off (SS or FF)
   * - ``net43171``
     - 47
     - 387.8 ps
     - 453 ps
   * - ``net43129``
     - 51
     - 387.1 ps
     - 457 ps
   * - ``net36624``
     - 7
     - 342.4 ps
     - 323 ps
   * - ``net40516``
     - 66
     - 253.3 ps
     - 305 ps (FF)
   * - ``net51834``
     - 22
     - 312.3 ps
     - 315 ps (FF)

Three of the five were already over the 320 ps limit in the step's own
estimate (the report of the step's end listed ``clone52003/A`` at 387.8
ps), so the step left them, and detailed routing, whose wires on these
nets ran mostly on M2 and M3, made them slower still. The extracted slews
ran up to 21% over the estimate (305 against 253.3 ps).

Fix
---

``global_route_repair.tcl`` repairs slew and load again after the setup
repair, at a 30% slew margin (the 21% above with some room), and repairs
hold after that, then legalizes and routes incrementally as before. The
order matters: with the second slew repair after the hold repair (the
first trial of this run, not kept) the new buffers made the write-data
paths of line-buffer bank 5 faster, and hold read -12.6 ps at the step's
end.

.. list-table:: The repair step on the global-route wires
   :header-rows: 1

   * - Figure
     - Run 041
     - Run 051
   * - Slew repair before the setup repair
     - 71 nets, 127 buffers
     - the same
   * - Setup repair
     - 95 buffers, 32 clones, 10 buffers removed
     - the same
   * - Slew repair after the setup repair
     - none
     - 108 violations at the 30% margin, 173 buffers in 107 nets
   * - Hold repair
     - 693 buffers
     - 698 buffers
   * - Setup, hold at the step's end (estimate)
     - -12.0 ps, +0.8 ps
     - -12.0 ps, -0.8 ps (line-buffer bank 5 write data at FF)
   * - The five nets above, worst load slew (estimate)
     - 253 to 388 ps
     - 23 to 109 ps
   * - Global-route overflow
     - none
     - none

The step took 9 minutes 27 seconds. Detailed routing then ran on the
whole block at 6 threads, as the flow does:

.. list-table:: Detailed routing, markers after each round
   :header-rows: 1

   * - Run
     - Round 0
     - Round 1
     - Round 2
     - Round 3
     - Round 4
     - Round 5
     - Time, peak memory
   * - 041
     - 42,435
     - 6,460
     - 5,020
     - 0
     -
     -
     - 2 h 2 min, 39.6 GB
   * - 051
     - 44,059
     - 6,812
     - 5,311
     - 192
     - 2
     - 0
     - 1 h 11 min, 39.6 GB

The repair steps on the routed database followed unchanged
(``make gds``, 89 minutes from the repair step on the global-route wires
to the GDS):

.. list-table:: Repair on the routed database
   :header-rows: 1

   * - Figure
     - Run 041 to 043
     - Run 051
   * - Clock-pin slew at TT, before and after
     - 61.7 ps, 54.3 ps (2 buffers faster)
     - 61.3 ps, 54.2 ps (2 buffers faster)
   * - Setup at SS before the swaps (flow's extraction)
     - -56.4 ps
     - -62.4 ps, TNS -1.78 ns
   * - Hold at FF before the swaps
     - -1.1 ps
     - -2.0 ps
   * - Pins over the slew limit before the swaps
     - 77
     - 9
   * - After the swaps: setup at SS, hold at FF, slew pins
     - +9.3 ps, +1.8 ps, 74
     - +9.6 ps, +1.1 ps, 0
   * - Cells that changed flavour
     - 756
     - 671

No cell was added, moved or removed by the repair on the routed database,
and every net kept its wire (``route_apply.py``: 671 cells changed
flavour, 140,005 nets keep their wires).

Whole sign-off
--------------

``signoff run signoff/biak_slu.toml --record`` on run 051's layout (the
build folder's results, commit 4e380cb with this change to the repair step
and the row ``biak_slu:electrical`` taken out of the pending list for the
run) ended ``SIGNOFF FAIL`` with 27 checks passing, routing, drc, lvs,
slack, clocks, ir, gatesim (20 of 20) and mutants among them, and only
``electrical`` failing:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 572 s
           fail slew/func/FF: 3 pins over; worst u_line_buffer.response_data[375]$_DFFE_PP_/SE 0.3217 ns (at most 0.32)
   SIGNOFF FAIL biak_slu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - Figure
     - Run 043
     - Run 051
   * - Pins over the 320 ps slew limit (SS, TT, FF)
     - 74, 74, 102, worst 456 ps
     - 0, 0, 3, worst 321.7 ps at FF (313.4 ps at SS)
   * - Setup at SS, hold at FF
     - +9.3 ps, +0.6 ps
     - +8.2 ps, +1.1 ps
   * - Port-register spread at SS, clock-pin slew at TT
     - 52.8 ps, 54.3 ps
     - 49.7 ps (0 of 1,965 port registers over 58.8 ps), 54.2 ps
   * - Routing, drc, lvs
     - pass
     - pass (0 violations, 0 opens, 0 shorts)
   * - Static IR drop (VDD, VSS), power at TT
     - 2.11%, 1.71%, 146.1 mW
     - 2.11%, 1.71%, 146.1 mW

The 3 pins are loads of ``net44817``, a 64-load net of the line buffer's
response registers (``SE`` pins of ``SDFHx1`` flops), 66 to 83 fF with
17.3 fF of wire, driven by a BUFx10 that the swaps had already made SL.
The flow's own extraction read 313.4 ps on the worst pin at FF, 8.3 ps
under the sign-off's. A probe on the routed database (not committed) made
the driver's driver faster, which moved the worst pin by 0.01 ps, and the
loads' other flavours have larger ``SE`` pins (1.15, 1.20 and 1.24 fF at
FF for R, L and SL). No swap in place mends them; a larger driver or a
buffer moves cells. ``route_repair.tcl`` now swaps drivers from 97% of the
libraries' limit (310.4 ps), which on this layout changed no cell (the
same 671 swaps), since that driver has no faster flavour.

The ECO on run 051's layout (run 052)
-------------------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` rebuilt the ECO on run 051's
layout (its window route clean after round 2) and ran its own sign-off:
``SIGNOFF OPEN biak_slu_eco (not signed off): 28 passed; open:
electrical``, with frozen (11 of 11), equiv, gatesim (24 of 24), routing,
drc and lvs passing; electrical is open on the frozen layout's 3 FF pins.
``make eco-count`` passed (9 of 144,847 instances other than fillers,
0.006%) and its four cases failed as they must.

One buffer on the routed database (run 053)
-------------------------------------------

The slew repair with buffers (``SLEW_REPAIR = 1``, record
``046_slew_buffers.rst``) ran on run 051's swapped route, one step at a
time in a copy of the results folder, without the fix pass (its places
were run 048's). It found one net with pins over its 300 ps threshold
(``net44817``, 19 pins) and added one BUFx24 beside the loads; 7 other
nets had wires over the new cell, so 9 nets were routed again in one
window (62 by 37 um, markers 423, 70, 8, 8 and 0 by round). The second
swap pass then read setup +10.0 ps at SS, hold +1.1 ps at FF and no pin
over the limit; 7 cells changed flavour.

``signoff run --record`` on that layout (``-D layout=`` the copy) ended
``SIGNOFF FAIL`` with 27 checks passing, electrical among them (worst
slew 305.3 ps at FF, 289.0 ps at SS), slack (setup +8.0 ps at SS, hold
+1.1 ps at FF), drc, lvs and clocks, and only ``routing`` failing, on 8
router-rule violations at one spot beside line-buffer bank 5's pins, all
on ``net42597``, one of the 7 nets that the window routed again:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 1 ...: _112343_ and net42597 at 192.721 8.199 um
   fail rules/Lef58EolKeepOut/M2: 3 ...: _112303_ and net42597 at 194.695 7.866 um, ...
   fail rules/Lef58EolKeepOut/M3: 3 ...: net42597 and net45538 at 194.004 8.027 um, ...
   fail rules/Lef58SpacingEndOfLine/M3: 1 ...: net42597 and net45538 at 194.013 8.027 um

``net42597`` is a write-data net of line-buffer bank 5, which also
carried run 048's 2 deck markers at this spot. The window copy held its
neighbours as obstructions, whose line ends the router does not judge
(record ``049_route_fix.rst``).

Fix pass at that spot (run 054)
-------------------------------

``scripts/route_fix_markers.py`` wrote run 053's 8 violations as 7 places
to ``flow/route_fix/markers.txt``, and the fix pass (``ROUTE_FIX = 1``)
took the wires off both nets of each place and every net with a shape on
its layer within 0.1 um: 14 nets, routed again in one window (73.9 by
61.3 um, 4 threads; markers 356, 79, 52, 44, 44 and 0 by round). The
second fix pass found no marker to route again, 22 nets in all kept their
new wires, and the second swap pass read setup +10.0 ps at SS and hold
+1.1 ps at FF (7 swaps). The steps ran one by one in the same copy of the
results folder.

``signoff run --record`` on that layout:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 657 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (194.51, 7.98) in biak_slu, (194.53, 7.98) in biak_slu; stock blocks have none
   FAIL  electrical   13 of 14 items passed, 707 s
           fail pending/*: nothing fails under the pending row biak_slu:electrical: remove the row

The run was stopped after these checks and slack (which passed), because
it shared a process group with the ECO's sign-off run on the same layout,
which was stopped once drc had failed; its routing, clocks, ir and sdc
checks did not finish, and it wrote no record. With drc failing, that
layout could not be signed off either way.

The deck's M4.S.2 markers lie at the same spot as run 053's violations
and 2.3 um from run 048's two M4.S.2 markers at (196.84, 7.93) um: beside
the M4 pins of line-buffer bank 5, where the window copies hold the
neighbours' wires as obstructions. Electrical itself passed (no pin over
the limit at any corner in its slew reports); it failed only because the
row was still in the pending list for this run.

Conclusion
----------

The repair on the global-route wires was the cause of run 043's slew, and
run 051 is now the flow's default layout (``SLEW_REPAIR = 0``): its only
failing check is 3 pins at FF over the slew limit by up to 1.7 ps, on one
net whose driver has no faster flavour. A buffer on the routed database
mends them, but each window route that it needs has left rule
violations beside line-buffer bank 5's pins (runs 048, 053 and 054). The
row ``biak_slu:electrical`` stays open with this sixth attempt. Further
routes of the same kind were not tried. The next step is the repair on
the global-route wires itself: the one net (``net44817``, 64 loads, 66
to 83 fF) read 219.8 ps in that step's own estimate (a probe on run
051's ``5_1_grt.odb``, not committed), just under the 224 ps above which
the 30% margin repairs, and 313.4 ps in the flow's extraction of the
detailed route at FF, 43% more, where run 043's nets ran up to 21% over.
A margin that covers it, or a load limit on that step, buffers it before
the whole-block route, which leaves no marker; that costs another
detailed route of the whole block (1 hour 11 minutes here).

A trial at global route with a 35% margin (not committed): the same step on
run 051's input with the second slew repair at 35% found 223 nets (355
buffers in 214 nets, against 108 and 173 at 30%); ``net44817`` was split
(19 loads left, 63 ps in the estimate), but setup read -33.5 ps at the
step's end against -12.0 ps, and hold -0.8 ps as before. The repair on the
routed database took run 051 from -62.4 ps to +9.6 ps; whether it can
absorb 21.5 ps more is not known until a detailed route. The trial ran
only to the step's end, in a copy of the results folder.


Fix pass at the sign-off's router-rule violations (run 049)
===========================================================

Run 048's layout (the slew repair with buffers, record
``046_slew_buffers.rst``) passed ``electrical`` and ``slack`` but failed
``routing`` on 44 router-rule violations at 36 places and ``drc`` on 2
markers of M4.S.2 at (196.84, 7.93) um, which lie at one of those places
(``net42419`` and ``net42597``). Run 049 mends them on run 048's spliced
database (``5_9_slew_spliced.odb``), in a copy of its results folder
(``FLOW_VARIANT`` proto5 under a work folder of its own), one step at a
time, as ``mk/backend.mk`` orders them with ``SLEW_REPAIR = 1``.

Cause
-----

Every violation names a net that a window of the first two passes routed
and a neighbour whose wire that window's copy held as an obstruction: an
end-of-line keep-out or end-of-line spacing at a line end of the
neighbour, a corner spacing at its corner, or a metal spacing. The router
judges the rules between two nets; an obstruction is a rectangle without a
line end or a net, so the windows' own reports listed none of them, and
the splice's rule check on the full database, which would have found
them, does not fit in the machine.

A check pass that was tried and dropped
---------------------------------------

The first idea was a third pass of windows in which every rerouted net
keeps its wire and every other net with a shape in their corridors keeps
its whole wire as a FIXED net, which the router reads as a net that it
never routes again (its first round then starts incrementally). The wires
were encoded again as FIXED with the same shapes (compared shape by shape
on all 139,840 wires of the spliced database, in a probe that is not
committed). In the first window (76 nets, 46,753 fixed nets) the router
ran its first round on one thread for 49 minutes at 23.3 GB and left
11,328 markers, most of them at the fixed nets' ends, whose cells the copy
leaves out, and then stopped on its connectivity check (DRT-0206) at 12
fixed nets that it read as not reaching their pins. That pass was taken
out again.

Fix
---

``scripts/route_fix_markers.py`` writes the 36 places of the sign-off's
routing report (``violations.txt`` of run 048) to
``flow/route_fix/markers.txt`` (generated, committed with its generator).
``route_cleanup.py`` with that list takes the wires off both nets of each
place and off every net with a shape on that layer within 0.1 um of it:
86 nets. The window routes of ``eco_route.py`` then route them together, so
that the two nets of each place meet as nets; the other nets stay
obstructions in their corridors. ``make route-cleanup-cases`` shows both
the list's reader and its generator stopping on an unread line.

The 86 nets fall into two windows: window 0 over 55% of the die (72 nets)
and window 1 (14 nets). Both ran at 4 threads (``ROUTE_FIX_CORES``), as
the router's memory grows with the window and its threads (run 048's
window over 46% of the die took 32.8 GB at 8 threads).

.. list-table:: Fix pass of run 049 (each window in a run of its own)
   :header-rows: 1

   * - Window
     - Nets
     - Box (um)
     - Threads
     - Time, peak memory
     - Markers by round
   * - fix 0
     - 72
     - (69.1, -5.0) to (241.0, 110.5), 55% of the die
     - 4
     - 67 minutes of routing (round 0: 18 minutes), 36.4 GB
     - 1,978, 349, 202, 162, 41, 32, then 14 from round 7, 3 from round 14 to 20
   * - fix 1
     - 14
     - (26.4, 115.8) to (83.7, 152.1)
     - 4
     - under 8 minutes, 3.1 GB
     - 167, 5, 5, 0

The first window left 3 end-of-line keep-out markers of ``net37263``
against obstructions at (157.9, 63.6) um on M2, beside one of the places
of the list, and the second fix pass routed ``net37263`` again with the
three nets within 0.1 um of those markers (``_088219_``, ``_090025_``,
``net38073``) in one window, (150.6, 17.8) to (202.8, 101.3) um.
That window left no marker after round 1.

The rest of the chain then ran as ``mk/backend.mk`` orders it:
``route_restore.py`` gave 139,681 wires back from the swapped database (159
nets routed again over the four passes), the second swap pass made 124
cells a faster flavour (setup +10.0 ps at SS, hold +1.9 ps at FF, no slew
or load miss in the flow's own timing), and the final report and GDS
followed.

Sign-off of run 049
-------------------

``signoff run signoff/biak_slu.toml -D layout=`` run 049's folder
``--record`` (commit 30a1c98, with the row ``biak_slu:electrical`` out of
the pending list) ended ``SIGNOFF FAIL`` with 24 checks passing; size,
equiv and gatesim (20 of 20 runs) judged the layout this time::

  FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: net37374 to net41872
  FAIL  drc          3 of 5 items passed
          fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (158.07, 23.12)
          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (219.70, 7.79), (219.74, 7.79)
  FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 6 pins over; worst _211191_/C 0.3207 ns (at most 0.32)
  FAIL  routing      4 of 13 items passed
          fail rules/Short/M4: 1 ... net37374 and net41872 at 157.526 37.692 um
  SIGNOFF FAIL biak_slu (not signed off): 24 passed; failed: routing, drc, lvs, electrical

.. list-table:: Runs 048 and 049, whole sign-off runs
   :header-rows: 1

   * - Figure
     - Run 048
     - Run 049
   * - Router-rule violations (routing check)
     - 44 at 36 places (by coordinate)
     - 41 at 36 places (by coordinate), one of them a short on M4
   * - Deck markers judged (drc check)
     - 2 (M4.S.2)
     - 3 (M2.S.6, M4.S.2)
   * - LVS
     - passes
     - 1 short (``net37374`` to ``net41872``)
   * - Slew pins over 320 ps at SS / TT / FF
     - 0 / 0 / 0
     - 0 / 0 / 6, at most 320.7 ps, on ``net42040``
   * - Setup at SS, hold at FF
     - +6.7 ps, +0.6 ps
     - +10.0 ps, +0.6 ps
   * - Power at TT
     - 146.1 mW
     - 146.1 mW

The 41 violations lie at new places, and every one of them names a net
that the fix pass routed and a neighbour that it did not: the fix moved
the violations instead of removing them, for the same reason as before
(the neighbours were obstructions). The short on M4 at (157.53, 37.69) um
is a wire of ``net41872`` (fix window 0) over a wire of ``net37374``,
which the copy did not hold at all: a copy keeps only the shapes within
3 um of the routed nets' guides and pins, and the router left its guides
by more than that there. The 6 slew pins at FF are loads of ``net42040``
(59 pins), which the fix pass routed again on a longer path; the limit is
missed by 0.7 ps.

The run wrote run 049's figures to ``runs/signoff.csv``; that file was
set back to run 043's whole run, and the row ``biak_slu:electrical`` went
back into the pending list with this fifth attempt added.

The ECO on run 049's layout
---------------------------

``make eco LAYOUT=`` run 049's folder (commit 30a1c98) ran to the ECO's
GDS beside the sign-off run: the same edit as on run 043's layout (no new
cell, three ties removed), and its window route of 4 nets left 12, 1 and
then 0 markers by round, as on run 043's. Its sign-off run was not made,
since the frozen layout under it had failed; the ECO's folder was then
built again on run 043's layout.

Conclusion
----------

Routing nets again in window copies whose neighbours are obstructions
cannot give a route that passes the sign-off's routing check on this
block: each pass leaves violations at the places where its nets meet
neighbours that it did not route, and a route that leaves its corridor
can short a wire that the copy left out. What would mend it is a window
copy in which the neighbours are nets the router keeps fixed. The trial
above shows what such a copy must also hold: the cells at the ends of
the fixed nets' wires, or wires cut at the window with no line ends of
their own, and the router's connectivity check must pass on every fixed
net. Neither was built in this session, and ``SLEW_REPAIR`` stays 0.

The ECO on run 043's layout again (run 050)
-------------------------------------------

``make eco-signoff`` at commit fd4afad rebuilt the ECO on run 043's
layout with the scripts that it now shares with the slew repair
(``eco_place.tcl`` and the window steps) and ran its own sign-off:
``SIGNOFF OPEN biak_slu_eco (not signed off): 29 passed; open:
electrical``, with frozen (11 of 11), equiv, gatesim (24 of 24), routing,
drc, lvs and record passing; electrical is open on the frozen layout's 74
slew pins at SS (74 at TT, 102 at FF), as in run 045. ``make eco-count``
passed (9 of 144,669 instances other than fillers) and its four cases
failed as they must.

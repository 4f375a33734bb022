Slew repair with buffers on the routed database (runs 046 to 048)
=================================================================

Run 043's layout passed every sign-off check but ``electrical``: 74 pins
over the 320 ps slew limit at SS and TT, 102 at FF. Runs 046 to 048 add
buffers to those nets on run 043's routed database and route the changed
nets in windows (``SLEW_REPAIR = 1``, the scripts of commit 70ba31e, and
the restore and the second swap pass of commit 7d40297). They ran in
copies of the results folder (``FLOW_VARIANT`` proto, proto3 and proto4
under a work folder of their own), one step at a time, at 8 threads,
beside the ECO's rebuild and a CI run; the make targets of those steps
were not run as one ``make``.

Cause
-----

The 74 pins at SS sit on three nets, and the 102 at FF on five; all five
are high-fanout copies of the select-base registers (design review G1),
driven by buffers that the repair on the global-route wires had placed:

.. list-table:: Run 043, signoff's SS extraction
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Wire
     - Driver output slew
     - Worst load slew
   * - ``net43171``
     - BUFx6f
     - 47
     - 182 um (M2 62, M3 92, M4 24, M5 3), 34.1 fF
     - 106 ps
     - 453 ps
   * - ``net43129``
     - BUFx10
     - 51
     - 180 um (M2 51, M3 71, M4 49, M5 11), 32.0 fF
     - 37 ps
     - 457 ps
   * - ``net36624``
     - BUFx3
     - 7
     - 172 um (M2 76, M3 88, M4 8), 28.6 fF
     - 132 ps
     - 323 ps
   * - ``net40516`` (FF only)
     - BUFx10
     - 66
     - 93 um, 17.1 fF
     - 65 ps
     - 305 ps
   * - ``net51834`` (FF only)
     - BUFx16f
     - 22
     - 157 um, 27.3 fF
     - 17 ps
     - 315 ps

The drivers' own output slews are small; the load slews come from the
resistance of long wires on M2 and M3 (46 and 36 ohm/um in the platform's
figures), which no faster driver flavour changes. The first sink of
``net43171`` lies about 40 um from its driver.

The repair
----------

``route_slew.tcl`` extracts the swapped database (5_5_swapped.odb, the
threshold swaps of run 043) and lists the nets with a pin over 300 ps at
the slow or fast corner: 10 nets, among them all five above. It repairs
each alone with the resizer's net repair (``rsz::repair_net_cmd``) at a
40% slew margin on the estimated new wires, while every other net keeps its
extracted parasitics:

- 13 new buffers (BUFx16f and BUFx12f), one driver resized (BUFx2 to BUFx3);
- each placed in a run of fillers within 6 um of the repair's point
  (``eco_place.tcl``, shared with the ECO), 25 fillers taken out;
- before routing: setup +9.3 ps at SS and hold +1.8 ps at FF, as on run
  043's route, and no pin over 300 ps on the estimated new wires.

Every new cell had one to six other nets' M2 wires across it. The window
router keeps those as obstructions, and a first trial (with a 280 ps
threshold, 19 nets) left 20 markers that no round mended beside the new
cells. ``route_conflicts.py`` therefore takes the wires off every net with
an M1, V1 or M2 shape over a new or moved cell (60 nets), which are routed
again on the guides that the database keeps.

Window routes
-------------

The 84 nets are routed in copies of the database cut to windows
(``eco_route.py``): nets whose boxes overlap share a window, and inside a
window only corridors 3 um wide around the nets' guides and pins keep their
obstructions and cells.

.. list-table::
   :header-rows: 1

   * - Window
     - Box (um)
     - Nets
     - Obstructions
     - Router time, peak memory
     - Markers left
   * - First pass, 0
     - 74.8 to 237.0 by -3.3 to 100.8
     - 72
     - 1,828,477
     - 58 min 56 s, 32.8 GB (rounds 0 to 20)
     - 9, all at one spot beside line-buffer bank 5's pins (``net38463``
       against obstructions)
   * - First pass, 1
     - 28.6 to 87.1 by 108.4 to 152.6
     - 12
     - 135,691
     - 6 min 48 s, 9.9 GB
     - 0
   * - Second pass, 0
     - 175.7 to 209.6 by -3.3 to 30.7
     - 5
     - 91,262
     - 7 min 26 s, 13.4 GB
     - 0

The second pass (``route_cleanup.py``) took the wires off every net with a
shape on a marker's layer within 0.1 um of a first-pass marker, and off the
nets that the markers name: ``net38463`` and four others, two of them
write-data nets of bank 5. Its window router left no marker. The router's
memory follows the window's area (about 2 MB a square micron), not the
obstructions: with the corridors the first window held 45% fewer
obstructions and reached the same 32 GB.

The router's rule check on the spliced full database (``drt::check_drc``
over a window) loads the whole block and was stopped by the kernel at 49
GB. The main flow's splice therefore leaves it out (``ECO_WINDOW_CHECK =
none``), and the spliced layout's rules are judged by the sign-off's
routing, drc and lvs checks below. The ECO keeps the check.

Trials that were stopped
------------------------

- The 280 ps threshold (19 nets, 21 new buffers, 44 nets routed again):
  its first window covered 46% of the die; without corridors its round 0
  passed 23 GB at 30% and was stopped; with corridors it ran to the fifth
  round at 32 GB, where a stubborn-tile round passed 42 GB and a memory
  watchdog stopped it. Its other three windows routed clean (one stopped to
  keep memory for the first).

Wires that the timing session rewrote (run 046)
-----------------------------------------------

Run 046's first whole sign-off run (``-D layout=`` its folder, stopped
once lvs, drc, slack and electrical had reported) found:

- ``electrical`` with no pin over the slew limit at any corner: its only
  failed item was the pending row ``biak_slu:electrical``, which now
  described nothing;
- setup -16.8 ps at SS (7 endpoints, ``select_base[12]`` into
  ``lane_word[124]``): the new buffers sit on the select-base paths, whose
  setup the repair had judged on estimated wires (+9.3 ps);
- ``gds/wires``: 9 wire ends on M2 missing from the GDS, and the DRC deck
  31,202 ``V1.M2.EN.2`` and 2,505 ``M3.S.6`` markers, among others.

The 9 wires belonged to nets that no step had touched. ``route_slew.tcl``
extracts the route and then writes the database, and that session had
written the wires of 21,122 untouched nets in another encoding (``net44795``:
300 shapes before, 307 after, one of them 3 nm long); KLayout joined such
short pieces when it streamed the DEF ("Joining path ... because of
short-edged begin or end segments", 10 warnings, none on run 043).
``route_restore.py`` now gives every net that the repair did not route
again its wire from the swapped database, by ``dbWire.append`` across the
two databases, and checks that its encoding is the same. A first form that
compared shapes rather than encodings (run 047) left 2 nets whose shapes
were equal and whose encoding was not, and the GDS check found exactly
those 2 wire ends.

The setup miss is repaired by a second pass of ``route_repair.tcl`` and
``route_apply.py`` on the restored route: threshold swaps in place, setup
-16.8 ps to +10.0 ps at SS in the flow's own timing, hold +1.9 ps at FF,
no slew or load miss.

Sign-off of run 048
-------------------

``signoff run signoff/biak_slu.toml -D layout=`` run 048's folder
``--record`` (commit 7d40297, with the row ``biak_slu:electrical`` taken
out of the pending list for the run) ended ``SIGNOFF FAIL`` with 23 checks
passing::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (196.84, 7.93)
  FAIL  routing      5 of 13 items passed
          fail rules/Lef58EolKeepOut/M4: 18 ... _002522_ and _074246_ at 158.339 68.928 um
  SIGNOFF FAIL biak_slu (not signed off): 23 passed; failed: gatesim, size, equiv, routing, drc

.. list-table:: Run 043 (``--release`` run) and run 048 (``--record`` run)
   :header-rows: 1

   * - Figure
     - Run 043
     - Run 048
   * - Slew pins over 320 ps at SS / TT / FF
     - 74 / 74 / 102
     - 0 / 0 / 0
   * - Setup at SS / TT / FF
     - +9.3 / +149.9 / +217.4 ps
     - +6.7 / +148.2 / +218.7 ps
   * - Hold at SS / TT / FF
     - +4.6 / +10.2 / +0.6 ps
     - +4.6 / +10.1 / +0.6 ps
   * - Port-register spread at SS, clock-pin slew at TT
     - 52.8 ps, 54.3 ps
     - 52.8 ps, 54.3 ps
   * - Router-rule violations (routing check)
     - 0
     - 44
   * - Deck markers judged (drc check)
     - 0
     - 2 (M4.S.2)
   * - Static IR drop, power at TT
     - 2.11%, 146.1 mW
     - 2.11%, 146.1 mW
   * - Placed cells, wire
     - 138,752, 1,068,529 um
     - 138,765, 1,068,685 um

The 44 router-rule violations (end-of-line keep-out and spacing, corner
spacing, metal spacing, on M2 to M5) lie between nets that the windows
routed and their neighbours, at about ten places: the window copies hold
the neighbours' wires as obstructions, against which the routers' end-of-
line and corner rules did not judge as they do between nets of one
database. The splice's rule check on the full database would have found
them, but it does not fit in the machine. The next step is to find those
places with the sign-off's routing report, take the wires off both nets of
each violation, and route them again in small windows whose copies keep
the neighbours as nets rather than obstructions.

``size``, ``equiv`` and ``gatesim`` stopped at their start: the folder
given with ``-D layout=`` held no synthesized netlist
(``1_2_yosys.v``), so they did not judge run 048 (gatesim's 10 runs on the
final netlist passed). The run wrote run 048's figures to
``runs/signoff.csv``; that file was set back to run 043's whole run, the
reference of the flow's default layout (``SLEW_REPAIR = 0``).

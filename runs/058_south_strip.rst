Runs 058 to 060: where detailed routing of the 80-operation RTL leaves its markers
=================================================================================

Run 058: the same layout, with marker reports
---------------------------------------------

The build folder was empty again. Run 058 is ``make gds`` from an empty
build folder at commit 25dd5b4 (the RTL and flow files of 2db136f), at 8
threads and detailed routing at 6, as runs 056 and 057. Detailed routing
ran from commit e15097f, whose only change to the route is a marker
report after every round (``-drc_report_iter_step 1``; the router's other
arguments, ``-droute_end_iter 64 -verbose 1``, are the platform's, as the
first start of the step showed in its command line). Every figure up to
detailed routing equals runs 056 and 057, and so do rounds 0 and 1
(71,905 and 15,789 violations).

.. list-table:: Run 058 by stage
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 11 min
     - 144,895 cells, 20,561 um2 with the macros
   * - floorplan
     - 4 min
     - 62.8% of the core
   * - placement and scan chains
     - 26 min
     - see below
   * - clock tree and its repair
     - 26 min
     - 6,652 hold buffers (485 um2)
   * - global route
     - 15 min
     - no overflow; -128.2 ps setup, -32.6 ps hold
   * - repair on the global-route wires
     - 18 min
     - -47.2 ps setup, +8.4 ps hold; congestion after its incremental route
       (GRT-0115)
   * - detailed routing, pin access
     - 9 min
     - 4.7 GB before round 0
   * - round 0
     - 38 min
     - 71,905 violations, 41.2 GB (peak 42.0 GB)
   * - round 1
     - 48 min
     - 15,789 violations, peak 45.3 GB

Round 2 had reached 30% of the die with 15,147 violations after 10
minutes when the run was stopped, to free the memory for run 059.

The placement is full
~~~~~~~~~~~~~~~~~~~~~

The global placer's log (``3_3_place_gp.log``)::

   [INFO GPL-0017] Fixed instances area:         8738.056 um^2
   [INFO GPL-0018] Movable instances area:      18698.745 um^2
   [INFO GPL-0019] Utilization:                    72.354 %
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.7300
   [INFO GPL-0107] Timing-driven: repair_design delta area: 1619.678 um^2 (+8.66%)
   [INFO GPL-0110] Timing-driven: new target density: 0.79267293

So the flow's ``PLACE_DENSITY`` of 0.50 is not what the placer used: the
cells fill 72.4% of the free area (the core less the macros, their halos,
the channel keep-outs and the taps), and the placer worked to 0.79 once
its timing-driven buffering had added 8.7%. On the RTL before the
operation-table change the cells were 53.5% of the core against 62.8%
now. After the tree the standard cells covered 19,502 um2, about 75% of
the free area. In 5 um bins of the placed database (``make place-maps``,
``058_placement_density.png``), 500 bins lie at 0.6 to 0.7, 364 at 0.7 to
0.8 and 63 at 0.8 to 0.9 (peak 0.86).

Markers follow the density, and the south strip holds the most
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router writes its report from round 1 on (``5_route_drc.rpt-1.rpt``;
no file was written for round 0). ``make marker-map`` on round 1, on the
repaired global-route database (``058_markers_round1.png``)::

   markers: 15789 in 48 x 31 bins of 5.0 um, peak 627 per bin
   by type: Lef58EolKeepOut 7353, Metal Spacing 2672, Short 2419, Lef58SpacingEndOfLine 1622,
            Lef58CutSpacingTable 854, Recheck 795, Cut Short 74
   density   bins  markers  per bin
   0.6-0.7    394     3707      9.4
   0.7-0.8    313     3289     10.5
   0.8-0.9    164     3560     21.7
   0.9-1.0     79     3892     49.3

Bins over 0.8 hold 47% of the markers in a quarter of the bins with
cells. 6,415 of the 15,789 markers (41%) lie in the south strip, below
the line-buffer groups (under 12.96 um, where the banks start): 4,013
between x = 0 and 60 um, and 1,971 between x = 180 and 240 um. A count of
the cells whose centres lie in that strip (``5_1_grt.odb``):

.. list-table:: Cells in the south strip after the repair on the global-route wires
   :header-rows: 1

   * - Part of the strip
     - Cell area (um2)
     - Flops
     - Hold buffers
   * - west, x under 70 um
     - 623
     - 288 walk queue, 126 address registers (request, skid, walk),
       129 setup pipelines, 252 response register
     - 1,761
   * - centre, x 70 to 165 um
     - 691
     - 57 gather window, 4 response register
     - 26
   * - east, x over 165 um
     - 627
     - 256 response register, 24 gather window
     - 1,481

The west part is about 85% full, over a strip of about 68 by 10.8 um. It
holds the request side: the walk queue, the setup pipelines and the
address registers, which the request pins drew there, since
``pins.tcl`` put the request port and response control at the west end
of the south edge (x = 3 to 15 um). The response register and the hold
buffers of the banks' write data are there as the plan means them to be.
The east part holds no request logic, and its markers are about half of
the west's.

Run 059: the request pins moved, the logic did not
--------------------------------------------------

The west part of the strip looked as if the request pins drew the
request side into it. Run 059 tested that at global placement: in a
build folder of its own, with run 058's synthesis, ``pins.tcl`` put the
request port and response control under the data-path column, from its
west edge (``l1d_req_valid`` at x = 69.4 um, ``l1d_rsp_id[6]`` at 80.9
um), and the response bytes kept their places under their groups. The
floorplan and global placement were run again at 8 threads.

.. list-table:: Cells in the south strip after global placement (``3_3_place_gp.odb``)
   :header-rows: 1

   * - Run
     - West, x under 70 um (um2)
     - Centre (um2)
     - East (um2)
     - Walk queue flops in the west part
   * - 058, request pins at the west end
     - 478
     - 678
     - 502
     - 288
   * - 059, request pins under the column
     - 486
     - 672
     - 506
     - 336

The walk queue and request address registers stayed where they were (the
median of their 442 flops at x = 42.1 um, y = 8.8 um), and so did the
setup pipelines, 30 um and more from the moved pins. The pins do not
hold them there, so the change gains nothing. Run 059 was stopped after
global placement and the pin change was not kept: the south edge keeps
its order, as the physical design notes give it.

Run 060: a soft blockage over the west strip
--------------------------------------------

A probe at global placement, from run 058's synthesis in a build folder
of its own, with a copy of ``tapcell.tcl`` (not committed) that adds one
soft placement blockage over the strip under the west group (x = 2.16 to
69.49 um, y = 2.16 to 11.88 um). The global placer counts it as blocked
(utilization 74.2%, target density 0.75, and 0.81 after its
timing-driven buffering); the legalizer and the repairs may still use it.

.. list-table:: Global placement (``3_3_place_gp.odb``), 5 um bins
   :header-rows: 1

   * - Run
     - West strip (um2)
     - Bins over 0.8
     - Bins over 0.85
     - Peak bin
   * - 058
     - 478
     - 63
     - 12
     - 0.91
   * - 060, soft blockage
     - 24
     - 132
     - 31
     - 0.95

The request side left the strip (the median of the walk queue and
request address flops moved from x = 42.1, y = 8.8 um to x = 20.8, y =
54.3 um, above the west group), and 107 of the response register's bits
0 to 255 went to the centre of the strip. The bins over 0.8, where round
1 left 47% of its markers, doubled, mostly in the control band west of
the column. The probe moves the crowding rather than lowering it, so it
was not taken further.

What the netlist holds
----------------------

Flops of the placed database by unit (run 058, ``3_place.odb``): the
sequencer 7,747 of 14,512, the line table 2,011, the reader 1,336, the
drain 1,322, the crossbar 1,306, the line buffer's response register 512.
Within the sequencer: the 80 operation records 3,840, the window of 16
full descriptors 1,680, the 80 first line identifiers 560, the setup
pipeline 601, the walk queue 400, the second setup pipeline 385 and the
80 started bits 80. The physical design notes give 3,163 flops for the
sequencer of run 018's RTL, before the operation records. Each flop is a scan flop of 0.36 um2, with its enable
multiplexer and its share of the read multiplexers.

Why the placer puts the request side under the west group has not been
found. The density over the whole die is not changed by any pin order
either. The locked die area goal (36,300 um2; the die is 36,251 um2)
leaves no room to grow the core, so detailed routing of this netlist
stays at the placement density that its 80-operation tables set.

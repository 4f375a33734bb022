Run 002: placement of the pipelined RTL, and the ABC script
===========================================================

RTL at commit ba67690, flow at commit 18ca5e9 with the setup repair of run
001, 8 threads, through detailed placement. A second run on the same RTL
used ABC's other script (``ABC_AREA = 1``, which maps for delay) at 6
threads.

Both meet the placement bar of -59 ps at SS, with scan flops, clock gates,
5% OCV, the 10% macro derate and 35 ps of uncertainty, on ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ABC speed script (kept)
     - ABC_AREA = 1
   * - Synthesized cells
     - 96,749
     - 100,750
   * - Core (um)
     - 235.44 x 146.88
     - 236.74 x 147.69
   * - WNS after global placement (ps)
     - -141
     - -107
   * - Placed WNS / TNS
     - -15.4 ps / -0.41 ns
     - -0.5 ps / 0.00 ns
   * - Placed hold WNS, before the tree (ps)
     - -10.9
     - -10.8
   * - Placed cells / std cell area (um2)
     - 105,759 / 12,801
     - 113,826 / 13,233

We keep the speed script. It leaves 44 ps of margin to the bar with 3.4%
less cell area and 8,000 fewer cells, which counts in the idle power and
in the hold buffers that the tree stage adds. The repair after placement
reached +0.4 ps, and legalization took back 16 ps:

.. code-block:: text

   u_line_table.owner[18][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1099.39 1114.84  -15.45 (VIOLATED)
   u_line_table.owner[18][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1099.40 1114.52  -15.12 (VIOLATED)
   u_line_table.trap[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1099.99 1110.13  -10.14 (VIOLATED)
   u_reader.gen_skew[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1103.61 1111.75   -8.14 (VIOLATED)

The worst path starts at ``u_line_table.alloc_id`` and ends at the owner
table (27 cells). The threshold mix after placement is 84.0% RVT, 15.8%
LVT and 0.2% SLVT.

Floorplan and flow checks on the placed database all passed: utilization
47.0%, 24 of 24 floorplan items, both constraint files, macros and supply
pins. The data-path column holds 45.3% cells over 103.1 x 146.9 um, and
its densest 14.7 um bin 59.3%, just under the 60% limit. The early
sign-off run passed on the globally placed database, with 9,324 scan
inputs open until the chains are stitched.

Congestion is the open problem. A global route of the placed database
without congestion iterations (19 s) reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              833555        567328           68.06%            16 /  1 / 28445
   M4              853700        544308           63.76%            10 /  0 / 24496
   M5              845293        324511           38.39%             1 / 13 / 982
   M6              587419        331476           56.43%             6 /  1 / 7667
   M7              569711        101452           17.81%             1 /  7 / 431
   Total          4797422       2487132           51.84%            36 / 30 / 62516

The overflow is almost all horizontal (95%). 60% of it lies in the
column below the control band and 27% in the channels of the two
line-buffer groups, where the read data of the outer banks runs east over
the inner ones on M6, because the macros block M1 to M4. The staging side
is nearly free. The placer's own estimate was a weighted congestion of
1.22 with 11% routability inflation. The vertical layers M5 and M7 are
used at 38% and 18%, so the next step is on the horizontal side: a lower
density in the south half of the column, and layer adjustments that move
long horizontal nets from M2 and M4 to M6.

Not run: global routing with congestion iterations to completion (over an
hour at 50 iterations, stopped), the clock tree and everything after it.

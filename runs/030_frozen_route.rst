Global routes of the frozen netlist's tree, and round 0 at two capacities (runs 030 to 035)
===========================================================================================

Runs 030 to 035 take the frozen netlist's placement (run 021) with its
clock tree through global routing. Run 030 and 032 start from run 028's
tree, runs 034 and 035 from run 033's (the tree fixed in place). All use
the flow of commit f9b3b27 at 4 threads, with the global-route step
copied to a scratch folder where a run needed a change that was not yet
committed.

Clock rules and the router's restarts
-------------------------------------

The first global route of run 028's tree at the calibrated capacities
(run 030) did not end. After each set of ten extra rounds the router took
the double-spacing rule off a few congested clock nets and started the
set again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_control_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_read
   ...
   [INFO GRT-0102] Start extra iteration 1/10

The tree has 744 nets under the rule (the trunk, the copies of the group
gates and their leaf nets, and the delay nets). In 56 minutes the router
had run four sets and dropped the rule from 27 nets, so the run was
stopped. Keeping the rule on the 20 trunk nets alone still gave three
sets, because the router also dropped it there. The global-route step
now drops the rule from every clock net before it routes (commit
3e5413c), and the route ends after one set in 18 to 23 minutes. The
rule's purpose is less coupling on the clock, and the router would have
taken it off the congested nets anyway.

Global routing after the tree
-----------------------------

.. list-table:: Final congestion report, after the tree, before the repair
   :header-rows: 1

   * - 
     - Run 021 (before the tree, calibrated)
     - Run 030 (run 028's tree, calibrated)
     - Run 034 (run 033's tree, calibrated)
     - Run 035 (run 033's tree, capacities before run 017)
   * - Overflow M2 / M4 / M6
     - 8,032 / 12,784 / 6,651
     - 12,252 / 18,599 / 9,998
     - 12,488 / 17,732 / 10,360
     - 102 / 560 / 329
   * - Total overflow
     - 28,515
     - 42,283
     - 42,119
     - 1,035
   * - Use M2 to M7
     - 74, 70, 74, 58, 65, 37%
     - 78, 73, 79, 62, 71, 38%
     - 78, 73, 79, 62, 71, 38%
     - 67, 65, 65, 52, 55, 27%
   * - Wirelength
     - 1,988,984 um
     - 2,129,183 um
     - 2,127,629 um
     - 2,005,461 um
   * - Setup WNS before repair
     - -645.8 ps (no tree)
     - -520.7 ps
     - -729.5 ps
     - -349.8 ps

The tree adds about half again to the overflow at the calibrated
capacities (28,515 to 42,283): its 2,300 clock nets and 3,980 hold
buffers sit in the same column. The overflow map of run 030 shows the
same block south of the column's centre as run 021, grown west and north,
and the pin edges of the east inner macros. At the capacities used before
run 017 (M2 and M3 25%, M4 to M7 15%) the same tree leaves 1,035 overflow
(run 035; 826 with the rule kept on the trunk in run 032), against 165
for run 012's netlist at those capacities.

A global router of another kind
-------------------------------

OpenROAD also has the CUGR router (``global_route -use_cugr``), which
routes in three dimensions from the start, where FastRoute routes in two
and assigns layers afterwards. Because the overflow is on the horizontal
layers while M5 and M7 have room, we tried it on run 028's tree (run
031). It finished in 41 seconds, but left 75,881 nets with overflow and a
wire overflow of 356,949 tracks, and its wirelength was 9.5% longer than
FastRoute's on the same tree (run 030). This version has no extra rounds for CUGR, so it is not
used.

.. code-block:: text

   Stage 3: Maze routing on sparsified graph.
   Nets with overflow: 75881.
   Total wire overflow:   356949
   [INFO GRT-0018] Total wirelength: 2331312 um

Repair on the global-route wires
--------------------------------

Both routes of run 033's tree went through the flow's repair step
(``global_route_repair.tcl``, 4 threads, about 50 and 55 minutes).

.. list-table:: After the repair and its incremental route
   :header-rows: 1

   * - 
     - Run 034 (calibrated)
     - Run 035 (capacities before run 017)
   * - Repair buffers (slew and load)
     - 942 in 513 nets
     - 598 in 328 nets
   * - Setup WNS during the setup repair (worst fifth)
     - -149.0 ps
     - -82.3 ps
   * - Hold buffers
     - 288
     - 458
   * - Setup WNS, TNS after the incremental route
     - -545.8 ps, -19.6 ns
     - -602.0 ps, -10.9 ns
   * - Hold WNS after the incremental route
     - -149.0 ps
     - -3.4 ps

The incremental route after the repair's legalization undid much of the
repair. The legalization moved cells up to 32.1 um (run 035), now that the
tree is fixed in place and the column is full, and the moved hold and
repair buffers then drove long wires. Run 035's worst path shows it: from
``l1d_req_ready`` through four hold buffers at the port into the request
address register, where two hold buffers in the logic cone each drive 16
to 20 fF and slew at 138 to 171 ps.

.. code-block:: text

   Startpoint: l1d_req_ready (input port clocked by clk)
   Endpoint: u_sequencer.l1d_req_addr[0]$_DFFE_PP_
        1   17.4  284.2  133.6 1844.6 ^ _158569_/Y (NAND2x1_ASAP7_75t_R)
        1   16.0  137.7  119.8 2000.1 ^ hold42709/Y (BUFx2_ASAP7_75t_R)
        1   20.1  170.2  116.5 2146.8 ^ _158570_/Y (OA21x2_ASAP7_75t_R)
        1   20.2  170.6  112.3 2291.1 ^ hold42710/Y (BUFx2_ASAP7_75t_R)
                                -602.0   slack (VIOLATED)

Neither database is fit for sign-off. Timing was not nearly met and
overflow was left, so the rule that detailed routing starts only from a
clean global route was set aside for one purpose: a round 0 on each, to
check the calibration of run 017 on the frozen netlist.

Round 0 and the calibration
---------------------------

Run 035's round 0 ran at 6 threads (``DETAILED_ROUTE_END_ITERATION=0``)
and took 67 minutes, with a peak of 43.0 GB (run 027 at 8 threads, on
run 012's database with fewer markers: 43.3 GB).

.. code-block:: text

   Completing 100% with 286413 violations.
   [INFO DRT-0199]   Number of violations = 300531.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0  17001      0   8292      0   4807      0   1306      0    290      0     60
   Metal Spacing       95   8758      0  12650      0   4355      0   1363      0    582      0     80
   Short                0  40714   2884  18238    415  13163    412   3661    127   1980     84    242
   eolKeepOut           0  69763      0  26718      0  27737      0   7272      0   1757      0    194
   [INFO DRT-0267] cpu time = 06:34:43, elapsed time = 01:07:20, memory = 41818.18 (MB), peak = 42994.36 (MB)

``scripts/route_calibration.py`` on its guides and marker report gives the
markers per routing cell against use once more, on a second placement and
netlist:

.. list-table:: Markers per routing cell on M2 against use
   :header-rows: 1

   * - Use
     - Run 012's round 0 (run 017)
     - Run 035's round 0
   * - 20 to 40%
     - 0.042
     - 0.038
   * - 40 to 50%
     - 0.060
     - 0.051
   * - 50 to 60%
     - 0.105
     - 0.058
   * - 60 to 70%
     - 0.169
     - 0.108
   * - 70 to 80%
     - 0.255
     - 0.182
   * - 80 to 90%
     - 0.351
     - 0.277
   * - 90 to 100%
     - 0.494
     - 0.388

The curve has the same shape on the frozen netlist. M2 markers rise
steadily from about 40% use, M3 and M4 stay near 0.1 to 0.15 over the
middle range, and M5 to M7 stay under 0.03 up to 90% (M5 0.032, M6 0.019,
M7 0.025 at 80 to 90%). Of the 49,966 marker boxes on M2 to M7, 61.5% lie in
the 22% of routing cells where the guides exceed the free tracks on some
layer. By region they cover the die below the staging groups, with the
most (8,308) in the south-west corner at the west line-buffer group, not
only at the 1,035 overflow of the global route. So
the calibration holds on a second placement, and with the capacities
before run 017 round 0 left 300,531 markers (run 012: 209,168, on a
netlist with less routing demand).

What follows
------------

The calibration holds, and the frozen netlist does not fit it: after the
tree its global route needs about 42,000 more tracks than the calibrated
capacities give, almost all horizontal, in the block where the gather
sits. The gather's select terms set that demand. Each output byte ``b``
of a lane selects from window bytes ``8(b+1)`` to 127, which is 736 terms
for a lane, 224 of them in the window half.

An earlier version of this record estimated that a reader which held a
line for one more cycle would let the window half shrink to bytes 57 to
63 (561 terms a lane). That estimate was wrong. A word takes at most 7
bytes of the previous line, but at a stride of ``nf`` elements: a byte
word of nf 8 that ends at byte 64 starts at byte 8, so byte ``b`` of a
word can come from as far back as ``8(b+1)``, which is the range the
gather has now (the reference model's notes say the same of the window
register). The bound is set by words that cross the line boundary, not
by words that wait for a column.

Round 0 at the calibrated capacities
------------------------------------

Run 034's round 0, from the global route at the calibrated capacities
with its 42,119 overflow, ran at 6 threads after run 035's. The router
prints its count at every tenth of the round:

.. list-table:: Markers counted during round 0 (6 threads)
   :header-rows: 1

   * - Share of the round
     - Run 035 (old capacities, 1,035 overflow)
     - Run 034 (calibrated, 42,119 overflow)
   * - 30%
     - 79,431 at 14.5 min
     - 66,340 at 12.3 min
   * - 60%
     - 152,748 at 32.7 min
     - 126,443 at 27.7 min
   * - 80%
     - 222,894 at 46.9 min
     - 184,752 at 40.0 min
   * - 90%
     - 222,894 at 57.8 min
     - 184,752 at 49.2 min
   * - end of the round (router's final count)
     - 300,531 at 67.3 min
     - 252,496 at 56.7 min

.. code-block:: text

   run 034  [INFO DRT-0199]   Number of violations = 252496.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  20941   1528  12144    299  11707    513   6483    355   4543    137    739
   eolKeepOut           0  53685      0  18351      0  25887      0  10718      0   3950      0    483
   [INFO DRT-0267] cpu time = 05:31:49, elapsed time = 00:56:41, memory = 42112.50 (MB), peak = 43007.62 (MB)

With 41 times the overflow, the calibrated route left 16% fewer markers
(17% fewer at each tenth counted) and ran 16% faster. M2 carries far
fewer (20,941 shorts against 40,714) and M5 to M7 more, as the capacities
intended. The global router's overflow alone does
not predict the detailed router here; the use of M2 to M4 over the whole
die counts for more, as the calibration says.

Not done: neither database was extracted or signed off, and no round
after round 0 was run on either.

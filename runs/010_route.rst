Routing of the run 009 tree
===========================

Global routing ran on the clock-tree database of run 009, with 25% capacity
reduction on M2 and M3, 15% on M4 to M7 and none on M5 to M7 over the
macros.

With the stock 30 congestion rounds the overflow did not clear. We read
the router's congestion reports every five extra rounds:

.. code-block:: text

   extra round  5: 783 congested edges, overflow 1,071
   extra round 10: 343 congested edges, overflow   518
   extra round 15: 278 congested edges, overflow   377
   extra round 20: 359 congested edges, overflow   514   (after GRT-0273, a clock net's rule taken off)

Almost every congested edge lay on M6 over line-buffer bank 4, and the
nets through them were the read data of banks 5 to 7, unnamed repair nets
(most of them hold-buffer chains of the response inputs) and response
data. The run was stopped. The stock step cannot keep a result with
overflow, because it routes again after power recovery without allowing
congestion (``GRT-0116`` from ``global_route -end_incremental``), so the
flow now runs its own global-route step (``flow/scripts/global_route.tcl``)
with ten rounds and ``-allow_congestion``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              833138        539678           64.78%             2 /  0 / 24
   M3             1107744        714520           64.50%             1 /  3 / 7
   M4              951705        604446           63.51%             2 /  0 / 88
   M5              936691        454553           48.53%             1 /  3 / 11
   M6              858021        342827           39.96%             4 /  0 / 343
   M7             1301067        142254           10.93%             1 /  2 / 6
   Total          5988366       2798278           46.73%            11 /  8 / 479
   [INFO GRT-0018] Total wirelength: 1911949 um
   worst slack max -248.8
   worst slack min -56.2

.. image:: 010_grt_congestion.png

The overflow that is left sits over the inner macros of the two east
groups (line-buffer banks 4 and 5, staging columns 4 and 5), where only M6
runs horizontally. The west groups, built the same way, are clear. The
slack figures are on global-route parasitics, with no repair at this
stage.

Detailed routing was started on this database with the 479 overflow left
for it to resolve.

Early sign-off on this database
-------------------------------

``signoff run signoff/biak_slu.toml --early`` on ``5_1_grt.odb`` (ideal
clocks, no parasitics):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
           note: only taps were judged, by the rows and by the 117185 of 117185 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 105 s
   PASS  constrained  19 of 19 items passed, 105 s
   PASS  sdc          20 of 20 items passed, 106 s
   figures: timed_endpoints=41192 exceptions=2 excepted_endpoints=0

Detailed routing
----------------

Detailed routing ran at 8 threads on the globally routed database. The
first round (iteration 0) took 49 minutes and 41.8 GB at its peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 170863.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2928      0   2046      0    335      0    131      0
   EOL                  0  11975      0   4120      0   2342      0    480      0     47      0     11
   Metal Spacing      108   5272      0   7847      0   3198      0    707      0    149      0     15
   Short                0  18528   1043   6515    146   5630    215   1777     54    677     37     56
   eolKeepOut           0  51694      0  13203      0  12655      0   2815      0    271      0     36
   [INFO DRT-0267] cpu time = 06:23:44, elapsed time = 00:49:24, memory = 39498.93 (MB), peak = 41836.93 (MB)
   Total wire length = 1647894 um.

Most markers are on M2 to M4, spread over the die, which is the usual
state after the first round. Whether the later rounds clear them, and the
routed timing, are not known: the run had not finished when this record
was written, and no routed database was saved.

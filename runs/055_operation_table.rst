Operation table for long L1D latencies (runs 055 and 056)
==========================================================

Two-line full-length operations (``nf`` 2, E 1, EMUL 1, ``vl`` 64) fell
below one line a cycle at moderate L1D latencies: 1.09 cycles a line at a
latency of 20 and 3.79 at 110, against the requirement of one line a
cycle. Eight-line operations streamed at one line a cycle, so the
workload run never showed it.

Cause
-----

The operation table had 16 entries, each held from the end of setup until
the operation completes, about ``L + 14`` cycles at a latency of ``L``.
With 16 two-line operations in flight the table was full while most of
the 128 line-buffer entries and credits were free: at most 32 lines were
in flight. A scratch rate bench (200 operations, responses exactly ``L``
cycles after each request, in order) read:

.. list-table:: Cycles a line from the first to the last accepted request
   :header-rows: 1

   * - Table
     - L = 20
     - L = 64
     - L = 110
     - L = 124, two-, four- and eight-line
     - L = 126, all three
   * - 16 entries
     - 1.090
     - 2.414
     - 3.797
     -
     -
   * - 64 entries
     - 1.000
     - 1.000
     - 1.000
     - 1.083 (two-line)
     -
   * - 72 entries (commit 3a3a7cb)
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.015
   * - 80 records, 16-entry window (commit 2db136f)
     - 1.000
     - 1.000
     - 1.000
     - 1.000
     - 1.015

At 126 cycles the line buffer binds every shape alike, so 72 or more
entries leave the line buffer and LINE_CREDITS as the only bound.

Run 055: a flat table of 72 descriptors
---------------------------------------

The first mend kept the full 145-bit descriptor in every entry and read
it through 72:1 selections in the walk, the reader, the drain and the
completion. Synthesis gave 170,079 cells (124,000 before) with 19,581
flops, and the floorplan step read 73.1% of the locked core. Placement
finished, and the clock-tree step stopped in detailed placement::

   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

Fix: records and a descriptor window
------------------------------------

Only the issue fields are needed for the whole life of an operation. Each
of the 80 table entries now holds a 49-bit record (tag, address bits
11:0, ``nf``, EEW, EMUL, ``vl``, ``vstart``, ``vd``, fault-only-first).
The walk takes its line fields from an 8-entry queue, and setup waits
while 8 operations wait for the walk. The reader, drain and completion
read full descriptors from a window of the oldest 16 operations, indexed
by the low four bits of the operation index (80 is a multiple of 16). An
operation enters the window straight from setup when the window has room
and nothing older waits for it, and otherwise from a second setup
pipeline (``slu_setup``, the same module as the first) once the operation
16 places older has completed. An exception cuts the window back like the
table tail. A window of 8 was tried in a scratch copy and lost the rate
(1.045 cycles a line at 110 for two-line operations), because the second
pipeline then starts too late.

.. list-table:: Synthesis and floorplan
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Core used (scan flops)
   * - 16-entry table (run 051)
     - 124,000
     - 9,057
     - 53.5%
   * - 72 descriptors (run 055)
     - 170,079
     - 19,581
     - 73.1%
   * - 80 records, 16-entry window (run 056)
     - 144,895
     - 14,512
     - 62.8%

Checks
------

``make rtl-sim`` passes its 12 runs and the 3 probe runs. Two runs are new.
``long_latency`` streams 200 two-line operations at 64, 110 and 122
cycles (1.000 cycles a line each), and 200 one-line operations at 150
cycles, which fill the table before the line buffer. ``long_faults``
runs random traffic at 40 to 120 cycles with faults and kills. A scratch
copy with counters saw, over eight seeds of that run, 318 to 533
operations enter the window from the second pipeline, 16 to 32 exceptions
cut it, and 9 to 14 exceptions hit an operation beyond it. The sign-off
mutants check at 62fbc09 left ``table_full`` stuck at 0 alive; the
one-line stream kills it (a scratch copy failed at cycle 1915).
``check-latency`` (worst 5 cycles), ``check-arrival``, ``check-gather``,
``xcheck`` and the ECO's bench runs pass.

Run 056: layout
---------------

Run 056 is ``make gds`` from an empty build folder at the RTL of commit
2db136f, at 8 threads (detailed routing at 6).

.. list-table:: Run 056 by stage, flow's own estimates at SS
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS
     - Hold WNS
     - Notes
   * - synthesis
     - 10 min
     -
     -
     - 144,895 cells, 14,512 flops
   * - floorplan
     - 6 min
     -
     -
     - 62.8% of the core; check-floorplan: column 69.8%, densest bin
       80.6% (both open under ``column_density``)
   * - placement and scan chains
     - 44 min
     - -10.4 ps
     -
     - repair_design in global placement added 10,691 buffers in 1,065
       nets (+8.7% area)
   * - clock tree and its repair
     - 50 min
     - -8.9 ps
     - +9.4 ps
     - 6,652 hold buffers; the repair itself took 1,403 s
   * - global route
     - 12 min
     - -128.2 ps
     - -32.6 ps
     - no overflow after ten extra iterations; M2 66.6%, M4 61.7% used

   * - repair on the global-route wires
     - 33 min
     - -47.2 ps
     - +8.4 ps
     - 409 and 392 buffers in the two slew and load repairs, 569 hold
       buffers; the incremental global route ended with congestion
       (GRT-0115) and gave no overflow count

The run went on into detailed routing on that congestion, since the flow
does not stop on it. Round 0 read::

   Completing 50% with 15588 violations.
   elapsed time = 00:23:00, memory = 32110.04 (MB).
   Completing 70% with 29929 violations.
   elapsed time = 00:38:36, memory = 34034.25 (MB).

Run 051's round 0 ended with 44,059 violations and that run peaked at
39.6 GB. Detailed routing was still running when this record was
committed, so routability and timing of the routed layout, and every
sign-off check of it, are not known. Whether the congestion after the
repair needs a change before the next detailed route has not been
judged: its congestion map was not read.


Run 057: the same layout again
------------------------------

The build folder was empty again, so run 057 is ``make gds`` from an
empty build folder at commit cd92ef7, whose RTL and flow files are those
of 2db136f, at the same thread counts. The slack and buffer figures of every stage up to detailed routing equal
run 056's, and so do round 0's violation counts at 50% and 70% of the
die (15,588 and 29,929), so the flow repeats at 8 threads. The
stages ran faster on a machine with less else to do.

.. list-table:: Runs 056 and 057 by stage
   :header-rows: 1

   * - Stage
     - Run 056
     - Run 057
     - Figures (both runs)
   * - synthesis
     - 10 min
     - 12 min
     - 144,895 cells
   * - floorplan
     - 6 min
     - 6 min
     -
   * - placement and scan chains
     - 44 min
     - 36 min
     - 10,691 buffers in 1,065 nets in global placement
   * - clock tree and its repair
     - 50 min
     - 37 min
     - -8.9 ps setup, +9.4 ps hold, 6,652 hold buffers
   * - global route
     - 12 min
     - 21 min
     - no overflow, -128.2 ps setup, -32.6 ps hold
   * - repair on the global-route wires
     - 33 min
     - 26 min
     - -47.2 ps setup, +8.4 ps hold, 409, 392 and 569 buffers,
       congestion after the incremental global route (GRT-0115)

Detailed routing started at 03:37 at 6 threads. Pin access took 15
minutes. Round 0 ended after 66 minutes with 71,905 violations, against
44,059 in run 051's round 0, most of them on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing       88   1397      0   3387      0   1238
   Recheck             27  10905      0   7317      0   2168
   Short                0   4738    219   1953     68   2482
   eolKeepOut           0  18552      0   3124      0   4759
   cpu time = 06:21:53, elapsed time = 01:06:11, memory = 40393.20 (MB), peak = 41992.58 (MB)

Round 1 took 71 minutes and left 15,789 violations (run 051's left
6,812)::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing       61    260      0   1878      0    395
   Short                0    885     51    665     11    758
   eolKeepOut           0   3876      0    997      0   2092
   cpu time = 06:48:13, elapsed time = 01:10:44, memory = 41778.57 (MB), peak = 44645.68 (MB)

Round 2 started at 06:07 and had reached 80% of the die with 13,744
violations by 06:57.

The router's own peak was 44,646 MB in round 1, on a machine with 48,327
MB. Two runs of the CI's placement beside it were stopped to leave the
router room, and in a third CI dry run the kernel stopped the floorplan
step (signal 9). The other CI steps passed beside the router (README,
CI). Run
051 peaked at 39.6 GB on the smaller netlist. At 6 threads the detailed
route of this netlist is therefore at the edge of the machine's memory,
and more threads cannot be used to shorten it.

Run 051's whole detailed route, five rounds after round 0, took 71
minutes. Here round 0 and round 1 alone took 66 and 71 minutes, and each
left more violations than run 051's rounds. Round 2 was
still running when this record was committed, so routability and timing
of the routed layout, and every sign-off check of it, are still not
known. The congestion after the repair on the global-route wires has not
been read in either run. Its incremental global route writes no
congestion report, and a second global route beside the detailed route
would not have fitted in memory.

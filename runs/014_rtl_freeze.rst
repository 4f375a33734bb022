RTL changes for the freeze (run 014)
====================================

Run 014 takes the RTL changes of commit 9e443f4 from synthesis to the
repair on global-route wires. The RTL freeze, commit 0a3724f, adds one
more change that this run called for (below). The changes answer the
setup misses of run 012's whole sign-off run, grouped by start and end
point from the sign-off's own timing table (``timing/func/SS/sta.tsv``):

.. code-block:: text

   endpoints  worst (ps)  start -> end
     145      -162.4      u_line_buffer.g_bank -> u_xbar.u_deinterleave.lane_word
     106      -126.6      u_reader.step_lane_base -> u_xbar.u_deinterleave.lane_word
     136       -99.9      u_reader.query_id -> u_reader.head
     124       -90.8      u_reader.step_byte_offset -> u_xbar.u_deinterleave.lane_word
       1       -80.8      u_reader.gen_ptr -> _179250_/ENA
       4       -66.3      l1d_rsp_id -> u_line_table.hit_op
       1       -58.2      rf_wr_ready -> _179259__clone_16/ENA
       1       -56.6      l1d_req_ready -> _179282_/ENA

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path in run 012
     - Change
   * - ``query_id`` to the reader's head and its gates: a 128-way look-up
       of the arrived bits from the head's entry, then the step
     - The line table looks up the arrival of the reader's next head line
       a cycle ahead, from three candidates, and registers it
   * - ``gen_ptr`` to the generator's gate and ``gen_*``: the table
       select, the slot check and the start decision
     - A free generator loads its registers in every cycle, so their
       enable is ``gen_free``
   * - ``step_lane_base`` and ``step_byte_offset`` to the gather: long
       wires from the reader, the select adders, the decode
     - The 64 window selects are added and registered in a new stage
       while the line buffer is read (the read address leaves the reader
       registered), and the column steering register after the gather
       goes, so the pipeline keeps its depth
   * - ``rf_wr_ready`` and ``l1d_req_ready`` to their output registers'
       gates
     - The skid entries load on every move, and the output registers keep
       mux enables (``dffunmap`` before the clock gate pass)
   * - line-buffer read data to the gather
     - The banks' clock buffers are fed one buffer higher (flow)

The bench, the probe bench, the latency check (5 cycles, both cases fail),
the four-state check, mutants (28 of 30 and 19 of 20, the same three
survivors) and coverage (100%) pass on the new RTL, and the port bench
gives the same figures as before (``kib_cycles`` 16.019). ``make
check-arrival`` compares the new arrival flag with the entry state at
every edge of the ten bench runs (54,000 edges) and fails when the release
terms are taken out.

Synthesis and placement
-----------------------

.. code-block:: text

   97557 1.55E+04 cells
   Outline: cells 12169 um2, macros 4120 um2, core 235.44 x 147.15 um, utilization 47.0%
   worst slack max -3.24
   OPEN  column bins            densest 14.7 x 14.7 um bin at 65.1% (pending as column_density)

.. list-table::
   :header-rows: 1

   * - After placement
     - Run 008 (runs 011 to 013)
     - Run 014
   * - Cells, standard-cell area synthesized
     - 96,733, 11,460 um2
     - 97,541, 11,409 um2
   * - Setup WNS, ideal clock
     - +0.1 ps
     - -3.2 ps
   * - Global-route demand and overflow, one pass without congestion
       rounds (``make place-report``)
     - 2,440,798, 53,383
     - 2,612,455, 88,801
   * - Densest column bin
     - 60.8% after global placement
     - 65.1% after detailed placement

The placement needs 7% more routing than run 008's, most of it on M2, M4
and M6, and the one-pass estimate overflows 66% more. Two more placements
with the same flow split the cause between the changes:

.. list-table::
   :header-rows: 1

   * - Placement (``make place place-report``)
     - Demand
     - One-pass overflow
   * - RTL before the changes (commit 15ad566), 8 threads
     - 2,404,911
     - 49,934
   * - reader, line table and ready-port changes (commit 3d2d038),
       6 threads
     - 2,508,926 (+4.3%)
     - 64,415
   * - and the crossbar's select stage (run 014, commit 9e443f4), 8 threads
     - 2,612,455 (+8.6%)
     - 88,801

The first placement repeats run 008's (2,440,798 and 53,383) within 1.5%,
so the flow has not moved since. Each set of changes adds about 4% of
routing demand. The record does not yet say which nets carry it.

Clock tree
----------

.. code-block:: text

   Clock tree: 32 macro clock pins hung on the register tree.
   Clock tree: 6 gates moved up their tree.
   worst slack max -229.4
   worst slack min -146.4
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 777 hold buffers.
   Took 280 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -64.3
   worst slack min -52.7
   tns max -5937.1

Setup after the tree is as in run 013 (-66.0 ps), and the paths that the
changes aimed at are gone from the failing list. Timed again on the
database with placement parasitics, 174 endpoints fail:

.. code-block:: text

   endpoints  worst (ps)  start -> end
       4      -67.1       l1d_rsp_id -> u_line_table.hit_op
     145      -38.7       rf_wr_ready -> u_drain.rf_wr_data
      13      -36.5       rf_wr_ready -> u_drain.rf_wr_be
       5      -15.9       u_reader.gen_ptr -> u_reader.gen_words_low

The ready port now reaches 581 mux selects instead of one gate enable: the
worst is 20 ps better, but on 158 endpoints.

Hold repair stopped early (777 buffers against 5,861 in run 013). The
remaining misses at the fast corner are scan hops between group trees
(``u_sequencer.op_table`` to ``u_staging.slot_free`` SI, -93.6 ps, where the
staging tree starts with a 115 ps delay buffer) and the staging macros'
write data, which now comes straight from the gather register (-57 ps).

Global route and its repair
---------------------------

.. code-block:: text

   Total          5993485       3013535           50.28%            16 /  6 / 798
   [INFO GRT-0018] Total wirelength: 2101648 um
   [INFO GRT-0303] Global routing runtime = 01:05:41
   worst slack max -276.1
   worst slack min -106.4
   [INFO RSZ-0038] Inserted 592 buffers in 344 nets.
   [INFO RSZ-0099] Repairing 202 out of 1010 (20.00%) violating endpoints...
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -82.0
   worst slack min 0.4
   tns max -13921.6

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 013
     - Run 014
   * - Overflow, wire length
     - 162, 1,875 mm
     - 798, 2,102 mm
   * - Time
     - 15 min
     - 66 min, nine times ten extra rounds, four clock nets' rules taken off
   * - After the repair step: setup, TNS
     - -50.1 ps, -0.97 ns
     - -82.0 ps, -13.9 ns
   * - Hold
     - -2.0 ps
     - +0.4 ps

The overflow lies where it did, along the pin edges of the inner macros
of both east groups, and now also at the north-west staging group's pin
edge and in the south of the column between the line-buffer groups
(``014_grt_congestion.png``). A second global route of the same tree with
every clock net's non-default rule taken off ended in 35 minutes with 878
overflow and 2,026 mm, so the rules are not the cause.

Timed again on the repaired database with global-route parasitics, 475
endpoints fail, and every internal path that the RTL changes aimed at is
met:

.. code-block:: text

   endpoints  worst (ps)  start -> end
       1      -82.0       l1d_rsp_id -> u_line_table.hit_trap
       4      -76.0       l1d_rsp_id -> u_line_table.hit_op
     437      -61.6       rf_wr_ready -> u_drain.rf_wr_data
      18      -59.1       rf_wr_ready -> u_drain.rf_wr_be
       4      -11.3       u_issue.kill -> u_sequencer.l1d_req_id

Nearly all of the TNS is the ready port on the output register's mux
selects, across the north strip's 227 um. Commit 0a3724f replaces the
output register and skid entry with a two-entry queue whose read pointer
alone follows ``rf_wr_ready`` (RTL notes, Pipeline registers). The port
behaves as before cycle by cycle, and the benches, mutants and coverage
pass on it. That commit is the RTL freeze.

Not run: detailed routing and sign-off. The overflow is five times run
013's, and a detailed route is started only from a global route without
overflow and with timing nearly met.

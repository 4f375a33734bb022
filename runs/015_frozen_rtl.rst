Frozen RTL to global route (run 015)
====================================

Run 015 is the RTL freeze, commit 0a3724f, from synthesis, with the flow
of run 014. Against run 014 it changes the register-file port only: a
two-entry output queue whose read pointer alone follows ``rf_wr_ready``
replaces the output register, its skid entry and their mux enables.

.. code-block:: text

   96782 1.55E+04 cells
   Outline: cells 12126 um2, macros 4120 um2, core 235.01 x 147.15 um, utilization 47.0%
   Clock tree: 2 gates moved up their tree.
   worst slack max -219.8
   worst slack min -107.8
   [INFO RSZ-0032] Inserted 6528 hold buffers.
   Took 396 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -57.8
   worst slack min 8.6
   tns max -288.7

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 013
     - Run 014
     - Run 015
   * - Cells synthesized
     - 96,733 (run 008)
     - 97,557
     - 96,782
   * - Routing demand and overflow at placement, one pass
     - 2,440,798, 53,383 (run 008)
     - 2,612,455, 88,801
     - 2,584,920, 91,070
   * - Setup after the tree, TNS
     - -66.0 ps, -0.59 ns
     - -64.3 ps, -5.94 ns
     - -57.8 ps, -0.29 ns
   * - Hold after the tree, hold buffers
     - +9.8 ps, 5,861
     - -52.7 ps, 777 (repair stopped)
     - +8.6 ps, 6,528

Timed again after the tree with placement parasitics, 35 endpoints fail.
The ready port is gone from the list. The worst is the response port's
look-up of the line's owner:

.. code-block:: text

   endpoints  worst (ps)  start -> end
       4      -82.0       l1d_rsp_id -> u_line_table.hit_op
       1      -63.1       l1d_rsp_id -> u_line_table.hit_trap
       1      -25.1       u_sequencer.walk_addr -> u_sequencer.walk_addr
       2      -24.2       u_line_buffer.g_bank -> u_xbar.u_deinterleave.lane_word
      22      -12.4       u_line_table.alloc_id -> u_sequencer.walk_addr

The owner and trap bit of the responding entry are selected from 128
entries by the ID that arrives 530 ps after the clock, so that the squash
cycle starts from registers. The path report shows that the capturing
register costs more than the select: the port budget counts from the
register at the mean arrival (633 ps), and ``hit_op`` is clocked at
480 ps, 153 ps early, on the control group's tree. The staging group's
tree starts with a 193 ps buffer behind its gate, whose output slews at
191 ps into 24.6 fF:

.. code-block:: text

      79.7  161.2 ^ u_gate_stage.u_icg/GCLK (ICGx2_ASAP7_75t_R)     slew 191.0
     192.6  353.8 ^ clkbuf_0_clk_stage/Y (BUFx12_ASAP7_75t_R)
            633.1 ^ u_drain.entry_data[838]$_DFFE_PP_/CLK          input delay reference
     530.0 1163.1 ^ input external delay
           1681.5 v u_line_table.hit_op[2]$_DFFE_PP_/D             518 ps from the port
           1655.8 ^ u_line_table.hit_op[2]$_DFFE_PP_/CLK           1,176 + 479.8
           1599.5   data required time

So the miss is a balance of the group trees, which the port-register
clock spread (``make check-clock``) also shows, and not an RTL path.

Group gates (run 016)
---------------------

Run 016 builds the tree again on run 015's placement with the three group
gates upsized from ICGx2 to ICGx5 (commit 514a7ad), everything else as in
run 015:

.. code-block:: text

   Clock tree: 3 group gates upsized to ICGx5_ASAP7_75t_R.
   worst slack min -94.4
   [INFO RSZ-0032] Inserted 2885 hold buffers.
   Took 338 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -22.4
   worst slack min 9.9
   tns max -81.5

Clock arrivals on placement estimates (``scripts/clock_report.tcl`` with no
SPEF, ``func``):

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 015 (ICGx2)
     - Run 016 (ICGx5)
   * - Setup, TNS
     - -57.8 ps, -0.29 ns
     - -22.4 ps, -0.08 ns
   * - Hold, hold buffers
     - +8.6 ps, 6,528
     - +9.9 ps, 2,885
   * - Register skew at SS / FF
     - 192.4 / 149.7 ps
     - 129.6 / 116.6 ps
   * - Port registers over 30 ps at SS / FF, worst
     - 1,073 / 732 of 1,962, +107.4 ps
     - 1,006 / 788 of 1,967, +75.5 ps
   * - Worst failing path (placement parasitics)
     - ``l1d_rsp_id`` to ``hit_op``, -82.0 ps
     - ``l1d_rsp_id`` to ``hit_op``, -35.8 ps

The response port's miss halves and the hold buffers fall by 3,643. The
port registers still spread over the 30 ps limit, so the balance of the
gated branches stays open.

Global route of run 015
-----------------------

.. code-block:: text

   M4              951101        651967           68.55%             4 /  0 / 788
   M6              857286        336818           39.29%             8 /  0 / 756
   Total          5719082       3019603           52.80%            17 /  7 / 1748
   [INFO GRT-0018] Total wirelength: 2110836 um
   [INFO GRT-0303] Global routing runtime = 01:23:36
   worst slack max -450.1
   worst slack min -93.9

The overflow (1,748, against 798 in run 014 and 162 in run 013) sits on
M4 and M6 at the pin edge of the inner north-east staging macro, along a
strip at the column's east edge between the two east groups, and in the
south of the column (``015_grt_congestion.png``). The east inner macros'
pin edges have overflowed since run 008, and the RTL changes added about
8% of routing demand. Run 015's tree carried 6,528 hold buffers, run
016's 2,885.

Not run at the time of writing: the repair on run 015's global-route
wires, and the global route of run 016 (started, not finished). No
detailed route was started, because global routing overflows.

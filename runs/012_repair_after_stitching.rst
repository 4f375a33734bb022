Repair after stitching, register-file clock buffers, repair on global-route wires (run 012)
==========================================================================================

Run 012 starts from the placement of run 008 (``3_place.odb``), like run
011, with the flow of commit ff45ef0. It answers the three causes that
run 011's whole sign-off run gave for its slew, clock and setup misses.

Changes
-------

- ``repair_design`` runs after the gate cloning and the scan stitching,
  before the tree. The copies' enable pins and the long scan hops were
  new loads that nothing repaired.
- Every register file is clocked through a BUFx12 of its own, fed from
  the net above the leaf it was nearest to. In run 011 two staging columns
  shared one BUFx8 leaf with 16 registers.
- A new step repairs on the global-route wires: slew and load to 80% of
  their limits, setup on the worst fifth of the failing endpoints, and
  hold with the tree step's 10 ps margin, each followed by an incremental
  global route.

The bump grid was also moved, which changes only the sign-off's IR input
(see below).

Clock tree
----------

.. code-block:: text

   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0038] Inserted 94 buffers in 45 nets.
   Clock tree: 23 wide leaf gates cloned.
   Clock tree: 32 macro clock pins hung on the register tree.
   Clock tree: 13 gates moved up their tree.
   worst slack max -223.4
   worst slack min -127.6
   [INFO RSZ-0032] Inserted 7558 hold buffers.
   Took 2352 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -83.3
   worst slack min 9.7
   tns max -2292.2

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 011
     - Run 012
   * - Setup before repair
     - -486.7 ps
     - -223.4 ps
   * - Hold before repair
     - -181.7 ps
     - -127.6 ps
   * - Setup after repair, TNS
     - -69.5 ps, -1.62 ns
     - -83.3 ps, -2.29 ns
   * - Hold after repair
     - +9.6 ps
     - +9.7 ps
   * - Hold buffers
     - 10,635
     - 7,558
   * - Repair time
     - 22 min
     - 39 min

Repair before the tree found only 45 slew violations on placement
estimates, against the 1,523 pins that the extracted layout of run 011
had over the limit. The pre-repair setup halved, because the worst
launching registers no longer drive long unbuffered hops. The setup
repair itself ran longer and ended worse: its worst endpoints are
``u_line_table.hit_op`` and ``hit_trap``, which capture the owner of the
returning line ID through a 128-way select straight from the
``l1d_rsp_id`` port. Thirteen port-register gates moved up their tree
(four in run 009), so these registers are now clocked near the register
mean, and the path has the port budget's 530 ps less the select.

Global route and its repair
---------------------------

.. code-block:: text

   Total          5987966       2726941           45.54%             8 /  2 / 165
   [INFO GRT-0018] Total wirelength: 1873484 um
   worst slack max -272.1
   worst slack min -42.3
   [INFO RSZ-0034] Found 173 slew violations.
   [INFO RSZ-0038] Inserted 300 buffers in 166 nets.
   [INFO RSZ-0099] Repairing 333 out of 1667 (20.00%) violating endpoints...
   [INFO RSZ-0046] Found 1406 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2439 hold buffers.
   worst slack max -86.4
   worst slack min 0.1
   tns max -1886.8

The overflow (165, 163 in run 011) is in the same place, along the pin
edges of the east inner macros. The repair step took 58 minutes, of which
the hold repair took most; it leaves setup at -86.4 ps and hold at +0.1 ps
on global-route parasitics, against -214.2 and -34.4 ps without repair in
run 011. The hold buffers of both steps add up to 9,997, about as many as
in run 011, because the wires of global routing show the hold misses that
the tree step's placement estimates did not.

The worst setup endpoints after the repair step are no longer the line
table's. They are the enables of two leaf gates of the reader and the
reader's ``gen_*`` registers (a probe with ``report_checks`` on
``5_1_grt.odb``):

.. code-block:: text

   _179250_/ENA (ICGx1_ASAP7_75t_R)     1360.7 1447.1  -86.4 (VIOLATED)
   _179251_/ENA (ICGx1_ASAP7_75t_R)     1396.3 1479.1  -82.9 (VIOLATED)
   u_reader.gen_size[3]$_DFFE_PP_/D     1579.7 1656.5  -76.7 (VIOLATED)
   u_reader.gen_skew[16]$_DFFE_PP_/D    1575.4 1640.4  -64.9 (VIOLATED)

   656.526 ^ u_reader.gen_ptr[0]$_SDFFE_PP0P_/CLK
   ... OA211, OA33, AND2, AO222, AO222, AO21, then a buffer tree to 51 loads ...
   1447.117 ^ _179250_/ENA, slew 147 ps
   286.888   clock network delay at _179250_/CLK
   -86.267   library setup time

The gate's clock pin is reached 370 ps before the launching register's,
as it must be for a gate above its own registers, and the enable is ten
levels of logic and a fanout tree from ``gen_ptr``. This is an RTL cause:
the reader's generation enables need a register stage or a shallower
decode before RTL freeze.

Detailed routing, final layout and whole sign-off run
-----------------------------------------------------

Detailed routing ran round 0 only (``DETAILED_ROUTE_END_ITERATION=0`` on
the command line, against the flow's two rounds), so that the whole
sign-off run could end inside the session.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 209168.
   [INFO DRT-0267] cpu time = 06:52:18, elapsed time = 00:52:52, memory = 40097.52 (MB), peak = 41963.89 (MB)
   Total wire length = 1633982 um.

Round 0 left 209,168 markers, against 168,135 after round 0 of run 011:
the layout has about 5,000 more cells (113,081) from the repair buffers.
The final step and the GDS followed, the bump file was written again
(unchanged), and ``signoff run signoff/biak_slu.toml -j 8 --record`` ran
every check in both modes at every corner in 29 minutes:

.. code-block:: text

   SIGNOFF OPEN biak_slu (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical, goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 011
     - Run 012
   * - Setup at SS
     - -348 ps, 1,656 endpoints
     - -162 ps, 680 endpoints, TNS -23.5 ns
   * - Setup at TT
     - -86 ps
     - +6.8 ps
   * - Hold at SS / FF
     - -35 / -32 ps, 203 endpoints
     - -6.4 / -14.8 ps, 7 and 1 endpoints
   * - Slew pins over 320 ps at SS
     - 1,523
     - 149
   * - Capacitance pins over
     - 4
     - 0
   * - Port-register spread at SS
     - 125 ps, 195 over
     - 106 ps, 383 over
   * - Clock-pin slew at TT
     - 167 ps, 79 pins
     - 111 ps, 5 pins
   * - IR drop, worse rail
     - VSS 3.02%
     - VDD 2.18%
   * - LVS shorts
     - 1,390 (two rounds)
     - 2,853 (one round)
   * - Power on the workload
     - 151.0 mW
     - 151.8 mW

The IR figure of run 012 uses the mirrored bump grid; on run 011's
layout the same grid gave VDD 2.19% and VSS 1.69%.

Worst setup path at SS (excerpt). Line-buffer bank 7 stands at the east
edge, and its clock buffer drives the macro's two clock pins (50 fF) in
100 ps, 50 ps more than a leaf buffer:

.. code-block:: text

   0.5752 ^ clkbuf_4_8__f_clk_read_regs/Y
   0.6757 ^ clock_macro_buffer_7/Y                          50.2 fF, delay 0.1004
   0.9200 v u_line_buffer.g_bank[7].u_ram.u_macro/rdata_out[34]   95.6 fF
   1.3049 v place33933/Y (BUFx3_ASAP7_75t_L)                 delay 0.3849
   ... AO32, OR4, OA21, OR5, AO221 ...
   1.8466 v u_xbar.u_deinterleave.lane_word[234]$_DFF_P_/D
   1.6842   data required time (capture clock 1.7072)
   -0.1624  slack (VIOLATED)

Own checks on the final layout: scan shift passes on all 16 chains, SLVT
4.7% (5,287 of 113,081 cells), the four-state run and the latency check
pass, and each case fails as it must. The port-register clock check fails
(803 of 1,275 over 30 ps at SS, 321 at FF; register skew 208 ps at SS
against 261 ps in run 011), and the column's densest bin is 65.8%.

What the run shows:

- Repair after the stitching and on the global-route wires fixed most of
  the slew and load misses and halved the setup miss; hold is nearly met.
- A register file's own buffer took the clock slew off the leaves, but
  at 50 fF it is 50 ps slower than a leaf buffer, so the line buffer's
  read data, launched late, is now the worst setup path. The buffer must
  be fed one level higher, or each clock pin get its own buffer.
- One detailed-routing round is not enough for LVS or DRC; the marker
  count grows with the cell count, and the router's memory bounds the
  rounds on this machine.

Not run: a second detailed-routing round, any repair on the routed
layout, and the port-register clock check in ``shift`` (the target stops
at the first failing mode; the tree is the same in both modes).

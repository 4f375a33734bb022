A clock buffer for every register-file clock pin (run 013)
==========================================================

Run 013 changes one thing against run 012: each register-file clock pin
gets a BUFx12 of its own, fed from the same net as before, instead of one
buffer for both pins of a macro. In run 012 the shared buffer drove the
macro's 50 fF in 100 ps, 50 ps more than a leaf buffer, and line-buffer
bank 7's read data became the worst setup path at sign-off. The run
starts from the placement of run 008 and was taken to global routing only,
to judge the change there.

.. code-block:: text

   Clock tree: 32 macro clock pins hung on the register tree.
   Clock tree: 15 gates moved up their tree.
   worst slack max -245.4
   worst slack min -127.6
   [INFO RSZ-0032] Inserted 5861 hold buffers.
   Took 2603 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -66.0
   worst slack min 9.8
   tns max -591.7

Clock arrivals after the tree, on placement estimates
(``scripts/clock_report.tcl`` with no SPEF, ``func``):

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 012
     - Run 013
   * - Setup, TNS
     - -83.3 ps, -2.29 ns
     - -66.0 ps, -0.59 ns
   * - Hold, hold buffers
     - +9.7 ps, 7,558
     - +9.8 ps, 5,861
   * - Register skew at SS / FF
     - 200.8 / 128.8 ps
     - 202.2 / 158.8 ps
   * - Macro clock pins from the register mean at SS
     - -56.4 to +124.7 ps
     - -79.2 to +101.8 ps
   * - Port registers over 30 ps at SS / FF
     - 700 / 639 of 1,377
     - 780 / 1,029 of 1,376

The latest register file is clocked 23 ps earlier, and the repair after
the tree ends with a quarter of run 012's TNS and 1,697 fewer hold
buffers. The port registers are spread wider at the fast corner, because
two more gates moved up their tree; the port-register clock spread stays
open.

Global route
------------

.. code-block:: text

   Total          5987966       2729040           45.58%             6 /  3 / 162
   [INFO GRT-0018] Total wirelength: 1875298 um
   worst slack max -226.4
   worst slack min -63.8

Against run 012 on global-route parasitics before the repair step, setup
is 46 ps better (-272.1 ps) and hold 21 ps worse (-42.3 ps), because the
tree step placed fewer hold buffers; the repair step on global-route wires
mends hold. The overflow is 162 (165) in the same place. The change is
kept in the flow.

Repair on global-route wires
----------------------------

The repair step (``flow/scripts/global_route_repair.tcl``) ran later on the
same database:

.. code-block:: text

   [INFO RSZ-0038] Inserted 304 buffers in 170 nets.
   [INFO RSZ-0099] Repairing 223 out of 1116 (20.00%) violating endpoints...
   [INFO RSZ-0046] Found 1184 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1996 hold buffers.
   worst slack max -50.1
   worst slack min -2.0
   tns max -965.0

.. list-table::
   :header-rows: 1

   * - After the repair on global-route wires
     - Run 012
     - Run 013
   * - Setup, TNS
     - -86.4 ps, -1.89 ns
     - -50.1 ps, -0.97 ns
   * - Hold
     - +0.1 ps
     - -2.0 ps
   * - Hold buffers of the step
     - 2,439
     - 1,996
   * - Step time
     - 58 min
     - 13 min

The worst endpoint after the step is the line table's ``hit_op`` from the
``l1d_rsp_id`` port (-70.6 ps before the step's last passes). Hold is left
2 ps short, inside the 10 ps margin that the step asks for.

Layer capacity
--------------

Detailed routing of run 012 left most of its markers on M2 to M4
(end-of-line keep-out 58,011 on M2, shorts 26,087 on M2), while global
routing used M7 at 10%. A global route of the same tree with more
capacity held back on the low layers (M2 50%, M3 45%, M4 30%, M5 to M7 15%
as before), to push long wires up, ran its ten extra rounds twice without
clearing the overflow, took the non-default rules off six clock nets and
was stopped after 23 minutes, longer than a whole global route at the
flow's settings takes. The low layers cannot give up that much room
at this density, so the flow keeps its settings.

Not run: detailed routing and sign-off for this tree. The RTL changes of
run 014 came first.

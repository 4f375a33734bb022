Run 012's database rebuilt from its own commit (run 027)
========================================================

Release 1.0 is made from run 012's routed database, which until now lay
only in the build cache. Run 027 rebuilt it as ``make release-layout``
does: ``git archive`` of commit ff45ef0 into ``build/release/src``, then
that copy's own ``make gds`` at 8 threads with
``DETAILED_ROUTE_END_ITERATION=0``. The copy and its synthesis were made
by hand with those commands. After the patch below, the run went on from
the floorplan as ``make release-layout`` of commit 5c9fd93, on the same
copy. After each stage the result was
compared with run 012's database of the same stage, instance by instance
(master, location, orientation) and net by net (connections, wire
length), with an OpenROAD Python script kept outside the repository.

The order of the group clock gates
----------------------------------

The first start put the three group clock gates each one row away from
run 012's floorplan:

.. code-block:: text

   Clock gate u_gate_stage.u_icg at 6.16 75.60 um
   Clock gate u_gate_control.u_icg at 6.16 75.33 um
   Clock gate u_gate_read.u_icg at 6.16 75.87 um

Run 012 has the read gate at 75.60 um, the staging gate at 75.33 um and
the control gate at 75.87 um. The clock-root script took the gates in the
order of ``lsort`` on their object handles, and a handle's text holds the
object's address, which changes from run to run. That start was stopped
after its floorplan. ``flow/release/run012.patch`` now names run 012's
order in the copy, and the flow's own clock-root script takes the gates in
name order (commit f0406d6). The ECO edit sorted its nets the same way and
now takes them in name order too.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Against run 012
   * - Synthesis
     - 14:58 (4.6 min)
     - netlist text the same without source attributes
   * - Floorplan
     - 15:06
     - 103,698 instances, every master, location and orientation the same
   * - Placement
     - 15:22
     - ``3_place.odb`` the same file
   * - Tree and repair
     - 16:04 (42 min)
     - 116,162 instances and 111,386 nets, every connection the same
   * - Global route
     - 16:20
     - 165 overflow, as run 012
   * - Repair on global-route wires
     - 17:24
     - 2,439 hold buffers, setup -86.4 ps, hold +0.1 ps, TNS -1,886.8 ps;
       118,992 instances and 114,216 nets the same
   * - Detailed route, round 0
     - 18:31 (67 min, 43.3 GB)
     - 209,168 markers, 1,633,982 um, as run 012
   * - Final layout and GDS
     - 18:40
     - ``6_final.def`` and ``6_final.v`` the same files; SPEF the same but
       for its date line; GDS the same but for the dates in its
       structure headers

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 209168.
   Total wire length = 1633982 um.
   Elapsed time: 1:06:44[h:]min:sec. CPU time: user 30093.36 sys 403.02 (761%). Peak memory: 43285172KB.
   $ cmp build/release/src/build/flow/results/asap7/biak_slu/base/6_final.def \
         build/flow012/results/asap7/biak_slu/base/6_final.def       (no output)

Run 012's database is therefore rebuilt by ``make release-layout`` from the
committed files, and the figures of release 1.0 (runs 024 and 025) hold
for it. The databases themselves differ in a few bytes that the
comparison does not read.

Not done
--------

Release steps on the rebuilt database
-------------------------------------

The steps of ``make release`` were run on the rebuilt database as
separate commands, side by side to fit the session, each with the
variables that the target passes:

.. code-block:: text

   signoff run signoff/biak_slu.toml -D layout=build/release/src/build/flow/results/asap7/biak_slu/base \
     --release -j 6 --out build/signoff/release                                (32 min)
   make <each own check> LAYOUT=... ECO_BASE_COMMIT=ba67690 FLOW_RESULTS=... FINAL_DEF=... SIGNOFF_OUT=...
   make eco eco-count LAYOUT=... ECO_BASE_COMMIT=ba67690 NUM_CORES=3                      (33 min)
   make eco-signoff LAYOUT=... ECO_BASE_COMMIT=ba67690 SIGNOFF_FLAGS=--release ECO_SIGNOFF_OUT=build/signoff/release_eco
   make handoff-base LAYOUT=... ECO_BASE_COMMIT=ba67690 NUM_CORES=4
   make handoff-eco handoff-cases LAYOUT=... ECO_BASE_COMMIT=ba67690 ECO_LAYOUT=<the ECO folder by its full path>

.. code-block:: text

   SIGNOFF FAIL biak_slu (not signed off): 22 passed; failed: rtl, routing, drc, lvs, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s

The verdict is run 025's, and ``record`` finds every figure equal to run
012's in ``runs/signoff.csv``. A dry run (``make -n release``) later ran
the same sign-off again at 8 threads, because the target's recipe calls
make and a dry run executes such a recipe. It gave the same verdict into
the same folder and was stopped after it, before its other steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result on the rebuilt database
   * - ``check-slvt``, ``check-scan``
     - pass: 4.7% (5,287 of 113,081 cells); 16 chains, 9,324 flops
   * - ``check-clock``
     - fail: 803 of 1,275 port registers over 30 ps at SS (worst
       +105.8 ps), 321 at FF, as run 012 (pending ``clock_port_skew``)
   * - ``check-final-floorplan``
     - open: densest column bin 65.8% (pending ``column_density``)
   * - ``xcheck``, ``check-latency``, ``check-arrival``
     - pass, on the frozen RTL
   * - ``check-idle-power``
     - pass: 0.390 mW idle against 53.281 mW (0.7%)
   * - failing cases of every check
     - each fails as it must
   * - ECO and change count
     - the base netlist matches the layout's; 2 new cells, 3 fillers
       taken out, 4 nets routed again; 6 of 118,992 instances touched,
       outline, pins, macros and grid unchanged, as run 024
   * - ``biak_slu_eco`` with ``--release``
     - ``SIGNOFF FAIL``, 24 passed (frozen, equiv, rtl, bench, gatesim,
       mutants and record among them); routing, drc, lvs, slack, clocks
       and electrical fail as in run 025 (2,854 LVS shorts); 34 min
   * - Hand-off
     - ``build/handoff/biak_slu``: 12 of 12 views pass the check;
       ``build/handoff/biak_slu_eco``: 12 of 12; ``handoff-cases``
       fails the damaged copy on exactly its two views

The ECO's base record
---------------------

The ECO keeps its base commit in a record file that every make rewrites
when the commit differs. The own checks were first started without
``ECO_BASE_COMMIT``, so they wrote an empty record while the ECO's sign-off
and the hand-off started with it. The ECO was then built a second time,
and the hand-off's make would have built it beside the sign-off's in the
same folder, so that make was stopped and run again in two parts, the
ECO's part on the ECO folder named by its full path, which no rule builds.
The release target now passes the base commit to every make it calls,
the own checks included.

Not done
--------

- ``make release`` as one command from a clean checkout. Its steps ran on
  the rebuilt database as listed above, not as one target from an empty
  build folder.
- A sign-off of the frozen RTL, which has no routed layout.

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

The release steps of ``make release`` on the rebuilt database are
recorded below as they finish.

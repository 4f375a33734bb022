Run 003: placement density 0.50
===============================

Same RTL (ba67690) and floorplan database as run 002, placed again with a
target density of 0.50 in place of 0.55, 7 threads. Run 002 had left the
densest 14.7 um bin of the data-path column at 59.3%, just under the
plan's 60%, and 62,516 of global-route overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.55 (run 002)
     - Density 0.50
   * - Placed WNS / TNS
     - -15.4 ps / -0.41 ns
     - -17.3 ps / -0.37 ns
   * - Column density, whole / densest bin
     - 45.3% / 59.3%
     - 43.0% / 53.7%
   * - Overflow, one routing pass
     - 62,516
     - 57,149
   * - Overflow on M2 / M4 / M6
     - 28,445 / 24,496 / 7,667
     - 25,330 / 23,615 / 7,018
   * - SLVT cells
     - 0.2%
     - 0.7%

We take 0.50. The column keeps 6 points of margin to its limit and the
overflow falls by 9%, for 2 ps of setup. The overflow is still horizontal
and in the same places, so density alone will not clear it:

.. code-block:: text

   M2              833791        596045           71.49%            22 /  0 / 25330
   M4              853700        563178           65.97%             9 /  0 / 23615
   Total          4797658       2629043           54.80%            40 / 33 / 57149

The placer reported a weighted congestion of 1.23 in both runs. Routing
with congestion iterations was not run.

The flow was then run from a clean build with density 0.50 at the fixed 8
threads, through ``make ci-place`` (all flow checks, the floorplan check,
its cases and the early sign-off run passed) and ``make place``. At 8
threads the placement differs from the 7-thread run above:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 threads, the reference
   * - Placed WNS / TNS
     - -8.0 ps / -0.02 ns
   * - Hold WNS before the tree
     - -11.0 ps
   * - Cells / std cell area
     - 106,064 / 12,836 um2
   * - RVT / LVT / SLVT
     - 83.1% / 15.9% / 1.0%
   * - Column density, whole / densest bin
     - 44.1% / 56.2%
   * - Overflow, one routing pass
     - 53,983 (M2 23,676, M4 22,095, M6 7,158)

Synthesis took 5.5 minutes, the floorplan 5, global placement 8.6, and
``ci-place`` about 30 in all.

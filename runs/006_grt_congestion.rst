Global route of the clock-tree database (placement density 0.55)
================================================================

Global routing ran on the database of run 005 with signals on M2 to M7,
clocks on M4 to M7 and the platform's 25% capacity reduction. It did not
clear its overflow. After the 30 congestion iterations the router took the
non-default rule off a clock net and started the iterations again::

  [INFO GRT-0102] Start extra iteration 29/30
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__091892_
  [INFO GRT-0102] Start extra iteration 1/30

The run had taken 75 minutes by then and was stopped (signal 15), so no
routed database was written and detailed routing was not started.

Where the overflow is
---------------------

A separate global route of the same database with two congestion
iterations and ``-allow_congestion`` gives the figures and the map. The
overflow is horizontal on M2, M4 and M6:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              833339        547226           65.67%             5 /  0 / 1058
   M3             1107744        668083           60.31%             1 /  2 / 34
   M4              853700        554017           64.90%             5 /  0 / 1960
   M5              845293        426261           50.43%             1 /  3 / 53
   M6              587419        353312           60.15%             5 /  1 / 999
   M7              569711        161820           28.40%             1 /  2 / 21
   Total          4797206       2710719           56.51%            18 /  8 / 4125

.. image:: 006_grt_congestion.png

The map is written by ``scripts/place_maps.py`` from that route's
congestion report, in 5 um bins, with the macros outlined in blue. Almost
all of the overflow lies in two strips about 5 um wide: east of
line-buffer bank 3 (x = 66 to 70 um) and west of bank 4 (x = 170 to
175 um), from the south edge to the top of the line-buffer row. These are
the pin edges of the two inner banks, where the read data of all eight
banks and the write data from the south strip turn into the data-path
column. Over the macros only M6 runs horizontally, so the traffic of banks
0 to 2 and 5 to 7 also leaves the groups through these strips. The average
usage is 57%, and the staging half of the die is nearly free.

Diagnosis
---------

The cause is the floorplan at the inner edges of the line-buffer groups,
not the router's settings. Lowering the capacity reduction would only move
the shortage to detailed routing. The strips need more horizontal tracks
or less demand:

- a wider channel between banks 3 and 4 and the column, kept free of
  standard cells (a placement blockage), so that M2 and M4 there carry
  wires only,
- or fewer wires through the strips, for example with the response
  register placed nearer its own bank.

Both belong to the floorplan and placement. Run 003 lowers the placement
density to 0.50. The clock tree was built again on that placement, and the
same two-iteration route of it gives more overflow, not less, because the
spread cells need 12% more wire:

.. list-table::
   :header-rows: 1

   * - Placement density
     - 0.55 (run 002)
     - 0.50 (run 003)
   * - Wire length
     - 1,835 mm
     - 2,057 mm
   * - Average usage
     - 56.5%
     - 60.8%
   * - Overflow on M2 / M4 / M6
     - 1,058 / 1,960 / 999
     - 1,108 / 2,102 / 2,091
   * - Total overflow
     - 4,125
     - 5,515

.. image:: 006_grt_congestion_density050.png

At 0.50 the west strip is smaller, and the east one now covers the channel
between banks 4 and 5 as well.

Unchecked
---------

No detailed route, antenna check, fill or GDS exists for this design yet,
so sign-off was not run on a layout.

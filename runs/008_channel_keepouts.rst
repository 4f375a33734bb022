Channel keep-outs and pins over their logic
===========================================

Run 006 left global routing with horizontal overflow in two strips at the
inner pin edges of line-buffer banks 3 and 4. We counted, on the placed
database of run 003, the cells in the south-west region (south strip and
channels west of bank 3) and the nets that join them to the column:

.. code-block:: text

   West-low instances by prefix: u_sequencer 877, u_line_buffer 352, u_xbar 51, unnamed 4671
   u_sequencer.op_table flops in the region: 593
   nets west-low <-> column: 1029 (218 of them on macro pins)

The placer had filled the channels between the banks and the south strip
with the operation table and, in the east, line-table entries, because the
density target spreads every cell evenly. Their wires to the reader and the
drain then had to cross bank 3 or bank 4, where only M6 runs horizontally,
or squeeze through the south strip. The response data pins made it worse:
they ran evenly along the whole south edge, so bytes 16 to 47 entered under
the column and crossed back to their banks.

Fix
---

- Hard placement blockages over every channel between the macros of a
  group, cut row by row around the end taps (``flow/scripts/tapcell.tcl``).
  Whole-channel blockages made detailed placement fail its row check on
  1,575 taps (``DPL-0004``), so the taps are left out of them.
- Response bytes 0 to 31 under the west line-buffer group, 32 to 63 under
  the east group, none under the column.
- After the first try (variant A below) the overflow moved north, to the
  pin edge of staging column 4, where the crossbar's lane registers and
  the packer's write data had been placed in the staging channels and the
  write-port register and skid buffer east of the column took 436 data
  wires across it. The register-file data pins now lie over the column,
  above the drain, and the staging channels are blocked too (variant A2).

Results
-------

Each placement ran to detailed placement at 8 threads, and each was routed
globally with three congestion iterations and ``-allow_congestion`` as a
probe (``global_route`` on ``3_place.odb``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS after placement (ps)
     - Wire length (mm)
     - Overflow M2 / M4 / M6
     - Total overflow
   * - run 007's clock-tree database, 2 iterations (run 006)
     - -8.0
     - 2,057
     - 1,108 / 2,102 / 2,091
     - 5,515
   * - A: line-buffer channels blocked, response pins under the groups
     - -15.1
     - 1,791
     - 592 / 2,090 / 843
     - 3,620
   * - B: A and the south strip under the groups blocked above a 5.4 um
       band
     - +0.1
     - 1,778
     - 782 / 2,214 / 855
     - 3,936
   * - A2: A, staging channels blocked, write-port pins over the column
     - +0.1
     - 1,723
     - 612 / 894 / 492
     - 2,081
   * - C: A2 at placement density 0.55
     - +0.3
     - 1,721
     - 534 / 1,033 / 581
     - 2,300

.. image:: 008_grt_congestion_south_only.png

Variant A: the south strips are clear, and the overflow has moved to the
pin edge of staging column 4.

.. image:: 008_grt_congestion_keepouts.png

Variant A2: what is left lies in the south half of the column, where the
gather crossbar mixes the read data of all eight banks across the width,
and along the pin edge of bank 4.

.. image:: 008_placement_density.png

A2 is taken forward. B's band only pushed the request port and response
control further from the banks, and C's higher density did not help.

Layer capacity
--------------

The overflow left on A2 is horizontal, on M4 and M6 more than M2. The
platform reduces every layer's capacity by 25%, which is meant for pin
access on the lowest layers. M4 to M7 lie above every cell pin, so we ran
the same probe on A2 with less reduction there:

.. list-table::
   :header-rows: 1

   * - Reduction M2, M3 / M4 to M7
     - Overflow M2 / M4 / M6
     - Total overflow
   * - 25% / 25%
     - 612 / 894 / 492
     - 2,081
   * - 25% / 15%
     - 14 / 59 / 22
     - 108
   * - 25% / 10%
     - 0 / 1 / 5
     - 14

The flow now sets 25% on M2 and M3 and 15% on M4 to M7 before global
routing (``flow/scripts/global_route_layers.tcl``), leaving detailed
routing some headroom on the upper layers. The placer keeps the stock
setting. Whether detailed routing clears the layers at 85% is judged by
the routed runs that follow.

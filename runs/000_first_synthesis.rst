Run 000: first synthesis and the choice of XBAR_SLICES
======================================================

RTL at commit 7f76554 with ``XBAR_SLICES = 4``. Two counts were taken: the
flow's synthesis (ORFS with our own script, slow corner, scan-size flops
counted later) and a per-unit count with Yosys and ABC on the same RTL at
commit ba67690, which splits the design by module.

.. list-table:: Flow synthesis
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (buffers included)
     - 95,597
   * - BUFx2 from ABC
     - 14,590
   * - Flops
     - 8,927
   * - Cell area (um2)
     - 11,958
   * - Macro area (um2)
     - 4,120

.. list-table:: Per-unit count (Yosys and ABC, RVT, slow corner)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - window gather (``slu_deinterleave``)
     - 42,227
     - 1,040
   * - sequencer
     - 12,585
     - 3,162
   * - reader
     - 11,888
     - 1,286
   * - drain
     - 9,556
     - 1,314
   * - line table
     - 7,861
     - 1,172
   * - line buffer wrappers and response register
     - 2,060
     - 512
   * - issue
     - 951
     - 189
   * - completion
     - 732
     - 70
   * - pack
     - 577
     - 568
   * - total
     - 87,444
     - 9,302

The gather is half of the design. Each of its 64 output bytes selects from
up to 120 of the 128 window bytes (the bytes that no output can take were
removed, which saved about 28%), where the plan's estimate of 20,000 cells
assumed a 64-way selection of the current line.

Slice count
-----------

At ``XBAR_SLICES = 2`` the gather would be about half as large and the
total near 65,000, closer to the plan's 50,000. We keep 4, because the
schedule model (``make schedule-report``, commit 9eff88a) gives a longest
word wait of 9 cycles at 2 slices, beyond the 8-cycle limit of line return
to staging write, and the bench's workload and latency runs fail there
(a build of the RTL of this period with the package set to 2, not kept). At 4 slices the wait is 7
cycles and the bench passes. The count stays within the locked limit of
150,000 synthesized cells (1.5 times the planned 100,000).

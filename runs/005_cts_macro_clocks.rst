Clock tree: macro clock pins and the scan enable
================================================

The clock tree stage starts from the detailed placement (WNS -15 ps at SS).
It stitches the 16 scan chains, takes the 32 register-file clock pins off
their nets, builds the tree with M5 clock wire estimates, hangs the macro
pins on the register tree and repairs setup and hold at both corners
against the tree's own mean arrival.

First run
---------

The first run hung each macro pin on the nearest net that drives flops
directly, below its own group gate. The line-buffer macros found leaves 5
to 60 um away. The staging macros did not, because the staging gate
``u_gate_stage`` clocks only 51 flops directly and reaches the rest through
leaf gates. Columns 4 to 7 were hung on a net 138 to 195 um from its
driver::

  Clock tree: u_staging.g_column\[7\].u_ram.u_macro/rclk on clknet_2_3__leaf_clk_stage_regs, 195.2 um from its driver
  worst slack max -631.3
  worst slack min -1060.8
  [INFO RSZ-0094] Found 4621 endpoints with setup violations.

The worst setup path also ended at ``u_gate_control.u_icg/SE``. The flow
reads the functional constraints with ``scan_en`` free, so that shift
paths get hold repair, and so it also timed ``scan_en`` for setup at the
functional period with its 590 ps input budget. That path does not exist
in either signed-off mode.

Fix
---

- A leaf is now any net that drives flops or the clock pins of leaf gates
  below the group gate. The search never passes a leaf gate, because its
  enable is not the register file's.
- A macro more than 30 um from its nearest leaf driver gets its own BUFx4
  at its clock pins, which then drives only its two pins.
- After the constraints are read again, the flow alone sets a setup false
  path from ``scan_en``. It stays timed for hold.

The repair was rerun from the database that the tree step keeps before its
repair (``make cts-repair``).

.. list-table::
   :header-rows: 1

   * - Figure (both corners)
     - First run, before repair
     - Second run, before repair
     - Second run, after repair
   * - Setup WNS
     - -631.3 ps
     - -213.2 ps
     - -6.3 ps
   * - Setup TNS
     -
     - -8,258 ps
     - -7.2 ps
   * - Hold WNS
     - -1060.8 ps
     - -210.5 ps
     - +8.4 ps
   * - Setup violating endpoints
     - 4,621
     - 1,552
     -

The repair took 568 s. It inserted 81 buffers, resized 1,937 cells (1,343
of them to a lower threshold) and added only 8 hold buffers. The tree has
1,117 clock buffers.

Line-buffer banks 0, 1, 2 and 4 and staging columns 0 to 3 are on a leaf
net directly. Banks 3, 5, 6, 7 and staging columns 4 to 7 each have a
buffer. Staging columns 4 to 7 are fed from ``delaynet_18_clk``, 85 to
143 um away, because no leaf of the staging gate lies in the north-east.

Unchecked
---------

The clock report on this database with placement parasitics (the final
check reads the extracted layout) shows what the tree still lacks:

- register insertion 484 to 669 ps at SS, a skew of 186 ps,
- macro clock pins from 32 ps before to 245 ps after the register mean,
  the late ones being staging columns 4 to 7,
- 1,076 of 1,382 port registers more than 30 ps from the mean, worst
  +102 ps at ``u_drain.rf_wr_data[133]``. The response register averages
  +36 ps and the write-port register +73 ps, because both sit behind leaf
  gates.

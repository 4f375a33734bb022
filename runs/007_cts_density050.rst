Clock tree on the 0.50 placement: macro clock buffers
=====================================================

The tree was built again on the placement of run 003 (density 0.50), with
the steps of run 005. Eight macros were again more than 30 um from their
nearest leaf driver and got a buffer of their own: line-buffer banks 3, 5
and 6 and staging columns 4 to 7. After repair, hold failed by 125 ps at
the register-file inputs:

.. code-block:: text

   worst slack max -31.8
   worst slack min -125.3
   u_line_buffer.g_bank[3].u_ram.u_macro/wdata_in[20] (fakeregfile_128x64)  892.35  743.85 -148.50 (VIOLATED)

   67.3  106.2   95.8  642.0 ^ clkbuf_leaf_1_clk_read_regs/Y (BUFx12_ASAP7_75t_R)
   50.3  199.3  207.7  849.7 ^ clock_macro_buffer_0/Y (BUFx4_ASAP7_75t_R)
                50.0  892.3   library hold time

The two clock pins of a register file load its buffer with 50 fF. The
BUFx4 took 208 ps with 199 ps of slew there, so the macro was clocked about
200 ps after the registers that write it, and its 50 ps hold time came on
top. The macro buffer is now a BUFx12, and the repair was run again from
the database kept before repair (``make cts-repair``).

.. list-table::
   :header-rows: 1

   * - Figure (both corners, placement parasitics)
     - BUFx4 macro buffers
     - BUFx12 macro buffers
   * - Setup WNS before repair
     - -279.9 ps
     - -279.9 ps
   * - Hold WNS before repair
     - -254.4 ps
     - -197.0 ps
   * - Setup WNS / TNS after repair
     - -31.8 ps / -327.9 ps
     - -21.0 ps / -58.0 ps
   * - Hold WNS after repair
     - -125.3 ps
     - +8.1 ps
   * - Hold buffers
     - 46
     - 23
   * - Repair time
     - 536 s
     - 432 s

The database has 115,846 standard cells (taps left out) in 14,021 um2, of
which 2,562 (2.2%) are SLVT, and 1,121 clock buffers. The scan shift
simulation of its netlist passes on all 16 chains (9,324 flops).

Clock report
------------

With placement parasitics, at both corners and in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion
     - Skew
     - Macro pins from the register mean
     - Port registers over 30 ps
   * - SS
     - 503 to 684 ps
     - 181 ps
     - -25 to +232 ps
     - 768 of 1,210, worst +114 ps
   * - FF
     - 271 to 406 ps
     - 135 ps
     - -17 to +136 ps
     - 563 of 1,210, worst +86 ps

The port registers are still late, because the response register and the
write-port register sit behind leaf gates. Their gates must be fed from an
earlier level of the tree, which has not been tried. Staging columns 4 to
7 are fed from a delay buffer of the staging gate 88 to 145 um away and
arrive up to 232 ps after the register mean.

Shift mode holds ``scan_en`` at 1, and OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1. The first shift report
found only 19 clocked registers and no clock at the macros. The clock
report now reads shift-mode arrivals with ``scan_en`` free, since the tree
is the same in both modes.

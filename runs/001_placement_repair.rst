Run 001: first placement of the full RTL, and setup repair at placement
=======================================================================

RTL at commit 7f76554, flow at commit 3befc88, 8 threads. The flow then had
no setup repair between the floorplan and the clock tree, as in the stock
placement stage.

Synthesis gave 95,597 cells and 15,344 um2 with the macros. The outline
came out at 234.14 x 146.07 um for 47.0% utilization. Floorplan repair
(no wires) closed the netlist to +0.2 ps, but after placement the
functional setup at SS was far off:

.. code-block:: text

   Startpoint: u_reader.step_byte_offset[7]$_DFF_P_
   Endpoint: u_xbar.u_deinterleave.lane_word[269]$_DFF_P_
     ...
     1   12.2   29.9   83.8 2308.4 v place23156/Y (BUFx6f_ASAP7_75t_L)
                47.8   12.7 2321.1 v u_xbar.u_deinterleave.lane_word[269]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            -1220.2   slack (VIOLATED)

The worst paths ran through about 30 cells: the reader's offset add, the
lane selects fanned out over the 100 um column, and the 64-to-1 byte
selection. The line table (``arrived``, ``squashed``, ``owner``) missed by
up to 592 ps and the reader's step logic by up to 487 ps. The response
register met its 530 ps input budget with 371 ps to spare, so the pins and
the south strip were not the cause.

We added one setup repair with placement parasitics after the buffering
step, followed by a second slew repair, and ran it on the same placed
netlist:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Std cell area (um2)
   * - without repair
     - -1220
     - -832
     - 4,601
     - 13,668
   * - with repair
     - -335
     - -364
     - 3,567
     - 13,713

The repair took 10.6 minutes and moved 6,935 cells to LVT or SLVT. What
remained was logic depth. The RTL commits b1da418 to ba67690 then moved the
reader's step arithmetic and the line table's owner lookup into stages of
their own, and run 002 places that RTL.

Not checked in this run: routing congestion beyond the placer's estimate,
and the early sign-off run (passed on the globally placed database, with
the open scan inputs noted).

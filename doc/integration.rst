Biak-SLU integration notes
==========================

``biak_slu`` is the segment load unit of one core of the server processor.
It is a flat ASAP7 block with 16 two-port register files (eight
``fakeregfile_128x64`` in the line buffer, eight ``fakeregfile_64x64`` in
the staging buffer) and runs on one clock, ``clk``, at 850 MHz at the slow
corner (SS, 0.63 V, 100 C). The poisoned-line ECO is the level
``biak_slu_eco``. Its top module keeps the name ``biak_slu``, so the
processor instantiates the same cell either way. The ports and handshakes
are given in the Biak-SLU interface specification.

The block is not signed off. The RTL is frozen at commit 0a3724f, and no
layout of the frozen RTL is routed, because its placement still leaves
28,515 global-route overflow at best (run 021). Release 1.0 is therefore
made from the best routed database, run 012's, which is of the RTL at
commit ba67690 before the freeze, and from the ECO applied to it (run
024). Most layout figures below come from run 012. Figures of the frozen
netlist come from runs 015, 016 and 019.

Hand-off views
--------------

``make handoff`` writes the same views of both designs, those of the
frozen design into ``build/handoff/biak_slu`` and those of the ECO into
``build/handoff/biak_slu_eco``. The file names are the same in both
folders, because the top cell is ``biak_slu`` in both.
``make handoff-base`` and ``make handoff-eco`` build one folder each.

By default the targets read the flow's own results folders, ``base`` and
``eco`` under ``build/flow/results/asap7/biak_slu``, and build the layout
first where it is out of date. ``LAYOUT`` (frozen design) and
``ECO_LAYOUT`` (ECO) can name another routed results folder. Its
``6_final.odb``, ``6_final.gds`` and ``6_final.v`` are then taken as they
are, and nothing is rebuilt.

``scripts/handoff_views.tcl`` runs in eight OpenROAD sessions for each
design, each with its log beside the views: an extraction and a model
session for each corner, then a constraints session for each mode at SS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Database
     - ``biak_slu.odb``
     - a copy of the final database
   * - Layout
     - ``biak_slu.gds``
     - a copy of the final GDS, streamed with the platform's layer map.
       The register files have no layout in the kit and stay empty cells.
   * - Abstract
     - ``biak_slu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, in the ``func``
       constraints session
   * - Netlist
     - ``biak_slu.v``
     - a copy of the final netlist, which leaves out the physical-only
       cells
   * - Parasitics
     - ``biak_slu_SS.spef``, ``biak_slu_TT.spef``, ``biak_slu_FF.spef``
     - ``extract_parasitics`` with the platform's OpenRCX rules on the
       final database, in a session of its own for each corner
   * - Timing models
     - ``biak_slu_SS.lib``, ``biak_slu_TT.lib``, ``biak_slu_FF.lib``, cell
       ``biak_slu``
     - ``write_timing_model`` in a session for each corner, with that
       corner's libraries and SPEF only
   * - Constraints
     - ``biak_slu_func.sdc``, ``biak_slu_shift.sdc``
     - ``write_sdc`` in the session of each mode, after that mode's
       constraints and the SS SPEF are read with the clock propagated

ASAP7 comes with a single set of OpenRCX rules, with no minimum or maximum
RC. The three SPEF files are therefore extracted with the same rules and
differ only in their names, and their contents are those of the final
report's ``6_final.spef`` (the SPEF headers differ in the date alone). The
corners of the timing models differ in their cell libraries alone.

Each target ends with ``scripts/check_handoff.py`` on its folder. It fails
unless every file above is present, not empty and of its kind: the top
cell ``biak_slu`` in the GDS as klayout reads it, and ``MACRO biak_slu``,
``module biak_slu``, ``*DESIGN``, ``create_clock`` and the cell
``biak_slu`` in the other views. A model must also carry its own corner's
nominal voltage (0.63 V at SS, 0.70 V at TT, 0.77 V at FF). ``make
handoff-cases`` runs the check on a copy of the frozen design's folder
with the FF model deleted and the TT SPEF emptied, and passes only when
the check fails on exactly those two.

The scan chain order stays in ``scan_chains.txt`` in the results folder.
No layout of the frozen RTL is routed, so neither folder holds views of
the frozen RTL yet. Release 1.0's views were made from run 012's routed
layout and from the ECO applied to it, and describe the RTL at ba67690
with and without the ECO. ``make release`` rebuilds that database from
run 012's own commit and makes both folders from it, together with the
sign-off runs (Biak-SLU back end, Release database). On a database that
is already routed the views alone are made by:

.. code-block:: text

   make handoff LAYOUT=build/release/src/build/flow/results/asap7/biak_slu/base ECO_BASE_COMMIT=ba67690

Each folder took 12 to 13 minutes at four threads, and both passed the
check.

Outline and pins
----------------

The outline is a rectangle 1.6 times as wide as high at 47% utilization,
with a 2.16 um margin between core and die on every side. It is sized from
the synthesized netlist, so the frozen netlist's die differs slightly from
run 012's. Both stay under the specification's 36,300 um2.

=========  ====================  =========================
Item       Run 012               Frozen netlist (run 015)
=========  ====================  =========================
Core       235.44 x 146.88 um    235.01 x 147.15 um
Die        239.76 x 151.20 um    239.33 x 151.47 um
Die area   36,251 um2            36,251 um2
=========  ====================  =========================

Pins are placed in order, each on its nearest track. Buses run from bit 0
onward in the direction given, and the abstract gives the exact places.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - West
     - M4
     - 144
     - ``clk`` at the middle of the edge. Running south from it ``rst_n``,
       then the issue port (``iss_valid``, ``iss_ready``, ``iss_kill``,
       ``iss_cfg``, ``iss_fof``, ``iss_tag``, ``iss_nf``, ``iss_eew``,
       ``iss_emul``, ``iss_vd``, ``iss_vl``, ``iss_vstart``, ``iss_addr``).
       Running north ``scan_en``, ``scan_in``, ``scan_out``, then the
       completion port (``cmp_valid`` to ``cmp_vl``).
   * - South
     - M5
     - 573
     - From the west end ``l1d_req_valid``, ``l1d_req_ready``,
       ``l1d_req_id``, ``l1d_req_addr``, ``l1d_rsp_valid``,
       ``l1d_rsp_status`` and ``l1d_rsp_id`` at a 0.192 um pitch. Then
       ``l1d_rsp_data[0]`` to ``[255]`` under the west line-buffer group
       and ``[256]`` to ``[511]`` under the east group.
   * - North
     - M5
     - 583
     - From the west end ``rf_wr_valid``, ``rf_wr_ready`` and
       ``rf_wr_index``. Over the data-path column, for each byte its eight
       ``rf_wr_data`` bits followed by its ``rf_wr_be`` bit, in the
       register file's bit order.

Signals use M2 to M7, and M8 and M9 carry the grid, so the processor routes
no signal across the block.

Timing models
-------------

Each model is written in a session that loads only its own corner's
libraries and SPEF, because with several corners loaded the fast model
would carry the slow delays. The session reads the final database, reads
the block's functional constraints and propagates the clock, so every arc
counts from the ``clk`` pin through the block's tree. ``biak_slu_SS``,
``biak_slu_TT`` and ``biak_slu_FF`` are built on the ASAP7 RVT, LVT and
SLVT libraries at that corner, all with the register files' typical
Liberty.

Note the following when the processor times with the models:

- The models are of ``func`` (1,176 ps) with ``scan_en`` held at 0 by case
  analysis. In ``shift`` the test enables hold every clock gate open and
  STA carries no clock edge through such a gate, so a shift model would
  lose the gated registers. Shift is timed flat, with the netlist, a
  SPEF and ``biak_slu_shift.sdc``.
- The models are written from the block's functional constraints without
  their ``set_driving_cell``, because ``write_timing_model`` would count the
  clock port's driving cell into every arc. The processor's own drivers
  come on top. Every output is loaded with 5 fF in the block's
  constraints.
- Sign-off also times hold at TT.
- The register files have a typical Liberty only. Their arcs are derated
  by 10% both ways, against 5% for cells and nets, and every figure that
  rests on them is an estimate at either corner.
- The written SDC files refer each port delay to the clock pin of the
  register at the mean arrival, as the block's constraints do. They serve
  flat timing with the netlist and SPEF.

Clock
-----

There is one clock, ``clk``, with its pin at the middle of the west edge,
and no asynchronous input. The tree is built from RVT buffers behind three
group clock gates fixed beside the pin. The tree's insertion delay is the
mean arrival at the registers:

==================================  ======  ==========================  =============
Layout                              Corner  Mean register arrival       Register skew
==================================  ======  ==========================  =============
Run 012, routed                     SS      515.5 ps, extracted         208 ps
Run 012, routed                     FF      282.8 ps, M5 wire estimate  126 ps
Run 016's tree, balanced (run 019)  SS      541.7 ps, estimate          91.3 ps
==================================  ======  ==========================  =============

Run 012's means come from run 019, which compared the wire estimates with
its extraction. Run 016's tree is on the frozen netlist's placement.

Every port budget counts from the mean register arrival. Both SDC files
take their reference from ``at_mean_arrival clk``, which names the clock
pin of the register nearest the mean at every corner. In run 015's path
report that pin was ``u_drain.entry_data[838]`` at 633.1 ps, so the line
return's 530 ps ended at 1,163.1 ps after the clock edge at the pin.

=======================  =================================================  ========  =========
Interface                Ports                                              ``func``  ``shift``
=======================  =================================================  ========  =========
Line return              ``l1d_rsp_*`` (in)                                 530 ps    5,000 ps
Issue                    ``iss_*`` (in)                                     590 ps    5,000 ps
L1D request              ``l1d_req_*`` (out)                                530 ps    5,000 ps
Register-file write      ``rf_wr_*`` (out)                                  470 ps    5,000 ps
Ready inputs             ``l1d_req_ready``, ``rf_wr_ready``                 590 ps    5,000 ps
Issue ready, completion  ``iss_ready``, ``cmp_*``                           590 ps    5,000 ps
Reset and scan           ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``  590 ps    5,000 ps
=======================  =================================================  ========  =========

Minimum delays are 0, and the shift figures are half the 10 ns period.
Uncertainty is 35 ps for setup and 8 ps for hold in both modes.

The budgets assume that the units on the other side clock their port
registers at the same time as the block's mean register. The processor
must therefore bring ``clk`` to the block's pin earlier than to those
registers by the block's insertion delay. A block clocked d later than
that takes d from the setup margin of every output and from the hold
margin of every input, and a block clocked d earlier does the same to
the inputs' setup and the outputs' hold. The clock at the pin should be
driven at least as strongly as by the ``BUFx4_ASAP7_75t_R`` with which the
block was timed.

The budgets hold only as far as the port registers sit near the mean. The
plan keeps them within 30 ps of it, and sign-off allows 58.8 ps (5% of the
period). On run 012's routed layout 803 of 1,275 port registers were more
than 30 ps off at SS (worst +105.8 ps at ``u_reset.reset_first``). With the
gated branches balanced, none of 1,968 was off at SS or FF on placement
estimates of the frozen netlist (run 019), and no routed layout has that
tree yet.

Power
-----

The block has two supply nets, VDD and VSS. The grid is built by pdngen,
with rails on M1 and M2, straps on M5 to M7, and a mesh of 1.6 um straps
at an 8.0 um pitch on M8 and M9 over the whole block. The processor
feeds the block from its bumps on the M9 straps.

The bumps stand on a 50 um grid for each rail with 16 um pads, VSS offset
from VDD by 25 um in x and in y. The grid's phase is set by the die, so
that the VSS bumps are the VDD bumps mirrored through the die centre. For
a die of W x H um, measured from its south-west corner, the VDD bumps
stand at x = ((W - 25) / 2) mod 50 + 50i and y = ((H - 25) / 2) mod 50 +
50j. The processor must place the block on its bump grid at this phase.

===============================  =======================  ========================
Die (um)                         VDD centres x, y (um)    VSS centres x, y (um)
===============================  =======================  ========================
239.76 x 151.20, run 012         7.38 + 50i, 13.10 + 50j  32.38 + 50i, 38.10 + 50j
239.33 x 151.47, frozen netlist  7.17 + 50i, 13.24 + 50j  32.17 + 50i, 38.24 + 50j
===============================  =======================  ========================

Run 012's die has 15 whole bumps on each rail.

Sign-off's static IR drop on run 012 with these bumps is 2.18% on VDD, the
worse rail, against the specification's 3% per rail. With the bump grid
started at the die corner instead (run 011), VSS reached 3.02%. The figure
counts from the bumps down, so any drop that the processor adds above them
must fit in the rest of the 3%. The sustained workload draws 151.8 mW at
TT with the register files at 1.6 mW and 1.1 mW each, and the idle block
draws 0.390 mW of standard-cell power (both run 012).

Reset and scan
--------------

``rst_n`` is a synchronous reset, active low, sampled at every edge, and
must stay low for at least 8 cycles. It is registered twice in the reset
pipeline, and the second stage resets the control registers. The four
handshake outputs are low from the cycle after the first edge at which
``rst_n`` is low, and ``iss_ready`` rises again in the third cycle after
the first cycle in which ``rst_n`` is high. ``rst_n`` is timed like any
input, with the 590 ps budget, so it must come from a register on ``clk``.
The L1D must be reset together with the block.

Scan is full, in 16 chains of 582 or 583 flops (runs 011 and 012, which
share one placement), shifted at 10 ns in ``shift`` mode. ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]`` sit on the west edge north of
``clk``. While ``scan_en`` is high it opens every clock gate through its
test enable and holds the register files' read and write enables low. The
scan flops have QN only, so a chain of n flops returns bit t of its input
at cycle t + n - 1, inverted when n is odd, and the tester pattern must
account for it. The shift simulation passed on all 16 chains of run 012's
netlist.

In functional operation the processor must tie or drive:

- ``scan_en`` low. The functional constraints and the timing models assume
  it is 0.
- ``scan_in`` to a constant (low will do). The flops ignore it while
  ``scan_en`` is low, but the pins must not float.
- ``scan_out`` to nothing. It is don't care outside ``shift``.

ECO design
----------

In ``biak_slu_eco`` the L1D returns status 11 for a poisoned line, where
the frozen design treats 11 as OK. The line table's response register
stores 11 as 01, so a poisoned line is an access-faulting line in every
respect:

- every element with a byte in the line faults,
- under fault-only-first with the first faulting segment above 0 the
  operation truncates ``vl``, and otherwise it ends in an exception with
  ``cmp_page_fault = 0``,
- none of the line's elements is written.

The line pipeline, the one-cycle squash and the latency are those of the
frozen design.

The change is one inverter and one AND gate in front of
``u_line_table.response_status[1]``, whose D input becomes
``l1d_rsp_status[1] & ~l1d_rsp_status[0]``. Bit 0 is unchanged. In the
frozen design both D pins are fed from the ports through their input and
hold buffers. In the ECO design ``l1d_rsp_status[0]`` passes the inverter
and the AND gate before ``response_status[1]``, and ``l1d_rsp_status[1]``
the AND gate. The two gates are taken from the spare gates beside the
response-status registers. With the line return's 530 ps budget the D pin
kept +237.9 ps of setup slack at SS on placement estimates of run 015's
tree. Run 012's database has no spares, so there the two gates are new
cells, and the register kept +262.7 ps of setup and +123.5 ps of hold
slack at SS (run 024).

The outline, pins, macros and grid are unchanged. ``make eco-count`` fails
unless the die and core, every pin shape, every macro with its place and
orientation and every VDD and VSS shape match the frozen database, and
fewer than 2% of the instances are touched (6 of 118,992 in run 024).
The ECO's sign-off configuration also keeps the ports, pin order, clock
tree and placement. The abstract and the bump positions of the frozen
design therefore hold for the ECO. The ECO is not applied to a frozen
layout, because no layout of the frozen RTL is routed. On run 012's
database its sign-off passes the frozen, equivalence, RTL and bench
checks, and fails only on the misses that run 012 already had, so
``biak_slu_eco`` is not signed off.

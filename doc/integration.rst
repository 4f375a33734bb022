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

Release 1.0 is made from the frozen design's own layout, run 043, and from
the ECO applied to it, run 045. Run 043 is run 041's detailed route of the
current RTL (commit f4a6133, with the rotating gather), repaired on the
routed database by threshold-flavour swaps in place (Biak-SLU back end,
Repair on the routed database). Layout figures below are run 043's unless
another run is named, and most come from its whole sign-off run.

Neither design of release 1.0 is signed off. Both end with 74 pins over
the 320 ps slew limit at SS (runs 043 and 045); every other check of the
``--release`` runs passed, gate-level simulation among them.

The flow's own layout has moved on since the release: the repair on the
global-route wires now repairs the slew of the nets that its setup repair
makes (run 051), and one buffer on the routed database mends the last 3
pins (runs 053 and 054; the README, Sign-off of the frozen design). The
views and figures below are still release 1.0's, from run 043, until the
hand-off is made again on the new layout.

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
Release 1.0's views are made from run 043's layout in ``base`` and from the
ECO on it, run 045, in ``eco``. ``make release`` makes both folders from
the layout that ``make gds`` builds, after the sign-off runs of both
designs (Biak-SLU back end, Release database). On a database that is
already routed the views alone are made by ``make handoff``, with
``LAYOUT`` naming the folder when it is not the flow's own.

Outline and pins
----------------

The outline is a rectangle 1.6 times as wide as high, with a 2.16 um
margin between core and die on every side. The core was sized for 47%
utilization of the frozen netlist (run 015) and is kept for the rotating
gather, whose larger netlist fills 53.5% of it (run 043). The ECO keeps the
outline exactly.

=========  ========================
Item       Runs 043 and 045
=========  ========================
Core       235.008 x 147.150 um
Die        239.328 x 151.470 um
Die area   36,251 um2
=========  ========================

The die area is under the specification's 36,300 um2. Pins are placed in
order, each on its nearest track. Buses run from bit 0 onward in the
direction given, and the abstract gives the exact places. The table holds
for run 043's layout (1,300 signal pins, with VDD and VSS on the M9
straps).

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
  analysis. Shift is timed flat, with the netlist, a SPEF and
  ``biak_slu_shift.sdc``.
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

The block's own margins in run 043's whole sign-off run, with extracted
parasitics, 5% OCV and the port budgets below, were:

======  =========  ========  ============  ===========
Corner  Setup      Hold      Output setup  Output hold
======  =========  ========  ============  ===========
SS      +9.3 ps    +4.6 ps   +158.9 ps     +92.8 ps
TT      +149.9 ps  +10.2 ps  +289.2 ps     +59.7 ps
FF      +217.4 ps  +0.6 ps   +364.0 ps     +40.2 ps
======  =========  ========  ============  ===========

The worst setup path at SS runs from line-buffer bank 1 into
``u_xbar.u_deinterleave.lane_word[410]`` and rests on the register files'
typical model, so it is an estimate.

In ``shift`` the constraints hold the SE pin of every scan flop at 1 and
the register files' read and write enables at 0, which is what ``scan_en``
does in that mode. The ``scan_en`` port itself stays free, with the shift
budget below, because it also drives the test enable of every clock gate
and STA would carry no clock edge through a gate whose test enable is held
at 1. Every flop and register file is therefore clocked in ``shift`` as in
``func``. The hops from QN to SI along each chain, ``scan_in`` and
``scan_out`` are timed for setup and hold, and so are the flops' D inputs,
whose checks the ASAP7 scan flop keeps whatever the value of SE. The shift
margins of the final layout under these constraints are still to be
measured.

Clock
-----

There is one clock, ``clk``, with its pin at the middle of the west edge,
and no asynchronous input. The tree is built from RVT buffers behind three
group clock gates fixed beside the pin. In run 043 six of them were made
faster in place. The two over the worst clock pins are SL, which keeps the
clock-pin slew at 54.3 ps at TT against the 60 ps limit, and four that
clock register files (three SL, one L) mend hold at the macros' inputs.
The tree's insertion delay is the mean arrival at the 9,057
registers, from run 043's whole sign-off run with extracted parasitics:

======  =====================  =============
Corner  Mean register arrival  Register skew
======  =====================  =============
SS      549.4 ps               142.1 ps
TT      385.1 ps               107.7 ps
FF      291.9 ps               90.0 ps
======  =====================  =============

Every port budget counts from the mean register arrival. Both SDC files
take their reference from ``at_mean_arrival clk``, which names the clock
pin of the register nearest the mean at every corner. In run 043's
sign-off at SS that pin was ``u_reader.next_line[69]`` at 549.4 ps, so the
line return's 530 ps ended at 1,079.4 ps after the clock edge at the pin.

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
period). In run 043 the widest spread was 52.8 ps at SS, 47.5 ps at TT and
45.2 ps at FF, each at ``u_line_buffer.response_data[335]``, and none of
the sign-off's 1,965 port registers was over its limit. Against the plan's
30 ps, 40 of the 1,707 port registers that ``make check-clock`` counts were
over at SS (worst +43.6 ps at ``u_sequencer.op_table[401]``) and 1 at FF
(+35.5 ps). On placement estimates of the same tree none was over (run
041). The spread grew with the repair and hold buffers added around global
and detailed routing.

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

For run 043's die of 239.328 x 151.470 um this gives:

====  ===========================================  =====  ===========
Rail  Bump centres (um)                            Bumps  Feed points
====  ===========================================  =====  ===========
VDD   x = 7.164 + 50i, y = 13.235 + 50j            15     108
VSS   x = 32.164 + 50i, y = 38.235 + 50j           15     120
====  ===========================================  =====  ===========

Each bump feeds the M9 straps of its net under its pad, at points 4 um
apart. ``make power-sources`` writes these points for sign-off from the
layout, and they were written for run 043's layout. The ECO keeps the die
and the grid, so the same bumps serve run 045.

Sign-off's static IR drop on run 043 with these bumps is within the
specification's 3% per rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
   * - VDD
     - 2.11% (14.8 mV)
     - the staging register file ``u_staging.g_column[7]`` at (232.7,
       124.1) um, near the north-east corner
   * - VSS
     - 1.71% (11.9 mV)
     - a cell at (237.0, 11.9) um, near the south-east corner

With the bump grid started at the die corner instead (run 011), VSS reached
3.02%. The figure counts from the bumps down, so any drop that the
processor adds above them must fit in the rest of the 3%. The sustained
workload draws 146.1 mW at TT in run 043, of which 97.5 mW is counted in
the register files. Their power comes from their typical Liberty and the
specification's 1.6 mW and 1.1 mW per macro, so the power and IR figures
are estimates. The idle standard-cell power is held to 15% of the
workload's by ``make check-idle-power`` (Biak-SLU back end, Sign-off).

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

Scan is full, in 16 chains of 566 or 567 flops (9,057 flops in run 043),
shifted at 10 ns in ``shift`` mode. ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]`` sit on the west edge north of
``clk``. While ``scan_en`` is high it opens every clock gate through its
test enable and holds the register files' read and write enables low. The
scan flops have QN only, so a chain of n flops returns bit t of its input
at cycle t + n - 1, inverted when n is odd, and the tester pattern must
account for it. The shift simulation passed on all 16 chains of run 043's
netlist. The ECO keeps every chain as it is.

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
the AND gate.

Run 045 is the ECO on run 043's database (Biak-SLU back end, ECO). Both
gates are spares of the cluster beside the response-status registers
(Biak-SLU physical design, Spare cells), so no cell is added or moved:

- ``spare_status_9`` (``AND2x2``) drives ``response_status[1]/D`` from
  beside the register, and ``spare_status_1`` (``INVx2``, where synthesis
  chose an ``INVx1``) stands about 3 um to the west.
- the three tie cells that held the used inputs of the two spares
  (``spare_status_1_tie_A``, ``spare_status_9_tie_A`` and
  ``spare_status_9_tie_B``) are removed with their nets, and six fillers
  take their sites.
- four nets are routed again (the two status nets after their hold
  buffers and the two new nets), in a window of 14.0 x 37.4 um at the
  west edge. The router left 12 violations after its first round and none
  after its third, and the rule check of the spliced window found none.

``make eco-count`` fails unless the die and core, every pin shape, every
macro with its place and orientation and every VDD and VSS shape match the
frozen database, and fewer than 2% of the instances are touched. On run
045 it passed with 9 of 144,669 instances touched (0.006%), fillers aside:
the register, the two spares, the three removed ties, the two hold buffers
that drive the status nets and ``response_status[0]`` on the bit 0 net.
The outline, 1,302 pins, 16 macros and 105,507 grid shapes are unchanged.
The ECO's sign-off configuration also keeps the ports, pin order, clock
tree and placement. The abstract, the clock figures and the bump positions
of the frozen design therefore hold for the ECO.

The ECO's own sign-off run on run 045 gives the frozen design's figures
again: setup +9.3 ps at SS, hold +0.6 ps at FF, IR drop 2.11% on VDD, and
146.1 mW on the sustained workload at TT. It ends ``SIGNOFF OPEN`` with
28 checks passing, frozen, equivalence and gatesim among them, and only
the slew of the frozen design's 74 pins open, so ``biak_slu_eco`` is not
signed off either.

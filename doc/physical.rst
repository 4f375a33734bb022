Biak-SLU physical design
========================

The block is placed flat in ASAP7 with OpenROAD-flow-scripts. Our own
scripts size the outline, place the pins, the macro groups and the clock
gates, build the power grid and check the result. This note gives the
derived sizes and the reasons for them. It covers the flow up to detailed
placement.

Outline
-------

The outline was sized from the frozen netlist when its floorplan started.
We count every standard cell at its synthesized size, except that each
flop counts at the size of the scan flop that replaces it, and add the 16
macros. The core is that area over 47% utilization, 1.6 times as wide as
high. Its width is rounded to 0.432 um, where the site, M3 and M5 pitches
meet, and its height to whole rows. The die adds a 2.16 um margin on every
side for the pin escapes.

.. list-table::
   :header-rows: 1
   :widths: 50 20 20

   * - Item
     - Frozen netlist
     - Rotating gather
   * - Standard cells, flops at scan size
     - 12,126 um2
     - 14,372 um2
   * - Macros (8 x 280.9 um2 + 8 x 234.1 um2)
     - 4,120 um2
     - 4,120 um2
   * - Core
     - 235.008 x 147.150 um
     - 235.008 x 147.150 um
   * - Utilization
     - 47.0%
     - 53.5%
   * - Die
     - 239.328 x 151.470 um
     - 239.328 x 151.470 um

The die-area goal locks that die (36,300 um2 at most), so ``SLU_CORE``
holds the core at the frozen netlist's size, and the script sizes the
outline from the netlist only when ``SLU_CORE`` is empty. The rotating
gather (RTL notes, Crossbar) is larger than the one it replaced, and its
netlist fills 53.5% of the core (run 041), which stays open against the
plan's 47%.

Macro groups
------------

The line buffer and the staging buffer are split into four corner groups
of four macros each:

- banks 0 to 3 of the line buffer in the south-west corner and banks 4 to
  7 in the south-east corner, above the south strip,
- columns 0 to 3 of the staging buffer in the north-west corner and
  columns 4 to 7 in the north-east corner, below the north strip.

Every macro has its pins on one edge, on M4. Each group is a row of four
macros with a channel in front of every pin edge. The west macros are
mirrored (MY), so that all pin edges face the centre of the die, and the
index rises from west to east, which keeps the bytes of a line in order
across the die. The outer macros stand flush with the west and east core
edges, so no short row is left between a macro and the edge.

A group stacked two by two would be 67.2 um high for the line buffer and
56 um for the staging buffer. With the two strips that leaves about 2 um of
the 146.9 um core between the groups, where the control units and the 144
west pins must go. A row of four fits:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Dimension
     - Value
     - Derivation
   * - Channel, macro to macro
     - 10.8 um
     - 10.6 um at the least once origins are rounded to the grid
   * - Group width
     - 66.2 um
     - 4 x 8.36 + 3 x 10.8, rounded to the grid
   * - South strip
     - 10.8 um
     - response register and request port
   * - North strip
     - 10.9 um
     - write port register, the rest of the height after rounding
   * - Control band
     - 63.6 um
     - between the line buffer row (33.6 um) and the staging row (28 um)
   * - Data-path column
     - 103.1 um
     - core width less two groups, full height

The column holds the reader, the crossbar, the packer and schedule, and the
drain, from south to north.

The pin edges of the east inner macros overflowed global routing in every
run from 006 to 015, and the west ones, which are mirrored, did not. The
cause is the placement of the logic, not the macros: the control units sit
in the west by the issue pins, the clock root and the request port (the
sequencer alone has 3,163 flops), so the placer puts the crossbar 17 um
east of the die's centre, and the read data of every bank and the writes
of every staging column converge on the east side (run 018).

Run 018 also tried the macros in two edge rows, banks along the south
strip and staging columns along the north strip, with every pin edge
facing open rows. On this outline the band between the rows is 64 um
high, and horizontal wires can cross the rows only on M6. At calibrated
capacities the edge rows left 44,851 overflow against 29,189 for the
corner groups, so the corner groups stay. The edge rows route better only
on a square outline (12,796), which the specification does not allow. The control units sit in the band west of the
column, near the issue pins and the clock root. The placement density
target is 0.50, so that the column stays under its 60% limit (the densest
bin measured 53.7%). The
floorplan check measures the column in bins of about 15 um.

Macro origins are placed on a 0.432 um grid in x and a 2.16 um grid in y,
where the rows and the M4 tracks meet, so every macro pin is on an M4
track.

Keep-outs and taps
------------------

Rows are cut 1.08 um clear of every macro, and that halo is the keep-out.
The kit's tap cell also serves as the end cap, so every row segment gets a
tap at each end and then one at least every 25 um. The rows in the
channels are 8.5 to 8.9 um long and get their two end taps like any other
row.

The channels between the macros of a group hold no logic. A hard placement
blockage covers each channel between its end taps, row by row, so the
channels carry the escapes of the pins that face them, and the hold
buffers of the macro inputs are placed at the channel mouths. Without
them the placer filled the channels with the operation table and crossbar
registers, whose wires crossed the inner macros to the column on M6 alone
and overflowed global routing there (run 008).

Pins
----

Pins are placed by our script, in order, each on its nearest track.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Order
   * - South
     - M5
     - From the west end: ``l1d_req_valid``, ``l1d_req_ready``,
       ``l1d_req_id``, ``l1d_req_addr``, ``l1d_rsp_valid``,
       ``l1d_rsp_status``, ``l1d_rsp_id`` at a 0.192 um pitch, then
       ``l1d_rsp_data[0]`` to ``[255]`` spread under the west line-buffer
       group and ``[256]`` to ``[511]`` under the east group, each byte
       near the bank that stores it. No response bit lies under the
       column.
   * - North
     - M5
     - From the west end: ``rf_wr_valid``, ``rf_wr_ready``,
       ``rf_wr_index``. Over the column, for each byte its eight
       ``rf_wr_data`` bits followed by its ``rf_wr_be`` bit, above the
       drain and the output queue.
   * - West
     - M4
     - ``clk`` at the middle of the edge. South of it ``rst_n`` and the
       issue port, with ``iss_addr`` last. North of it ``scan_en``,
       ``scan_in``, ``scan_out`` and the completion port.

Buses run from bit 0 upward in the direction given. West pins keep clear
of the macro groups, whose M1 to M4 are blocked.

Power grid
----------

The grid is built by pdngen from our script. Signals use M2 to M7, and M8
and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 14 38

   * - Layer
     - Where
     - Width
     - Pitch
     - Purpose
   * - M1, M2
     - rows
     - 0.018 um
     - 0.54 um
     - cell rails
   * - M5
     - core
     - 0.12 um
     - 5.4 um
     - rails to the straps above
   * - M5
     - over macros
     - 0.12 um
     - 1.08 um
     - vias onto the macro supply pins (M4)
   * - M6
     - core / macros
     - 0.288 um
     - 5.4 / 2.7 um
     - between M5 and M7
   * - M7
     - core
     - 0.544 um
     - 10.8 um
     - sparse, M7 also routes signals
   * - M7
     - over macros
     - 0.544 um
     - 2.56 um
     - dense over the macro groups
   * - M8, M9
     - everywhere
     - 1.6 um
     - 8.0 um
     - mesh under the bumps

Pitches are the distance between two straps of the same net. The cut
pitches are 0.078 um between M6 and M7 and 0.114 um between M8 and M9,
because pdngen's default arrays break the cut spacing there.

The pitches come from the densest case, a line-buffer group. Four macros
at 1.6 mW draw 6.4 mW over 66.2 x 33.6 um, which is 2.9 W/mm2, and over a
single macro the density is 5.7 W/mm2. The static drop must stay within 3%
of 0.7 V, 21 mV on each rail. Sheet resistances are 0.40 ohm per square on
M7 to M9, 0.38 on M6 and 0.46 on M5, and a cut of V4 or V5 is 11.8 ohm.
We budget the drop of one rail by level, with 3 W/mm2 (4.3 uA/um2) over
the standard cells and 5.7 W/mm2 over a macro:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Level
     - Model
     - Drop
   * - M8 and M9 mesh
     - 10.7 mA per 50 um bump cell spread from a 16 um pad, effective
       sheet 0.40 x 8.0 / 1.6 = 2.0 ohm
     - 2.7 mV
   * - M7 over a macro
     - strap fed every 8 um by M8, 2.56 um wide band
     - 0.1 mV
   * - M7 and M6 over cells
     - M7 fed every 8 um, M6 fed every 10.8 um by M7
     - 0.7 mV
   * - Vias M5 to M6
     - two cuts for 5.4 x 5.4 um of cells
     - 0.7 mV
   * - Vias M2 to M5, rails
     - one stack for 5.4 x 0.54 um, rails between straps
     - 0.8 mV
   * - Total over cells / over a macro
     -
     - 4.9 / 3.0 mV

The estimate is 0.7% of the supply, so the grid has about four times
margin for the current crowding that the level model leaves out. The M8 and
M9 pitch of 8 um also puts at least two straps of each net under every
16 um bump pad, wherever the pads fall.

Clock structure
---------------

The clock pin is at the middle of the west edge. The three group clock
gates (``u_gate_control``, ``u_gate_read``, ``u_gate_stage``) are fixed in
the rows beside it before placement, so the clock reaches them first and
their registered enables see an early clock. Synthesis infers a further
ICG for every enable that is shared by at least 8 flops. Its test enable is
tied low by Yosys and moved to ``scan_en`` with the scan flops, so every
gate opens in shift mode.

The constraints set no limit on clock slew, so no clock slew script is
needed. The clock tree, the macro clock pins and the scan chains are built
after placement.

Constraints
-----------

``flow/constraints/func.sdc`` and ``flow/constraints/shift.sdc`` are in ps
and fF. Every port delay counts from the mean clock arrival at the
registers (``at_mean_arrival clk``), which is the clock itself before the
tree. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Ports
     - Direction
     - func
     - shift
   * - ``clk``
     - period
     - 1176 ps
     - 10000 ps
   * - ``l1d_rsp_*``
     - input
     - 530 ps
     - 5000 ps
   * - ``iss_*``
     - input
     - 590 ps
     - 5000 ps
   * - ``rf_wr_*``
     - output
     - 470 ps
     - 5000 ps
   * - ``l1d_req_*``
     - output
     - 530 ps
     - 5000 ps
   * - ``l1d_req_ready``, ``rf_wr_ready``, ``rst_n``, ``scan_en``,
       ``scan_in``
     - input
     - 590 ps
     - 5000 ps
   * - ``iss_ready``, ``cmp_*``, ``scan_out``
     - output
     - 590 ps
     - 5000 ps

The two ready inputs match the request and write port names, but those
limits bind outputs only, so they get the default 590 ps. Minimum delays
are 0. Uncertainty is 35 ps for setup and 8 ps for hold. Cells and nets
are derated by 5% early and late, and the register files by 10%, because
their Liberty is typical only.

The only exceptions are case analyses. In ``func`` the port ``scan_en`` is
held at 0. In ``shift`` the port stays free, because it also drives the
test enable of every clock gate and OpenSTA passes no clock edge through an
ICG whose test enable is held at 1. The pins that ``scan_en`` switches into
shift are held instead: SE of every scan flop at 1 and the register files'
read and write enables at 0. The flow reads ``func.sdc`` with
``SLU_SCAN_EN_FREE`` set, which leaves ``scan_en`` switching, so that shift
paths are repaired for hold together with the functional ones.

Flow
----

``make synth``, ``make floorplan`` and ``make place`` run the stages under
``build/flow``. Each stage writes its database, and make restarts only
from the first stage whose inputs changed. Settings are kept by stage in
``flow/synth.mk``, ``flow/floorplan.mk`` and ``flow/place.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Own steps
   * - Synthesis
     - Generic synthesis, ``clockgate`` with ``ICGx1_ASAP7_75t_R``, flop
       and logic mapping to RVT cells only, at the slow corner, with no
       adder map and one ABC pass. ``DFFHQx4`` is excluded, because it
       has no scan twin.
   * - Floorplan
     - Outline from the netlist, pins, repair at both corners, then every
       flop replaced by the ``SDFH`` flop of its drive and threshold. Both
       have QN only, so the data keeps its polarity. SE goes to
       ``scan_en``, SI stays open until the chains are stitched.
   * - Macros, taps, grid
     - Corner groups, row cuts and taps, group clock gates, power grid,
       then the flow check of macro placement and supply pins.
   * - Placement
     - Timing- and routability-driven global placement, buffering, one
       setup repair with placement parasitics, detailed placement. Added
       cells join the supply nets before each database is written.

Repair may use LVT and SLVT. Runs use 8 threads.

Checks
------

``make ci-place`` runs synthesis through global placement, then our flow
checks, the early sign-off run and the floorplan check. The flow checks
fail on:

- a query in either SDC that matches nothing,
- in either mode, an unconstrained endpoint, an unclocked register, a
  register clock pin that no clock edge reaches, a loop or a bad generated
  clock, other than the open scan inputs,
- a macro that is unplaced, outside the core, off the manufacturing grid,
  overlapping another macro or covering a row,
- a supply pin that is not on a supply net, or a grid that does not reach
  every fixed instance (every instance once placement is legal).

``scripts/check_floorplan.py`` holds the placed database and the settings
to this note: utilization and aspect ratio, macro groups, orientation,
channels and keep-outs, the column density, pin edges, layers and order,
the routing layers and the scan flops. ``make check-floorplan-cases`` shows
that it fails on the inputs in ``tests/cases/floorplan``: a settings file
that routes signals on M8, and a database with the clock pin moved to the
north edge.

Spare cells
-----------

Two clusters of spare gates are created after global placement
(``flow/scripts/spare_cells.tcl``): one beside the line table's
response-status registers, where the ECO of the poisoned lines changes the
status decode, and one beside the driver of the line-buffer write enable.
Each holds two each of ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
``AND2x2`` and ``OR2x2``, and one each of ``AOI21x1``, ``OAI21x1``,
``AO22x1``, ``XOR2x1`` and ``XNOR2x1``, 17 gates a cluster. Every input is
tied low by a ``TIELOx1`` of its own, and gates and ties are dont-touch,
so repair leaves them alone. The clusters hold no flop. A spare flop with
its clock tied is an unclocked register, which the constraint check of CI
rejected, and the ECO's logic needs none. The scan chains skip every cell
named ``spare_*``.

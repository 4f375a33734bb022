Gather structure against the global-route overflow (runs 036 to 041)
====================================================================

The frozen netlist's global route overflowed at the locked die in every
floorplan and placer setting (runs 018 to 023, 28,515 at best), and 57.5%
of the overflow lay on the gather's data inputs. Runs 036 to 040 change only
``slu_deinterleave`` and take the design through synthesis, placement and a
global route at the calibrated capacities (``global_route_place.tcl``, the
measure of run 018), each from its own worktree at 4 threads, with the core
held at the frozen netlist's 235.008 x 147.150 um. Runs 036, 037, 039 and
040 are trials of the wiring only: their gathers are not the design's
function, and none of them was simulated.

Trials
------

- Run 036, current line only: each byte selects from window bytes 64 to
  127, so the window register and the window half of the selects are gone.
  This bounds what any change to the previous line's bytes can gain.
- Run 037, current line and a lane carry: as run 036, with one 64-bit
  register per lane that feeds back into its own lane.
- Run 038, rotate then select: each lane rotates the 128-byte window right
  by its word base in seven stages of 2:1 byte selections, and output byte
  ``b`` then takes the rotated byte at its offset in the word, which is one
  of the stride offsets of the 32 line shapes (1 for byte 0, 18 for byte 7).
  The select register holds the bases and offsets instead of 64 sums. This is
  the design's function apart from the bytes below ``8*(b+1)``, which run
  041 adds.
- Runs 039 and 040, the frozen gather with a copy of the window register
  for each lane (039) or for each half of the lanes (040), kept apart in
  synthesis, so that window bits fan out inside a lane.

.. list-table:: Placed design, global route at the calibrated capacities
   :header-rows: 1

   * - Run
     - Cells
     - Flops (synthesis)
     - Utilization
     - Overflow
     - Use M2 to M7
     - Wirelength
     - WNS (GR)
     - Route time
   * - 018, frozen gather
     - 96,782
     - 9,272
     - 47.0%
     - 29,189
     - 
     - 1.985 m
     - 
     - 
   * - 021, frozen gather, capacities in the placer
     - 96,782
     - 9,272
     - 47.0%
     - 28,515
     - 74, 70, 74, 58, 65, 37%
     - 1.989 m
     - -645.8 ps
     - 19 min
   * - 036, current line only
     - 80,012
     - 8,822
     - 42.1%
     - 0
     - 52, 46, 49, 34, 41, 20%
     - 1.254 m
     - -97.5 ps
     - 3 min
   * - 037, current line and lane carry
     - 80,165
     - 8,822
     - 42.2%
     - 1
     - 51, 48, 51, 36, 41, 20%
     - 1.284 m
     - -105.0 ps
     - 4 min
   * - 038, rotate then select
     - 108,869
     - 8,993
     - 48.7%
     - 0
     - 59, 43, 49, 18, 34, 2%
     - 1.061 m
     - -79.5 ps
     - 1 min
   * - 039, window copy per lane
     - 102,827
     - 12,920
     - 51.0%
     - 8,319
     - 70, 66, 70, 53, 63, 31%
     - 1.865 m
     - -328.4 ps
     - 20 min
   * - 040, window copy per half
     - 97,550
     - 9,848
     - 47.6%
     - 34,460
     - 75, 69, 75, 57, 67, 35%
     - 1.988 m
     - -665.9 ps
     - 23 min

What the trials show
--------------------

- The overflow is the window half of the gather. Without it (run 036) the
  route is clean with 37% less wire, and a register that feeds only its own
  lane (run 037) costs nothing.
- Copies of the window register do not cure it. A copy per lane takes
  3,648 more flops and still leaves 8,319 overflow, because every read-data
  bit still feeds up to 64 selects spread over the whole gather.
- Rotating first cuts the fan-out of every window and read-data bit from
  up to 64 selects to two multiplexers in each lane, and each lane's
  rotator sits as one block. Run 038 has 12,000 more cells than the frozen
  netlist (5% more cell area), but the shortest wire of all the trials, no
  overflow, and M5 to M7 nearly empty.

Run 038's form is the new gather (commit f4a6133). It keeps the frozen
gather's output in every cycle: the bytes below ``8*(b+1)`` read as zero
through one registered bit for each lane and byte, and the rotation wraps
modulo 128 as the frozen sum did. ``make check-gather`` runs the new and the
frozen gather side by side through all 32 shapes, every base in every lane
and random line data, 32,768 cycles with no mismatch, and its case (a copy
without the 64-byte stage) fails on every cycle. ``make prove-gather``
proves the same two gathers equal as one sequential miter, by
property-directed reachability in Yosys's ABC, from a common start of zeros
with free inputs in every cycle, the byte offsets given by the reader's own
expression for any shape:

.. code-block:: text

   Property proved.  Time =   310.01 sec

Its case, the copy without the 64-byte stage, ends with a counterexample
(``Output 0 of miter ... was asserted in frame 2``). The bench, coverage and mutants checks pass on the new RTL with the
same figures as before (``kib_cycles`` 16, the nf 3 to 7 line rates 1.476,
1.532, 1.397 and 1.279, 28 of 30 mutants caught, the same survivors).

The core stays at the frozen netlist's size (``SLU_CORE``), which the
die-area goal locks, so the netlist fills 48.7% of it where the plan
started from 47%.

Run 041, the rotating gather through the flow
---------------------------------------------

Run 041 builds commit f4a6133 from synthesis on, at 8 threads and 6 for
detailed routing, with the flow as it stood for the frozen netlist (tree
fixed in place after its balance, clock rules dropped before global
routing, repair on the global-route wires).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              462018        296686           64.22%             0 /  0 /  0
   M4              852995        487546           57.16%             0 /  0 /  0
   M7              735751         24668            3.35%             0 /  0 /  0
   Total          4592317       1827427           39.79%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:04:38

.. list-table::
   :header-rows: 1

   * - Stage
     - Frozen gather (runs 033, 034)
     - Rotating gather (run 041)
   * - Synthesis
     - 96,782 cells, 47.0%
     - 124,016 cells, 53.5%
   * - After the tree
     - setup -0.8 ps, hold +8.5 ps, 3,966 hold buffers
     - setup -0.3 ps, hold +9.8 ps, 6,558 hold buffers
   * - Port registers over 30 ps (SS / FF)
     - 0 of 1,969 / 0
     - 0 of 1,708 / 0 (worst +28.2 ps)
   * - Global route after the tree
     - 42,119 overflow, 2.13 m, 18 minutes
     - no overflow, 1.30 m, 5 minutes
   * - Setup on its wires, before and after the repair
     - -729.5 ps, -545.8 ps
     - -119.8 ps, -12.0 ps (TNS -0.22 ns)
   * - Hold after the repair
     - -149.0 ps
     - +0.8 ps (693 more buffers)
   * - Detailed route round 0 (6 threads)
     - 252,496 markers, 57 minutes, 43.0 GB
     - 42,435 markers, 32 minutes, 37.2 GB
   * - Detailed route to the end
     - not run
     - 5,020 markers after round 2, none after round 3; 2 hours 2 minutes, 39.6 GB peak

The repair on the global-route wires spent most of its 20 minutes on the
path from the stage-6 base register into ``lane_word`` (design review G1),
which it left at -48 ps before the worst fifth was mended to -12 ps.

Sign-off on run 041's layout
----------------------------

A partial run of the sign-off command on run 041's final layout (size,
structure, placement, equivalence, parasitics, corners, slack,
electrical, clocks) passed the first six, and clocks failed only on
clock-pin slew (61.7 ps at TT on 3 of 9,057 pins, limit 60 ps). A second
(LVS, DRC, grid, macros) passed grid and macros. LVS found no short, and the
deck found nothing outside the 18 rules that stock blocks break too (77 of
384 windows). Their only failed items are the pending rows for LVS and DRC,
which describe run 012's layout. The routing check, IR drop, power,
gatesim, the RTL check and the own checks other than the clock report did
not run in the session.

.. code-block:: text

   fail setup/func/SS: -0.056422 ns (at least 0), u_xbar.u_deinterleave.select_base[5]$_DFF_P_/QN
        to u_xbar.u_deinterleave.lane_word[31]$_SDFF_PN0_/D; 129 of 19633 endpoints miss, by 2.228 ns in all
   fail hold/func/FF: -0.001115 ns (at least 0), u_line_buffer.response_data[10]$_DFFE_PP_/QN
        to u_line_buffer.g_bank[0].u_ram.u_macro/wdata_in[10]; 1 of 19633 endpoints miss
   fail slew/func/SS: 77 pins over; worst clone51987/A 0.4562 ns (at most 0.32)

The worst setup paths start at the rotation's base registers, as design
review G1 expected, so a copy of the base register for each group of
rotation outputs is the next change. ``make check-clock`` on the extracted
layout put 50 of 1,707 port registers more than 30 ps from the mean at SS
(worst +42.6 ps at ``u_sequencer.op_table[401]``) and 1 at FF (+35.2 ps),
against none on the placement estimate after the tree.

Area of the rotating gather
---------------------------

Run 041's netlist is 15,000 cells larger than run 038's trial. Yosys and
ABC on ``slu_deinterleave`` alone (RVT SS libraries, 1,176 ps), with the
module changed one step at a time from the committed form:

.. list-table::
   :header-rows: 1

   * - Form
     - Cells
   * - frozen gather (sum and 128-way select)
     - 40,439
   * - committed: rotation, zero mask, select over the 32 shapes
     - 57,414
   * - without the zero mask
     - 56,254
   * - shift in zeros instead of rotating, with the mask
     - 52,507
   * - shift, no mask
     - 51,391
   * - run 038's trial: shift, no mask, select over the list of distinct offsets
     - 43,169

So the rotation's wrap costs about 5,000 cells, the mask about 1,000, and
the way the stride select is written about 8,000. A select written as an
OR over the distinct offsets, but with the rotation and the mask, gave
57,247, so the form of the list alone does not explain the last step. This
is the area work of design review G2.

Not run
-------

- A detailed route of any trial (runs 036 to 040).
- Yosys's own SAT solver did not finish a three-cycle check of the two
  gathers in 30 minutes (4.0 million variables), and ABC's ``dprove`` left
  them undecided after 10 minutes. The proof above uses ``pdr``.

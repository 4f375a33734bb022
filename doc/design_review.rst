Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working from the requirements and the plan only. Each finding below is
a case that failed on the plan, with the fix that was taken into the
specification and the test or run that covers it. Results are from the
sign-off function checks at commit e6ff99f and the runs in runs/. A later review of the
plan (second table) and a review of the changed data path (third table)
were handled the same way.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - nf = 3, eew = 1, vl = 10: bytes 8 and 9 of field 0 stay in a carry
       and the slot waits for a full count, so the operation never
       completes. Loop tails, fractional EMUL, vstart > 0 and vl <= vstart
       fail alike.
     - serious
     - Complete-word limits flush the partial last word once the element
       count reaches vend. Slots are drained by reader progress, not by a
       word count. vl <= vstart completes without requests.
     - ``+test=shapes``, ``+test=vectors`` with basic.vec (pass)
   * - O2
     - nf = 3, eew = 1: lines complete 6, 9 and 9 words, so words wait for
       columns and the latency had no spare cycle.
     - serious
     - The read data goes through the gather in one cycle and the
       pipeline is 5 cycles to the staging write. The schedule model
       reports the longest word wait.
     - ``make schedule-report`` (longest wait 7 cycles), ``+test=latency`` (pass)
   * - O3
     - Line 0 of an aligned nf = 2 operation returns last and line 7's
       words are written 28 cycles after it returned.
     - moderate
     - The limit counts from the later of a line's return and the read of
       the previous line of its operation. The interface specification
       states it as the contract.
     - ``+test=latency``, ``+test=shapes`` with line 0 last (pass)
   * - O4
     - Three slices give the throughput of two.
     - moderate
     - XBAR_SLICES is 4. Three is not built.
     - ``+test=workload``: 16.000 x 4 = 64.0, at the limit (pass)
   * - O5
     - No port carries a mask, so a masked load would overwrite masked-off
       elements.
     - moderate
     - None in this unit. Only unmasked forms are issued here, as the
       interface specification states.
     - interface specification, Issue
   * - L1
     - A group clock gate closes with squashed lines still in flight, and
       late responses are lost.
     - serious
     - Each gate enable holds while any line is outstanding, squashed lines
       included.
     - ``+test=kill`` (pass)
   * - L2
     - nf = 2, EMUL = 4, vl = 256, line 2 faults: slots above the new vl
       wait for words that never come.
     - serious
     - Slots wholly at or above vend are skipped once the operation is
       read to the end.
     - ``+test=faults``, faults.vec (pass)
   * - L3
     - An exception squashed only the faulting operation's lines, so a
       younger operation could write or leak entries.
     - serious
     - An exception squashes every younger entry, frees the younger
       slots and drops the younger operations in the same cycle.
     - ``+test=faults`` (pass)
   * - L4
     - The faulting line was written on the exception path, so a
       decode-only ECO would write poisoned elements.
     - serious
     - The faulting entry is squashed and the drain ends at vend in both
       outcomes.
     - ``+test=faults`` (pass); for the ECO design ``+test=poison`` and the
       ECO runs with ``+poison`` (pass on the ECO RTL)
   * - L5
     - Reset missed the gated logic, and the handshake outputs stayed high
       after rst_n fell.
     - serious
     - The reset stages are in every gate enable, the first stage forces
       the handshake outputs low, and the minimum reset is 8 cycles.
     - ``+test=reset`` from random state, ``make xcheck`` (pass)
   * - L6
     - Base 0x1001, nf = 2, vl = 64, fault-only-first: field 0's register
       drains before line 2 truncates vl to 63.
     - moderate
     - A slot drains only after every line holding a byte of its segments
       has been read.
     - ``+test=faults``, faults.vec (pass)
   * - L7
     - A segment crossing a page faults on both sides and the reported
       cause follows arrival order.
     - moderate
     - The lower line's cause wins, and cmp_second_page marks a fault in
       the second page.
     - ``+test=faults`` (pass)
   * - B1
     - The crossbar's crossings exceeded the tracks of a middle band.
     - serious
     - Corner macro groups and a full-height data-path column, with
       crossings on M4 to M7.
     - runs 006, 008 and 010: overflow 5,515 after two rounds (run 006),
       108 in a three-round probe with channel keep-outs and 15% on M4
       to M7 (run 008), 479 after ten rounds on the clock-tree database,
       on M6 over the inner east macros (run 010), 163 with the channels
       open for the repair buffers and the hold buffers near their loads,
       along the pin edges of the east inner macros (run 011), 165 (run
       012), 162 (run 013), 798 with the RTL changes before the freeze,
       which add about 8% of routing demand at placement (run 014), open
   * - B2
     - The middle band could not be less dense than the rest.
     - serious
     - The column is sized from the synthesized crossbar area at no more
       than 60% local density.
     - floorplan check: densest column bin 59.3% in run 002, 60.8%
       after global placement in run 008, 66.2% on the routed layout of
       run 011, 65.8% on that of run 012, 65.1% after detailed placement
       in run 014 (open, pending)
   * - B3
     - Same case as O2.
     - serious
     - As O2.
     - As O2.
   * - B4
     - The drop under the line-buffer row was over 3%.
     - serious
     - Dense M7 over the macro groups, wide M8 and M9, and the bumps given
       as their strap points.
     - sign-off ``ir`` on the routed layout of run 011, with the bumps of
       the plan as feed points: VDD 1.36%, VSS 3.02% with the grid started
       at the die corner (map ``runs/011_ir_drop.png``); VDD 2.19%, VSS
       1.69% with the VSS bumps mirrored from the VDD bumps through the die
       centre (``signoff run --only ir``, map
       ``runs/011_ir_drop_mirrored_bumps.png``)
   * - B5
     - The cell estimate left out thousands of hold, scan and port cells.
     - moderate
     - The outline comes from the first synthesis with scan flops.
     - runs 008, 009 and 011: 96,733 cells and 11,460 um2 synthesized,
       99,997 and 12,649 um2 placed, 117,185 and 14,100 um2 after the
       tree and 10,774 hold buffers (run 009), 108,325 and 13,333 um2
       after the tree and 10,635 hold buffers (run 011), 13,955 um2 of
       cells on the routed layout (sign-off, run 011), 113,081 cells on
       the routed layout of run 012; 97,557 cells and 11,409 um2
       synthesized from the RTL changes before the freeze (run 014)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Operation B faults with an exception while the core, which has not
       seen a completion yet, issues E. E is accepted after the squash and
       writes its register before the trap is taken.
     - serious
     - After an exception the unit starts no operation until iss_kill,
       and the core must send iss_kill after every faulting completion.
     - ``+test=faults`` (pass)
   * - R2
     - nf = 8, eew = 8, base ending in 0xFF8: entry 1 returns an access
       fault before entry 0, and the operation completes while entry 0 is
       outstanding, so entry 0's page fault is lost and the ring stops.
     - serious
     - Held by the specification as written: the reader reads an
       operation's lines in order and only ends it at the lowest faulting
       line, so it waits for entry 0, and the lower line's cause wins.
     - ``+test=faults``, faults.vec, ``make model`` (pass)
   * - R3
     - Fault-only-first, nf = 2, eew = 8, EMUL = 4, offset 56: a word in
       flight for a slot freed by truncation is counted for the slot's next
       owner.
     - serious
     - Held by the specification as written: slots carry no word count,
       are freed only when the in-order drain passes them, and are drained
       only after their operation's words have been written.
     - ``+test=faults`` (pass)
   * - R4
     - Fault-only-first with vstart = 3 traps when segment 3 faults,
       although RISC-V traps only for element 0.
     - serious
     - Fault-only-first raises an exception only when the first faulting
       segment is 0. Otherwise vl is truncated, also to vstart.
     - ``+test=faults``, faults.vec (pass)
   * - R5
     - The cycle at which iss_kill separates killed operations from live
       ones is undefined, so the core and the unit can disagree.
     - moderate
     - Operations accepted up to the kill cycle are killed, one accepted in
       the next cycle is kept, and the core holds rf_wr_ready low and
       ignores cmp_valid in the cycle after the kill.
     - ``+test=kill`` (pass)

Review of the changed data path
-------------------------------

The specification replaced the plan's field-major runs and byte carries by
a window gather of whole words, per-field column skews and an in-order
drain without word counts. A reviewer with no part in that change worked
cases through it. The gather formula, the word limits, the tiling of
``nf`` = 2, 4 and 8, the internal 8-cycle bound, drain order and the reset
timing held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first line faults. Entries allocated in the squash cycle and
       the cycle after are not squashed, are never read and never freed,
       so allocation stops when it wraps.
     - serious
     - Standing squash rule: every entry allocated for a squashed or
       discarded operation is squashed, also in the squash cycle, and
       the sequencer stops in the next cycle.
     - ``make model``, ``+test=faults`` (pass)
   * - D2
     - A squashed entry of a discarded operation returns status 10 after
       its operation-table index was reused, and faults the new operation.
     - serious
     - The status of a squashed entry is ignored, and a kill squashes
       every pending entry.
     - ``make model``, ``+test=kill`` (pass)
   * - D3
     - A kill in the cycle of the faulting response, or one before the
       faulting completion is shown, leaves the exception hold armed and
       the unit waits for a second kill.
     - serious
     - The hold is armed at detection for an operation that is not
       discarded, and a kill clears it and wins in the same cycle.
     - ``+test=kill`` (pass)
   * - D4
     - nf = 7, eew = 8, vl = 8, lines in order: rf_wr_valid comes 14
       cycles after the last response, beyond the 10 of the port bound.
     - serious
     - The port bound is stated for nf = 2, 4 and 8 with whole words and
       every older operation read. Extra reader cycles of other shapes
       count as contention.
     - ``+test=latency`` (pass)
   * - D5
     - A truncation or exception at vstart writes registers with no byte
       enabled.
     - moderate
     - A slot with no element in [vstart, vend) is freed unwritten.
     - faults.vec, ``+test=faults`` (pass)
   * - D6
     - A one-line operation is read to the end in cycle 3 and its slot
       could drain before the staging write in cycle 5.
     - moderate
     - Both drain conditions wait until the words, flush words included,
       are written.
     - ``+test=shapes`` (pass)
   * - D7
     - The squash frees an arrived faulting entry, so a reader waiting for
       it to be arrived deadlocks.
     - moderate
     - The reader takes the end and cause from the operation's
       lowest-fault record.
     - ``make model``, ``+test=faults`` (pass)
   * - D8
     - Slots held from setup through the L1D latency cap the line rate
       once the latency passes about 45 cycles.
     - moderate
     - Slots are allocated when the reader starts the operation.
     - ``+test=workload`` at 64 cycles: 16.075 (pass)
   * - D9
     - Slot order, byte enables and fault outcomes were only in the
       specification, so the interface could not be verified alone.
     - moderate
     - Those rules moved into the interface specification.
     - the testbench works from the interface specification
   * - D10
     - An unaligned 512-byte operation spans 9 lines, so 16 cycles per KiB
       holds only for line-aligned ones.
     - minor
     - The claim and the workload say line-aligned.
     - ``+test=workload`` uses line-aligned operations
   * - D11
     - Kill and exception were not defined for configuration packets.
     - minor
     - A kill discards packets that have not taken effect, and the hold
       holds them like operations.
     - ``+test=config``, ``+test=kill`` (pass)
   * - D12
     - Payload outputs were said to be low after reset, but data-path
       registers are not reset.
     - minor
     - Payloads are don't care while their valid is low.
     - ``make xcheck`` (pass)
   * - D13
     - At a truncation a field's word limit can fall below the words it
       already produced.
     - minor
     - A field's produced count never decreases.
     - ``make schedule-report``, faults.vec (pass)
   * - D14
     - A middle line in which a field flushes a partial word also takes two
       cycles.
     - minor
     - Reworded. The bound of three reader cycles a line still holds.
     - ``make schedule-report`` (pass)

Review of the ECO plan
----------------------

A reviewer with no part in the ECO worked cases through its plan, the
specification's ECO section, the RTL patch and the spare-cell script. The
logic change, the spare cells needed, timing at the L1D response budget,
hold, scan, the clock gate, equivalence and every specification case
(segment 0, a later segment with and without fault-only-first, squash,
kill, reset, and the three page-crossing cases) held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare gates, their tie cells and tie nets are dont-touch, so
       the first reconnection of a spare pin is refused by the database.
     - moderate
     - The ECO script clears the mark on the two spares and their tie nets
       before it rewires them.
     - ECO stage (open until it runs on the frozen layout)
   * - E2
     - Disconnected tie nets keep routed wires that end on pins of other
       nets, a short.
     - minor
     - The tie cells and nets that the rewiring leaves are removed with
       their wires before the incremental route.
     - ECO stage, sign-off ``routing`` and ``lvs`` of ``biak_slu_eco``
       (open)
   * - E3
     - The plan asked for an ``INVx1`` spare, which the cluster does not
       hold, and its timing came from new cells, not the spares.
     - minor
     - The plan names the cluster's ``INVx2``. Timing is taken from the
       ECO layout.
     - ``doc/eco.rst``; sign-off ``slack`` of ``biak_slu_eco`` (open)
   * - E4
     - The touched-instance count was seven, it is nine.
     - minor
     - Corrected. The limit is about 2,280.
     - ``scripts/eco_count.py`` on the ECO layout (open)
   * - E5
     - The specification said every response makes its entry arrived, and
       the ECO section that a poisoned line's entry does not.
     - minor
     - A squashed or faulting response frees its entry. The specification
       says so, as the frozen RTL does.
     - specification, Line buffer
   * - E6
     - The interface said every input is registered after its port buffer,
       which the ECO's status gates break.
     - minor
     - The interface notes the two gates in the ECO design.
     - interface specification
   * - E7
     - A target that shows a stale patch fail tests the build scripts.
     - minor
     - Kept. It shows once that the patch step stops on a hunk that does
       not match, which the ECO's rebuild relies on.
     - ``make eco-sources-cases``

Review of the edge-row floorplan
--------------------------------

A change of the floorplan from four corner rows of four macros to two edge
rows was proposed (run 018). A reviewer with no part in the change worked
cases through
the physical notes, the specification and the back-end notes: area and
pin pitches on every edge, the strips and gaps against the pins and hold
buffers they serve, the data-path distances against the period and the
port budgets, the clock root, the power grid and bumps, and the hazards of
the arrangement. Those held, apart from the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The notes gave the edge rows a square outline, where the
       specification fixes a rectangle 1.6 times as wide as high.
     - serious
     - The outline is 1.6:1 again. On it the edge rows left 44,851
       overflow against 29,189 for the corner groups, so the corner groups
       stay and the edge rows remain a setting for the comparison.
     - ``scripts/check_floorplan.py`` (aspect ratio), run 018
   * - F2
     - The bump table gave the phase of run 012's die only, and a square
       die would have cut the VSS bumps at the north edge.
     - moderate
     - The back-end notes give the phase rule for any die and the figures
       for the frozen netlist's die.
     - ``scripts/power_sources.py`` writes the bumps from each final
       layout; sign-off ``ir`` (open until a final layout)
   * - F3
     - The row dimensions did not add up to the core width, and macro 7
       was said to be flush with the east edge while its origin is on the
       0.432 um grid.
     - minor
     - Withdrawn with the edge rows (F1). The corner groups' table gives
       the channel after rounding.
     - physical notes
   * - F4
     - The grid budget, the flow table and the early bank clock still
       described the corner groups.
     - minor
     - Withdrawn with the edge rows (F1). The corner text stands.
     - physical and back-end notes

Review of the rotating gather
-----------------------------

The gather was changed from a selection of each byte by the sum of word
base and offset to a rotation of the window in each lane followed by a
selection by stride offset (run 036). A reviewer with no part in the change
worked cases through the specification, the RTL notes, the physical notes
and the two RTL forms: every shape and base against the old gather in a
testbench of its own (23,791 cycles, no mismatch), the wrap modulo 128,
byte 0, the flipped window half of a truncation and invalid columns, the
candidate offsets of every byte against the reader's expression, the
pipeline's cycle count, and standalone syntheses and placements of both
forms. Those held, apart from the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``select_base[lane][6]`` selects the first rotation stage and drives
       about 1,700 gate inputs in a lane, where no select of the old gather
       drove more than about 120. Placed alone with ideal clocks, the
       rotating gather missed DIL by 97.8 ps on the path from that register,
       which the stage table did not budget.
     - serious
     - In the flow the tree step and the repair on the global-route wires
       buffer these nets: setup is -0.3 ps after the tree and -12.0 ps after
       the repair (run 041). A copy of the base register for each group of
       rotation outputs is the fix if the routed layout misses on these
       paths. The stage table now names the bases in DIL.
     - run 041: on the routed layout setup missed by 56.4 ps from
       ``select_base[5]`` into ``lane_word`` (129 endpoints). Closed
       without the copies by the repair on the routed database, which
       made 756 cells a faster threshold flavour in place: setup +9.3 ps at
       SS in the whole sign-off run (run 043). The buffered copies of these
       nets also carried run 043's 74 slew pins; the slew repair with
       buffers mended them, and a second swap pass the setup of its new
       buffers: slew and setup pass in run 048's sign-off, whose window
       routes leave 44 router-rule violations; a fix pass that routes both
       nets of each violation again moved them to new places (run 049: 41
       violations, an LVS short, 6 FF slew pins at 320.7 ps). The cause
       lay before detailed routing: the repair on the global-route wires
       repaired slew before its setup repair made these nets. It now
       repairs slew again after setup (run 051: no pin over the limit at
       SS and TT, 3 at FF by up to 1.7 ps on another net, every other
       check passing); one buffer on the routed database mends those
       (run 053), and a fix pass routes again the 14 nets at the one spot
       where its window left router-rule violations (run 054), which then
       failed drc on 2 M4.S.2 markers at that spot beside line-buffer
       bank 5's pins; the slew stays open on run 051's layout with its
       3 FF pins (1.7 ps over)
   * - G2
     - The rotating gather is about a third larger than the old one, and
       the locked core no longer gives 47% utilization.
     - serious
     - Confirmed in the flow: 124,016 cells and 53.5% of the core (run 041,
       run 038's trial 48.7%). The die-area goal keeps the core, so the
       utilization stays open in ``signoff/pending``. Merging the two
       largest rotation stages into one 4:1 selection, and G3, are the
       candidates to shrink it.
     - ``scripts/check_floorplan.py`` (utilization, open)
   * - G3
     - The bit that zeroes bytes below ``8*(b+1)`` only clears bytes that
       are never written (a truncation's bytes past the end, which have no
       byte enable).
     - minor
     - Kept for now, because it makes the new gather equal to the frozen
       one in every cycle, which is what ``make prove-gather`` proves. Its
       64 flops and 64 adders go with the area work of G2, with the
       comparison then limited to bytes at or above ``8*(b+1)``.
     - ``make check-gather``, ``make prove-gather``
   * - G4
     - The stage table, the physical notes' outline and the design review
       still described the old gather.
     - minor
     - Updated: stage table (LBR and DIL rows), physical notes (Outline,
       with both netlists), RTL notes (Crossbar), this table.
     - documents

Findings from the runs
----------------------

Runs 008 to 016 showed where the layout departs from the plan. Each
finding is kept here with the run that answers it. Open items stand in
``signoff/pending`` as well.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Global routing did not predict detailed routing: 163 overflow and
       168,135 markers after round 0 (run 011), with the markers on M2 to
       M4 over the whole die.
     - serious
     - Each layer's capacity is calibrated on run 012's round 0 against
       its use (M2 55%, M3 35%, M4 25%, M5 10%, M6 15%, M7 10%). A region
       adjustment over the macros that made the router count tracks that
       do not exist is removed.
     - runs 017 and 018. Run 035's round 0 on the frozen netlist (its
       tree routed globally at the old values, 1,035 overflow) gave the
       same markers per cell against use as run 012's, so the calibration
       holds on a second placement. From run 034's route at the new
       values, with 42,119 overflow, round 0 left 252,496 markers against
       run 035's 300,531: fewer on M2, more on M5 to M7. With the rotating
       gather the route after the tree leaves no overflow at the new values
       (run 041: M2 64%, M4 57%, M7 3%), and detailed routing from it
       ends without a marker after four rounds (run 041)
   * - C2
     - M5 to M7 sat nearly idle (47%, 37%, 10% in run 011) while M2 to M4
       carried 63% to 65%.
     - moderate
     - The calibrated capacities move long wires up: in run 018 M5 to M7
       carry 55% to 57%, 52% to 56% and 36% to 39%.
     - run 018 layer tables. Open with C3
   * - C3
     - The pin edges of the east inner macros overflowed in every global
       route since run 006.
     - serious
     - Cause: the control units in the west push the crossbar 17 um east
       of the die's centre, so the macros' traffic converges on the east
       side. Edge rows with every pin edge facing open rows were tried
       and reviewed (F1 to F4). On the 1.6:1 outline they overflowed more
       (44,851) than the corner groups (29,189), so the corner groups stay.
     - run 018. Every arrangement of the frozen gather on the 1.6:1
       outline overflowed at the calibrated capacities, the corner groups
       least (28,515 in run 021), 57.5% of it on the gather's data inputs.
       Trials of the gather alone (runs 036 to 040) showed that the window
       half of its selects made the whole overflow. The gather now rotates
       the window in each lane and then selects by stride offset, which
       cuts each data bit's fan-out from up to 64 selects to two
       multiplexers a lane: no overflow before the tree (run 038) or after
       it (run 041), on the corner groups and the locked die
   * - C4
     - Registers spread over 130 ps at SS (run 016) and port registers up
       to 106 ps from the mean on the routed layout (run 012).
     - serious
     - Gated branches are balanced after the tree: late gates move up their
       tree, early gates get delay buffers. The own clock report estimates
       clock wires as the flow does.
     - run 019: every port register within 30 ps at SS and FF right after
       the step. Run 020's 407 over 30 ps were there before the hold
       repair, in whole branches that the late move had hung on one net
       and below the staging gate without a leaf gate. Leaf buffers below
       the group gates now move too, and crowded branches get a buffer of
       their own: none over 30 ps at SS or FF on run 020's tree (run 026,
       placement estimates), at 21 ps worse setup after the repair. In the
       flow on run 021's placement 71 of 1,969 stay over 30 ps at SS (worst
       +33.5 ps), none at FF, setup -0.8 ps with 3,980 hold buffers (run
       028). Those 71 were clocked late because the legalization after
       the hold repair moved the step's delay buffers apart. The tree is
       now fixed in place once it is legal, and early leaves below the
       group gates are delayed too: none over 30 ps at SS or FF (worst
       +29.9 ps), setup -0.8 ps, hold +8.5 ps (run 033). On the routed
       layout of the rotating gather the spread is 52.8 ps at SS, within
       the sign-off's 58.8 ps, and 40 of 1,707 port registers are over the
       plan's 30 ps (worst +43.6 ps, run 043), open
   * - C5
     - The worst routed setup path ran from line-buffer bank 7 across three
       macros into the gather (-162 ps, run 012).
     - moderate
     - Placed worst slack is within 3 ps of zero in every arrangement of
       run 018 (corner groups -1.6 ps). No register after the read is
       added while placement and buffering can close the path.
     - run 018 (placement). On the routed layout of the rotating gather
       the worst setup path ran from ``select_base`` into ``lane_word``
       (G1, run 041); after the repair on the routed database the worst
       is line-buffer bank 1's read data into ``lane_word[410]`` at
       +9.3 ps, so no register after the read is needed (run 043)
   * - C6
     - Detailed routing took an hour a round and 42 to 46 GB at 8 threads
       on a 47 GB machine.
     - serious
     - The router runs its rounds to the end at 6 threads, and make
       starts it only from a global route that left no overflow.
     - flow settings. Run 035's round 0 at 6 threads took 67 minutes and
       peaked at 43.0 GB, near run 027's 43.3 GB at 8 threads on run
       012's database (which carried fewer markers), so 6 threads did not
       keep the peak well under the machine's 47 GB. From run 041's route
       without overflow, round 0 took 32 minutes (42,435 markers), round 1
       39 minutes (6,460) and round 2 28 minutes (5,020), and round 3 left
       no marker: 2 hours 2 minutes in all, with a peak of 39.6 GB. A
       second detailed route on the routed block, for the nets of a repair
       that adds cells, passed 46 GB in its first round however few nets
       were left to route (run 042), so the last repair changes threshold
       flavours in place and routes nothing (run 043). The slew repair's
       nets are routed in windows of the database instead, whose router
       grows with the window's area (32.8 GB for 46% of the die, under
       14 GB for the others, runs 046 to 048; 36.4 GB at 4 threads for 55%
       of the die, run 049). Run 051's whole-block route, with 173 more
       slew buffers from the repair on the global-route wires, left no
       marker after round 5 in 1 hour 11 minutes at 6 threads, peaking
       at 39.6 GB
   * - C7
     - The layout had no spare cells for the ECO.
     - moderate
     - Two clusters of 17 spare gates with tied inputs, beside the
       response-status registers and the line-buffer write-enable driver,
       placed after global placement.
     - runs 018 (placed), ECO stage trial on a copy of run 012's database;
       on run 043's layout the ECO takes two of the spare gates and adds
       no cell (run 045)
   * - C8
     - The throughput figure read 64.08 against 64, because it took in one
       shape's one-time latency.
     - minor
     - ``kib_cycles`` is the sustained rate from the first write of the
       stream's last new shape, on the same workload and seeds.
     - ``+test=workload``: 16.000 x 4 = 64.0 (pass)

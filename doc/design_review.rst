Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working from the requirements and the plan only. Each finding below is
a case that failed on the plan, with the fix that was taken into the
specification and the test or run that covers it. A later review of the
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
     - bench: random shapes, vector run basic.vec
   * - O2
     - nf = 3, eew = 1: lines complete 6, 9 and 9 words, so words wait for
       columns and the latency had no spare cycle.
     - serious
     - The read data goes through the gather in one cycle and the
       pipeline is 5 cycles to the staging write. The schedule model
       reports the longest word wait.
     - schedule model report, bench latency check
   * - O3
     - Line 0 of an aligned nf = 2 operation returns last and line 7's
       words are written 28 cycles after it returned.
     - moderate
     - The limit counts from the later of a line's return and the read of
       the previous line of its operation. The interface specification
       states it as the contract.
     - bench: out-of-order returns with line 0 last
   * - O4
     - Three slices give the throughput of two.
     - moderate
     - XBAR_SLICES is 4. Three is not built.
     - goal line_rate in the sustained workload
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
     - bench: kill with 9 lines outstanding at 100 cycles, then 16
       operations
   * - L2
     - nf = 2, EMUL = 4, vl = 256, line 2 faults: slots above the new vl
       wait for words that never come.
     - serious
     - Slots wholly at or above vend are skipped once the operation is
       read to the end.
     - bench faults run, faults.vec
   * - L3
     - An exception squashed only the faulting operation's lines, so a
       younger operation could write or leak entries.
     - serious
     - An exception squashes every younger entry, frees the younger
       slots and drops the younger operations in the same cycle.
     - bench: exception with a younger operation arrived and partly staged
   * - L4
     - The faulting line was written on the exception path, so a
       decode-only ECO would write poisoned elements.
     - serious
     - The faulting entry is squashed and the drain ends at vend in both
       outcomes.
     - bench: statuses 01 and 10; the ECO's bench with 11
   * - L5
     - Reset missed the gated logic, and the handshake outputs stayed high
       after rst_n fell.
     - serious
     - The reset stages are in every gate enable, the first stage forces
       the handshake outputs low, and the minimum reset is 8 cycles.
     - bench reset run, four-state Icarus run
   * - L6
     - Base 0x1001, nf = 2, vl = 64, fault-only-first: field 0's register
       drains before line 2 truncates vl to 63.
     - moderate
     - A slot drains only after every line holding a byte of its segments
       has been read.
     - bench faults run, faults.vec
   * - L7
     - A segment crossing a page faults on both sides and the reported
       cause follows arrival order.
     - moderate
     - The lower line's cause wins, and cmp_second_page marks a fault in
       the second page.
     - bench: both arrival orders
   * - B1
     - The crossbar's crossings exceeded the tracks of a middle band.
     - serious
     - Corner macro groups and a full-height data-path column, with
       crossings on M4 to M7.
     - global-route overflow and congestion map of the first routed run
   * - B2
     - The middle band could not be less dense than the rest.
     - serious
     - The column is sized from the synthesized crossbar area at no more
       than 60% local density.
     - floorplan check, density of the column in the placed run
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
     - sign-off ir check with the bump sources
   * - B5
     - The cell estimate left out thousands of hold, scan and port cells.
     - moderate
     - The outline comes from the first synthesis with scan flops.
     - cell counts from synthesis to routing in runs/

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
     - bench: exception followed by an offered operation, then kill
   * - R2
     - nf = 8, eew = 8, base ending in 0xFF8: entry 1 returns an access
       fault before entry 0, and the operation completes while entry 0 is
       outstanding, so entry 0's page fault is lost and the ring stops.
     - serious
     - Held by the specification as written: the reader reads an
       operation's lines in order and only ends it at the lowest faulting
       line, so it waits for entry 0, and the lower line's cause wins.
     - bench faults run, faults.vec, line table model
   * - R3
     - Fault-only-first, nf = 2, eew = 8, EMUL = 4, offset 56: a word in
       flight for a slot freed by truncation is counted for the slot's next
       owner.
     - serious
     - Held by the specification as written: slots carry no word count,
       are freed only when the in-order drain passes them, and are drained
       only after their operation's words have been written.
     - bench faults run with a full staging buffer
   * - R4
     - Fault-only-first with vstart = 3 traps when segment 3 faults,
       although RISC-V traps only for element 0.
     - serious
     - Fault-only-first raises an exception only when the first faulting
       segment is 0. Otherwise vl is truncated, also to vstart.
     - bench and faults.vec: fault at vstart > 0
   * - R5
     - The cycle at which iss_kill separates killed operations from live
       ones is undefined, so the core and the unit can disagree.
     - moderate
     - Operations accepted up to the kill cycle are killed, one accepted in
       the next cycle is kept, and the core holds rf_wr_ready low and
       ignores cmp_valid in the cycle after the kill.
     - bench kill run

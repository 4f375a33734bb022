Biak-SLU specification
======================

Biak-SLU is the segment load unit of one core of the server processor. It
executes RISC-V unit-stride segment loads (``vlseg<nf>e<eew>.v`` and their
fault-only-first forms) from whole 64-byte L1D lines and writes every field's
elements into the destination vector registers (VLEN = 512) with byte
enables. The unit is one flat level, ``biak_slu``, in ASAP7 at 850 MHz at the
slow corner (SS, 0.63 V, 100 C). The poisoned-line change after sign-off is
the level ``biak_slu_eco``.

The ports, handshakes and the core's obligations are in the Biak-SLU
interface specification. This document gives the function, the rules that
verification needs and the microarchitecture that implements them.

Function
--------

The function seen at the ports, with element placement, the registers
written and their byte enables, write order, fault outcomes, kill and
reset, is defined once in the Biak-SLU interface specification. This
document covers how the unit implements it. An operation with
``S = nf * E`` covers the bytes from ``A + vstart*S`` to ``A + vl*S - 1``.
It requests every line that holds one of these bytes, in ascending address
order, one request a cycle. That is at most 512 bytes, so 8 lines when line
aligned and 9 when not. A request is one line, so no request crosses a
4 KiB page, and the walk needs no separate page split.

Squash and exceptions
---------------------

In the cycle after a faulting response is captured, the line table
squashes the faulting entry and every younger entry of the same operation,
and for an exception every younger entry of any operation. The squash is a
standing rule: the operation table keeps a squashed flag and the lowest
faulting line, and an entry that is allocated for a squashed or discarded
operation, including one allocated in the squash cycle itself, is squashed
too. The sequencer allocates nothing for a squashed operation from the
cycle after the squash. An entry that has arrived is freed at once, and an
entry still in flight is freed when its response arrives, so an ID is never
reused while a response for it can still come. The status of a squashed
entry is ignored, so it never counts as a fault of any operation.

A kill acts in the cycle after ``iss_kill`` is sampled. It squashes every
pending entry and frees every arrived entry. A response written to the line
buffer in that cycle frees its entry, and an entry allocated in that cycle
for a killed operation is squashed as it is allocated. The protocol models
found both of these same-cycle cases leaking an entry when the rule was
missing.

An exception drops the younger operations from the operation table and the
issue queue in the same cycle, and they are discarded without completion.
It also arms a hold, so the issue queue starts no operation until
``iss_kill``. The hold is armed only when the exception is detected for an
operation that has not been discarded. A kill clears it and wins when both
happen in one cycle.

Reset
-----

``rst_n`` is registered twice in the reset pipeline. The second stage
resets the control registers synchronously, and the first or second stage
forces the four handshake outputs low and makes the response register
ignore the port. Both stages are in every group clock-gate enable, so the
gated logic sees the reset. Data-path registers and the macros are not
reset. The minimum of 8 cycles covers the two pipeline stages and leaves
margin for the gate enables to open and the tables to clear.

Latency and throughput
----------------------

The pipeline, counted from the cycle in which a response is valid at the
port:

.. list-table:: Line pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - RSP
     - response captured in the response register
   * - 1
     - LBW
     - line-buffer write, entry marked arrived, fault decode
   * - 2
     - RDA
     - reader selects the line, word schedule, step and read address
       registered
   * - 3
     - LBR
     - line-buffer read, word bases and byte offsets registered for the
       crossbar
   * - 4
     - DIL
     - read data (218 ps after the clock) and the registered bases through
       the rotation and byte selection of the gather crossbar
   * - 5
     - SBW
     - words steered to their staging columns, staging write

The limit of 8 cycles from a line's return to the staging write of the
words that it completes is counted from the later of the line's response
cycle and the cycle after the previous line of its operation was read, with
no contention (older words waiting for columns, or a full staging buffer).
The pipeline gives 5.

The drain adds a read cycle, a de-skew cycle and the output queue. The
bound at the ports is in the interface specification, section Latency.

The crossbar places ``XBAR_SLICES * 16`` bytes a cycle. With
``XBAR_SLICES = 4`` a line of an operation with ``nf`` of 2, 4 or 8 is
consumed in one cycle, so back-to-back line-aligned 512-byte operations
stream 1 KiB in 16 cycles. An unaligned 512-byte operation spans 9 lines.
A line that completes more words than the crossbar places, a line in
which a field flushes a partial word, and lines of
``nf`` = 3, 5, 6 or 7 whose words meet in one column take more cycles.
Over every element width, EMUL and line offset of full-length operations
the schedule model (``make schedule-report``) gives 1.48, 1.54, 1.40 and
1.28 cycles a line for ``nf`` of 3, 5, 6 and 7. The reference model notes
give the rate of every shape.

Microarchitecture
-----------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - issue
     - ``slu_issue``
     - two-entry issue queue, configuration registers, kill, wake flag
   * - sequencer
     - ``slu_sequencer``
     - operation table (80 entries), walk queue, descriptor window,
       per-operation setup, line walk,
       line and slot allocation, request port
   * - line table
     - ``slu_line_table``
     - per-entry state, fault decode, squash
   * - line buffer
     - ``slu_line_buffer``
     - 8 x ``fakeregfile_128x64``, macro ``k`` holds bytes ``8k`` to
       ``8k + 7`` of every line
   * - reader
     - ``slu_reader``
     - in-order read of arrived entries, word schedule, truncation
   * - crossbar
     - ``slu_xbar`` with ``slu_deinterleave`` and ``slu_pack``
     - window gather of whole words, word-to-column steering
   * - staging
     - ``slu_staging``
     - 8 x ``fakeregfile_64x64``, slot ring
   * - drain
     - ``slu_drain``
     - slot read, column de-skew, byte enables, register-file write port
   * - completion
     - ``slu_complete``
     - completion port
   * - wrappers
     - ``slu_lb_ram``, ``slu_sb_ram``, ``slu_clock_gate``,
       ``slu_reset_pipe``
     - macros, clock gates and the reset pipeline

Line buffer and line table
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every request allocates the next entry of the 128-entry line buffer in
circular order, and the entry index is the request ID. Allocation waits
while that entry is not free or LINE_CREDITS requests are in flight. An
entry is free, pending (requested), or arrived, and carries a squash bit,
its status and its operation. The response is always accepted, because its
entry is reserved. The line buffer is written in LBW for every response,
squashed or not. In the same cycle the entry becomes arrived, or free
again if the response is squashed or faulting. The reader frees an arrived
entry after its last read.

An entry is held for about ``L + 4`` cycles at an L1D latency of ``L``, so
at one line a cycle the 128 entries cover a latency up to about 124 cycles.
An operation holds its operation-table entry from the end of setup until
its completion, about ``L + 14`` cycles. A full-length operation has at
least two lines and arrives every two cycles at that rate, so the table
needs about 69 entries to keep the line buffer and LINE_CREDITS the only
bound on the lines in flight. It has 80, and its ring pointers count the
entry index modulo 80 with a wrap bit.

An entry holds only the operation's record: its tag, address bits 11:0,
``nf``, EEW, EMUL, ``vl``, ``vstart``, ``vd`` and the fault-only-first
flag. The line walk takes the first line, the line count and its trap
flags from an 8-entry walk queue, and setup waits while 8 operations wait
for the walk. The reader, the drain and the completion read full
descriptors from a window that holds the oldest 16 operations, at their
entry index modulo 16. An operation that setup finishes while the window
has room and no older operation waits for it enters the window at once.
Any other operation is set up again from its record by a second setup
pipeline as soon as the operation 16 places older has completed, which at
a long latency is well before its lines return.

Word gather
~~~~~~~~~~~

The data path moves whole 8-byte words of the destination registers. Word
``w`` of field ``f`` is the field's stream bytes ``8w`` to ``8w + 7``, where
stream byte ``q`` is byte ``q mod E`` of element ``q / E``, and its
register is ``w / 8``. A word spans at most 57 bytes of memory, so every
word that completes in a line lies within that line and the one before it.

The reader reads the lines of the oldest operation in order, and keeps the
previous line of the same operation in a 64-byte register. The crossbar
gathers each output byte from the 128-byte window of the previous and the
current line. Byte ``b`` of word ``w`` of field ``f`` sits at window index

``(8*w*nf + f*E - R + 64 + (b / E)*S + (b mod E)) mod 128``

where ``R`` is the current line's address minus ``A``. The window register
is the carry, so there is no per-field byte carry. The index is the word's
base (the index of its byte 0) plus the byte's offset within the word, and
the offset depends only on the line's shape. Each lane therefore rotates the
window by its word's base, and each output byte takes the rotated byte at
its offset, which is one of at most 18 values for a byte.

The reader keeps the end of the current line, ``R + 64``, as a quotient
``Q`` and remainder by ``S``, and steps it by ``64 / S`` and ``64 mod S`` per
line. After a line, field ``f`` has ``Q`` complete elements, one more if the
remainder reaches ``(f + 1) * E``, and never more than ``vend``. Its
complete words are that count times ``E / 8``, rounded down, or rounded up
once the count has reached ``vend``, which flushes the partial last word.
Words below ``vstart*E / 8`` are never produced, and a field's count of
produced words never decreases, so a limit that falls below it at a
truncation leaves the field with nothing more to produce. In each cycle the
schedule goes through the fields in order. Field ``f`` takes its next
``min(n, 2*XBAR_SLICES - t)`` words of the line, where ``n`` is the count it
still has in the line and ``t`` the count already taken in the cycle, when
all their columns are still free, and otherwise none. The reader stays on a
line for at least one cycle and until all its words are taken.

Staging and columns
~~~~~~~~~~~~~~~~~~~

The staging buffer holds 64 register slots in 8 columns, one macro each,
and each column has its own write address in every cycle. Slots are
allocated from a ring, in slot order, when the reader starts an operation,
and drained in the same order. The reader waits at an operation's first
line until its slots are free. Allocating at the reader rather than at
setup keeps slots from being held through the L1D latency, which would
limit the line rate once that latency passes about 45 cycles. Word ``p`` of a register whose slot has skew ``σ`` lies
in column ``(p + σ) mod 8``, at the slot's address. All registers of field
``f`` of an operation share ``σ_f``, so a field's words always run through
consecutive columns.

The skews are chosen at setup from the first line. If field ``f`` completes
``a_f`` words by the end of the operation's first line, then
``σ_f = (c_f - a_f) mod 8`` with ``c_f = (8 * f) / nf``. For ``nf`` of 2, 4
and 8 every later line completes exactly ``8 / nf`` words of each field,
starting at column ``c_f`` plus a constant, so the fields' runs tile the 8
columns with no conflict and a line is consumed in one cycle.

Drain and completion
~~~~~~~~~~~~~~~~~~~~

The drain takes the slots in ring order. A slot drains when the reader has
passed every line that holds a byte of the register's segments, or has read
its operation to the end, and in both cases the words of those lines,
flush words included, have been written to the staging buffer. A slot of a register with no element in ``[vstart, vend)``, that
is ``vend <= max(vstart, 64*k/E)``, is freed unwritten once its operation has
been read to the end. This covers a truncation or an exception at
``vstart``, which writes nothing. The drain reads the 8 columns
at the slot's address, rotates the words by ``σ``, computes the byte
enables and passes the write to a two-entry output queue, whose read
pointer alone follows ``rf_wr_ready``. An operation
completes after its last write has been accepted, or when the drain
reaches it if it writes nothing.

Truncation
~~~~~~~~~~

The reader meets the lowest faulting line in order, because it never skips
a line of an operation. It takes the operation's end and cause from the
operation's lowest-fault record rather than from the entry, which the
squash has already freed. There it sets ``vend`` to ``s*``, produces the
flush words from the previous line, records the cause and
``cmp_second_page``, and moves to the next operation's first entry.

Clocks and modes
----------------

There is one clock, ``clk``, and no asynchronous input. The modes are
``func`` at 1,176 ps and ``shift`` at 10 ns, with full scan in 16 chains.

Three group clock gates near the root cover the sequencer and line table,
the reader and crossbar, and the staging, drain and completion. Each
enable is a register, set while the reset pipeline is active, while the
wake flag is set, while any line is outstanding (squashed lines included)
or any operation, slot, drain or completion is pending, or while
GATE_ENABLE is 0. The wake flag is registered from the issue queue. With no
operation in flight only the issue queue, the configuration registers, the
reset pipeline and the clock root up to the group gates are clocked. The
response register is gated at its leaves by ``l1d_rsp_valid``, and the
issue queue by the accepted transfer. In ``shift``, ``scan_en`` opens every
clock gate through its test enable and holds the macros' read and write
enables low.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as high at 47% utilization,
counted as the synthesized standard cells (flops at their scan size) and the
macros over the core. The L1D request and response pins are on the south
edge, the register-file write port on the north edge in the register file's
bit order, and issue, completion, clock, reset and scan on the west edge.
Signals route on M2 to M7, and M8 and M9 carry power. The line-buffer
macros form two groups above the south edge, the staging macros two groups
below the north edge, and the data path runs in a column between them.
The physical notes give the derived sizes.

Poisoned lines (ECO design)
---------------------------

In the ECO design, ``biak_slu_eco``, the L1D returns status 11 for a
poisoned line. The line table's response register stores 11 as 01 when it
captures the status, and nothing else changes. The fault decode, the
squash, the lowest-fault record, the reader and the completion are the
frozen logic and never see 11, so a poisoned line is an access-faulting
line in every respect:

- every element with a byte in the line faults, and the line competes for
  the lowest faulting line of its operation like any line with status 01;
- with fault-only-first and ``s* > 0`` the operation truncates ``vl`` to
  ``s*``, and otherwise it ends in an exception with ``cmp_fault = 1`` and
  ``cmp_page_fault = 0``, so under fault-only-first only a poisoned line
  that holds a byte of segment 0 traps;
- no element from the line is ever written. Its data goes into the line
  buffer like that of every response, but the entry is not marked arrived,
  and the reader ends the operation at ``s*`` from the lowest-fault record
  without taking a byte from the line.

The mapping sits between the ``l1d_rsp_status`` port and the response
register, so the line pipeline, the one-cycle squash and the latency are
those of the frozen design. The protocol models need no change, because
the line table only ever holds OK, access fault and page fault.

The cases below follow from the frozen rules with 11 in place of 01. The
reported cause is always that of the lowest faulting line, whatever the
order of arrival, because a faulting line squashes every line of its
operation above it and an unsquashed faulting line overwrites the record.

.. list-table:: Poisoned lines beside other events
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Segment ``s*`` crosses a page, the last line of the first page is
       poisoned and the first line of the next page has a page fault
     - access fault from the lower line, ``cmp_page_fault = 0``,
       ``cmp_second_page = 0``
   * - The same segment with the page fault in the lower line and the
       poisoned line above it
     - page fault, ``cmp_page_fault = 1``, ``cmp_second_page = 0``
   * - Only the first line of the next page is poisoned, and segment ``s*``
       starts in the page below it
     - access fault, ``cmp_page_fault = 0``, ``cmp_second_page = 1``
   * - A poisoned response for an entry that is already squashed
     - ignored like every status of a squashed entry. It is a fault of no
       operation, and its entry is freed.
   * - A poisoned response decoded in the cycle in which a kill acts, or
       returning later for an entry that the kill squashed
     - ignored. It records no fault, starts no squash and frees its entry.
       Operations accepted after the kill are not affected.
   * - A poisoned response in the cycles of a reset in which the
       interface specification has responses ignored
     - ignored like every response there. The reset clears every fault
       record, and since the L1D is reset with the unit, no response to a
       request from before the reset returns after it.

What the protocol models leave out
----------------------------------

The Murphi models in ``model/`` check the line ID protocol and the line
table pipeline at two operations and three entries. Their scope and
findings are given in the protocol model notes.

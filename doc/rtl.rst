Biak-SLU RTL notes
==================

The RTL is one module per file under ``rtl/``, with the shared sizes, types
and the small pure functions (segment size, division by the field count,
word counts, the column schedule) in ``slu_pkg``. These notes list what a
reader of the code needs beyond the Biak-SLU specification: where each
pipeline register sits, how the units talk to each other, and the tables
with their widths.

Units and clocks
----------------

The issue unit and the reset pipeline run on ``clk``. Everything else runs
on one of the three group clocks, whose gates share one enable register in
the issue unit.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_reset``
     - ``slu_reset_pipe``
     - ``clk``
   * - ``u_issue``
     - ``slu_issue``
     - ``clk``
   * - ``u_sequencer``, ``u_line_table``
     - ``slu_sequencer``, ``slu_line_table``
     - control group (``u_gate_control``)
   * - ``u_line_buffer``, ``u_reader``, ``u_xbar``
     - ``slu_line_buffer``, ``slu_reader``, ``slu_xbar``
     - read group (``u_gate_read``)
   * - ``u_staging``, ``u_drain``, ``u_complete``
     - ``slu_staging``, ``slu_drain``, ``slu_complete``
     - stage group (``u_gate_stage``)

The enable register is set by either reset stage, by the wake flag (the
issue queue holds an entry), by the busy terms of the sequencer (setup
stages, operation table, walk, request port) and of the line table
(response register, lines in flight), and by GATE_ENABLE at 0. Every unit
behind a gate holds work only while an operation is in the table, so these
terms cover the reader, the drain and the completion port. The enable is
one cycle behind the state it is computed from, which is enough because
every gated unit that changes state in a cycle was already busy in the
cycle before. An operation leaves the issue queue only in a cycle in which
the enable register is set, so the sequencer's first setup stage is clocked
when it loads.

A kill that arrives while the gates are closed reaches none of the gated
registers. Nothing is lost, because with the gates closed every table is
already empty and the ring pointers agree.

Pipeline registers
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Module
   * - RSP
     - response valid, ID and status; response data (enable ``l1d_rsp_valid``)
     - ``slu_line_table``, ``slu_line_buffer``
   * - LBW
     - line-table entry state, per-operation fault record, squash event
     - ``slu_line_table``
   * - RDA
     - step register: per column valid, slot and window base, byte offsets,
       window load; line-buffer read enable and address
     - ``slu_reader``
   * - LBR
     - line-buffer banks (read); select register: the base of every lane,
       the byte offsets, one bit for each output byte whose window index lies
       at or above ``8*(b+1)``, per column valid and slot, window load
     - ``slu_line_buffer``, ``slu_deinterleave``
   * - DIL
     - gathered words, per column valid and slot; the window (previous line)
     - ``slu_deinterleave``
   * - SBW
     - staging macros, written from the gathered words through the column
       steering; the reader's publish register lands in the same edge
     - ``slu_staging``, ``slu_reader``

The reader publishes a line's segment count and the operation's read-done
flag through three delay registers, so that they change at the edge that
writes the line's words into the staging buffer. The drain reads a slot at
the earliest in the next cycle, which keeps a staging read and write of one
address out of the same cycle.

The drain has a read cycle (slot address and read enable to all eight
columns), a de-skew cycle that rotates the eight words by the slot's skew,
and a two-entry output queue. The macros hold their read data while no
read is issued, so the de-skew stage waits in place and needs no register
of its own. A read is issued only when the de-skew stage is empty or can
move into the queue, and an entry is written only when the queue has
room, both judged from registered occupancy alone. ``rf_wr_ready`` moves
only the queue's read pointer and count, and the port shows the entry
that the read pointer selects. A ready input that arrives 590 ps after the
clock therefore reaches a few flops, where an output register with a skid
entry put it on the enable of 581 flops (-58 ps at the gate enable in run
012, -62 ps on 455 mux selects in run 014). The request port of the
sequencer keeps an output register and a skid entry. Its skid entry is
loaded with every request, and synthesis keeps the output register's
enable as a mux in front of its 49 flops rather than a clock gate.

Setup and line walk
-------------------

Setup takes five stages after the issue queue:

#. ``S``, the empty flag, ``vstart*S``, ``vl*S``, ``k_lo``, ``k_hi`` and the
   first word ``vstart*E/8``.
#. First and last line, line count, the first line's offset from ``A``
   (mod 128), the bytes of the first line at and above the start, the slot
   count and the flag that segment 0 reaches the second line.
#. The segment count of those bytes and the first line address.
#. The first line's segment count ``Q`` and remainder ``r``.
#. The skews, then the table entry is written.

Division by ``S`` is a division of the byte count shifted down by ``E`` by
the field count, done as a multiplication by a 10-bit reciprocal that is
exact for dividends up to 128.

The walk allocates one line per cycle. It loads the next operation from
the table in the cycle that allocates the current operation's last line,
so back-to-back operations request without a gap. An operation with
``vl <= vstart`` costs the walk one cycle and requests nothing. The request
port is an output register and one skid entry, and the walk allocates only
while the skid entry is empty.

Each allocation records the entry's operation and a trap bit, which is 1
when a fault of that line raises an exception: the operation is not
fault-only-first, or ``vstart`` is 0 and the line holds a byte of segment 0
(line 0, or line 1 when segment 0 reaches it).

Line table and squash
---------------------

An entry is free, pending or arrived, with a squash bit, a trap bit and
its operation. A faulting response whose entry is not squashed squashes
every entry from its own ID up to the allocation pointer (circular) that
belongs to the same operation, or every such entry when its trap bit is
set. Because everything above a squashed entry is squashed too, an
unsquashed faulting line is always the lowest faulting line of its
operation seen so far, so the fault record is written without a compare.
An entry allocated in the squash cycle is squashed at allocation when the
squash covers its operation. From the next cycle the walk sees the fault
record (truncation) or the registered squash event (exception, younger
operation) and allocates nothing more for that operation.

The responding entry's operation and trap bit are looked up when the
response is captured, so the squash cycle starts from registers. They
cannot change while the entry is pending.

The reader's arrival flag is a register in the line table. In each cycle
the table looks up the next state of three entries, the head line's, the
queued line's and the generator's line, and keeps the one that the reader
selects for its head in the next cycle. The flag therefore equals the
arrived bit of the head's entry in every cycle, and the reader's step
starts from a register instead of a 128-way selection.

The registered squash event of an exception moves the operation table's
tail behind the excepting operation, clears the setup stages and the issue
queue, sets the hold in the issue unit, rewinds the slot ring to the end of
the excepting operation's slots (when the reader has already given it
slots) and sends the line generator back when it has moved past the
excepting operation.

Reader
------

The reader is split into a line generator and the head line. The generator
holds ``Q`` and ``r`` for the end of its line and steps them by
``divmod(64, S)``, computes each field's word limit, and produces the
line's descriptor: per field the run of columns still wanted, the word
index and column of its first word, its window base and slot, and the flush
word that a truncation at this line would produce. The next line's word
limits are kept in registers, computed for both outcomes of the remainder
step, and the per-line step ``divmod(64, S)`` comes from a table on ``nf``
and ``E``.

Descriptors wait in a two-entry queue: the head line, which is read and
scheduled, and the next line. The generator hands over a line whenever the
next entry is free, so its state never waits for the head's schedule. A
line handed over while the head finishes goes straight into the head, so a
line of ``nf`` 2, 4 or 8 takes one cycle and the next operation's first
line follows the previous operation's last line directly.

The generator gives an operation its slots when it loads it, and waits
there until enough slots are free. A free generator loads its registers
from the table entry in every cycle, started or not, so their enables do
not wait for the slot and presence checks. ``gen_valid`` is set only when
the operation starts.

In each cycle the head runs the column schedule on its wanted masks. With
``XBAR_SLICES = 4`` the schedule works on masks only: pairwise overlaps
between the fields, a chain of accept bits in field order, and one partial
take for the first rejected field whose free columns are exactly the start
of its run (the word limit can only matter there, because accepted fields
never share a column). ``schedule_limited`` in the package is the plain
field-by-field form for a narrower crossbar.

A line whose entry has not arrived waits. When the operation's fault record
names the head line, the head loads its flush words into the wanted masks
and schedules them from the next cycle, with the window half swapped. A
truncation drops the queued lines of the same operation and sends the
generator on to the next operation, unless it is there already.
The window half is swapped because the previous line is taken from the read
data that the line buffer still holds, as no read has been issued since.

Crossbar
--------

At ``XBAR_SLICES = 4`` each of the eight lanes is one staging column, so
``slu_pack`` only passes the words on. With fewer slices the lanes are
numbered in field order and ``slu_pack`` selects a lane for each column.
``slu_pack`` has no register, and the staging macros take the gathered
words straight from the DIL register.

Output byte ``b`` of a lane takes window byte ``base + off_b`` (mod 128).
The bases and offsets come registered from the reader and are registered
again in LBR, while the line-buffer banks are read, together with one bit
for each lane and byte that tells whether the index lies at or above
``8*(b+1)``. The last needed byte of every word lies in the current line
and a word spans at most 57 bytes, so byte ``b`` never needs a window byte
below ``8*(b+1)``, and such a byte reads as zero.

In DIL each lane rotates the 128-byte window right by its base, in seven
stages of 2:1 byte selections, and byte ``b`` then takes the rotated byte at
``off_b``. The offset is always the stride offset of the line's shape, so
byte ``b`` chooses among the offsets that some ``nf`` and ``eew`` give (1
for byte 0, 18 for byte 7). Until run 036 each byte was a selection of up to
120 window bytes by the sum, which fanned every window and read-data bit out
to up to 64 selects. Its global route overflowed at the locked die by 28,515
tracks before the tree and 42,119 after it, and the rotating form left no
overflow with half the wirelength (run 036 record). ``make check-gather``
runs both forms side by side through every shape and base.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Width (bits)
     - Module
   * - issue queue
     - 2
     - 86 and a packet flag
     - ``slu_issue``
   * - setup stages, two pipelines (``slu_setup``)
     - 4 each
     - about 100 to 150
     - ``slu_sequencer``
   * - operation records (``op_record_t``)
     - 80
     - 49, and a 7-bit first ID and a started flag
     - ``slu_sequencer``
   * - walk queue (``walk_desc_t``)
     - 8
     - 50
     - ``slu_sequencer``
   * - descriptor window (``op_desc_t``)
     - 16
     - 145
     - ``slu_sequencer``
   * - line-table entries
     - 128
     - pending, arrived, squash, trap, operation (7)
     - ``slu_line_table``
   * - fault record
     - 80
     - valid, line (4), page fault, exception
     - ``slu_line_table``
   * - slot assignment
     - 16 (window)
     - assigned flag, slot end (7)
     - ``slu_reader``
   * - results
     - 16 (window)
     - read done, vend (9), fault, page fault, second page, truncation
     - ``slu_reader``
   * - line descriptor (``line_desc_t``)
     - 2 (head and next line)
     - 268
     - ``slu_reader``
   * - completion records
     - 4
     - operation (7), write count (5)
     - ``slu_complete``

The first IDs and fault record are read by several units through their
own 80:1 selections, the records only by the second setup pipeline. The
reader, drain and completion select in the descriptor window and in their
own result and slot tables by the low four bits of the operation index,
and the walk in its queue by the low three, which holds because 80 is a
multiple of both sizes. Ring pointers for operations carry a wrap bit above
a 7-bit index that counts modulo 80 (``op_next``, ``op_span``, ``op_age``
and ``op_advance`` in ``slu_pkg``), the slot ring pointers 7 bits, so that
full and empty differ.

``window_tail`` is the end of the operations with a descriptor in the
window. The reader and the drain start an operation only before it. An
exception cuts it back to the excepting operation, like the table tail,
and restarts the second setup pipeline from there. A squash hit on an
operation outside the window rewinds no slots, since only an operation in
the window can hold them.

Reset and kill
--------------

``reset_second`` resets the control registers synchronously. Handshake
outputs are a registered valid, for the register-file port the drain's
queue count, gated by both reset stages. Payload outputs are not reset. A kill clears the issue queue (packets included),
the setup stages, the operation table pointers, the walk, the line
generator and head, the publish registers, the crossbar valids, the slot
ring, the drain, the output queue and registers and the completion records at the
edge that ends cycle ``t + 1``. In the line table it squashes every pending
entry and frees every arrived one. Requests already in the request port
stay there and are presented after the kill, and their lines are freed
when they return.

Biak-SLU protocol model notes
=============================

The line buffer is a pool of 128 request IDs that the unit hands to the
L1D and gets back out of order, while faults, exceptions and kills squash
lines that are still in flight. Two Murphi models in ``model/`` check that
protocol at the smallest size at which requests collide:

- ``line_ids.m`` is the protocol as messages between the unit and the
  L1D, one atomic step at a time.
- ``line_table.m`` is the line-table pipeline cycle by cycle, as the
  Biak-SLU specification states it in sections Latency and throughput,
  Faults, Kill, Line buffer and line table, and Truncation.

``make model`` generates each verifier with rumur (Debian package
``rumur``), compiles it with ``gcc -O2 -mcx16`` and runs it with
``NUM_CORES`` threads. The target fails when rumur is missing, when a
property fails, and when a model runs longer than 300 s. It is not part of
CI.

Sizes and abstraction
---------------------

Both models have 3 line-buffer entries, 2 operations and up to 3 lines an
operation. At this size one operation uses every entry, two operations
wrap the ring, and a squashed line still in flight blocks the allocation of
the next operation. The statuses are OK, access fault and page fault.
Status 11 is left out because the frozen design treats it as OK. The ECO
design stores it as an access fault before the line table, so the models
cover it there as that status.

Addresses, ``nf``, ``E`` and ``vstart`` are not modelled. What they decide
for the protocol is whether a fault is an exception or a truncation, and
each operation carries that as ``trap_lines``. A faulting line below
``trap_lines`` gives ``s* = 0`` or a trap without fault-only-first, so it
is an exception. A faulting line at or above it truncates.

.. list-table:: Fault outcome by operation
   :header-rows: 1

   * - Operation
     - ``trap_lines``
   * - fault-only-first, ``vstart > 0``
     - 0
   * - fault-only-first, ``vstart = 0``, segment 0 within line 0
     - 1
   * - fault-only-first, ``vstart = 0``, segment 0 across lines 0 and 1
       (``nf = 8``, ``E = 8``, base not line aligned)
     - 2
   * - not fault-only-first
     - the operation's line count

The outcome taken at a line's fault decode is always the final one,
because the exception lines are the lowest lines of the operation. Fields
of free entries and empty operation slots are undefined (Murphi
``undefine``), and so are the operation and line of a squashed entry,
which its arrival only frees.

Line ID model
-------------

The model holds the line table (state, squash bit, operation and line of
each entry), the allocation pointer, two operation slots in issue order,
the request register, and the set of IDs that the L1D holds. Its steps
are:

- the core issues an operation or kills
- the sequencer allocates the next entry in circular order when it is free
  and the request register is empty
- the sequencer notices a squash, after any delay
- the L1D accepts the request
- the L1D returns any ID that it holds, with any status
- the reader reads the oldest operation's next line, or completes the
  operation at its end

A message that the receiving state does not expect stops the run with an
error: a response for an ID that is not pending, a request for an ID that
the L1D still holds, and a reader that finds another operation's line in
an entry.

Line table model
----------------

One rule is one clock cycle. In each cycle the model chooses the inputs
(a response for any ID that the L1D holds with any status or none,
``l1d_req_ready``, ``iss_kill`` and an issue offer) and updates every
stage. Every decision reads the state at the start of the cycle, and the
updates are applied at the edge.

.. list-table:: Modelled stages
   :header-rows: 1

   * - Stage
     - Work in the cycle
   * - RSP
     - response captured in the response register
   * - LBW
     - The entry is marked arrived, or freed when it is squashed. A fault
       updates the operation's lowest faulting line and cause, and the
       squash is applied at the end of the cycle. An exception also drops
       the younger operations and stops further starts.
   * - RDA
     - The oldest operation's next line is read and freed if it has
       arrived and lies below the lowest faulting line. When the reader
       reaches that line, or the last line, the operation completes.
   * - sequencer
     - One entry is allocated per cycle for the oldest operation that
       still sends, when the next entry is free and the request register
       is empty or accepted. The fault record is seen one cycle after LBW.
   * - request
     - the request register holds its ID until ``l1d_req_ready``
   * - kill
     - ``iss_kill`` is registered and acts in the next cycle

The only stalls are the ones the specification states: allocation waits
for a free entry and the request port, the reader waits for the next line
in order, and no operation starts between an exception and the kill.
There is no bypass.

Properties
----------

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - Model
     - Form
   * - no ID is reused while a response for it can come: an ID that the
       L1D holds, that waits in the request register or in RSP is pending
     - both
     - invariant, and the unexpected-message errors
   * - every entry is free when no operation is in flight and the L1D
       holds nothing
     - both
     - invariant
   * - the unit can always return to idle with every entry free, which
       also rules out a deadlock
     - both
     - liveness, and rumur's deadlock check
   * - no operation completes with a live line (pending and not squashed,
       or arrived)
     - both
     - error at completion
   * - no younger operation completes after an exception until the kill
     - both
     - error at completion
   * - the reader never reads a line at or above the lowest faulting line
       taken at the port
     - line table
     - error at the read
   * - the completion reports the lowest faulting line and its cause, as
       taken at the port
     - line table
     - error at completion

Results
-------

Both models pass. The figures are from ``make model`` with 8 threads on
the shared build machine, so the times vary with its load.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``line_ids``
     - 153,468
     - 866,520
     - 1 s
   * - ``line_table``
     - 869,172
     - 9,443,496
     - 135 s

The state search of ``line_table`` takes about 20 s. The rest is rumur's
liveness proof, which runs on one thread.

Decisions
---------

The specification leaves these points open, and the models take them as
follows:

- Age is circular order from the allocation pointer, and the entry at the
  pointer is the oldest in use. Allocation never passes a used entry, so a
  squashed line of a completed operation is always older than every entry
  of the operation that now holds its slot.
- A squash on an exception covers every younger entry in circular order,
  of any operation, including the faulting operation's higher lines.
- "Starts no further operation" counts from the cycle of the exception's
  squash, not from its completion. Offers accepted after it wait and are
  discarded by the kill. Counted from the completion, an operation
  accepted between the two could complete before the kill.
- The reader completes an operation only when it reaches the lowest
  faulting line after reading every line below it, also when ``s* = 0``
  and nothing is written. A lower line can still fault with another cause
  until it returns.
- The sequencer sees the fault record one cycle after LBW. The last
  request of a squashed operation is allocated in the LBW cycle of the
  fault (cycle ``c + 1``) and presented in ``c + 2``, inside the bound of
  ``c + 4`` in the interface specification, section Squash.
- The kill acts in cycle ``t + 1``. Operations accepted in that cycle are
  kept, and a completion in it is not counted, because the core ignores
  ``cmp_valid`` then.
- An operation completes in the cycle in which the reader reaches its end.

Counterexamples
---------------

Squash missed an allocation in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read literally, the squash covers the entries that exist when it is
applied. The line table model then fails with "operation completes with one
of its lines outstanding":

#. A fault-only-first operation with ``vstart > 0`` and three lines is
   issued. Line 0 gets entry 0 and its request is accepted; line 1 gets
   entry 1.
#. Line 0 returns with an access fault in the next cycle.
#. In its LBW cycle the squash frees entry 0 and squashes entry 1, while
   the sequencer, which has not seen the fault yet, allocates entry 2 for
   line 2.
#. The operation truncates at line 0 and completes with entry 2 pending
   and not squashed. When line 2 returns it stays arrived for an operation
   that no longer exists, and allocation stops at entry 2 for good. If the
   slot is reused first, the next operation reads it as its own line.

A kill fails the same way: an operation accepted in the cycle of
``iss_kill`` gets an entry in the next cycle, when the kill acts, and the
entry stays live for a discarded operation. The line ID model, where the
sequencer may notice a squash after any delay, finds the same leak after
an exception.

Fixed rule: an entry allocated in the cycle of a squash or kill that
covers its operation is squashed as it is allocated, and at message level
every allocation for an operation with a recorded fault is squashed. Both
models fail with the literal rule and pass with the fixed one. The
Biak-SLU specification, section Line buffer and line table, must state
this rule.

Bench cases:

- A nine-line operation with ``l1d_req_ready`` held high, whose first line
  returns with status 01 in the cycle after its request is accepted, once
  with fault-only-first and ``vstart > 0`` and once without
  fault-only-first. The later lines return after 100 cycles. Then 32
  eight-line operations are issued, which wrap the line buffer twice, and
  every one must complete.
- ``iss_kill`` in the cycle in which an operation is accepted, with
  ``l1d_req_ready`` high, followed by the same 32 operations.

Arrival in the cycle of a kill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the line table model dropped the LBW write in the cycle
in which a kill acts, and the invariant "every entry is free once the unit
and the L1D are idle" failed. A one-line operation's line returns in cycle
``t`` together with ``iss_kill``. The kill squashes the pending entry in
``t + 1``, the line's write in that cycle is lost, and the entry stays
pending with no response to come. Applying the kill to the entries as they
stood and letting the write mark the entry arrived fails the same way,
with the entry left arrived and never read.

Fixed rule: a line written in LBW in the cycle in which a kill acts is
freed. The model passes with it and fails without it. The Biak-SLU
specification, section Kill, must state this rule.

Bench case: a response in the same cycle as ``iss_kill``, and one in the
cycle after it, each followed by the 32 operations that wrap the line
buffer twice.

Fault of the higher line of a segment first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's rules pass here, but the case is easy to break. With
``nf = 8``, ``E = 8``, fault-only-first, ``vstart = 0`` and a base that is
not line aligned, segment 0 spans entries 0 and 1. If entry 1 faults
first, ``s* = 0`` and nothing will be written, yet the operation must wait
for line 0, because a fault there sets the cause. A reader that ends an
exception at once fails with "operation completes with one of its lines
outstanding".

Bench case: that operation with line 1 returning status 10 first, once
with line 0 returning OK later (page fault, ``cmp_second_page`` when line 1
starts a page) and once with line 0 returning status 01 later (access
fault, ``cmp_second_page = 0``). In both the completion must come after
line 0's response.

Mutations
---------

Each property was made to fail once by a change to a copy of the model,
run from the command line. None of these changes is kept.

.. list-table:: Mutation runs
   :header-rows: 1

   * - Model
     - Change
     - Failure
   * - ``line_ids``
     - a squash frees a pending entry at once
     - invariant "no ID is reused while a response for it can come"
   * - ``line_ids``
     - a squashed entry's arrival marks it arrived
     - invariant "every entry is free once the unit and the L1D are idle"
   * - ``line_ids``
     - an exception neither drops the younger operations nor stops starts
     - "younger operation completes after an exception"
   * - ``line_ids``
     - the kill does not clear the stop after an exception
     - deadlock, and with deadlock detection off the liveness property
   * - ``line_ids``
     - an allocation for a faulted operation is not squashed
     - "operation completes with a line still live"
   * - ``line_table``
     - the allocation in a squash cycle, or in a kill cycle, is not
       squashed
     - "operation completes with one of its lines outstanding", and
       "response for a line of a discarded operation"
   * - ``line_table``
     - an arrival in a kill cycle is marked arrived
     - invariant "every entry is free once the unit and the L1D are idle"
   * - ``line_table``
     - the reader takes its next line from the response register (an
       LBW bypass)
     - "reader reads a line at or above the lowest faulting line"
   * - ``line_table``
     - the cause is kept from the first fault decoded
     - "completion reports another line's fault" (line 1 access fault,
       then line 0 page fault)
   * - ``line_table``
     - the reader ends an exception at once
     - "operation completes with one of its lines outstanding"
   * - ``line_table``
     - an exception neither drops the younger operations nor stops starts
     - "younger operation completes after an exception"
   * - ``line_table``
     - a squash frees a pending entry at once
     - invariant "no ID is reused while a response for it can come"
   * - ``line_table``
     - the kill does not clear the stop after an exception
     - liveness "the unit can always return to idle" (270 s)

The cause mutation gives one more bench case: an operation without
fault-only-first whose line 1 returns status 01 before line 0 returns
status 10 must complete with ``cmp_fault = 1`` and ``cmp_page_fault = 1``.

What the models leave out
-------------------------

- LINE_CREDITS. Any value of 3 or more never limits three entries, and a
  lower value only delays allocation.
- Addresses, page crossings and ``cmp_second_page``, which are folded into
  ``trap_lines`` as above.
- The word gather, staging slots, drain and register-file port. An
  operation completes when the reader reaches its end, so the rule that no
  element at or above ``s*`` is written is left to the testbench and the
  reference model.
- Reader waits for staging columns and slots, and lines that take more
  than one read cycle. A run with a reader wait input reached 876,528
  states, 0.8% more, but took 268 s because of the liveness proof, so the
  input is left out to stay within the time limit.
- The issue queue, the 80-entry operation table and the descriptor
  window, which are merged into two operation slots, and configuration
  packets.
- Clock gating. The models assume that the clock runs while a squashed
  line is in flight, which the group clock gate enables must ensure.
- Reset, since the L1D is reset with the unit.
- Line data.

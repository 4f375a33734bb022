Verification
============

The top-level testbench, ``biak_slu_tb``, drives ``biak_slu`` at its ports
only and checks it against the Biak-SLU interface specification. It was
written from that specification and does not look inside the design. It
has three parts:

- ``slu_tb_core`` plays the core. It offers operations and configuration
  packets on the issue port, sends ``iss_kill``, sinks register-file writes
  with optional backpressure and checks completions.
- ``slu_tb_l1d`` plays the L1D. It takes requests with an optional stall on
  ``l1d_req_ready`` and answers each one after a fixed or random latency,
  in order or out of order, with per-line extra delays for directed cases.
- ``slu_tb_pkg`` holds the memory image, the stream of items to offer, the
  scoreboard and the bench's own reference model.

A second top, ``biak_slu_probe_tb``, runs the same bench with probes on
the clock gates and the staging macros, for two rules of the
specification that cannot be seen at the ports (see Probe bench).

The reference model is written in SystemVerilog from the interface
specification, sections Operation and Faults. When an operation is
accepted, the model works out its lowest faulting line, its outcome, every
register write with its byte enables and data, and its completion. Runs on
random traffic compare the design with this model alone. The vector runs
read the files in ``tests/cases``, which the Python reference model writes,
and compare every write and completion with both the file and the bench's
own model, so the two models also check each other.

Memory data is a hash of the byte address and the run's seed, and each
operation gets a fresh pair of 4 KiB pages somewhere in the 48-bit space,
placed near the end of the first page in one case out of five so that
page crossings are common. Payload inputs carry random values whenever
their valid is low.

Checks
------

Every run applies these checks in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Check
   * - register file
     - Each write matches the next expected one in index, byte enables and
       the enabled bytes. Writes come in slot order and in issue order, and
       none belongs to a discarded operation. A write is not shown before
       every line holding a byte of its segments has returned (under
       ``vl``, up to the lowest faulting line). The payload holds while
       ``rf_wr_valid`` is high and ``rf_wr_ready`` low.
   * - completion
     - Each completion matches the next expected one in all fields, comes
       after the operation's last write was taken, and none belongs to a
       discarded operation.
   * - L1D request
     - Each new request is the next line of one operation, in ascending
       address order, with line 0 after line ``2^42 - 1``. Its ID is not
       outstanding. The lines in flight never exceed the LINE_CREDITS
       value that applies to the operation. The request holds until it is
       taken, also across a kill.
   * - squash and kill
     - After a faulting response in cycle ``c``, no new request belongs to
       the squashed operation, or after an exception to any younger
       operation, from the fourth cycle after ``c`` in which
       ``l1d_req_ready`` is high (``c + 4`` when it stays high). The same
       holds after a kill for every operation that the kill discards.
       Operations accepted during an exception hold send no request.
   * - reset
     - ``iss_ready``, ``l1d_req_valid``, ``rf_wr_valid`` and ``cmp_valid``
       are low from the cycle after ``rst_n`` is first sampled low to the
       second cycle after it is first sampled high. ``iss_ready`` is high in
       the third, and the other three stay low until an operation is
       accepted.
   * - progress
     - A watchdog stops the run after a fixed cycle count, and an
       operation left without any write or completion for 4,000 cycles
       fails it.

A kill in cycle ``t`` removes every operation that has not completed by
``t``, including one accepted in ``t``. The core model holds
``rf_wr_ready`` low in ``t`` and ``t + 1``, ignores ``cmp_valid`` in
``t + 1``, and does not compare writes shown in those two cycles. From
``t + 2`` any write or completion of a removed operation fails, because the
scoreboard no longer expects it. Every completion with ``cmp_fault = 1``
is followed by a kill after zero to two idle cycles, and the items that
the stream placed between the trapping operation and its kill mark are
offered only until that completion appears.

A LINE_CREDITS packet applies to the operations accepted after it. It is
counted as in effect once every older operation has presented all its
requests or has been squashed. A kill drops packets that are not yet in
effect, and a packet accepted during an exception hold never takes effect.
GATE_ENABLE packets are counted in the same way, and a reset returns both
registers to their reset values.

The port latency bound is checked in the workload and latency runs, where
its conditions hold by construction: ``nf`` of 2, 4 or 8, ``vl*E`` a
multiple of 8 and ``rf_wr_ready`` high. Lines are counted as returned in
order, so a line that returns before the one ahead of it counts from the
cycle after that one's counted return. A register's ``rf_wr_valid`` must
rise by the counted return of its last needed line plus 10, or in the cycle
after the older register was taken if that is later.

For ``nf`` of 3, 5, 6 and 7 the latency run holds every register to the
reader-cycle bound of the interface specification, section Latency, with
``T`` worked out from the response cycles of the operation's lines and the
same allowance for an older register. These operations are offered one at
a time with ``vl*E`` a multiple of 8, their lines return in address order
and ``rf_wr_ready`` is high, so the bound's conditions hold.

Every run counts the squashes and kills that leave an operation with lines
not yet requested when their fourth cycle with ``l1d_req_ready`` high
comes, and prints the counts at the end. The faults run fails unless one
such squash saw ``l1d_req_ready`` low in between, and the kill run fails
unless one such kill occurred.

Runs
----

The runs are the bench's plusargs in ``design.json``. ``make rtl-sim``
builds the bench with Verilator and runs each of them, and the sign-off
``bench`` check runs the same list.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Content
     - Rule or review finding
   * - ``+test=workload``
     - 420 back-to-back line-aligned 512-byte operations of ``nf`` 2, 4
       and 8, a response every cycle 6 cycles after the request,
       ``rf_wr_ready`` high, then 160 more at 64 cycles of latency. Prints
       ``kib_cycles``, ``slices`` and ``kib_cycles_long`` (see Throughput
       figures below), and fails if the long-latency rate is more than 2%
       slower. It is also the activity for power.
     - throughput, O4, D8, D10, latency bound
   * - ``+test=shapes``
     - Every ``nf`` and ``eew`` aligned and at a line offset, EMUL 2 and 4,
       short ``vl`` as sent for fractional EMUL, ``vstart > 0``,
       ``vl = 0``, ``vl = vstart``, ``vl < vstart``, loop tails after full
       operations (``nf`` = 7, ``vl`` = 9 among them), then random shapes
       with random out-of-order latency, line 0 often last, both ports
       stalling and LINE_CREDITS and GATE_ENABLE packets. Then every ``nf``
       and ``eew`` with ``vstart > 0`` and a random ``vl``, long
       register-file stalls with sporadic traffic, back to back at a
       latency of 1, and last four directed and eight random operations
       across the top of the address space, where line addresses wrap to
       0.
     - O1, D6, Operation
   * - ``+test=faults``
     - Directed: statuses 01 and 10 in and out of order, fault-only-first
       truncation with a younger operation, a trap at element 0, a fault at
       ``vstart > 0`` with and without fault-only-first, younger operations
       arrived while the faulting line is late (once behind an 8-line
       operation whose other lines are already staged), a segment crossing
       a page faulting on both sides in both orders and with both causes,
       a fault only in
       the second page, the ``nf`` = 8, ``eew`` = 8, ...FF8 case with the
       access fault first, ``nf`` = 2, EMUL = 4, ``vl`` = 256 with line 2
       faulting, base ...001 with the last line faulting and returning
       last, two faults with the higher one first, a fault two lines past
       the wrap of the line address (``s*`` = 5, in and out of order, with
       and without fault-only-first), status 11 on every line,
       squash timing at a latency of 1 with a younger operation walking
       when the faulting line returns, with ``l1d_req_ready`` always high
       and then high in half the cycles, every ``nf`` and ``eew`` with one
       faulting line, an operation and a packet offered during an
       exception hold, and a truncation with the staging buffer full. A
       two-line fault-only-first operation whose last line faults is
       followed by a two-line operation offered 0 to 11 cycles later, at
       latencies of 1 to 3, so that in some of these cases the younger
       operation's first line is handed to the reader in the cycle in
       which the truncation ends. Then random faults on a third of the
       operations.
     - Faults, Squash, Truncation, L2, L3, L4, L6, L7, R1, R2, R3, R4, D1,
       D5, D7, D13
   * - ``+test=kill``
     - Nine lines in flight at 100 cycles of latency, a kill, then 16
       nine-line operations that must reuse the IDs. Kills at random points
       of random traffic, with the register-file port stalled, with a
       request waiting for ``l1d_req_ready``, after the faulting response
       of the L2 case, in the cycle of a faulting response and two cycles
       after it (no second kill follows), with a faulting line of the killed
       operation returning 300 cycles later while 20 nine-line operations
       take the ring round past its ID, and with a LINE_CREDITS packet
       behind an operation that has not sent its requests. Last, the 120
       lines of 15 killed operations return at least 7 cycles apart in
       request order while new operations follow the ring behind them, in
       up to four rounds. The run fails unless each of the 128 IDs was
       still outstanding when the request with the ID below it was
       presented.
     - Kill and exceptions, L1, L2, R5, D2, D3, D11, L1D
   * - ``+test=reset``
     - Ten resets of exactly 8 cycles at random points of traffic with
       faults and stalls, each followed by an operation offered in the
       first cycle with ``rst_n`` high, which must be accepted in the third
       cycle after it and complete. LINE_CREDITS returns to 128 after a
       reset. Given ``+verilator+rand+reset+2``, as in the sign-off
       gate-level runs, every register of the design starts from a random
       value, and the run passes from such starts.
     - Reset, L5
   * - ``+test=config``
     - LINE_CREDITS at reset and after the values 1, 3, 0x102, 0 and 200,
       packets to register numbers 2 and 0xFF, a packet behind an operation
       that has not finished its requests, GATE_ENABLE at 0, at
       0xFFFFFFFE and at 1 with idle gaps between bursts. Each value is
       probed by the most lines in flight, which must equal the value: one
       9-line operation at 40 cycles of latency for values up to 8, and
       for 128 (reset, 0 and 200) sixteen 9-line operations at 200 cycles,
       so that all 128 credits are used before the first response. The
       same probe follows the exception hold, the kill and the reset in
       the faults, kill and reset runs.
     - configuration registers, D11
   * - ``+test=latency``
     - 80 operations of ``nf`` 2, 4 and 8 with whole words, one at a time,
       responses in order one to three cycles apart, then 16 full
       operations with line 0 returning 25 cycles late. Then, for ``nf``
       of 3, 5, 6 and 7, full-length operations of every ``eew``, EMUL and
       line offset back to back at a response a cycle. The span from the
       first to the last write over the lines read is printed as
       ``line_cycles_nf3`` and so on, and must not exceed the
       specification's 1.48, 1.54, 1.40 and 1.28 cycles a line by more
       than 0.03. Last, 40 operations of ``nf`` 3, 5, 6 and 7 one at a
       time, each ``eew`` and EMUL once full and line aligned and once
       partial at a random offset, responses in order one to four cycles
       apart and one line in three cases 20 cycles late, all held to the
       reader-cycle bound.
     - Latency and throughput, O2, O3, D4, reader-cycle bound
   * - ``+test=long_latency``
     - 200 back-to-back line-aligned two-line operations (``nf`` 2,
       ``eew`` 0, EMUL 1, ``vl`` 64, ``vd`` 0, 8 and 16 in turn) at an L1D
       latency of 64 cycles, then 200 more at 110 and at 122, with
       LINE_CREDITS and GATE_ENABLE at their reset values and both ready
       inputs high. Every line must return exactly the latency after its
       request was accepted, in acceptance order. Prints
       ``line_cycles_lat64``, ``line_cycles_lat110`` and
       ``line_cycles_lat122`` (see Throughput figures below) and fails if
       any is above 1.001. Then 200 one-line operations at 150 cycles of
       latency fill the operation table before the line buffer, so setup
       must wait for a free entry.
     - Latency and throughput, Line buffer and line table, latency bound
   * - ``+test=long_faults +seed=1``
     - Random traffic at L1D latencies of 40 to 120 cycles, out of order,
       with faults on 10 to 20% of operations and twelve kills at random
       points. The descriptor window stays full, so operations enter it
       from the second setup pipeline, and exceptions cut it back, both on
       operations in the window and beyond it.
     - Line buffer and line table, Squash and exceptions
   * - ``+test=vectors``
     - The vector files, with random latency, out-of-order returns and
       stalls on both ports. Several files in one run are separated by
       commas and run one after another.
     - every rule the model covers

The random tests take ``+seed=N``. The clock period comes from
``+period_ns``, which the sign-off tool adds, and is 1.176 ns otherwise.

Throughput figures
------------------

In the workload streams every operation has ``nf`` fields of ``8/nf``
registers, so the first register of an operation can be written only
after ``nf`` of its lines have returned. The writes therefore fall behind
the lines each time an ``nf`` larger than any before it appears, and keep
that lag. We count the sustained rate after the last of these steps:

- ``kib_cycles`` counts the cycles of the 6-cycle stream from the first
  register-file write of the last shape (``nf`` and EMUL) to appear in it
  up to its last write, both included, and divides them by the bytes
  written in that span, in KiB. One 64-byte write a cycle gives exactly
  16.000, and one lost cycle in the span shows as about 16.005.
- ``kib_cycles_long`` counts the 64-cycle stream from its first write, so
  it includes the lag of its shapes. The 2% comparison is made against
  the 6-cycle stream counted the same way, which the run also prints.

Over seeds 1 to 24 of the workload run, ``kib_cycles`` is 16.000 in
every run and the span leaves out at most the stream's first eight
operations, while the count from the first write gives 16.000 to 16.029
depending on which shape comes first. With a copy of the L1D model that
holds ``l1d_req_ready`` low for 20 cycles in mid-stream, ``kib_cycles``
rises to 16.097 and the line-rate goal of the locked limits fails at
64.388. One that drops ``l1d_req_ready`` one cycle in 32 gives 16.517.

The workload's operations have eight lines, so 16 of them in flight
already hold as many lines as the line buffer. Two-line operations need
one operation-table entry for every two cycles of their lifetime, and the
``long_latency`` run measures that case at the request port:

- ``line_cycles_lat64``, ``line_cycles_lat110`` and ``line_cycles_lat122``
  divide the cycles from the first to the last accepted request of each
  stream by the 399 steps between its 400 requests. One request a cycle
  gives exactly 1.000. The span is a whole number of cycles, so one lost
  cycle already shows as 1.003, and the bound of 1.001 allows for nothing
  but the division.

A 16-entry operation table fails the run at 2.414 cycles a line at 64
cycles of latency, with at most 32 lines in flight.

Probe bench
-----------

``biak_slu_probe_tb`` instantiates ``biak_slu_tb`` unchanged and binds a
probe into every ``ICGx2_ASAP7_75t_R`` cell and every
``fakeregfile_64x64`` macro. The probes are bound to the cell and the
macro rather than named by path through the wrappers
(``u_gate_control.u_icg``, ``u_staging.g_column[c].u_ram.u_macro``),
because the sign-off mutant runs simulate a flattened netlist in which the
wrapper scopes do not exist. The port bench itself reaches nothing inside
the design, so it still runs on the gate-level netlists.

Verilator ignores a bind to a module that is not in the design, so the
bench fails unless it finds exactly three gate probes, all under the
``u_gate_`` wrappers, and eight macro probes under ``u_staging``. A run
also fails if it judged no idle cycle or no cycle after a reset.

The bench counts the unit as having work in every cycle in which
``rst_n`` is low, an issue transfer or ``iss_kill`` happens,
``l1d_req_valid``, ``l1d_rsp_valid``, ``rf_wr_valid`` or ``cmp_valid`` is
high, an accepted operation has neither completed nor been discarded, or
an accepted request has no response yet.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - Rule
     - Source
   * - gates closed
     - With GATE_ENABLE at 1 in effect, the enable of every group gate is
       low from the fourth cycle after the last cycle with work.
     - specification, Clocks and modes
   * - gates open
     - After an issue transfer in cycle ``a``, every enable is high in at
       least one of the cycles ``a + 1`` to ``a + 3``.
     - specification, Clocks and modes
   * - staging after reset
     - No staging macro is written from the third cycle after ``rst_n`` is
       first sampled low until the fifth cycle after the first response
       after the reset. A write is a rising edge of the macro's clock with
       its write enable high.
     - interface specification, Reset; specification, Reset and Latency
       and throughput

The settling time of four cycles comes from the reset. The two stages of
the reset pipeline follow the last cycle with ``rst_n`` low by one and two
cycles, and the enable is a register behind them, so it may be high until
the third cycle. The other conditions of the enable clear sooner. With the
limit at three cycles for them and four after a reset, the ten runs of the
bench all pass. For the opening, an item is in the issue queue from the
cycle after its transfer, the wake flag is registered from the queue and
the enable from the wake flag. A packet can leave the queue in the cycle
after its transfer, so the enable is not held to stay high.

The staging rule follows from the reset clearing every pipeline stage. The
second reset stage clears the control registers, the staging write
enables among them, at the end of the second cycle of the reset, and a
line reaches its staging write (SBW) five cycles after its response.

The probe bench runs ``+test=config +seed=1`` (idle gaps between bursts
with GATE_ENABLE at 1), ``+test=reset +seed=1 +verilator+rand+reset+2``
and ``+test=kill +seed=1``. It is the extra bench of the sign-off
configuration, so it counts for coverage and mutants, and ``make rtl-sim``
runs it after the port bench. On the RTL it also passes with the plusargs
of all twelve port bench runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Idle cycles judged
     - Issue transfers judged
     - Cycles judged after reset
   * - ``+test=config``
     - 190
     - 114
     - 71
   * - ``+test=reset``
     - 88
     - 73
     - 405
   * - ``+test=kill``
     - 336
     - 243
     - 127

These copies of the RTL under ``build/`` make every probe run fail:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - line table ``busy`` held high (``in_flight != 0`` stuck at 1)
     - all three enables high in cycle 14, four cycles after the last
       cycle of the first reset
   * - staging write enables set to ``8'h10`` instead of cleared on reset
       or kill
     - staging write to column 4 in cycle 3 of the first reset
   * - wake flag set until reset
     - enables high after the first idle gap (cycle 98 of the config run)
   * - wake flag left out of the enable
     - enables not high after the first issue transfer
   * - gate probe bound to a cell name that is not in the design
     - 0 clock gate probes found

Four-state check
----------------

``make xcheck`` runs a short bench of its own, ``slu_xcheck_tb``, in
Icarus. It resets the unit for 10 cycles and runs two operations, a
trapping one, a kill and one more, with every input defined. From the cycle
after ``rst_n`` is first sampled low the four handshake outputs must never
be X or Z, and neither may ``scan_out`` from the third cycle after reset.
The same bench without a reset must fail, which shows that the check sees
unknown values.

Icarus 13 cannot elaborate the functions in ``slu_pkg``. It rejects an
assignment to an element of a packed array with a loop variable as the
index inside a function (``schedule_columns``, "Array index expressions
must be constant here") and then stops on an internal assertion. The
target therefore has Yosys read the RTL with ``read_slang``, run ``proc``,
remove the assertions of the macro models and write plain Verilog, which
Icarus simulates. The four-state behaviour is that of the processes Yosys
writes, not of the source text, so an X that the source would hide inside
an ``if`` shows up as the multiplexer that ``proc`` builds.

Arrival look-ahead check
------------------------

The line table computes the reader's arrival flag a cycle ahead (RTL notes,
Line table and squash). ``make check-arrival`` builds the port bench with a
checker bound into ``slu_line_table`` that compares the flag with the
arrived bit of the head's entry at every clock edge after the first reset,
and runs every bench run of ``design.json`` with it. A run passes when the
bench passes, no edge differs and at least one edge was compared. On the
RTL at the time of writing every run passes, over 54,000 compared edges in
all.

``make check-arrival-cases`` takes the release terms out of a run-time copy
of the line table and runs the same bench, which must fail. It fails in
three runs (shapes seed 1, faults seed 1, latency). In each, the entry
that the reader releases is the one that its next, not yet valid, head
names, and the flag stays set.

Gather equivalence
------------------

The gather rotates the window by each lane's word base and then takes each
byte at its stride offset (RTL notes, Crossbar). It replaced a gather that
selected each byte by the sum of base and offset, and it must give the same
word in every cycle. The frozen RTL's gather is kept under
``tests/cases/gather`` (``make gather-reference`` writes it again from its
commit), and a miter drives both with the byte offsets of the reader's own
expression.

- ``make check-gather`` simulates the miter through all 32 line shapes,
  every base in every lane and random line data, with random window loads,
  kills and column fields (32,768 compared cycles). ``make
  check-gather-cases`` builds a copy without the 64-byte rotation stage,
  which must mismatch. Both run in CI.
- ``make prove-gather`` proves the miter's mismatch output never rises, from
  a common start of zeros with free inputs in every cycle (ABC's ``pdr``,
  about 5 minutes). ``make prove-gather-cases`` must end with a
  counterexample for the same broken copy.

Results
-------

All twelve runs pass in ``make rtl-sim``, each within a second of
simulation. The figures below come from those runs on the RTL with the
80-entry operation table and the descriptor window, with the workload run
at its default seed of 1. The sign-off ``bench``, ``coverage`` and
``mutants`` figures come from its own run, named in the README.
The three runs of the probe bench pass in ``make rtl-sim`` and in the
sign-off ``mutants`` check, which runs them with no mutant first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``kib_cycles`` (6-cycle latency, sustained)
     - 16.000 over 211,968 bytes from cycle 94 (16.019 over all 215,040
       bytes from the first write)
   * - ``kib_cycles_long`` (64-cycle latency, from the first write)
     - 16.050
   * - ``slices``
     - 4
   * - ``line_cycles_nf3``, ``nf5``, ``nf6``, ``nf7``
     - 1.476, 1.532, 1.397, 1.279
   * - ``line_cycles_lat64``, ``lat110``, ``lat122``
     - 1.000, 1.000, 1.000
   * - mutants (sign-off ``mutants`` check)
     - 28 of 30 over all modules and 18 of 20 in control logic by the
       port bench alone (the CI's function checks at commit 0f69ddf). The
       probe bench catches the held-open clock gates and the staging write
       in reset. The three survivors are cases listed under What is not
       checked.
   * - four-state check
     - 11 writes, 4 completions, no unknown control output; 1,540
       unknown values without reset
   * - reader-cycle bound (latency run)
     - 210 writes of ``nf`` 3, 5, 6 and 7, at most 6 cycles after ``T(m)``
       where the write did not follow the older register straight away
   * - squashes and kills that left lines to request
     - faults run: 103 squashes, 7 of them with ``l1d_req_ready`` low in
       between. Kill run: 28 kills, and 8 requests of discarded operations
       first presented before the fourth cycle with ``l1d_req_ready``
       high. No other run has such a squash, except one in ``faults.vec``.

Scratch copies of the RTL with one fault each make the new checks fail.
The bench as it was before these checks passes the first and the last of
them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - the sequencer's walk ignores a fault whose squash reaches it in a
       cycle with ``l1d_req_ready`` low
     - faults run: a request of the squashed operation in cycle 1773, in
       the fourth cycle with ``l1d_req_ready`` high after the faulting
       response of cycle 1765
   * - a kill lets the walk finish the operation that it is on
     - kill run: a request of a discarded operation in cycle 470, four
       cycles with ``l1d_req_ready`` high after the kill in cycle 466. The
       earlier bench saw only wrong data, in cycle 3071.
   * - the walk's line address stops at ``2^42 - 1``
     - shapes runs: line ``3ffffffffff`` requested again instead of line 0
   * - the reader sees a line of ``nf`` 3, 5, 6 or 7 that it waited for
       four cycles late
     - latency run: a write in cycle 10018, one cycle after ``T(m) + 9``

A copy of the L1D model without the wrap in its comparison fails the
shapes and faults runs on the unchanged RTL at the first request for
line 0.

What is not checked
-------------------

- Payload outputs are don't care while their valid is low. A mutant that
  loads ``cmp_trunc`` in every cycle instead of only for a completion, or
  ``l1d_req_addr`` and ``l1d_req_id`` in every cycle in which no request
  is allocated, changes them only while ``cmp_valid`` or
  ``l1d_req_valid`` is low, so it survives.
- GATE_ENABLE at 0 keeps the group clock gates open. An operation offered
  to an idle unit then starts one cycle sooner, and the interface
  specification leaves that delay free, so the port bench only checks
  that traffic stays correct with either value. The probe bench checks the
  enables themselves.
- A kill clears the staging write enables in the design, but the
  specification does not say that a kill clears the pipeline stages, so
  no bench checks staging writes after a kill. A write left enabled by a
  kill falls when no slot holds data of a live operation, and every word
  that an operation drains is written by that operation later, so nothing
  changes at the ports. A write left enabled through a reset is caught by
  the probe bench.
- The probe bench counts for coverage and mutants but not at a release,
  where the port bench alone must meet the mutant bars (27 of 30 and 18
  of 20). The gate-level runs use the port bench
  only.
- The reader's column selects have a window step for the eighth word of
  one field in one reader cycle. A line holds at most 32 bytes of a field
  (``nf`` = 2), so it completes at most four words of it, five with the
  flushed partial word, and that step is never used. A mutant in it
  survives. A probe in a scratch copy of the RTL saw no step beyond the
  fifth word in the ten runs of the bench.
- The 8-cycle bound from a line's return to the staging write is internal.
  The bench checks the port bound that follows from it.
- When a packet takes effect depends on the sequencer. The bench only
  places packets where the outcome does not depend on the exact cycle.
- Masked forms and the issue rules of the interface are the core's
  obligations and are never violated by the bench.
- No run places a faulting line at line 0 after the wrap. A segment that
  starts below ``2^48`` and faults in line 0 lies in the second page in
  the sense of the interface specification, but its start address is
  above that of line 0, so ``cmp_second_page`` depends on how "starts
  below" is read across the wrap.

Latency check
-------------

The two latency limits of the specification, 8 cycles from a line's return
to its staging write and one cycle for the squash, are internal, so the
port bench cannot see them. ``make check-latency`` measures them with a
bench of its own, ``slu_latency_tb``, built by Verilator from the RTL list
in ``design.json``, the macro models and the clock-gate model. It drives
``biak_slu`` at its ports with a simple L1D responder, keeps
``rf_wr_ready`` high except in one phase, sends ``iss_kill`` after every
completion with ``cmp_fault = 1``, and reads these design signals:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Signal
     - Use
   * - ``l1d_rsp_valid``, ``l1d_rsp_id``, ``l1d_rsp_status`` (port)
     - response cycle of every ID, faulting responses
   * - ``u_reader.read_enable``, ``read_address``, ``release_valid``,
       ``head``
     - the line read in RDA, its operation and line number, its last read
   * - ``u_reader.step``, ``flushing``, ``column_valid``
     - the columns that each reader step writes, truncation flush steps
   * - ``u_staging.write_enable``
     - staging writes (SBW)
   * - ``u_reader.gen_free``, ``load_present``, ``load_desc``,
       ``slots_open``, ``exception``, ``gen_ptr``
     - an operation held at its first line for staging slots
   * - ``u_line_table.pending``, ``arrived``, ``squashed``, ``owner``,
       ``trap``, ``alloc_ptr``, and ``alloc``, ``alloc_op``, ``kill``
     - the entries that a fault must squash and when they are squashed

Every reader step that writes a column is queued, and the staging writes
take the queue in order, so each write is charged to the line that the
reader held. The column masks must match. A line's count runs from the
later of its response cycle and the cycle after the reader's previous line,
to the last staging write of the words that the line completes. For an
operation's first line the previous line is the last one that the reader
stepped on, of an older operation or a truncation flush, because those
are older words waiting for columns. Reader cycles that a line needs beyond
its first are subtracted, since the interface specification counts them as
contention. A first line whose operation waited for staging slots after the
line returned is contended and is reported but not held to the limit. A
line that completes no word has no staging write and is only counted.

For the squash, a faulting response to an unsquashed entry in cycle ``r``
is decoded in ``r + 1``. The targets are that entry, every younger entry in
use of the same operation (of any operation when the entry traps) and an
entry allocated for them in ``r + 1``. The squash takes as many cycles from
``r + 1`` as it takes until every target is squashed or free. A fault
decoded in a kill cycle is not counted.

The run has these phases:

- ``nf`` of 2, 4 and 8 at every ``eew`` and EMUL, line aligned and at a
  random element offset, full and partial ``vl`` with ``vstart > 0``, back
  to back at 6 cycles of L1D latency and again at 1 cycle
- 24 single operations of ``nf`` 2, 4 or 8 with responses one to three
  cycles apart, a third of them with line 0 returning 25 cycles late
- aligned ``nf`` of 2, 4 and 8 with ``rf_wr_ready`` high one cycle in
  ten, so the staging buffer fills
- ``nf`` of 3, 5, 6 and 7, aligned and unaligned, back to back
- faults: a truncation with four lines in flight, exceptions with one and
  two younger operations in flight, an exception at line 0 under
  fault-only-first, a faulting line that returns after its younger lines,
  a higher fault before a lower one, and 15 back-to-back truncations at a
  latency of 4

The check fails when an uncontended line exceeds 8 cycles, a squash takes
more than one cycle or is not done after 16, a phase measures no line, no
squash with a younger entry is measured, a staging write has no matching
reader step, or the run does not reach its end. Its last line reads
``LATENCY PASS`` or ``LATENCY FAIL`` with the worst figures.

``make check-latency-cases`` applies each sed script in
``tests/cases/latency`` to a copy of the RTL in ``build/latency``, builds
and runs the same bench, and passes only if every case ends in
``LATENCY FAIL``. A case that changes no file, or does not build, fails
the target.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Change
     - Result
   * - ``arrival_late``
     - the reader sees a line four cycles after it arrives
     - lines at up to 10 cycles
   * - ``squash_late``
     - the line table applies the squash through one more register
     - squashes of 2 to 9 cycles, 10 of 14 never finished

On the RTL at the time of writing the check passes with seed 1, the
default. Seeds 2 to 4 (``+seed=N`` on the built bench) give the same worst
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lines measured (seed 1)
     - 1,196, worst 5 cycles
   * - contended lines, not held to the limit
     - 9, all in the stalled phase
   * - faults decoded, all with a younger entry
     - 22, every squash in 1 cycle

The check has these gaps:

- A uniform extra delay in the line pipeline shows only on lines that find
  the reader idle, because a line that follows another one counts from the
  cycle after that line's read. Every phase has such lines.
- The squash targets come from the line table's own owner, trap and
  allocation pointer, and the check does not look at entries that must not
  be squashed.
- The bench checks no data and no completion fields. That is left to
  ``biak_slu_tb``. It uses no reset in traffic, no configuration packet and
  no kill other than the one after an exception.

Poisoned-line ECO bench
-----------------------

The ECO design is verified with the same testbench, patched by
``eco/tb.patch`` in its copy under ``build/eco``. The patch adds the switch
``+poison``, under which the bench's model counts status 11 as a faulting
line with the access cause, exactly as status 01. Everything that follows
from the lowest faulting line follows for a poisoned line too: ``s*``, the
outcome, ``cmp_page_fault = 0``, the writes and the lines that a register
waits for, and the squash check at the L1D port. Without ``+poison`` the
patched bench prints the same lines as the frozen bench in all ten frozen
runs, so the frozen design's runs are unchanged.

The patch also adds two tests and one vector file:

- ``+test=poison`` runs seven directed cases. Each case states its
  completion as worked out by hand from the specification, section
  Poisoned lines (ECO design), and fails if the bench's model disagrees,
  before the design is judged against the model. ``+case=NAME`` runs one
  case alone.
- ``+test=poison_mix`` is a workload with poisoned lines mixed in: 150
  back-to-back line-aligned 512-byte operations of ``nf`` 2, 4 and 8 with
  one in six poisoned, then 120 random operations out of order with both
  ports stalling, other faults, LINE_CREDITS packets and a kill after
  every third group of 12, then 30 in order at a latency of 1. It fails
  unless poisoned lines decided both exceptions and truncations (31 and 22
  with seed 1).
- ``tests/cases/eco/poison.vec`` is written by ``eco/gen_poison_cases.py``
  with the Python model's poison option. It is run together with
  ``tests/cases/eco/faults.vec``, so the two models check each other on
  poisoned lines as they do on the frozen faults. With ``--check`` the
  generator compares the file in a patched copy with fresh output.

.. list-table:: Directed poison cases
   :header-rows: 1
   :widths: 15 50 35

   * - Case
     - Stimulus
     - Worked outcome
   * - ``segment0``
     - line 0 poisoned (``nf`` 4, 1-byte elements, ``vl`` 128), and a
       segment 0 that runs from offset 56 into a poisoned line 1, each with
       and without fault-only-first
     - exception at ``s* = 0`` with the access cause, nothing written
   * - ``later``
     - line 1 of two poisoned, in order and with line 0 returning 30
       cycles late; segment 1 straddling lines 0 and 1 with line 1
       poisoned; ``nf`` 2, EMUL 4, ``vl`` 256 with line 5 poisoned and a
       younger operation behind it. All with and without fault-only-first.
     - ``s*`` of 32, 1 and 160. Truncation under fault-only-first,
       otherwise an exception with the access cause. Segment 1's elements
       in line 0 are not written.
   * - ``vstart``
     - ``vstart`` 9 with the line of segment 9 poisoned
     - truncation to 9 with nothing written, or an exception at 9
   * - ``squash``
     - a poisoned line and a page fault in one operation, either one the
       lower, with the higher one returning first or after the squash; a
       poisoned line above an access fault returning first under
       fault-only-first; a younger operation whose poisoned line returns
       before the older operation's access fault; a younger poisoned
       operation behind an older truncation
     - the lower line's cause at ``s* = 42``; truncation to 42; the
       younger operation is discarded without completion and the older
       one traps at 48; the younger operation traps at 16
   * - ``kill``
     - a killed operation's poisoned line returning 300 cycles late while
       20 nine-line operations take the IDs round the ring; a kill in the
       cycle of the poisoned response and two cycles after it
     - the killed line is ignored; the poisoned operations accepted after
       the kill truncate to 15 and 32
   * - ``crossing``
     - segment 0 across a page with the lines poisoned and page fault,
       page fault and poisoned, or OK and poisoned, either line late;
       segment 5 across a page at ``vstart`` 5 with the same pairs, and
       from ``vstart`` 0 with only the second page poisoned
     - access, page and access cause with ``cmp_second_page`` 0, 0 and 1;
       under fault-only-first at segment 5, truncation to 5
   * - ``reset``
     - a reset of 8 cycles with a poisoned line in flight, and one in the
       cycle after a poisoned response, each followed by a poisoned
       operation offered in the first cycle after reset
     - the offer is accepted in the third cycle and truncates to 21

The ECO design's bench runs are listed in ``eco/design.json``. Every
run carries ``+poison``, because the ECO design always treats 11 as
poisoned, and the frozen ``faults.vec`` is replaced by the ECO's files.

.. list-table:: ECO bench runs
   :header-rows: 1
   :widths: 55 15 15 15

   * - Run
     - Frozen RTL
     - ECO RTL
     - Time (s)
   * - ``+test=workload +poison``
     - pass
     - pass
     - 0.13
   * - ``+test=shapes +seed=1 +poison``
     - pass
     - pass
     - 0.09
   * - ``+test=shapes +seed=2 +poison``
     - pass
     - pass
     - 0.18
   * - ``+test=faults +seed=1 +poison``
     - fail
     - pass
     - 0.19
   * - ``+test=kill +seed=1 +poison``
     - pass
     - pass
     - 0.07
   * - ``+test=reset +seed=1 +verilator+rand+reset+2 +poison``
     - pass
     - pass
     - 0.02
   * - ``+test=config +seed=1 +poison``
     - pass
     - pass
     - 0.08
   * - ``+test=latency +seed=1 +poison``
     - pass
     - pass
     - 0.17
   * - ``+test=vectors`` with ``basic.vec`` and ``config.vec``, ``+poison``
     - pass
     - pass
     - 0.07
   * - ``+test=vectors`` with ``eco/faults.vec`` and ``eco/poison.vec``,
       ``+poison``
     - fail
     - pass
     - 0.05
   * - ``+test=poison +seed=1 +poison``
     - fail
     - pass
     - 0.03
   * - ``+test=poison_mix +seed=1 +poison``
     - fail
     - pass
     - 0.08

The ECO RTL column is ``make eco-rtl-sim`` on the copy with both patches,
1.2 s for the twelve runs. The frozen RTL column is the same bench built
on the frozen RTL, which treats 11 as OK. There every poison run fails,
and so does each of the seven directed cases run alone. For example, the
``crossing`` case fails at its first operation::

  ERROR cycle 87: completion of op#0 tag 0 addr c91cd926efe0 nf 8 E 8 EMUL 1 vl 8 vstart 0 vd 5 fof 0:
  expected tag 0 fault 1 page 0 second 0 trunc 0 vl 0, seen tag 0 fault 1 page 1 second 1 trunc 0 vl 0

The bench's own checks were each seen to fail once: a worked outcome
changed from 160 to 161, a ``poison_mix`` run with no poisoned line, and
a copy of ``poison.vec`` with one completion's cause changed.

What the ECO bench does not check:

- In the ``kill`` and ``reset`` cases, a poisoned line that must be
  ignored is ignored by the frozen RTL as well. These cases fail on the
  frozen RTL only through the poisoned operation after the kill or reset,
  whose outcome is a truncation, so they do not see the cause. A copy of
  the ECO RTL that maps 11 to a page fault fails the other five cases, the
  faults and vector runs and both poison runs, but passes these two.
- The probe bench instantiates the patched bench unchanged, so it takes
  ``+poison`` as well. Built on the ECO copy, its reset run fails without
  the switch (a random status-11 line traps) and all three runs pass with
  it, so the ECO design's probe runs need ``+poison`` too.
- Gate-level runs, coverage and mutants of the ECO design were not run
  here.

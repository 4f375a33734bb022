Biak-SLU interface specification
================================

The unit has one clock, ``clk``, and every port is sampled or driven on its
rising edge. Every input is captured in a register after its port buffer
and every output comes from a register, so no path runs from an input to an
output. In the ECO design, ``l1d_rsp_status`` passes one inverter and one
AND gate before its register. Ready inputs only enable registers. "Cycle ``t``" is the clock
period that ends with the edge at which a transfer is sampled.

A transfer on a valid/ready pair happens in every cycle in which both are
high. Once the unit raises a valid, it holds it and the payload unchanged
until the transfer, except in reset and where the Kill section says
otherwise.

Operation
---------

An operation carries a base address ``A``, the field count ``nf`` (2 to 8),
the element width ``E`` (1, 2, 4 or 8 bytes), the registers per field
``EMUL`` (1, 2 or 4, a fractional EMUL is sent as 1), ``vl`` and ``vstart``
in segments, the first destination register ``vd``, the fault-only-first
flag and a tag. A segment is ``S = nf * E`` bytes.

Element ``f`` of segment ``s`` (field ``f``) starts at address
``A + s*S + f*E``. It is written to register ``vd + f*EMUL + (s*E) / 64`` at
byte ``(s*E) mod 64``. Only segments with ``vstart <= s < vend`` are
written, where ``vend`` is ``vl``, or the first faulting segment when a
fault is reported (see Faults).

For one operation the unit writes register ``vd + f*EMUL + k`` once for
every field ``f`` and every ``k`` from ``k_lo = (vstart*E) / 64`` to
``k_hi = (vend*E - 1) / 64``, and nothing when ``vend <= vstart``, so a
register with no enabled byte is never written. Byte ``j``
of that register is enabled exactly when its element
``e = (64*k + j) / E`` satisfies ``vstart <= e < vend``. Enabled bytes carry
memory data. The other bytes are don't care, and are held with the payload
while the write waits.

The registers of one operation are written in slot order: ``k`` ascending,
and for each ``k`` the fields 0 to ``nf - 1``. Operations are written and
completed in issue order.

An operation with ``vl <= vstart`` requests nothing, writes nothing and
completes in issue order with ``cmp_vl = vl``. The unit requests only lines
that hold a byte from ``A + vstart*S`` to ``A + vl*S - 1``. Line addresses
wrap from ``2^42 - 1`` to 0.

Configuration packets travel on the issue port in order with the
operations. A packet with register number ``iss_addr[47:40]`` and value
``iss_addr[31:0]`` takes effect when every older operation has sent all its
requests. The other bits and issue fields of a packet are don't care.
Packets produce no completion. A packet has taken effect once an operation
issued after it has completed. A kill discards packets that have not taken
effect, like operations, and so does the exception hold. After ``iss_kill``
in cycle ``t``, the core sends again, in order, every packet that it sent in
cycle ``t`` or earlier and that no completed operation followed.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Number
     - Name
     - Reset
     - Function
   * - 0
     - LINE_CREDITS
     - 128
     - Most line requests in flight, counted from a request's presentation
       until its response, 1 to 128. Bits [7:0] are used, and 0 or a value
       above 128 acts as 128.
   * - 1
     - GATE_ENABLE
     - 1
     - Bit 0 lets the group clock gates close when the unit is idle. With
       0 the gates stay open.

Other register numbers are ignored.

Faults
------

The response status is 00 for OK, 01 for an access fault, 10 for a page
fault and 11 reserved. The frozen design treats 11 as OK. A line with status
01 or 10 is a faulting line, and every element with a byte in it faults.

In the ECO design (``biak_slu_eco``) the L1D returns 11 for a poisoned line.
A line with status 11 is then a faulting line with the access-fault cause,
exactly as a line with status 01, and the rules of this section and of the
sections Squash, Completion and Kill and exceptions apply to it with 11 in
place of 01. Its cause is reported with ``cmp_page_fault = 0``, and none of
its elements is ever written. The specification, section Poisoned lines
(ECO design), works through a poisoned line beside a page fault, a squash,
a kill and a reset.

The first faulting segment ``s*`` of an operation is the lowest segment at or
above ``vstart`` that has a byte in a faulting line. For the lowest faulting
line at address ``X`` it is ``max(vstart, (X - A) / S)``, with a negative
difference counted as 0. Because lines return out of order, the unit keeps
the lowest faulting line seen so far. Where two faulting lines hold bytes of
segment ``s*``, the lower line's cause is reported.

The outcome depends on ``s*`` and the fault-only-first flag:

.. list-table:: Outcome of a fault
   :header-rows: 1

   * - Case
     - Outcome
     - Completion
   * - fault-only-first and ``s* > 0``
     - truncation, ``vend = s*``, younger operations go on
     - ``cmp_trunc = 1``, ``cmp_vl = s*``
   * - not fault-only-first, or ``s* = 0``
     - exception, ``vend = s*``, younger operations are discarded
     - ``cmp_fault = 1``, ``cmp_page_fault`` from the cause,
       ``cmp_second_page``, ``cmp_vl = s*`` (the new vstart)

Fault-only-first traps only for element 0, as RISC-V defines it, so a
fault-only-first operation whose ``vstart`` is above 0 always truncates, also
when ``s* = vstart`` (then nothing is written and ``cmp_vl = vstart``).
``cmp_second_page`` is 1 when segment ``s*`` starts below ``X`` and ``X`` is
the first line of a 4 KiB page, so the fault lies in the second page of a
segment that crosses a page.

Elements below ``s*`` are written in both outcomes, and no element at or
above ``s*`` is ever written. A register is only written after every line
that holds a byte of its segments has been read, so a fault found later can
never follow a write of its segment.

Younger lines of a faulting operation are squashed one cycle after the
faulting response, as the Squash section below states. An exception
discards the younger operations, which do not complete.

Ports
-----

.. list-table:: Issue (west edge, inputs budgeted at 590 ps)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``iss_valid``
     - in
     - 1
     - an operation or configuration packet is offered
   * - ``iss_ready``
     - out
     - 1
     - the unit accepts the offer in this cycle
   * - ``iss_cfg``
     - in
     - 1
     - 1 for a configuration packet
   * - ``iss_tag``
     - in
     - 6
     - tag, returned with the completion
   * - ``iss_addr``
     - in
     - 48
     - base address; for a packet, register number in [47:40] and value
       in [31:0]
   * - ``iss_nf``
     - in
     - 3
     - fields minus one, 1 to 7
   * - ``iss_eew``
     - in
     - 2
     - log2 of the element width in bytes
   * - ``iss_emul``
     - in
     - 2
     - log2 of the registers per field, 0 to 2
   * - ``iss_vl``
     - in
     - 9
     - vl in segments
   * - ``iss_vstart``
     - in
     - 9
     - vstart in segments
   * - ``iss_vd``
     - in
     - 5
     - first destination register
   * - ``iss_fof``
     - in
     - 1
     - fault-only-first
   * - ``iss_kill``
     - in
     - 1
     - discard every operation that has not completed (see Kill)

.. list-table:: Completion (west edge, outputs budgeted at 590 ps)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cmp_valid``
     - out
     - 1
     - one-cycle pulse per operation, in issue order, with no ready
   * - ``cmp_tag``
     - out
     - 6
     - the operation's tag
   * - ``cmp_fault``
     - out
     - 1
     - the operation ends in an exception
   * - ``cmp_page_fault``
     - out
     - 1
     - the exception's cause is a page fault (0 for an access fault)
   * - ``cmp_second_page``
     - out
     - 1
     - the fault lies in the second page of a segment that crosses a page
   * - ``cmp_trunc``
     - out
     - 1
     - fault-only-first truncated vl
   * - ``cmp_vl``
     - out
     - 9
     - vl, the truncated vl, or the new vstart of an exception

.. list-table:: L1D request (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``l1d_req_valid``
     - out
     - 1
     - a line request is presented (output budget 530 ps)
   * - ``l1d_req_ready``
     - in
     - 1
     - the L1D accepts the request (input budget 590 ps)
   * - ``l1d_req_addr``
     - out
     - 42
     - line address, bits [47:6]
   * - ``l1d_req_id``
     - out
     - 7
     - request ID, the line-buffer entry

.. list-table:: L1D response (south edge, inputs budgeted at 530 ps)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``l1d_rsp_valid``
     - in
     - 1
     - a line returns; always accepted
   * - ``l1d_rsp_id``
     - in
     - 7
     - ID of the request that it answers
   * - ``l1d_rsp_status``
     - in
     - 2
     - 00 OK, 01 access fault, 10 page fault, 11 reserved (treated as OK);
       in the ECO design 11 is a poisoned line, taken as an access fault
   * - ``l1d_rsp_data``
     - in
     - 512
     - the line, byte ``i`` in bits ``[8i+7:8i]`` at address offset ``i``

.. list-table:: Register-file write (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rf_wr_valid``
     - out
     - 1
     - a register write is presented (output budget 470 ps)
   * - ``rf_wr_ready``
     - in
     - 1
     - the register file takes the write (input budget 590 ps)
   * - ``rf_wr_index``
     - out
     - 5
     - register number
   * - ``rf_wr_data``
     - out
     - 512
     - register data, byte ``j`` in bits ``[8j+7:8j]``
   * - ``rf_wr_be``
     - out
     - 64
     - byte enables, bit ``j`` for byte ``j``

.. list-table:: Clock, reset and scan (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - 850 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 8 cycles
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs

Issue
-----

The core offers operations and configuration packets in program order.
``iss_ready`` comes from a register, so the core may offer in any cycle and
the offer transfers when both are high. The unit accepts one offer a cycle
while its two-entry issue queue has room.

The core issues only operations that meet these rules, and the unit's
behaviour is undefined otherwise:

- unmasked forms only, since the core sends masked segment loads to its
  general load path;
- ``iss_addr`` aligned to the element width;
- ``iss_nf`` from 1 to 7, ``iss_emul`` from 0 to 2, and ``nf * EMUL <= 8``;
- ``vd`` a multiple of EMUL and ``vd + nf * EMUL <= 32``;
- ``vl <= EMUL * 64 / E``.

``vstart`` may be at or above ``vl``, and the operation then completes
without requests or writes.

L1D
---

The unit presents at most one request a cycle. Every accepted request gets
exactly one response, in any order and after any delay, with the request's
ID. The L1D never returns an ID that is not outstanding. The unit never
presents an ID that is still outstanding, also after a squash or a kill,
so the L1D needs no ordering between requests and responses. A response
may arrive in the cycle after its request was accepted. The L1D is reset
together with the unit.

Squash
------

A faulting response squashes its operation's younger lines in the next
cycle. No request for a line of a squashed operation is presented for the
first time from the fourth cycle after the faulting response, counting only
cycles in which ``l1d_req_ready`` is high (cycle ``c + 4`` for a response in
cycle ``c`` when it stays high), and after an exception the same holds for
every younger operation.

Register file
-------------

A write replaces the enabled bytes of register ``rf_wr_index``. Each
register of an operation is written once, in slot order, and the
operations are written in issue order. Two writes to one register come
from different operations, and the later one in issue order is presented
later. Within an operation no two writes name the same register.

Completion
----------

An operation completes after its last write has been accepted, in issue
order, with a one-cycle ``cmp_valid``. Discarded operations do not
complete.

.. list-table:: Completion fields
   :header-rows: 1

   * - Outcome
     - ``cmp_fault``
     - ``cmp_page_fault``
     - ``cmp_second_page``
     - ``cmp_trunc``
     - ``cmp_vl``
   * - normal
     - 0
     - 0
     - 0
     - 0
     - vl
   * - truncation
     - 0
     - 0
     - 0
     - 1
     - first faulting segment
   * - exception
     - 1
     - cause
     - see the specification, Faults
     - 0
     - first faulting segment

Kill and exceptions
-------------------

``iss_kill`` in cycle ``t`` discards every operation accepted in cycle ``t``
or earlier that has not completed by cycle ``t``. An operation accepted in
cycle ``t + 1`` is kept. The core holds ``rf_wr_ready`` low in cycles ``t``
and ``t + 1`` and ignores ``cmp_valid`` in cycle ``t + 1``. From cycle
``t + 2`` the unit shows no write or completion of a discarded operation.
Requests allocated before the kill acts may still be presented after it,
but none for the first time from cycle ``t + 4``, counted as in the Squash
section. Each is answered like any other request, and its line is freed
when it returns.

From the cycle in which an exception is detected until ``iss_kill``, the
unit accepts offers but starts none of them. The core must send
``iss_kill`` after a completion with ``cmp_fault = 1``, because the trap
flushes the younger instructions. Operations younger than the faulting one
that were accepted before the kill are discarded without completion. A
completion shown in cycle ``t + 1`` of a kill, which the core ignores,
needs no further kill.

Latency
-------

The unit's timing contract with the core's load scheduling: the words that
a line completes are written into the staging buffer at most 8 cycles
after the later of the line's response cycle and the cycle after the
previous line of its operation was read, when no older word waits for a
staging column and the staging buffer has room.

At the ports this shows for operations with ``nf`` of 2, 4 or 8 whose
``vl*E`` is a multiple of 8: the register's ``rf_wr_valid`` rises at most 10
cycles after the response cycle of the last line that the register needs,
when the operation's lines return in address order, every older operation
has been read, no older register waits for the port and ``rf_wr_ready`` is
high. Lines of ``nf`` = 3, 5, 6 or 7 take up to 3 reader cycles each. For
these ``nf`` line ``j`` of the operation counts as read at
``T(j) = max(c(j), T(j-1)) + 3``, with ``T(0) = c(0) + 3``, where ``c(j)`` is
its response cycle, and the register's ``rf_wr_valid`` rises by
``T(m) + 9``, where ``m`` is the last line that the register needs, under
the other conditions above.

The delays from acceptance to the first request and from the last write to
the completion are free.

Reset
-----

``rst_n`` is sampled at each edge and must stay low for at least 8 cycles.
From the cycle after the first edge at which it is low until the unit has
left reset, ``iss_ready``, ``l1d_req_valid``, ``rf_wr_valid`` and
``cmp_valid`` are low and responses are ignored. ``iss_ready`` is high
again in the third cycle after the first cycle in which ``rst_n`` is high.
``iss_kill`` has no effect from the first low cycle until ``iss_ready`` is
high again.
``l1d_req_valid``, ``rf_wr_valid`` and ``cmp_valid`` stay low until an
operation accepted after the reset produces them. Payload outputs are don't
care while their valid is low, and ``scan_out`` is don't care outside
``shift``. Each reset alone clears every operation, line, slot and
pipeline stage and returns the configuration registers to their reset
values.

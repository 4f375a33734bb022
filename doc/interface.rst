Biak-SLU interface specification
================================

The unit has one clock, ``clk``, and every port is sampled or driven on its
rising edge. Every input is captured in a register after its port buffer
and every output comes from a register, so no path runs from an input to an
output. Ready inputs only enable registers. "Cycle ``t``" is the clock
period that ends with the edge at which a transfer is sampled.

A transfer on a valid/ready pair happens in every cycle in which both are
high. Once the unit raises a valid, it holds it and the payload unchanged
until the transfer, except in reset and where the Kill section says
otherwise.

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
     - 00 OK, 01 access fault, 10 page fault, 11 reserved (treated as OK)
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
cycle. With ``l1d_req_ready`` high, no request for a line of a squashed
operation is presented for the first time from the fourth cycle after the
faulting response (cycle ``c + 4`` for a response in cycle ``c``), and after
an exception the same holds for every younger operation.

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

After a completion with ``cmp_fault = 1`` the unit accepts offers but starts
none of them until ``iss_kill``, and the core must send ``iss_kill``
because the trap flushes the younger instructions. Operations younger than
the faulting one that were accepted before it completed are discarded
without completion.

Latency
-------

The unit's timing contract with the core's load scheduling: the words that
a line completes are written into the staging buffer at most 8 cycles
after the later of the line's response cycle and the cycle after the
previous line of its operation was read, when no older word waits for a
staging column and the staging buffer has room. At the ports this shows as
at most 10 cycles from the response cycle of the last line that a register
needs to the first cycle of its ``rf_wr_valid``, when the lines of its
operation return in order, no older register waits for the port, and
``rf_wr_ready`` is high.

Reset
-----

``rst_n`` is sampled at each edge and must stay low for at least 8 cycles.
From the cycle after the first edge at which it is low until the unit has
left reset, ``iss_ready``, ``l1d_req_valid``, ``rf_wr_valid`` and
``cmp_valid`` are low and responses are ignored. ``iss_ready`` is high
again in the third cycle after the first cycle in which ``rst_n`` is high.
The other outputs are low until an operation accepted after the reset
produces them. Each reset alone clears every operation, line, slot and
pipeline stage and returns the configuration registers to their reset
values.

Clock tree on the keep-out placement: hold buffers and legalization
=================================================================

The tree was built on the placement of run 008 (variant A2), with the
steps of run 007. Setup repair left about a thousand endpoints, and hold
repair then inserted 10,777 buffers. Detailed placement after the repair
failed:

.. code-block:: text

   [INFO RSZ-0046] Found 4755 endpoints with hold violations.
   [INFO DPL-0034] Detailed placement failed on the following 466 instances:
   [ERROR DPL-0036] Detailed placement failed.

Of the 466 cells, 288 were hold buffers, 57 input buffers, 54 response
register flops and the rest request-port and operation-table flops, all in
the south strip under the west line-buffer group.

Cause
-----

Most hold endpoints were the 512 response register inputs. At the fast
corner the response register is clocked 106 ps after the register at the
mean arrival, from which the port budgets count:

.. code-block:: text

   clock path of u_line_buffer.response_data[107] (FF)
     65.9  u_gate_read.u_icg/GCLK
    165.3  clkbuf_1_0__f_clk_read/Y
    216.6  _179285_/GCLK                 leaf gate, 51.4 ps
    289.9  clkbuf_2_0__f__091895_/Y
    360.9  clkbuf_leaf_1__091895_/Y      16 flops over 20 um, 71.0 ps
    363.3  response_data[107]/CLK
   data: l1d_rsp_data[107] 258.3, input buffer 268.8
   slack -109.2 ps

With the response pins under the line-buffer groups (run 008), the input
wires are short and add no delay, so every bit needs about 110 ps of hold
buffers, placed next to the register in the 10.8 um strip. The scan chains
add more: a shift path from a flop on the control gate's tree to one on the
stage gate's tree, which the builder delayed with eight buffers, missed
hold by 57 ps. At the slow corner the response register lies within 17 ps
of the mean, so the spread is a corner effect of the leaf gate and its
spread-out clusters.

Fix and result
--------------

- The legalizer after repair may move a cell up to 80 um across and 40 um
  up or down (``flow/scripts/clock_finish.tcl``). The hold buffers are then
  placed, further from their loads.
- Leaf gates whose registers are mostly port registers and more than 30 ps
  late at the slow corner move their clock pin up their own tree. Four
  gates moved, by 56 to 76 ps. The response register's gate was not among
  them.

A second variant placed the response pins evenly along the south edge
again, for longer input wires, and built the tree without the gate moves.
Its hold repair stopped short:

.. list-table::
   :header-rows: 1

   * - Figure (both corners, placement parasitics)
     - pins under the groups (taken)
     - pins along the edge
   * - Setup WNS / TNS after repair
     - -81.8 ps / -3.47 ns
     - -15.3 ps
   * - Hold WNS after repair
     - +7.7 ps
     - -143.8 ps, TNS -13.4 ns (``RSZ-0064``)
   * - Hold buffers
     - 10,774
     - 131 counted, area +6.4%
   * - Design area, utilization
     - 17,242 um2, 50%
     -
   * - Tree and repair time
     - 31 min
     - 13 min

The worst setup endpoints are the enables of synthesized clock gates. The
enable of ``_179255_`` comes from ``u_reader.query_id`` through 1,046 ps of
logic, and the gate's clock pin is reached 276 ps before the launching
flop's, because the flop sits four buffers below another gate.

Unchecked
---------

The real fix is at the leaf gates: a stronger gate and tighter clusters for
the response register, so that it is clocked with the mean at every
corner, and scan chains stitched within a gate's subtree. Neither was tried
in this run.

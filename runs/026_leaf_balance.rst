Late branches after the balance (run 026)
=========================================

Run 020 left 407 of 1,964 port registers more than 30 ps from the register
mean at SS after the hold repair. We ran the own clock report (functional
mode, M5 clock wires, placement estimates) on run 020's databases, and
traced the late registers to their gates and leaf buffers. Every trial
starts from run 020's ``4_1_pre_repair_hold_setup.odb`` and runs
``clock_finish.tcl`` outside the flow in an ORFS session at 4 threads, as
``make cts-repair`` does. Run 020's own step was run the same way as the
reference. It gave run 020's clock figures and hold buffers again, and a
setup TNS of -53.9 ps where run 020 had -33.3 ps at 8 threads.

Where the spread comes from
---------------------------

The spread is there before the hold repair. The repair does not touch the
tree, so the report reads the same before and after it:

.. list-table:: Own clock report, run 020
   :header-rows: 1

   * - Database
     - Register skew SS / FF
     - Port registers over 30 ps SS
     - Port registers over 30 ps FF
   * - Tree only, macro clock pins still off
     - 157.3 / 82.0 ps
     - 886 of 1,967 (worst +81.4 ps)
     - 105 (worst +38.7 ps)
   * - Branches balanced, before repair
     - 110.0 / 74.8 ps
     - 410 of 1,967 (worst +44.3 ps)
     - 326 (worst +40.0 ps)
   * - After repair (``4_cts.odb``)
     - 110.0 / 74.8 ps
     - 407 of 1,964 (worst +44.1 ps)
     - 326 (worst +39.9 ps)

The 410 late port registers belong to 12 branches. 400 are the output
queue's ``entry_data`` registers under 11 copies of its two cloned gates,
and 10 hang straight below the staging group gate. Split into parts, their
offsets are almost wholly the branch mean (37.8 ps rms). The leaf buffer
within its branch adds 0.8 ps rms and the register within its leaf 0.2 ps,
so the spread does not lie inside the branches.

The balance step had moved the copies up, but together. Before it, the
copies sat below leaf buffers of the staging tree, whose inputs on the net
of the builder's delay buffer ``delaybuf_43_clk`` arrived at 423 to 429 ps.
The step moved 20 copies onto that net, the 11 late ones among them,
expecting about that arrival at each clock pin. With 24 gates on it, the
net had 34 loads over 78 um, and the copies' clock pins arrived at 442 to
475 ps (477 to 513 ps before). The estimate behind each move did not count the
load that the other moves added.

The 10 registers below the staging gate sit on leaf buffers 12 deep,
behind nine of the builder's delay buffers (``delaybuf_45_clk`` to
``delaybuf_53_clk``), and the step never looked at registers without a
leaf gate. Their leaf nets also carry the builder's dummy loads
(``clkload6``, an INVx4 with nothing on its output).

Hold before repair
------------------

Run 020's record named one candidate for its 6,537 hold buffers, that a
delayed gate takes hold margin from the paths that end at its registers.
We counted the endpoints with hold slack under the repair's 10 ps margin,
at both corners, before the repair:

.. list-table::
   :header-rows: 1

   * - State
     - Endpoints under 10 ps
     - Sum of their slack
   * - Macro clock pins hung, no balance
     - 1,945
     - -64.1 ns
   * - Branches balanced (run 020)
     - 2,065
     - -64.2 ns
   * - With the new step
     - 1,989
     - -68.3 ns

After the balance, 20% of the registers behind delayed gates were such
endpoints (619 of 3,041), 20% behind gates moved earlier (396 of 2,014) and
12% behind untouched gates (138 of 1,151). Delayed gates are no worse than
moved ones, and the balance leaves the total as it was, so the candidate is
ruled out. By the repair's own log, run 016 started from 1,935 endpoints
and -40.7 ns and run 020 from 2,067 and -53.0 ns, while the area added was
about the same (+2.5% and +2.7%). The larger count on run 020 is not
explained.

Correction
----------

Both causes act at the level of the branch, so a correction at the leaf
buffers inside a gate's branch would not help. ``clock_finish.tcl`` now
does three things in its branch balance:

- Leaf buffers that clock only flops straight below a group gate count as
  branches for the late move. Dummy loads are passed over.
- Late branches that the move hung on one net and that are still more
  than 12 ps late get a BUFx12 of their own at their centre, fed from the
  net above that net's driver. The early rounds then delay any gate that
  overshoots.
- Early leaf buffers below the group gates are not delayed.

.. code-block:: text

   Clock tree: 79 late branches moved up their tree.
   Clock tree: 57 late branches hung on 11 buffers of their own.
   Clock tree: round 0, 51 early gates delayed by one buffer.
   Clock tree: round 1, 21 early gates delayed by one buffer.
   Clock tree: round 2, 7 early gates delayed by one buffer.
   Clock tree: round 3, 5 early gates delayed by one buffer.
   Clock tree: 84 delay buffers, worst gated branch 22.0 ps from the register mean 549.5 ps.
   PASS  func slow: 0 of 1967 port registers over 30 ps from the mean, worst +21.1 ps at u_complete.record_sequences[3][2]$_DFFE_PP_
   PASS  func fast: 0 of 1967 port registers over 30 ps from the mean, worst +23.0 ps at u_complete.record_sequences[3][2]$_DFFE_PP_

Results
-------

.. list-table:: Run 020's tree, same session and threads for both
   :header-rows: 1

   * - 
     - Run 020's step
     - New step
   * - Port registers over 30 ps SS (before / after repair)
     - 410 / 407 (worst +44.3 ps)
     - none / none (worst +21.1 ps)
   * - Port registers over 30 ps FF
     - 326 (worst +40.0 ps)
     - none (worst +23.0 ps)
   * - Register skew SS / FF
     - 110.0 / 74.8 ps
     - 118.4 / 59.6 ps
   * - Register mean SS
     - 551.1 ps
     - 549.8 ps
   * - Macro clock pins from the mean SS
     - -128.1 to +41.9 ps
     - -126.8 to +50.7 ps
   * - Buffers added by the balance
     - 98 BUFx2
     - 84 BUFx2, 11 BUFx12
   * - Hold endpoints found by the repair
     - 2,067
     - 1,994
   * - Hold buffers (area added)
     - 6,537 (+2.7%)
     - 6,648 (+2.8%)
   * - Setup after repair, WNS / TNS
     - -24.9 / -53.9 ps
     - -45.8 / -132.7 ps
   * - Hold after repair
     - +8.3 ps
     - +9.9 ps

Every port register is within 30 ps of the mean at both corners on the
estimate, in shift mode as well, and the hold repair is about as large as
before. The register skew at SS grew because leaf buffers of the read
group that were moved up now load the net of ``clkbuf_3_3_0_clk_read_regs``
(five leaves instead of one). That delays the leaves left below it. The
four below ``clkbuf_4_6__f_clk_read_regs``, which clock no port register,
went from 23 to 33 ps late to 44 to 48 ps late. The worst setup
path is the same in both (``u_sequencer.walk_addr[1]`` to
``walk_addr[41]``, the walk address's carry chain), with the same clock
arrivals at both ends (602.9 and 522.4 ps). Its data path came out 21 ps
slower after the hold repair and legalization, up to 3 ps on each of its
14 OR stages. The step does not change these clocks, and why the repair
left the chain slower is not found.

Two earlier trials counted only leaf buffers without dummy loads, and left
8 and then 5 of the registers below the staging gate over the limit. A
third also delayed the early leaf buffers below the group gates (137 were
more than 12 ps early after run 020's step, with 1,991 registers, 2 of
them port registers) and hung every branch still late on a buffer of its
own. It passed the port limit as well, but raised the register mean to
560.6 ps and read 120.9 ps of register skew at SS. The flow leaves those
leaves alone and adds buffers only where the move loaded a net.

The first two trials ran without the flow's don't-use list, because
``load_design`` does not apply it. Their repair took HB4xp67 hold buffers
(453 insertions), which the flow keeps out, so their setup and hold
figures are not used here. ``clock_repair.tcl`` had the same gap and now
sets the list itself.

Not run
-------

The step on a new placement through ``make cts``, global routing,
detailed routing, extraction and sign-off. Every figure is a placement
estimate, whose error against the extracted layout was 16.7 ps rms (run
019), and the worst port register is 7 ps inside the limit. The setup
loss on the walk address's carry chain and the hold count against run 016
are not explained. The read group's leaves stay up to 48 ps late and, with
one to four registers each, up to 70 ps early. Moving a leaf up without
loading the leaves left below the same net is the next thing to try.

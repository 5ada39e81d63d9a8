R7: the clock from the north edge
=================================

R7 is the first layout of the second floorplan revision: ``clk`` alone on
the north edge at the head of the corridor, a trunk straight down the
corridor to a root next to the macro tree's first buffer, clock leaves kept
on one side of the SRAMs, 392 spare cells, the scan ports buffered after
stitching, slow drivers buffered on the global routes, mode ``capture``
repaired in the flow, and the ECO round routing only the changed nets. RTL
of commit c4d04b0, flow of commit dc86adb, 8 threads. It routed clean, and
its ECO round broke hold, so it was not signed off.

Trials at the tree
------------------

Three starts stopped at or before the tree and shaped the flow:

- The port buffering after stitching also buffered ``clk`` and
  ``ring_clk``, whose nets meet registers before the tree is built. The tree
  then started from a buf_2 at the pin. Clock ports are now left to the
  tree builder.
- Without a port buffer the builder split the clock at the port into the
  macro tree and the register tree (``FLW-0982 The clk port drives 2
  cells``). The root is now one buf_8 next to the macro tree's first buffer,
  and the builder's delay chain toward the register tree is laid between the
  root and that tree instead of down the corridor from the pin.
- The spare flops came out unclocked (arrival 0 ns in the tree report, and
  28 unclocked register pins in the CI checks on the placed design): the
  spare step skipped their clock pin, whose LEF type is CLOCK. They were
  joined to the nearest leaf after the tree in R7, and from R8 on they are
  clocked from ``clk`` when they are placed.

With the tree in place the mean register clock at the slow corner fell from
3.01 ns (R6 at the same step) to 2.20 ns, and the spread from 0.66 to
0.62 ns. ``-balance_levels`` changed nothing.

R7
--

=================================  ===================  ===================
figure                             R6                   R7
=================================  ===================  ===================
global route, setup slow           -0.086 ns            -0.121 ns
routed, setup slow (ECO before)    -0.093 ns            +0.116 ns
routed, hold fast (ECO before)     +0.025 ns            +0.009 ns
ECO, instances changed             97                   33
ECO, port / clock / driver         13 / 6 / 34          0 / 1 / 23
buffers
ECO, nets routed again             every signal net     113
final, hold fast                   +0.022 ns            -0.044 ns
clk slow, mean and spread          2.80, 0.93 ns        2.11, 1.00 ns
hold buffers                       199                  140
=================================  ===================  ===================

The ECO round's own lines (``5_4_eco.txt``)::

  before, clock pins: worst slew 0.344 ns at u_cordic.u_gate_s04.u_cell/CLK
  clock pins over 0.15 ns: 1 buffers for 1 nets, 0 pins left over
  after, hold fast: worst -0.044 ns, total -0.176 ns
  after, clock pins: worst slew 0.350 ns at u_context.g_decision[1].u_gate.u_cell/CLK
  routed again without their non-default rule: 2 nets clk_trunk_net_115929 ...

Diagnosis: a leaf of the tree in P1's channel drove two clock gates of the
context and, across P0's lower SRAM, the gate of CORDIC stage 4. The
leaf-side rule covered registers only. The ECO's clock buffer, placed at the
middle of the two slow gate pins, was legalized north of the SRAM, so it now
drove the context's gate from across the macro, and the gated registers of
decision 1 clocked late enough to miss hold by 44 ps. The routed spread grew
to 1.00 ns for the same reason. Separately, the router moved one trunk net
as a neighbour and laid it without its double-spacing rule.

Fix (R8): the leaf-side rule covers clock gates too, and the ECO round routes
once more, with their rule, the nets with a non-default rule that the router
moved.

Not run on R7: sign-off and the views, since the fast-corner hold miss stood.

A partial sign-off run on R7 (``--only`` equiv, rtl, structure, crossings,
exceptions, sdc, constrained, electrical, clocks and slack) passed every
check but slack, which failed on the same paths in all three modes:
``hold/func/fast_1p32V_m40C: -0.044214 ns ... u_context.g_decision[0].s05_point[10]$_DFF_P_/Q
to u_context.g_decision[1].s05_point[0]$_DFF_P_/SCD; 10 of 7185 endpoints
miss``. Mode ``capture`` met setup and hold everywhere else, and equivalence
and structure passed with the spare cells in.

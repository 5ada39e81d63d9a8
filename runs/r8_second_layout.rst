R8: the second layout
=====================

R8 is R7 with the two fixes that R7 called for: the rule that keeps each
clock leaf on one side of the SRAMs covers clock gates as well as
registers, and the ECO round routes once more, with their rule, the nets
with a non-default rule that the router moved. The spare flops are clocked
from ``clk`` when they are placed. RTL of commit c4d04b0, flow of commit
3de02c4, 8 threads, built by ``make views`` and signed off by ``make signoff
SIGNOFF_FLAGS=--record``.

Flow
----

=================================  ===================  ===================
figure                             R6                   R8
=================================  ===================  ===================
clk slow at the tree, mean         3.011 ns             2.218 ns
clk slow at the tree, spread       0.656 ns             0.513 ns
global route, setup slow           -0.086 ns            -0.065 ns
global route, overflow             0                    0
slow drivers buffered on the       none                 31
global routes
detailed route                     0 violations         0 violations,
                                                        921 s
routed, setup slow                 -0.093 ns            +0.202 ns
routed, hold fast                  +0.025 ns            +0.015 ns
=================================  ===================  ===================

The tree step reports ``Clock trunk of 2 buffers to the root
clk_root_buffer15929 at (890.9, 718.2) um`` and ``Leaves across an SRAM: 4
buffers moved to their registers, 10 split by a twin``, and the capture step
``Capture: 1 delay cells at the scan_en root, hold slack 0.260 ns``.

ECO round
---------

The round changed far less than on R6, and routed only the nets it touched
and their neighbours (``5_4_eco.txt``)::

  ports meeting logic: 0 buffered with sg13g2_buf_2
  clock pins over 0.15 ns: 1 buffers for 1 nets, 0 pins left over
  slow drivers: 24 buffered with sg13g2_buf_4
  changed: 31 instances, 60 nets
  routed once more with their non-default rule: 1 nets clknet_2_1_1_clk_regs
  detailed route: 0 violations, 2 rounds of antenna repair
  routed again: 140 nets, 60 of them changed by the edits
  routed again without their non-default rule: 0 nets

==============================  =====================  =====================
edits                           R6                     R8
==============================  =====================  =====================
port buffers                    13                     0
clock buffers                   6                      1 (a spare flop)
slow-driver buffers             34                     24
instances changed               97                     31
nets routed again               every signal net       140
setup slow, after               +0.235 ns              +0.228 ns
hold fast, after                +0.022 ns              +0.062 ns
hold slow, after                +0.133 ns              +0.195 ns
==============================  =====================  =====================

The 24 drivers that the round still buffered have more than 1.5 ns of slew
once extracted and between 0.8 and 4.7 ns of slack. Their nets looked
faster on the global routes, where the flow buffered 31 others.

Clocks
------

Register clock pins, midway between early and late with the 5 % derate,
one corner loaded in each session (``6_clock_CORNER.txt``). ``clk`` has
2,774 register clock pins (clones and the 28 spare flops included),
``ring_clk`` 347. The final database has 162 hold buffers (R6: 199).

==========  ======  ============  =========  ============  ===========
clock       corner  minimum (ns)  mean (ns)  maximum (ns)  spread (ns)
==========  ======  ============  =========  ============  ===========
clk         slow    1.792         2.178      2.798         1.006
clk         typ     1.128         1.393      1.892         0.764
clk         fast    0.755         0.954      1.373         0.618
ring_clk    slow    0.670         0.807      0.827         0.157
ring_clk    typ     0.425         0.512      0.532         0.107
ring_clk    fast    0.284         0.344      0.363         0.079
==========  ======  ============  =========  ============  ===========

The mean insertion at the slow corner fell from 2.80 ns on R6 to 2.18 ns,
because the trunk now has two buffers instead of six and no longer runs
along the north strip and back. What remains is the depth of the gated
branches: root, three to four levels of the macro tree, the clock gate, and
three to four levels behind it, which the builder matches on the ungated
registers with delay buffers.

The spread was not cut: 1.006 ns against 0.93 ns on R6. 31 pins arrive
after 2.45 ns, up to 2.80 ns: bank 5's table word registers, one clone of
``s10_valid`` and one spare flop, all in P2's channel. Their leaves were
moved onto their side of P2's upper SRAM, and the branch buffer that drives
them (``clkbuf_5_2_0_clk_regs``) stayed in P1's channel, so the wire between
them runs round the SRAM's end, where the builder had balanced the straight
distance. At the other end, 323 pins arrive before 1.95 ns, from 1.79 ns,
among them bank 7's read registers behind their bank's clock gate in P3's
channel. Without the 31 late pins the spread would be 0.76 ns. Hold is met
at every corner and the clocks check passes, so the spread stays open, for
a tree that balances the moved branches.

SRAM clocks
-----------

The SRAMs clock 0.3 ns (``SRAM_CLOCK_EARLY``, slow corner) ahead of their
read registers, as before. On R8 the worst hold slack at an SRAM input is
0.069 ns over both corners, with none under 0.05 ns, and the update into
A_DIN has 0.567 ns of setup slack. Both sides keep margin, so the offset
stays.

Stages
------

The stage report of the final database at the slow corner
(``views/dmap_stages.rst``). Delay is the data delay from the launching clock
pin with ideal clocks, which the window judges. Setup and skew come from
the same path on the propagated tree.

==========  ======  =====  =====  ======  ===================================================  ===================================================
stage       delay   slack  setup  skew    start                                                end
==========  ======  =====  =====  ======  ===================================================  ===================================================
s00         5.901   0.884  0.347  2.052   ``sym_tdata[0]`` (port, not judged)                  ``u_input.s00_data[0]``
s01         4.770   2.005  0.359  -0.103  ``u_input.s00_data[8]``                              ``u_cordic.s01_cordic_y[9]``
s02         5.753   1.004  0.375  -0.061  ``u_cordic.s01_cordic_y[11]``                        ``u_cordic.s02_cordic_x[12]``
s03         5.978   0.803  0.351  -0.011  ``u_cordic.s02_cordic_x[4]``                         ``u_cordic.s03_cordic_x[11]``
s04         5.543   1.213  0.375  -0.486  ``u_cordic.s03_cordic_y[12]``                        ``u_cordic.s04_cordic_y[12]`` clone 1
s05         6.029   0.673  0.422  -0.315  ``u_cordic.s04_cordic_y[12]``                        ``u_context.g_decision[1].s05_decision[2]``
s09         6.318   0.319  0.495  0.233   ``g_bank[0]`` SRAM ``A_DOUT[23]``                    ``g_bank[0].u_bank.s09_read_point[23]``
s10         6.477   0.288  0.368  0.052   ``s10_valid`` clone 13                               ``g_lane[7].u_lane.s10_square_q[13]``
s11         6.138   0.398  0.597  0.261   ``g_lane[4].u_lane.s10_square_i[5]``                 ``g_lane[4].u_lane.s11_distance[19]``
s12         6.367   0.417  0.349  0.151   ``g_lane[5].u_lane.s11_distance[10]``                ``u_maxlog.g_lanes8.s12_fixed_20[9]``
s13         6.367   0.417  0.351  0.149   ``g_lane[5].u_lane.s11_distance[10]``                ``u_maxlog.g_lanes8.s13_fixed_20[9]``
s14         5.866   0.860  0.404  -0.096  ``u_maxlog.g_lanes8.s13_fixed_10[2]``                ``u_maxlog.s14_difference[21]`` clone 1
s15         5.846   0.930  0.356  0.083   ``u_ring_node.scale[2]``                             ``u_llr.s15_product[50]``
s16         4.576   2.174  0.384  -0.088  ``u_llr.s15_product[88]``                            ``u_llr.s16_llr[20]``
SRAM write  6.774   0.995  -0.639 -0.432  ``g_bank[0].u_bank.s09_bank_shift[0]`` clone 2       ``g_bank[0]`` SRAM ``A_DIN[59]``
==========  ======  =====  =====  ======  ===================================================  ===================================================

Every judged stage lies within the window of 3.676 to 7.352 ns. The longest
is the SRAM write path at 6.774 ns, which the SRAM's negative setup time on
A_DIN allows. Of the register stages s10 is the longest, at 6.477 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on commit 3de02c4 ended the sign-off
command with::

  SIGNOFF PASS dmap: 31 passed; not applicable: frozen, levels, record

and its figures went into runs/signoff.csv. Setup is +0.228 ns at the slow
corner in func and hold +0.062 ns at the fast corner in every mode; capture
and shift have 13.8 ns of setup slack at the slow corner. Power is 58.98 mW
at the typical corner on the workload, the static drop 0.161 % on VSS and
0.145 % on VDD, the register clock pins see at most 102 ps of slew at the
typical corner, and the clock arrival at the port registers lies within
0.20 ns of the mean. DRC, LVS, antennas and routing are clean with the spare
cells in, and equivalence and the gate-level runs pass.

Of the project's own checks in the same command, the four-state reset,
electromigration (worst 48.8 % of the Metal1 limit), update loop (+0.512 ns
into the read registers, +0.567 ns into A_DIN), stage report, floorplan
rules, utilization (57.06 % routed), clone list and hand-off SDCs passed.
Two failed on faults of their own, and passed on R8 once mended
(doc/signoff_checks.rst):

- scan shift, ``35 problems: scan flop ...s09_bank_shift[0]$_DFF_P__clone3 is
  on no chain``, because the second cloning pass gives a clone the data of a
  copy of its original's driver;
- the metal-only change, ``ODB-0370 Attempt to disconnect term A of
  dont_touch instance spare_0_11_buf_4``, and after that fix a pick of a
  spare's tie net. It then passed: ``spare_0_11_buf_4 into
  g_bank\[5\].u_bank.u_sram.write_data\[6\], 3 of 40327 nets routed again, 0
  violations, every other wire unchanged``.

``make release`` (``signoff run --release``) on the same build at commit
85afed4 then gave::

  SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels

with the twelve faults, the release ones included, each failing its check,
and every recorded figure within 2 %.

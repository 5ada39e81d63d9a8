B0: the clock tree of stepping B0
==================================

Stepping B0 rebuilds the ``clk`` tree so that every timed register pair in
mode ``func`` sees at most 0.30 ns of launch-to-capture skew at the slow
corner, while the mean insertion of ``clk`` and ``ring_clk`` stays within
50 ps of release 1.0 at every corner, because the chip balances both clocks
as pins against those figures. The spread over all register clock pins is
reported beside the 1.006 ns of 1.0 but is not a bar. ``make skew-check``
measures all three on a sign-off run's own layout and parasitics.

The check
---------

``scripts/clock_skew.tcl`` runs once a corner, with only that corner's
Liberty loaded (the kit's standard cells and ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
whose fast model is characterised at -55 C). It reads ``layout/final.odb``
and ``parasitics/CORNER.spef`` of the sign-off folder, with the SPEF's own
divider, and ``constraints/dmap_func.sdc`` with the tree built, clocks
propagated, OCV analysis and recovery checks on. The three corners run at
once on one thread each, in about 40 s.

- Every register and SRAM clock pin gets its arrival at the active edge,
  midway between early and late, as the port budgets and the flow's clock
  report count it. The skew of a pair is the capture pin's arrival less the
  launch pin's, so the 5 % derate of sign-off does not show up as skew and
  no uncertainty is included.
- The endpoints are those of one path to every endpoint of every path group
  in ``func`` (setup, recovery and clock-gating checks). For each endpoint
  every startpoint of its fan-in cone is taken, over the arcs that the case
  analysis leaves enabled. The worst path's own startpoint must be among
  them, or the check fails.
- Pairs of two registers on one clock are held to the bar. Pairs with an
  SRAM clock pin at either end and pairs into a clock gate are listed apart,
  because those pins sit early in the tree by design. Pairs between ``clk``
  and ``ring_clk`` are left out, since their paths are bounded with
  ``-ignore_clock_latency``. Ports start or end no register pair.
- Every pair that is listed, and every pair beyond the bar until a timed one
  is found, is searched again from its launch pin, so only pairs with a
  timed path are listed or judged. The counts of pairs beyond the bar and
  the group summary are over the whole fan-in.

Hold paths use the same pairs, because no exception in ``func`` removes a
path between two registers of one clock. The check is not run in modes
``shift`` and ``capture``, and ``ring_clk`` pairs are held to the same
0.30 ns.

Each run prints one line a figure and a verdict for each bar, writes the
same lines with the arrivals by unit and region to ``CORNER.rpt``, and
fails on a bar, a missing file, a loaded net without parasitics or a
session that stops without its own FAIL line.

Before
------

We ran ``make skew-check SKEW_SIGNOFF=build/signoff/dmap`` (1.0) and
``SKEW_SIGNOFF=build/signoff/dmap_eco1`` (1.1). Both fail the skew bar and
pass the insertion bars, as expected of the tree that B0 replaces. Each
covers 7,751 endpoints, 89,221 register pairs on 1.0 and 89,944 on 1.1,
about 1,860 pairs with an SRAM, 59 pairs into clock gates, and 618 pairs
between the clocks left out.

======================  =========  ===============  ===============
figure                  corner     release 1.0      release 1.1
======================  =========  ===============  ===============
worst skew (bar 0.30)   slow       +0.804 ns FAIL   +0.806 ns FAIL
pairs beyond 0.30 ns    slow       11,776           11,776
worst skew              typical    +0.627 ns        +0.628 ns
worst skew              fast       -0.519 ns        -0.520 ns
``clk`` insertion       slow       2.177 ns         2.177 ns
``clk`` insertion       typical    1.391 ns         1.391 ns
``clk`` insertion       fast       0.953 ns         0.953 ns
``ring_clk`` insertion  slow       0.806 ns         0.806 ns
``ring_clk`` insertion  typical    0.512 ns         0.512 ns
``ring_clk`` insertion  fast       0.343 ns         0.343 ns
``clk`` spread          slow       1.006 ns         1.008 ns
``clk`` spread          typical    0.763 ns         0.765 ns
``clk`` spread          fast       0.618 ns         0.619 ns
``ring_clk`` spread     slow       0.157 ns         0.157 ns
``ring_clk`` spread     typical    0.107 ns         0.107 ns
``ring_clk`` spread     fast       0.079 ns         0.079 ns
======================  =========  ===============  ===============

A positive skew means the capture clock is late, which costs hold. A
negative one costs setup. The ten worst register pairs at the slow corner
are the same on both releases. Every one of them has clone 1 of
``s10_valid`` in P2's channel at one end, clocked at 2.792 ns, within 4 ps
of the latest register in the block. They are given here for 1.0, and 1.1
is within 2 ps.

====  =========  =================================  ==========================================  ===================
rank  skew       launch (arrival)                   capture (arrival)                           check, slack
====  =========  =================================  ==========================================  ===================
1     +0.804 ns  ``u_core_reset.stage2``, corridor  ``s10_valid`` clone 1, P2 channel           recovery, 2.449 ns
                 (1.988 ns)                         (2.792 ns)
2     -0.801 ns  ``s10_valid`` clone 1 (2.792 ns)   ``g_lane[4].u_lane.s10_square_i[13]``,      setup, 0.324 ns
                                                    P2 channel (1.992 ns)
3     -0.800 ns  same                               ``s10_square_i[14]`` (1.992 ns)             setup, 0.338 ns
4     -0.800 ns  same                               ``s10_square_i[35]`` (1.992 ns)             setup, 0.301 ns
5     -0.800 ns  same                               ``s10_square_i[9]`` (1.992 ns)              setup, 0.507 ns
6     -0.800 ns  same                               ``s10_square_i[11]`` (1.993 ns)             setup, 0.317 ns
7     -0.799 ns  same                               ``s10_square_i[33]`` (1.993 ns)             setup, 0.208 ns
8     -0.799 ns  same                               ``s10_square_i[32]`` (1.993 ns)             setup, 0.185 ns
9     -0.799 ns  same                               ``s10_square_i[34]`` (1.993 ns)             setup, 0.103 ns
10    -0.799 ns  same                               ``s10_square_i[12]`` (1.993 ns)             setup, 0.273 ns
====  =========  =================================  ==========================================  ===================

The pairs listed apart are of the same size. The worst with an SRAM is
-0.827 ns, from ``u_ring_node.mag_outer15_i[4]`` in P2's channel
(2.426 ns) to the early ``A_CLK`` of bank 3 (1.599 ns), with 1.570 ns of
setup slack. The worst into a clock gate is -1.049 ns, from
``u_context.newest`` clone 1 to ``u_context.g_decision[1].u_gate`` in P1's
channel.

Where the skew is
-----------------

The register groups with the most pairs beyond 0.30 ns at the slow corner
(1.0, and 1.1 within 1 ps) show where the tree must be balanced:

=======  ==========  =======================================  ========================
pairs    worst       capture group                            launch group
=======  ==========  =======================================  ========================
1,693    -0.404 ns   ``g_lane[4]``, P2 channel                ``g_bank[4]``, P2 channel
1,692    +0.515 ns   ``g_lane[3]``, P1 channel                ``g_bank[3]``, P1 channel
1,692    +0.427 ns   ``g_lane[7]``, corridor                  ``g_bank[7]``, P3 channel
1,692    +0.333 ns   ``g_lane[6]``, corridor                  ``g_bank[6]``, P3 channel
618      +0.433 ns   ``g_lane[4]``, P1 channel                ``g_lane[4]``, P2 channel
591      -0.375 ns   ``u_cordic``, P0 channel                 ``u_cordic``, P0 channel
289      +0.586 ns   ``g_bank[5]``, P2 channel                ``u_context``, P1 channel
289      +0.555 ns   ``g_bank[4]``, P2 channel                ``u_context``, P1 channel
286      -0.462 ns   ``g_bank[7]``, P3 channel                ``u_context``, P1 channel
154      -0.801 ns   ``g_lane[4]``, P2 channel                top level, P2 channel
=======  ==========  =======================================  ========================

The arrivals by region at the slow corner (1.0) tell the same story:

==============  =====  ==================  =========
region          pins   arrival             mean
==============  =====  ==================  =========
P0 channel      486    1.905 to 2.360 ns   2.210 ns
P1 channel      472    1.799 to 2.441 ns   2.209 ns
P2 channel      355    1.992 to 2.796 ns   2.311 ns
P3 channel      233    1.790 to 2.017 ns   1.878 ns
corridor        1126   1.861 to 2.343 ns   2.167 ns
bay             102    1.865 to 2.264 ns   2.192 ns
==============  =====  ==================  =========

- P2's channel holds the late tail. Bank 5's registers run up to 2.796 ns
  and the top-level registers there up to 2.793 ns, while ``g_lane[4]`` in
  the same channel sits at 2.00 ns.
- ``g_lane[4]`` is split between P1's channel (2.42 ns) and P2's
  (2.00 ns), which puts 0.42 ns inside one lane.
- P3's channel is the earliest (mean 1.878 ns), so the lanes 6 and 7 that
  it feeds in the corridor see up to +0.43 ns.
- The registers of every bank capture from ``u_context`` in P1's channel
  with a worst skew of 0.33 to 0.59 ns in size.

Showing that it fails
---------------------

Each bar was seen to fail on a bad input, with 1.0 at the slow corner:

- ``SKEW_TOLERANCE=0.0005``: both insertion bars fail at -0.001 ns.
- The typical corner's insertion figures given as the slow corner's: ``clk``
  fails at +0.784 ns and ``ring_clk`` at +0.294 ns.
- The fast SPEF placed under the slow corner's name in a copy of the
  sign-off folder: ``clk`` insertion reads 2.061 ns and fails at -0.117 ns.
- A sign-off folder that does not exist: every corner fails with ``no
  database``, and so does the target.
- ``SKEW_LIMIT=1.0``: the skew bar passes at +0.804 ns and the target
  passes, which shows that the 0.30 ns bar is what fails 1.0.

Notes
-----

- The check reads the flow platform's Liberty, as the flow and sign-off
  do (standard cells revision 0.1.3). The kit's own copy in the PDK is
  revision 0.1.4 and reads 1 to 2 ps less at every corner.
- The pair counts beyond the bar and the group table are over the fan-in
  cones. Only the listed pairs and the worst pair were searched again as
  timed paths, and none of them lacked one.

After: stepping B0
------------------

``make skew-check SKEW_SIGNOFF=build/signoff/dmap_b0`` on the sign-off of
run B0-D, the signed-off layout of release 1.2 (runs/b0_stepping.rst),
covers 7,743 endpoints and 88,243 register pairs, and fails the skew bar
and five of the six insertion bars. The column B0-B is the run before,
whose tree B0-D keeps; the round after detailed routing of B0-D sized two
leaf drivers up and laid one trunk net again on the default rule.

======================  =========  ===============  ===============  ===============
figure                  corner     release 1.1      B0-B             B0-D (1.2)
======================  =========  ===============  ===============  ===============
worst skew (bar 0.30)   slow       +0.806 ns FAIL   +0.914 ns FAIL   +0.863 ns FAIL
pairs beyond 0.30 ns    slow       11,776           17,498           17,278
worst skew              typical    +0.628 ns        +0.582 ns        +0.517 ns
worst skew              fast       -0.520 ns        +0.416 ns        +0.379 ns
``clk`` insertion       slow       2.177 ns         2.808 ns FAIL    2.780 ns FAIL
``clk`` insertion       typical    1.391 ns         1.770 ns FAIL    1.754 ns FAIL
``clk`` insertion       fast       0.953 ns         1.200 ns FAIL    1.189 ns FAIL
``ring_clk`` insertion  slow       0.806 ns         0.888 ns FAIL    0.888 ns FAIL
``ring_clk`` insertion  typical    0.512 ns         0.562 ns FAIL    0.563 ns FAIL
``ring_clk`` insertion  fast       0.343 ns         0.379 ns         0.379 ns
``clk`` spread          slow       1.008 ns         1.217 ns         1.390 ns
``clk`` spread          typical    0.765 ns         0.745 ns         0.829 ns
``clk`` spread          fast       0.619 ns         0.512 ns         0.531 ns
======================  =========  ===============  ===============  ===============

The ten worst pairs of B0-D at the slow corner (launch to capture, from
the check's report):

====  =========  ==========================================================  ==========================================================
rank  skew       launch (arrival)                                            capture (arrival)
====  =========  ==========================================================  ==========================================================
1     +0.863 ns  ``u_cordic.s04_point[8]`` (P0 channel, 1.922 ns)            ``g_bank[0].u_bank.s09_read_point[25]`` (2.785 ns)
2     -0.837 ns  ``u_context.g_decision[0].s05_point[10]`` (2.755 ns)         ``u_cordic.s04_cordic_x[7]`` (1.918 ns)
3     +0.835 ns  ``u_cordic.s04_point[10]`` (1.920 ns)                       ``u_context.g_decision[0].s05_point[10]`` (2.755 ns)
4     +0.833 ns  ``u_cordic.s04_point[0]`` (1.921 ns)                        ``u_context.g_decision[0].s05_point[0]`` (2.754 ns)
5     -0.832 ns  ``u_context.g_decision[0].s05_point[0]`` (2.754 ns)          ``u_cordic.s04_point[6]`` (1.922 ns)
6     +0.832 ns  ``u_cordic.s04_point[8]`` (1.922 ns)                        ``u_context.g_decision[0].s05_point[8]`` (2.754 ns)
7     +0.832 ns  ``u_cordic.s04_point[4]`` (1.922 ns)                        ``u_context.g_decision[0].s05_point[4]`` (2.754 ns)
8     +0.783 ns  ``u_context.g_decision[1].s05_decision[0]`` (corridor       ,  ``u_update_ctrl.writeback_context[0]`` (corridor,
                 2.374 ns)                                                   3.156 ns)
9     -0.757 ns  ``g_bank[1].u_bank.s09_read_point[17]`` (2.679 ns)           ``u_cordic.s04_point[8]`` (1.922 ns)
10    +0.748 ns  ``u_cordic.s04_point[1]`` (1.919 ns)                        ``u_context.g_decision[0].s05_point[1]`` (2.668 ns)
====  =========  ==========================================================  ==========================================================

Every one of them has over 4.7 ns of setup slack; pairs 2, 5 and 9 end on
a scan input (SCD). The CORDIC registers of stage 4 behind their clock
gate ``u_cordic.u_gate_s04`` arrive at 1.92 ns, where B0-B's list had
CORDIC registers at 2.10 ns. The round after detailed routing gave the
driver of that gate's leaf net (``clkbuf_leaf_0_clk_branch_corridor0``)
the next size, since the gate's clock pin was the slowest of the layout
(0.235 ns at the slow corner); we did not time that change alone. The largest groups beyond the bar are still the
lanes into the max-log unit in the corridor and the bank registers of P1
and P2 from the context and update control. The branches were balanced by
their mean arrivals only, and the tree's sizing and the moved gates left
each branch's gated and ungated registers up to 1.4 ns apart, so the spread
grew although no leaf runs round an SRAM end.

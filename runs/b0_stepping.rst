B0: stepping B0 (release 1.2)
=============================

Stepping B0 is a new layout of the 1.1 function in the outline, pins and
supply pins of release 1.0. It answers the three findings that need new
base layers (RR-1, RR-2 and the missing fill) and cuts the power for the
goal of 53.0 mW. The flow is that of 1.0 in the flow variant ``b0``
(``flow/stages_b0.mk``, ``flow/config_b0.mk`` and
``flow/config_b0_route.mk``), built by ``make b0-final`` on 8 threads and
signed off as level ``dmap_b0``.

Sources
-------

The RTL is that of 1.1 (``rtl/`` with ``eco/rtl.patch``) and two power
patches in ``b0/``, each naming the line of the power breakdown of 1.1
(``runs/b0_power.rst``) that calls for it:

- ``b0/rtl_1_bank_table_gate.patch``: each bank's table read-back word
  (224 flops, 1.33 mW in 1.1) loads only on a table read and is clocked
  through a gate of its own.
- ``b0/rtl_2_ring_request_gates.patch``: the ring node's core-side copy of
  the settings (111 flops, loaded on an apply), the counter snapshot (96
  flops) and the table read-back word (28 flops) get a gate each.

Both keep every port cycle-exact: a register that loaded on its enable now
loads on a clock that the same enable gates, and the gates take
``scan_en`` as the other gates do. The locked bench passes on the B0 RTL
(16 of 16 runs, 2.000 cycles a symbol, 17 cycles from the port), coverage
passes, the mutants of the default draw give the same two survivors as 1.1,
and both freeze faults of 1.1 are caught on the B0 sources.

Clock tree
----------

The tree is built in four steps (``flow/clock_branches.tcl`` before the
tree builder, ``flow/cts_post_b0.tcl`` after it):

- Every sink of ``clk`` goes behind a branch buffer: one at the mouth of
  each channel for the sinks between its two SRAMs, and three for the
  corridor, the north strip and the bay, split from north to south. The
  tree builder then builds each branch on its own sinks, so no branch
  reaches into another channel round the end of an SRAM.
- The builder's root between the port and the branch buffers is replaced
  by a trunk of ``sg13g2_buf_16`` from the north pin down the corridor, one
  every 500 um, the first at the pin. Each branch buffer hangs on the trunk
  buffer nearest its mouth.
- Clock gates further than 50 um from their tree move next to its first
  buffer. The leaves take the smallest buffer that holds 0.15 ns of slew at
  the slow corner, and every other buffer of ``clk`` the smallest of
  ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that holds 0.25 ns. The tree of
  ``ring_clk`` keeps the builder's sizes.
- Each branch is brought up to the latest branch's mean register arrival
  less 0.1 ns by ``sg13g2_buf_2`` pads in front of its branch buffer.

Repair before routing
---------------------

The wire estimates of B0 carry the fill that is drawn after routing
(``flow/layer_rc_b0.tcl``: the fitted capacitance of 1.0 times each
layer's fill factor from a filled copy of 1.1, Metal2 1.094, Metal3 1.161,
Metal4 1.145, Metal5 1.076), so that every repair before routing works
against the filled layout. After the repairs of 1.0 on the global routes,
the drive rule of ``runs/b0_slew_test_set.rst`` (``flow/drive_rule.tcl``)
holds every signal driver to 1.10 ns of estimated slew at the slow corner,
or 0.6 ns on a path with less than 0.2 ns of slack, by a stronger size or a
``sg13g2_buf_4`` next to it. It runs last, since the repairs before it
still push drivers over. The ECO round after detailed routing then extracts
with rules that carry the fill of a filled copy of the routed database
(``flow/eco_b0.tcl`` and ``scripts/fill_rules.py``).

Fill
----

- Decap: ``flow/decap.tcl`` fills the free row sites with
  ``sg13g2_decap_4`` before detailed routing, which carries more Activ for
  its area than ``sg13g2_decap_8``. Gaps under four sites keep the plain
  fill cells. The round after detailed routing takes out every filler and
  decap, so that its new and resized cells find room, and puts the decaps
  back (``flow/decap.tcl``) before its own detailed routing.
- Metal: ``flow/fill_stage.tcl`` runs ``flow/metal_fill.tcl`` on the
  database after the ECO round, in place of the flow's fill step. Metal1
  to Metal5 and TopMetal1 are filled in tiles by ``density_fill`` with the
  kit's filler rules (``flow/fill_rules.json``), clear of the SRAMs and
  their halos and 1.0 um from every clock wire. Nothing is drawn on
  TopVia2 or TopMetal2.
- Outline: the kit's density deck takes the block's area from prBoundary,
  or else from the bounding box, which counts the notch of the L as empty.
  ``flow/gds_boundary.py`` writes the outline of the L on prBoundary (189/0)
  into the GDS after it is streamed.
- Sign-off sees the fill through its extraction rules. OpenRCX reads no
  fill shape (runs/b0_fill.rst), so ``scripts/fill_rules.py`` extracts a
  copy of the filled database with the fill as grounded wires and without
  it, fits a capacitance per layer, and writes the kit's nominal rules with
  each layer scaled by its fill factor and by the corner spread. The flow's
  final extraction and the three sign-off corners (``[[corner]]`` in
  ``signoff/dmap_b0.toml``) use them. The factors are committed in
  ``signoff/dmap_b0_fill_factors.txt``, and sign-off compares them with
  those of the build (``[[rebuilt]]``).

With and without fill
~~~~~~~~~~~~~~~~~~~~~

``make b0-nofill-compare`` runs sign-off's slack, clock, electrical and
power checks on the layout of run B0-D once more, with the kit's nominal
rules and corner spread alone (every fill factor 1), and ``make
skew-check`` on that run. The fill stands in the database in both; only
the extraction differs, since OpenRCX reads no fill shape
(runs/b0_fill.rst).

=======================================  ==================  ==================
figure (sign-off's checks, run B0-D)     with fill           without fill
=======================================  ==================  ==================
setup, slow corner                       +0.154 ns           +0.226 ns
hold, fast corner                        +0.043 ns           +0.038 ns
worst slew, slow (SRAM ``A_DIN``)        0.570 ns            0.518 ns
worst load, slow (SRAM ``A_DOUT``)       63.38 fF            59.36 fF
worst clock-pin slew, typical            126.2 ps            118.1 ps
power, typical corner, workload          48.79 mW            48.02 mW
``clk`` mean insertion, slow             2.780 ns            2.718 ns
``clk`` spread, slow                     1.390 ns            1.363 ns
worst register-pair skew, slow           +0.863 ns           +0.883 ns
register pairs beyond 0.30 ns, slow      17,278              17,116
=======================================  ==================  ==================

The fill costs 72 ps of setup, 4 fF on the most loaded SRAM output, 8 ps
of clock-pin slew, 0.77 mW and 62 ps of ``clk`` insertion at the slow
corner; hold moves the other way by 5 ps on another path.

Insertion: three attempts
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip balances ``clk`` as a pin with the mean insertion of 1.0, 2.178 ns
at the slow corner. B0 misses it: every tree that met the power goal came
out later than 1.0, and pads on the trunk can only add delay. The figures
below are the flow's clock report after the tree (placement parasitics,
slow corner). The first three lines are trials of the tree step alone on
the placed B0 database, scripts in the build folder and not kept; the
others are runs of the committed flow.

=====================================================  ==============  ============  ===========
tree                                                   mean insertion  spread        tree power
=====================================================  ==============  ============  ===========
builder's tree, all ``sg13g2_buf_16`` (as 1.0)         2.184 ns        0.606 ns      14.4 mW
branches, trunk, leaves sized, uppers ``buf_16``       2.301 ns        0.416 ns      11.4 mW
branches, trunk, leaves sized, uppers ``buf_8``        2.419 ns        0.410 ns      8.5 mW
run B0-A: uppers ``buf_4``, fill-aware estimates       3.136 ns        0.736 ns
run B0-B: uppers ``buf_8``, three corridor branches,   2.910 ns        1.177 ns
gates moved to their trees
=====================================================  ==============  ============  ===========

The tree power is OpenSTA's clock group at the slow corner with default
activity, a relative figure only. Each branch is as late as its deepest
clock gate's branch: the gate (``sg13g2_slgcp_1``, the kit's only size),
the wire to its tree and the gated tree below it. The builder pads the
ungated registers of a branch up to that depth, and the balancing pads the
other branches up to the latest. Sizing the tree down for power lengthens
exactly those paths. Three attempts were made at the trunk end and at the
gates: the first trunk buffer at the pin (0.12 ns earlier), the first buffer
after each gate sized for the earliest clock and the gates moved next to
their trees (0.17 ns earlier on the latest branch), and the corridor split
into three branches. None brought the mean under 2.6 ns with the sizes that
the power goal needs, so the target stands open with the figures of the
signed-off layout below.

Runs
----

Run B0-A (uppers ``sg13g2_buf_4``) reached global route at -0.945 ns with
1,570 endpoints over, behind a tree spread of 0.74 ns, and was stopped.
Run B0-B is the layout of this record (flow of commit 94e4f60, 8 threads):

==========================  =======================  ============================
step                        result                   source
==========================  =======================  ============================
placement                   setup -0.39 ns           ``3_place_timing.rpt``
tree                        setup -0.024 ns, hold    ``4_cts_timing.txt``
                            +0.072 ns
global route                setup -0.044 ns, no      ``5_1_grt_timing.txt``
                            overflow
drive rule                  118 drivers flagged, 62  ``5_1_grt_drive_rule.txt``
                            resized, none buffered,
                            55 left, setup -0.111
                            ns
detailed route              0 violations, 3 rounds   ``5_2_route.log``
                            of antenna repair, 48
                            minutes
ECO round, before           setup +0.040 ns, hold    ``5_4_eco.txt``
                            +0.002 ns, 8 load
                            misses, clock pin slew
                            0.235 ns
ECO round, after            setup -0.114 ns (17      ``5_4_eco.txt``
                            endpoints), 28 slew and
                            6 load misses, clock
                            pin slew 0.367 ns
final, extracted            setup -0.107 ns, hold    ``6_final_timing.txt``
                            +0.006 ns, 213 hold
                            buffers
==========================  =======================  ============================

The drive rule could resize but not buffer: on the B0 database
``insert_buffer`` stopped with EST-0104 (inconsistent parasitics state) in
every session we tried, in the global-route step and in a step of its own,
while the same script buffered 32 drivers on the 1.0 database. The round
after detailed routing of B0-B then buffered 14 slow drivers and 22 clock
pins, and its ``repair_design`` inserted three fanout buffers on nets that
had no parasitics yet in its session (``fanout17749`` and ``fanout17751``
came out at about 500 fF against 300). That round came out worse than it
went in (setup -0.114 ns against +0.040 ns, 28 slew and 6 load misses).
The cause of EST-0104 was traced later: each ``replace_cell`` that the rule
tries before it buffers leaves nets marked for a new estimate, and
``insert_buffer`` refuses to start while any is marked. With a new estimate
before each buffer, the rule buffers 63 drivers on B0's global route and
leaves none over it (runs/b0_slew_test_set.rst, On stepping B0); the layout
of release 1.2 does not carry that edit.

Run B0-C: the round after detailed routing anew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run B0-C keeps every stage of B0-B up to detailed routing (their stage
keys are unchanged, and a clean clone rebuilt ``5_1_grt.odb`` and
``5_4_routed.odb`` with the same MD5) and replaces the round after it
(``flow/eco_b0.tcl``, ``flow/eco_steps_b0.tcl``, ``flow/eco_b0.mk``). We
first read the routed database with the sign-off's own extraction rules in
all three modes and corners (``5_4_routed.odb``, one OpenSTA session a
mode and corner, scripts in the build folder): setup +0.039 ns, hold
+0.002 ns in ``func``; 8 load misses at the slow corner (two bank table
words, one ``sg13g2_nor2_2`` and five SRAM outputs at 65 to 71 fF against
64 fF, each into one buffer about 200 um away); 3 clock pins over 150 ps
at the typical corner (up to 167 ps); and in ``shift`` and ``capture``
hold -0.136 ns into the ring node's apply synchronizer from ``scan_in[1]``,
-0.05 ns into a bank's scan input and removal -0.046 ns of ``rst_n`` at the
core reset synchronizer. The functional SDC that the round reads does not
time the test modes. The round now:

- buffers no clock pin and no slow driver (the steps of release 1.0 are
  set off in ``flow/eco_b0.mk``), and gives the driver of each clock net
  whose pins are slower than 0.20 ns at the slow corner the next size
  (two ``sg13g2_buf_8`` to ``sg13g2_buf_16``);
- gives each signal driver slower than 1.5 ns at the slow corner, the bar
  of the round of 1.0, the weakest stronger size that brings it under
  (five ``sg13g2_sdfrbpq_1`` to ``_2``); four drivers have no stronger
  size (two ``sg13g2_nor2_2``, one ``sg13g2_xor2_1`` and one
  ``sg13g2_a21o_2``, 1.60 to 1.96 ns) and stay, listed;
- for each net over a slew or load limit, takes the weakest stronger size
  of its driver that clears it, or else moves its single load to 0.6 of
  its distance from the driver (the five buffers behind the SRAM outputs
  and the load of the ``sg13g2_nor2_2``); a buffer would be listed as a
  miss, and none was needed;
- repairs setup by sizing and hold as before, and then the hold and
  removal checks of ``shift`` on top of the functional SDC: ``scan_en``
  and ``scan_mode`` at 1, and the ports that the shift SDC times against
  ``clk`` given that input delay beside their functional one;
- lays the trunk net ``clk_trunk_net_1_16842`` again on the default rule
  (below, Sign-off).

Its report (``5_4_eco.txt``):

===========================================  ==================================  ==================================
figure (the round's extraction)              run B0-B                            run B0-D
===========================================  ==================================  ==================================
before: setup, slow                          +0.040 ns                           +0.040 ns
before: hold, fast (``func``)                +0.002 ns                           +0.002 ns
before: load misses, slow                    8                                   8
before: worst clock pin, slow                0.235 ns                            0.235 ns
buffers for slew, load or fanout             14 slow drivers, 22 clock           none
                                             pins, 8 by ``repair_design``
cells resized                                5                                   15 (2 clock drivers, 5 slow
                                                                                 drivers, 8 for setup)
loads moved                                  none                                6
hold buffers                                 7 (``func``)                        11 (8 ``func``, 3 ``shift``)
nets routed again                            155                                 110 (85 changed by the edits)
after: setup, slow                           -0.114 ns, 17 endpoints             +0.149 ns
after: hold, slow and fast                   +0.041 / +0.005 ns                  +0.144 / +0.044 ns
after: slew and load misses                  28 and 6                            0 and 0
after: worst clock pin, slow                 0.367 ns                            0.184 ns
===========================================  ==================================  ==================================

The changed cells and nets are listed in ``5_4_eco_changes.txt``. Run B0-C
was the same round without the stronger sizes for slow drivers: its
sign-off read one load miss, 301.2 fF against 300 fF at the slow corner on
``g_bank[2].u_bank.table_word[4]`` (``sg13g2_sdfrbpq_1``, 1.887 ns of
slew), which the round's own extraction had under the limit. The bar of
1.5 ns, kept from the round of 1.0 but met by sizes alone, takes that
driver and four more like it to ``sg13g2_sdfrbpq_2`` (run B0-D).

Clock figures of the final layout of run B0-D, flow's clock report (one
corner a session), against release 1.0 and run B0-B:

========================  ===========  ===========  ===========
figure                    slow         typical      fast
========================  ===========  ===========  ===========
``clk`` mean, 1.0         2.178 ns     1.393 ns     0.954 ns
``clk`` mean, B0-B        2.808 ns     1.770 ns     1.200 ns
``clk`` mean, B0-D        2.780 ns     1.754 ns     1.189 ns
``clk`` spread, 1.0       1.006 ns     0.764 ns     0.618 ns
``clk`` spread, B0-B      1.217 ns     0.745 ns     0.512 ns
``clk`` spread, B0-D      1.390 ns     0.829 ns     0.531 ns
``ring_clk`` mean, 1.0    0.807 ns     0.512 ns     0.344 ns
``ring_clk`` mean, B0-B   0.888 ns     0.562 ns     0.379 ns
``ring_clk`` mean, B0-D   0.888 ns     0.563 ns     0.379 ns
========================  ===========  ===========  ===========

The fill factors of the final database of B0-D
(``signoff/dmap_b0_fill_factors.txt``) are Metal2 1.068, Metal3 1.174,
Metal4 1.147 and Metal5 1.059.

Sign-off
--------

``make signoff-b0 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on run B0-D
(commit 82771d3, whose views/b0 are those of this layout) gave::

  SIGNOFF PASS dmap_b0: 32 passed; not applicable: levels, record

in modes ``func``, ``shift`` and ``capture`` at the slow, typical and fast
corners, with the locked limits, the power goal and the [frozen] table
(ports, pins, pin order and outline of 1.0, TopVia2 and TopMetal2 empty).
Its 15 figures are recorded in runs/signoff.csv. From its report:

=====================================  ==========================================================
figure                                 run B0-D
=====================================  ==========================================================
setup, slow corner                     +0.154 ns (a lane 5 square register)
hold, fast corner, all three modes     +0.043 ns (a lane 1 distance register's scan input)
removal, fast corner                   +0.124 ns (``ring_rst_n`` into the ring reset synchronizer)
clock-pin slew, typical corner         126.2 ps worst, 0 of 3,113 pins over 150 ps
slew and load, slow corner             0 pins over; worst SRAM ``A_DIN`` 0.570 of 0.595 ns,
                                       SRAM ``A_DOUT`` 63.38 of 64 fF
power, typical corner, workload        48.79 mW (goal at most 53.0; 1.1: 58.99 mW)
static drop                            0.098 % (VSS), 0.090 % (VDD)
routing, drc, lvs                      0 violations, 0 markers of 862 rules, LVS clean on the
                                       filled GDS
placed cells, cell area, wire          40,490; 555,304 um2; 2,143 mm
=====================================  ==========================================================

Earlier sign-off runs on the way:

- Run B0-B: ``SIGNOFF FAIL dmap_b0: 25 passed``, on setup (-0.107 ns), the
  test modes' hold (-0.124 ns) and the removal of ``rst_n``, 28 slew and 6
  load misses, 13 clock pins over 150 ps, and 68 spacing markers along
  ``clk_trunk_net_1``. That record put the markers on its round after
  detailed routing, which had laid the net again with its rule. That was
  wrong: the first round of B0-C left the trunk alone, and sign-off read
  the same 66 markers of routing (Metal2 to Metal5, every one on
  ``clk_trunk_net_1_16842``, which carries the trunk's rule of double
  width and spacing). They come from detailed routing, whose own check
  reported none. Why the router's check misses them on that net was not
  traced.
- Run B0-C, first round: slack, slew, load and clock-pin slew passed
  (setup +0.093 ns, hold +0.044 ns, 48.79 mW); routing and drc failed on
  the trunk markers alone.
- Run B0-C, with the trunk net laid again on the default rule: routing
  and drc passed; one load miss stayed (301.2 fF against 300 fF, above).

Own checks
~~~~~~~~~~

``make signoff-b0`` then ran the project's own checks on the same layout:
scan shift (2,947 flops on eight chains of the lengths of 1.0, 138 clones
shifting with their originals), four-state reset (RTL and netlist),
electromigration (worst 22.6 % of the Metal1 limit), update loop (read
registers +0.494 ns, ``A_DIN`` +0.527 ns), stage report (every judged stage
within its window), floorplan rules (16), utilization (56.49 % of the L,
routed), clone list (44 registers, 138 clones), the hand-off SDC check of
the views of 1.2 (within 0.005 ns of sign-off) and the LEF pins against 1.0
all pass. Two fail, on our own targets: ``make skew-check``
(runs/b0_clock_tree.rst, After) and the density probe, on the 800 um
windows that reach into the notch alone (below). So ``make signoff-b0``
ends with ``make signoff-b0: FAIL, see above`` although the sign-off
passes.

Release run
~~~~~~~~~~~

``signoff run signoff/dmap_b0.toml -j 6 --release`` on the same build, with
the B0-D figures written to runs/signoff.csv and only own rows in
``signoff/pending``, gave ``SIGNOFF PASS dmap_b0: 33 passed; not
applicable: levels``: nothing open, the record compared, and both freeze
faults caught on copies of the build.

Timing views, one corner a session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block's timing view written with several corners loaded takes the slow
corner's clock-to-output into the fast view, which hides hold misses at
the top. ``mk/views.mk`` writes each Liberty view in a session of its own
that reads only that corner's cells (``flow/views_liberty.tcl``). The
committed views show it: the first clock-to-output entry of
``llr_tvalid`` reads

=================  =========  =========  =========  ==========  ==========
views              slow       typ        fast       test slow   test fast
=================  =========  =========  =========  ==========  ==========
1.0 (``views/``)   2.997 ns   1.857 ns   1.236 ns   3.048 ns    1.256 ns
1.1 (``eco1/``)    2.997 ns   1.857 ns   1.236 ns   3.048 ns    1.256 ns
1.2 (``b0/``)      4.069 ns   2.514 ns   1.673 ns   4.121 ns    1.693 ns
=================  =========  =========  =========  ==========  ==========

Rebuild from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ac65ac3 next to the locked limits, with an empty
build folder, an empty HOME, a bare PATH and 8 threads, was started at
19:04 UTC, while the round after detailed routing was being rewritten in
the working copy:

- ``make signoff`` built and signed off levels ``dmap`` and ``dmap_eco1``
  from the RTL: ``SIGNOFF PASS dmap: 32 passed; not applicable: frozen,
  levels``, ``make signoff-dmap: every part passed``, ``SIGNOFF PASS
  dmap_eco1: 33 passed; not applicable: levels``, ``make signoff-eco1:
  every part passed``. It then started level ``dmap_b0`` with the round of
  commit 04c4916, which the working copy had already replaced, and we
  stopped it there.
- Beside it, ``make b0-route`` built the B0 stages up to detailed routing
  (19:05 to 20:30 UTC, detailed routing 3,758 s on a loaded machine).
- The clone was fast-forwarded to commit 82771d3 (round, fill factors and
  views of B0-D), and ``make signoff-b0`` (from 22:10 UTC) ran the round,
  the finishing steps, the views, the sign-off and the own checks:
  ``SIGNOFF FAIL dmap_b0: 32 passed; failed: record``, the record failing
  only because runs/signoff.csv had no row for ``dmap_b0`` at that commit.
  Its figures equal those recorded from the working build to the last
  digit (setup 0.15374 ns, hold 0.04339 ns, 48.794 mW). Its own checks gave what they gave in the
  working build: every check of 1.0, the hand-off SDC check and the LEF
  pins pass, and ``make skew-check`` and the density probe fail on the
  same figures (+0.863 ns and 17,278 pairs; the same six window markers),
  so the call ended with ``make signoff-b0: FAIL, see above`` at 23:41 UTC.
- Fast-forwarded to commit 8e9f7ff, which records those figures, ``signoff
  run signoff/dmap_b0.toml`` gave ``SIGNOFF PASS dmap_b0: 33 passed; not
  applicable: levels`` (23:14 to 23:49 UTC), the record check comparing
  all 17 items with the committed figures.

The routed, ECO, filled and final databases, the final DEF and the netlist
of all three levels in the clone have the same MD5 as in the working build
(``5_4_routed.odb``, ``5_route.odb``, ``6_1_fill.odb``, ``6_final.odb``,
``6_final.def``, ``6_final.v``), and ``make b0-views-manifest-check`` in
the clone passes against the committed views of 1.2. This was a rebuild
of the three levels from a clean clone, but in three calls on a clone that
moved with the commits, not one ``make signoff`` on one commit; the next
section gives the rebuild in one command.

Rebuild of the three levels in one command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` now builds the B0 layout and its views in the background
beside releases 1.0 and 1.1, since B0 reads nothing of the 1.0 build, and
signs off B0 once both are done (its [frozen] table reads the 1.0 final
database). A fresh clone of commit 90cb9ca next to the locked limits,
with an empty build folder, an empty HOME, a bare PATH and 8 threads a
flow, ran one ``make signoff`` from 00:48 to 04:09 UTC (12,028 s), on a
machine that also ran probes and one CI run beside it:

- ``SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels`` and
  ``make signoff-dmap: every part passed``;
- ``SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels`` and
  ``make signoff-eco1: every part passed``;
- the B0 layout and views built after 8,479 s (detailed routing
  3,586 s, the round after it 1,051 s);
- ``SIGNOFF PASS dmap_b0: 33 passed; not applicable: levels``, the record
  check comparing its figures with runs/signoff.csv;
- on B0 the own checks of 1.0 (scan shift on eight chains, reset on RTL
  and netlist, electromigration, update loop +0.494 ns and +0.527 ns,
  stage report, 16 floorplan rules, utilization 56.49 %, clone list,
  hand-off SDCs within 0.005 ns) and the LEF pins against 1.0 pass;
  ``make skew-check`` and the density probe fail on the own targets with
  the figures of this record (+0.863 ns, 17,278 pairs; the six window
  markers and the TopMetal2 minimum, which is allowed), so the command
  ended with ``make signoff: FAIL, see above``.

In the clone, the routed, ECO, filled and final databases, the final DEF
and the netlist of ``dmap``, ``dmap_eco1`` and ``dmap_b0`` have the MD5
of the working build, and ``make views-manifest-check``, ``make
eco1-views-manifest-check`` and ``make b0-views-manifest-check`` pass
against the committed views. The record check passed for each level (17
of 17 recorded items), and of the 107 figures in the sign-off reports of
``dmap_eco1`` and ``dmap_b0`` all but the bench's run time equal those of
the working build (that of ``dmap`` in the working build had been
overwritten by a stopped run, so its figures were compared by the record
check alone). Fast-forwarded to commit b294628 (records only), the clone
then gave ``signoff run signoff/dmap_b0.toml -j 8 --release``: ``SIGNOFF
PASS dmap_b0: 33 passed; not applicable: levels`` (04:23 to 04:53 UTC),
nothing open with the pending reasons of that commit, both freeze faults
caught. The later commits change records, the
pending reasons and the probe scripts, none of which a stage reads.

Density
~~~~~~~

``make b0-density-probe`` (the kit's density deck on the GDS of run B0-D,
with the drc rules) gives:

==========  =========  ===========  =========
layer       B0         1.1          minimum
==========  =========  ===========  =========
Activ       39.67 %    25.58 %      35 %
GatPoly     20.74 %    17.16 %      15 %
Metal1      42.54 %    22.22 %      35 %
Metal2      44.94 %    13.14 %      35 %
Metal3      46.14 %    15.95 %      35 %
Metal4      54.09 %    15.62 %      35 %
Metal5      46.30 %    12.02 %      35 %
TopMetal1   31.39 %    4.78 %       25 %
TopMetal2   0.00 %     0.00 %       25 %
==========  =========  ===========  =========

The figures of 1.1 are over the bounding box, those of B0 over the L
(prBoundary). The window rules AFil.g2 (two windows) and M1Fil.h to
M5Fil.h (one window each, from (1194.88, 625.06)) fail: the deck divides by
the whole 800 um window, and these reach into the notch. The markers stand
at the windows' centres. The window from (1194.88, 625.06) has 19.9 % of
its area in the L, so even a layer drawn solid there would leave it under
the 25 % minimum: only the chip, which fills the notch, can meet it. The
second Activ window, from (800.00, 625.06), has 59.5 % of its area in the
L. ``runs/probes/activ_window.py`` (read-only, on the GDS of run B0-D)
reads in it:

===============================================  ==============
figure, Activ window from (800.00, 625.06)       B0-D
===============================================  ==============
Activ in cells                                   136,997 um2
Activ filler                                     21,367 um2
together, share of the 800 um window             24.74 % (25 %)
short of AFil.g2                                 1,637 um2
area that ``flow/activ_fill.py`` leaves free     32,095 um2
filler share of that free area                   66.6 %
cells touching the window                        25,754 decap_4, 3,703 fill_4,
                                                 2,235 fill_2, 2,718 fill_1
===============================================  ==============

Denser filler cannot close it. At the kit's widest filler box (5.0 um,
AFil.a) and its spacing (1.0 um, AFil.b), a square grid covers 69.4 % of
open ground, so the free area could hold at most about 22,290 um2 of
filler, still about 720 um2 short. Two variants of the filler were run on
a scratch copy of the GDS without its filler: boxes down to 1.0 um
(AFil.a1) added none in the window, and a clearance of 2 um round the
SRAMs instead of their 10 by 5 um halo added 25,081 um2 over the block
but none in this window, where no SRAM stands (21,270 um2 there). What
could close it is the 3,703 ``sg13g2_fill_4`` in the window: they stand
in the sites of the decaps that the decap step takes out again for the
round after detailed routing, and ``sg13g2_decap_4`` carries 3.54 um2 of
Activ against 2.49 um2 for ``sg13g2_fill_4`` in the kit's layout, up to
about 3,880 um2 more. In the GDS of B0-D, 3,676 fill_4 lie wholly in the
window, and the Metal1 fill of the final stage comes within 0.18 um of the
interior of 3,655 of them (signal wires start on Metal2), where the
decap's own Metal1 stands. So the decaps would have to go into those
sites after the round and before the metal fill: a change to the final
database and its fill, which release 1.2 does not make.

Not done or not checked
-----------------------

- The readings of the routed database before the round (all three modes
  and corners with sign-off's rules) ran from scripts in the build folder
  that are not kept; the figures are those that the round's own report
  and the sign-off of B0-B repeat. The trials of the tree step (the first
  three lines of the insertion table) likewise.
- Why the router's own check misses the spacing markers of the trunk net
  under its rule was not traced. The cause of EST-0104 was traced, and the
  remedy judged at global route only (runs/b0_slew_test_set.rst); it is
  not in the layout of 1.2.
- The four slow drivers without a stronger size (1.60 to 1.96 ns at the
  slow corner) stay; the kit's limit is 2.507 ns and sign-off's slew and
  load pass.
- Decaps in the 3,703 ``sg13g2_fill_4`` sites of the second Activ window
  (Density, above) were not tried, since they change the final database.
- ``flow/cts_post_b0.tcl`` repeats the repair and report part of
  ``flow/cts_post.tcl``, which stays as it is so that release 1.0 keeps its
  stage keys, and the two sizing loops of ``flow/clock_sizing.tcl`` share
  their pin-slew search. Both are to be folded at the next change of the
  tree step, which reruns the layout anyway. The round of B0 wraps
  ``flow/eco.tcl`` (its ``repair_design``, ``repair_timing`` and
  ``detailed_route`` calls) instead of repeating it, for the same reason;
  its scan of slow signal drivers (``eco_b0::resize_slow_drivers``) repeats
  the eight lines of ``flow/slow_drivers.tcl`` that pick them, which the
  ECO key of 1.0 holds.
- The next layout has room to spend: the power is 4.21 mW under the goal,
  which a tree with larger upper buffers, balanced inside each branch, can
  use for insertion and skew.

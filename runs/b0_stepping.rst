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
  fill cells. The ECO round takes out and puts back only the plain fill,
  so the decaps stay where the router found them.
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
after detailed routing then buffered 14 slow drivers and 22 clock pins, and
moved the decaps, so every net was routed again. That round came out worse
than it went in (setup -0.114 ns against +0.040 ns), and the layout misses
setup and the slew limits. RR-2 is therefore not answered by this layout:
the round after detailed routing still inserts buffers.

Clock figures of the final layout, flow's clock report (one corner a
session), against release 1.0:

======================  ===========  ===========  ===========
figure                  slow         typical      fast
======================  ===========  ===========  ===========
``clk`` mean, 1.0       2.178 ns     1.393 ns     0.954 ns
``clk`` mean, B0        2.808 ns     1.770 ns     1.200 ns
``clk`` spread, 1.0     1.006 ns     0.764 ns     0.618 ns
``clk`` spread, B0      1.217 ns     0.745 ns     0.512 ns
``ring_clk`` mean, 1.0  0.807 ns     0.512 ns     0.344 ns
``ring_clk`` mean, B0   0.888 ns     0.562 ns     0.379 ns
======================  ===========  ===========  ===========

The fill factors of the final database (``signoff/dmap_b0_fill_factors.txt``)
are Metal2 1.074, Metal3 1.167, Metal4 1.146 and Metal5 1.061.

Sign-off
--------

``signoff run signoff/dmap_b0.toml -j 6`` on run B0-B gave ``SIGNOFF FAIL
dmap_b0: 25 passed; failed: routing, drc, slack, clocks, electrical,
rebuilt, faults, record``. Two of those were of our making during the run:
``rebuilt`` ran before the views of 1.2 were committed, and ``faults``
read a ``signoff/pending`` that we edited while it ran. Run again on their
own, ``--only rebuilt`` passed (21 of 21) and ``--only faults`` caught both freeze faults (2 of 2).
The rest stands:

- ``slack``: setup -0.107 ns at the slow corner (12 endpoints, from
  ``u_context.newest`` into bank 2's read register), hold -0.124 ns in shift
  and capture from ``scan_in[1]`` into the first stage of the ring node's
  apply synchronizer, removal of ``rst_n`` -0.037 ns at the fast corner.
- ``electrical``: 28 pins over the slew limit (worst 3.142 ns at a bank
  register behind antenna diode ``ANTENNA_28``), 6 drivers over 300 fF.
- ``clocks``: 13 clock pins over 150 ps at the typical corner, worst
  222.5 ps at ``spare_22_13_sdfrbpq_1``.
- ``routing`` and ``drc``: 68 spacing markers (M2.b to M5.e) along the
  trunk net ``clk_trunk_net_1``, which the round after detailed routing
  laid again with its non-default rule. No fill or filler rule was broken,
  and LVS passed on the filled GDS.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen (ports, pins, pin order and outline of 1.0,
TopVia2 and TopMetal2 empty), placement, macros, grid, antenna, power,
ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals
(power 48.82 mW against 53.0). Figures: 40,543 placed cells, 555,800 um2 of
cells, static drop 0.098 %, wire 2,145 mm.

Own checks on the B0 layout, run by the parts of ``make signoff-b0``: scan
shift (2,947 flops on eight chains of the lengths of 1.0), four-state reset
(RTL and netlist), electromigration, update loop (read registers +0.497 ns,
A_DIN +0.551 ns), stage report (every stage within its window), floorplan
rules (16, starting utilization 53.05 %), clone list (44 registers, 138
clones) and the LEF pins against 1.0 pass. ``make skew-check`` fails
(runs/b0_clock_tree.rst, After), and the density probe fails on the windows that reach into
the notch and on the trunk net's spacing markers, while every global
density rule but the TopMetal2 minimum passes (below). The
hand-off SDC check was not run, since the sign-off it compares with failed.
The run was not recorded with ``--record``.

Density
~~~~~~~

``make b0-density-probe`` (the kit's density deck on the B0 GDS, with the
drc rules) gives:

==========  =========  ===========  =========
layer       B0         1.1          minimum
==========  =========  ===========  =========
Activ       39.68 %    25.58 %      35 %
GatPoly     20.73 %    17.16 %      15 %
Metal1      42.53 %    22.22 %      35 %
Metal2      44.92 %    13.14 %      35 %
Metal3      46.14 %    15.95 %      35 %
Metal4      54.07 %    15.62 %      35 %
Metal5      46.28 %    12.02 %      35 %
TopMetal1   31.39 %    4.78 %       25 %
TopMetal2   0.00 %     0.00 %       25 %
==========  =========  ===========  =========

The figures of 1.1 are over the bounding box, those of B0 over the L
(prBoundary). The window rules AFil.g2 (two windows) and M1Fil.h to
M5Fil.h (one window each, from (1194.88, 625.06)) fail: the deck divides by
the whole 800 um window, and these reach into the notch.

Not done or not checked
-----------------------

- No rebuild from a clean clone, no ``--release`` and no ``--record`` of
  level ``dmap_b0``; the hand-off SDC check of the views of 1.2 was not run.
- The trials of the tree step (the first three lines of the insertion
  table) ran from scripts in the build folder that are not kept.
- ``flow/cts_post_b0.tcl`` repeats the repair and report part of
  ``flow/cts_post.tcl``, which stays as it is so that release 1.0 keeps its
  stage keys, and the two sizing loops of ``flow/clock_sizing.tcl`` share
  their pin-slew search. Both are to be folded at the next change of the
  tree step, which reruns the layout anyway.
- The next layout has room to spend: the power is 4.18 mW under the goal,
  which a tree with larger upper buffers, balanced inside each branch, can
  use for insertion and skew.

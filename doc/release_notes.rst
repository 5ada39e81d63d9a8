Release notes
=============

Release 1.2
-----------

Release 1.2 is stepping B0: a new layout of the 1.1 function in the
outline, pins and supply pins of release 1.0, so that it takes the place of
1.0 or 1.1 in the chip. Function, register map, latency (16 cycles, 17 from
the port) and throughput are those of 1.1 (runs/b0_stepping.rst). It is
built by ``make b0-final`` in the flow variant ``b0`` and signed off as
level ``dmap_b0``; releases 1.0 and 1.1 are still built and signed off as
before.

Changes
~~~~~~~

- The ``clk`` tree is rebuilt: a trunk from the north pin down the
  corridor, a branch at the mouth of each channel and three for the
  corridor, sized down for power and balanced at the trunk. No branch
  reaches into another channel round the end of an SRAM (RR-1).
- A drive rule at global route, set by the 24 drivers that the round after
  detailed routing of 1.0 still buffered, and a round after detailed
  routing that inserts no buffer for slew, load or fanout: it sizes
  drivers up and moves single loads, and repairs the hold and removal of
  the test modes too (RR-2).
- Decap cells in the free row sites, metal fill on Metal1 to Metal5 and
  TopMetal1 in the database, and Activ filler and the prBoundary outline in
  the GDS. Sign-off extracts with rules that carry the fill's coupling.
- Two RTL patches clock the registers loaded only on a ring request through
  clock gates of their own (``b0/``).

Figures
~~~~~~~

Run B0-D (stages up to detailed routing of commit 94e4f60, round after it
of commit 876964d), its sign-off (``SIGNOFF PASS dmap_b0: 32 passed``) and
own checks:

=====================================  =====================================
figure                                 release 1.2
=====================================  =====================================
power, typical corner, workload        48.79 mW (1.1: 58.99 mW)
setup, slow corner                     +0.154 ns
hold, fast corner, every mode          +0.043 ns
clock-pin slew, typical corner         126.2 ps (bar 150 ps)
``clk`` mean insertion, slow           2.780 ns (1.0: 2.178 ns)
``clk`` spread, slow                   1.390 ns (1.0: 1.006 ns)
worst register-pair skew, slow         +0.863 ns (own bar 0.30 ns)
scan chains                            8, lengths as 1.0
LEF pins                               those of 1.0
=====================================  =====================================

Known limitations
~~~~~~~~~~~~~~~~~

- The clock insertion is later than 1.0's: ``clk`` by 0.60 ns at the slow
  corner, 0.36 ns at the typical and 0.24 ns at the fast one, and
  ``ring_clk`` by 0.08, 0.05 and 0.04 ns. A chip that balanced its tree
  against 1.0 has to take the figures of the views of 1.2
  (doc/integration.rst, Release 1.2). The own target of 50 ps is not met.
- The register-pair skew reaches +0.863 ns at the slow corner against our
  own bar of 0.30 ns; sign-off's timing passes with it.
- The kit's density windows of 800 um that reach into the notch of the L
  fail on the block alone. The north-east one only the chip, which fills
  the notch, can meet; the second Activ window is 1,637 um2 of Activ short
  of its 25 %, more than filler may add there, and would need decaps in
  place of fill cells. Every global density rule but the TopMetal2 minimum
  passes.
- The drive rule at global route resizes but cannot insert a buffer on the
  B0 database (EST-0104, raised because each cell swap that the rule tries
  first leaves nets marked for a new estimate), so four slow drivers
  without a stronger size and eight load misses reach the round after
  detailed routing, which sizes and moves instead. The remedy, shown at
  global route only, waits for the next layout.

The README's Open list and ``signoff/pending`` give each item with its
cause.

Release 1.1
-----------

Release 1.1 adds a learning freeze to release 1.0, so that the system can
hold the learned centroid table through a known disturbance, such as a deep
fade or a gain step, and resume without an init. A write of 0 to SHIFT now
stores 0, and while a symbol's shift is 0 its update is neither written to
the table nor bypassed into the next lookup. A write of 1 still stores 2,
and software that never writes 0 sees release 1.0 (interface specification,
Learning freeze).

The change is metal-only on the final database of release 1.0 (run R8):
spare cells are wired in and only the changed nets are routed again, with no
cell added, removed, moved or resized (runs/eco1_learning_freeze.rst). It is
built by ``make eco1-layout`` from that database and signed off as level
``dmap_eco1``; release 1.0 is still built and signed off as level ``dmap``.

The change
~~~~~~~~~~

Each bank decodes freeze from bits 2 and 1 of a bank copy of SHIFT loaded at
the symbol's lookup, with one spare NOR, and gates its writeback match with
a second NOR and an inverter. The match feeds only the bank's write request
and its two bypass selects, so the fill's writes and the data path are not
gated. A spare AOI21 in the ring node makes a write of 0 store 0.

=====================  ================================================================
spares used            25 of 392, in clusters 1, 2, 5, 6, 10, 11, 12 and 13 (one a
                       bank, two in each channel) and 27 (ring node)
cells                  16 ``sg13g2_nor2_2``, 8 ``sg13g2_inv_2``, 1 ``sg13g2_a21oi_2``
nets changed           70: 25 new, 16 register copies and 3 ring input nets
                       tapped, 9 match and write-term nets that lost loads, and
                       17 tie nets released
neighbours moved       9 signal nets, no net with a non-default rule
taps                   bank 2 takes both bits from bank 3, bank 0 from bank 1,
                       bank 4 from bank 5, bank 7 from bank 6; banks 5 and 6
                       take one bit from their channel's other bank
=====================  ================================================================

``views/eco1/dmap_spares.tsv`` lists every spare with the net that it drives.

Figures
~~~~~~~

From the sign-off run of level ``dmap_eco1`` and the reports of the change.

========================================  ==========================================================
figure                                    release 1.1
========================================  ==========================================================
setup, slow corner, func                  +0.228 ns at 136 MHz (1.0: +0.228 ns)
hold, fast corner                         +0.062 ns (func, shift and capture)
worst path through the new nets           +2.16 ns, slow corner
modes and corners                         func, shift and capture at slow, typical and fast
power, typical corner, workload           58.99 mW
static IR drop                            0.161 % (VSS), 0.145 % (VDD)
DRC, LVS, antennas, routing               clean
cells added, removed, resized, moved      0, 0, 0, 0
nets with a new wire                      80 (goal at most 90)
placed standard cells                     40,101 as sign-off counts them: every cell but fill, the
                                          81 antenna diodes and 504 spare and tie cells included
                                          (40,020 without the diodes, as the utilization script
                                          counts)
``clk`` insertion, slow corner            mean 2.178 ns, 1.792 to 2.799 ns
========================================  ==========================================================

Known limitations
~~~~~~~~~~~~~~~~~

- The base layers are those of 1.0, so its layout limitations stay: the
  ``clk`` register arrivals spread over 1.007 ns at the slow corner, and the
  flow's ECO round buffers slow drivers that the global routes show as fast.
- A table read under full-rate frozen traffic still waits for a gap, as in
  1.0, because a frozen symbol keeps its write cycle.
- The Liberty arcs of ``ring_in_data[0]`` and ``ring_in_data[2]`` moved by up
  to 0.09 ns against release 1.0 (doc/integration.rst).
- The block has no fill, and the kit's density rules, which its sign-off
  leaves out, fail on the GDS of 1.1 on Activ and Metal1 to TopMetal2
  (runs/eco1_learning_freeze.rst, Density probe; doc/integration.rst,
  Layers). The GDS of 1.0 fails the same rules, with Metal3 at 15.94 %
  against 15.95 % and every other figure equal.
- The limitations of release 1.0 below hold for 1.1 as well, with the
  placed-cell count now quoted as sign-off gives it.

Release 1.0
-----------

Release 1.0 is the layout of run R8 (runs/r8_second_layout.rst): the RTL of
commit c4d04b0 with LANES = 8, on the L-shaped outline of 1994.88 by
1425.06 um less its north-east notch, built by the flow of this repository
from the RTL to GDS with one ``make signoff``. The release record
(runs/release_1_0.rst) names the commit and gives the rebuild from a clean
clone.

Contents
~~~~~~~~

=================================  ===============================================================
item                               where
=================================  ===============================================================
RTL and testbench                  rtl/, tb/, tests/cases/, model/
constraints, modes func, shift     constraints/
and capture
flow, ECO round and own checks     flow/, scripts/, mk/, Makefile
sign-off configuration             signoff/
hand-off text views                views/: LEF of the L, Liberty at slow, typical and fast for
                                   func and at slow and fast for the test modes, a stand-alone SDC
                                   for each mode and corner, pin table, scan chain description,
                                   clone list, spare list, stage report, MD5 of the GDS, netlist
                                   and SPEF
GDS, netlist, SPEF                 built by ``make views`` into build/views, checked against
                                   views/MANIFEST.md5
integration note                   doc/integration.rst
run records                        runs/
=================================  ===============================================================

Figures
~~~~~~~

From the sign-off run of R8 and the flow's reports of the same layout.

========================================  ==========================================================
figure                                    R8
========================================  ==========================================================
setup, slow corner, func                  +0.228 ns at 136 MHz
hold, fast corner                         +0.062 ns (func, shift and capture)
modes and corners                         func, shift and capture at slow, typical and fast
power, typical corner, workload           58.98 mW
static IR drop                            0.161 % (VSS), 0.145 % (VDD)
DRC, LVS, antennas, routing               clean
placed standard cells                     40,020, 504 of them spare and tie cells
``clk`` insertion, slow corner            mean 2.178 ns, 1.792 to 2.798 ns
``clk`` insertion, typical, fast          mean 1.393 ns and 0.954 ns
``ring_clk`` insertion, slow corner       mean 0.807 ns, 0.670 to 0.827 ns
stages                                    4.58 to 6.48 ns, SRAM write path 6.77 ns
throughput and latency                    2 cycles a symbol, 16 cycles input to LLR register
========================================  ==========================================================

Known limitations
~~~~~~~~~~~~~~~~~

- The ``clk`` register arrivals spread over 1.006 ns at the slow corner. 31
  clock pins in P2's channel are reached round the end of an SRAM from a
  branch buffer in P1's channel. Hold and the clocks check pass.
- Two mutants survive on the default draw, and doc/verification.rst gives the
  reason why no port sequence shows them.
- The block has 40,020 placed cells against the plan's about 31,000, with
  eight distance lanes (runs/l1_lanes.rst).
- Starting utilization is 53.27 % against the 53 % target, within the
  0.5 point tolerance.
- The test-mode Liberty is written at the slow and fast corners only.
- The LEF obstructs the whole L on Metal1 to TopMetal1, over the pins too
  (doc/integration.rst).

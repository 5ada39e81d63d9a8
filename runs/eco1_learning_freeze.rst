ECO 1: learning freeze (release 1.1)
====================================

Release 1.1 adds a learning freeze to release 1.0 as a metal-only change. A
ring write of 0 to SHIFT now stores 0, and a symbol looked up with SHIFT 0
neither writes its update nor bypasses it. The base layers of 1.0 count as
made, so the change uses spare cells and metal only. The RTL, model and
bench changes are the patches in ``eco/``, and ``flow/eco1.tcl`` makes the
change on the final database of run R8, the layout of release 1.0. The
stage is built by ``make eco1-layout`` from that database, 8 threads, and
signed off as level ``dmap_eco1``.

Netlist change
--------------

Each bank's inverted writeback match, ``decision[3:1] != bank``, feeds
exactly its write request and its two bypass selects. The stage finds that
net from the SRAM's ``A_WEN`` through buffers to the write gate and checks
that every load is a write or bypass gate. Three spares of one cluster then
gate it:

- ``freeze = NOR(shift[2], shift[1])``, since 1 is never stored;
- ``match = NOR(mismatch, freeze)``;
- an inverter of ``match`` drives the loads of the old net.

The fill's write term enters the write gate on another pin and is not
gated. On the ring side, bit 1 of the ring copy of SHIFT loaded
``d[1] | ~d[2]`` on a write. It now loads ``d[1] | (~d[2] & d[0])``. The
AOI22 in front of the register took ``we & d[2]`` on its second pair, and a
spare AOI21 of ``~d[2]``, ``d[0]`` and ``~we`` now drives that pin. Bits 0
and 2 already gave the 1.1 values.

Clusters go to banks nearest first. Each shift bit is taken from a copy of
the bank's own register or of the other bank of its channel with room for
one more load, the nearest to the cluster. The stage fails unless the
source banks equal ``FREEZE_BIT1_BANK`` and ``FREEZE_BIT2_BANK`` in the
patched ``dmap.sv``, so that equivalence proves the change register by
register.

=====  =======  ======================================  ======================================  =====
bank   cluster  shift[2] from                           shift[1] from                           moved
=====  =======  ======================================  ======================================  =====
0      10 (P0)  bank 1, original (14)                   bank 1, original (14)                   3
1      11 (P0)  bank 1, clone 3 (15)                    bank 1, clone 3 (14)                    3
2      6 (P1)   bank 3, clone 4 (16)                    bank 3, original (16)                   3
3      5 (P1)   bank 3, clone 3 (15)                    bank 3, clone 2 (16)                    3
4      1 (P2)   bank 5, clone 3 (14)                    bank 5, clone 3 (15)                    3
5      2 (P2)   bank 5, clone 4 (15)                    bank 4, original (16)                   3
6      12 (P3)  bank 7, original (16)                   bank 6, clone 1 (15)                    3
7      13 (P3)  bank 6, clone 3 (14)                    bank 6, clone 3 (15)                    4
=====  =======  ======================================  ======================================  =====

The last column gives the loads moved from the old match net. The figure
in brackets is the copy's load count after the change, counted
as the clone check counts it. No copy is over 16, and no changed net has
more than the kit's fanout of 8. Bank 2's ``shift[2]`` copies already had
16 loads each, so its bit comes from bank 3, as the design review asked
(EC-1). The spares used, with their places and nets, are in
``eco1_spares.tsv`` of the stage's reports and in ``views/eco1/dmap_spares.tsv``.
In all, 25 spares of 9 clusters were used (16 NOR2, 8 inverters and an
AOI21), and 367 of the 392 stay free. Their cells are the kit's
``sg13g2_`` cells, and the place is the placed origin:

======================  ================  ==================  ======================
instance                cell              place (um)          drives
======================  ================  ==================  ======================
spare_10_5_nor2_2       nor2_2            492.00, 1183.14     eco1_freeze_bank0
spare_10_4_nor2_2       nor2_2            489.60, 1186.92     eco1_match_bank0
spare_10_1_inv_2        inv_2             481.44, 1179.36     eco1_mismatch_bank0
spare_11_5_nor2_2       nor2_2            688.32, 1179.36     eco1_freeze_bank1
spare_11_4_nor2_2       nor2_2            696.00, 1186.92     eco1_match_bank1
spare_11_1_inv_2        inv_2             694.08, 1183.14     eco1_mismatch_bank1
spare_6_5_nor2_2        nor2_2            501.60, 718.20      eco1_freeze_bank2
spare_6_4_nor2_2        nor2_2            482.40, 706.86      eco1_match_bank2
spare_6_1_inv_2         inv_2             475.68, 706.86      eco1_mismatch_bank2
spare_5_5_nor2_2        nor2_2            296.16, 706.86      eco1_freeze_bank3
spare_5_4_nor2_2        nor2_2            294.72, 710.64      eco1_match_bank3
spare_5_1_inv_2         inv_2             293.76, 699.30      eco1_mismatch_bank3
spare_1_5_nor2_2        nor2_2            306.72, 238.14      eco1_freeze_bank4
spare_1_4_nor2_2        nor2_2            303.84, 238.14      eco1_match_bank4
spare_1_1_inv_2         inv_2             301.92, 230.58      eco1_mismatch_bank4
spare_2_5_nor2_2        nor2_2            501.12, 241.92      eco1_freeze_bank5
spare_2_4_nor2_2        nor2_2            484.80, 230.58      eco1_match_bank5
spare_2_1_inv_2         inv_2             486.72, 223.02      eco1_mismatch_bank5
spare_12_5_nor2_2       nor2_2            1296.96, 234.36     eco1_freeze_bank6
spare_12_4_nor2_2       nor2_2            1307.04, 241.92     eco1_match_bank6
spare_12_1_inv_2        inv_2             1307.52, 226.80     eco1_mismatch_bank6
spare_13_5_nor2_2       nor2_2            1507.68, 226.80     eco1_freeze_bank7
spare_13_4_nor2_2       nor2_2            1484.64, 234.36     eco1_match_bank7
spare_13_1_inv_2        inv_2             1502.40, 238.14     eco1_mismatch_bank7
spare_27_6_a21oi_2      a21oi_2           922.56, 279.72      eco1_shift_write
======================  ================  ==================  ======================

Their inputs are in the stage's ``eco1_spares.tsv``. The 70 changed nets
are the 25 new ones above, the 16 tapped register copies, the three ring
nets ``_24061_`` (``~d[2]``), ``net3730`` (``d[0]``) and ``_33087_``
(``~we``), the eight old match nets and ``_33088_``, which lost loads, and
the 17 tie nets of the used spares (``eco1_nets.txt``).

Route
-----

The stage routes only the nets whose pins changed. Every other net keeps
its wire and, for the route, gives up its non-default rule, as in the ECO
round of the flow, and the stage fails if the router moves a net with a
rule, leaves a violation or an antenna violation (a diode would be a new
cell). From ``eco1.txt``::

  kept out of the change: 110 nets with a non-default rule
  changed nets: 70
  routed again: 79 nets, 9 of them neighbours (_12317_ _20913_ _20918_ _22426_ _24282_ net13603 net2334 scan_en_tree_0_101_net spare_5_low_2)
  detailed route: 0 violations; antennas: 0 violations
  held nets moved: 0; changed nets left without a wire: 0
  instances added, removed, moved or resized: 0

The router needed four passes (119, 20, 19 and then 0 violations).

A first trial held the nets with a rule as fixed special wires instead.
The router then kept one Metal2 spacing violation between a moved
neighbour and a clock leaf net through 64 passes, and stopped with a
segmentation fault while writing its pin access back to the database. The
stage now keeps those nets as ordinary wires and checks afterwards that none
of them moved.

Timing
------

Extracted in a session of its own, at the flow's corners:

========================  =============  =============
figure                    release 1.0    release 1.1
========================  =============  =============
setup, slow               +0.228 ns      +0.228 ns
hold, fast                +0.062 ns      +0.062 ns
hold, slow                +0.195 ns      +0.195 ns
slew, capacitance         0, 0           0, 0
worst path through the    n/a            +2.16 ns (bank 2's bypass
new nets, slow                           into s09_read_point)
clk register spread,      1.006 ns       1.007 ns
slow
========================  =============  =============

The freeze term comes from registers that hold for the whole slot, and it
gates enables only, so the update loop keeps its path and its slack.

Sign-off
--------

``make signoff-eco1 SIGNOFF_FLAGS=--record`` at commit a776e32 signed off
the changed layout and recorded its figures in runs/signoff.csv::

  PASS  frozen       11 of 11 items passed, 102 s
  PASS  mutants      2 of 2 items passed, 1112 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       2 of 2 items passed, 96 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dmap_eco1: 32 passed; not applicable: levels, record

The frozen check compares the final database with that of release 1.0:
ports, clock tree, placement, base layers, pins, pin order and outline are
kept, and TopVia1 to TopMetal2 are unchanged. Sign-off counts 0 cells added,
removed, resized or moved and 80 nets with another wire, against the goal of
at most 90. Equivalence with the synthesis of the patched RTL and the
comparison with the patched RTL both pass register by register.

==================================  =====================  =====================
figure                              release 1.0 (R8)       release 1.1
==================================  =====================  =====================
setup, slow corner                  +0.228 ns              +0.228 ns
hold, fast corner                   +0.062 ns              +0.062 ns
power, typical corner, workload     58.98 mW               58.99 mW
static IR drop, VSS and VDD         0.161 %, 0.145 %       0.161 %, 0.145 %
placed cells, as sign-off counts    40,101                 40,101
mutants, default draw               29/30, 19/20           29/30, 19/20
==================================  =====================  =====================

The project's own checks ran on the changed layout in the same target:
scan shift (2947 flops on 8 chains), electromigration (worst 48.8 % on
Metal1), update loop (read registers +0.510 ns, SRAM ``A_DIN`` +0.567 ns),
the stage report (every stage within the window), the 16 floorplan rules,
utilization (57.06 % of the L routed), the clone list (at most 16 loads a
copy) and the hand-off SDCs of 1.1 (every slack equal to sign-off's to
0.1 ps). The four-state reset check passed on the netlist but stopped on
the RTL: Icarus rejects the unpacked array parameters in which the first RTL
patch held the freeze sources. Commit c9ea456 writes them as plain vectors,
with the same taps, and the stage reads that form. At that commit
``make signoff-eco1`` rebuilt the change, which came out the same (the
GDS, netlist and SPEF match views/eco1/MANIFEST.md5), and passed every
part::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels
  reset-xcheck rtl: pass, llr_tvalid, llr_tdata, ring_out_valid, ring_out_data known from 200.0 ns to 21159.1 ns (94 LLR beats, 12 ring bytes)
  reset-xcheck netlist: pass, llr_tvalid, llr_tdata, ring_out_valid, ring_out_data known from 200.0 ns to 21159.1 ns (94 LLR beats, 12 ring bytes)
  make signoff-eco1: every part passed

Release run
-----------

``make release`` on that build, at commit c9ea456 with the documents of
this release still being written, ran ``signoff run --release`` on both
levels::

  SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels
  PASS  frozen       11 of 11 items passed, 101 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       2 of 2 items passed, 115 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels

Nothing was open: signoff/pending is empty, and both faults of the new
level, a freeze that also blocks the fill's writes and a freeze that keeps
the bypass, made the bench fail.


Rebuild from a clean clone
--------------------------

A fresh clone of commit c9ea456, next to the locked limits, with an empty
build folder, an empty HOME and 8 threads, ran ``make signoff`` in 6,478 s
(108 minutes). It built release 1.0 from the RTL (synthesis 30 s,
floorplan 9 s, global placement 135 s, placement 36 s, tree 268 s, global
route 672 s, detailed route 964 s, ECO round 747 s, finishing 78 s), its
views, its sign-off (``SIGNOFF PASS dmap: 32 passed; not applicable:
frozen, levels``) and its own checks (``make signoff-dmap: every part
passed``). Then it made the change (227 s), its finishing steps (77 s), the
synthesis of the patched RTL (24 s) and the views of 1.1.

The sign-off of ``dmap_eco1`` failed there. ``make signoff-eco1`` had made
the RTL copy of 1.1 for the layout but not the bench sources in
build/eco1/src, which the working checkout already had, so the design, the
bench and every check that needs the bench stopped on ``there is no file
build/eco1/src/tb/dmap_tb.sv``, and the electromigration check found no
supply currents. The layout checks passed (frozen, equivalence, DRC, LVS,
routing, slack and the rest), as did scan shift, the reset check, the
update loop, the floorplan rules, the clone list and the hand-off SDCs.

Commit 14c8def makes ``signoff-eco1`` and ``release`` make the sources of
1.1 first. The same clone, brought to 14c8def, ran ``make signoff`` once
more. Every flow stage of both levels was up to date by the content of its
inputs, so the run made the bench sources and ran both sign-offs and every
own check, in 3,055 s (51 minutes)::

  SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels
  make signoff-dmap: every part passed
  SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels
  make signoff-eco1: every part passed
  make signoff: both levels, every part passed

The lock check passed for both levels, and every recorded figure lay within
2 % of runs/signoff.csv.

Both levels of the clean build equal the working build:

==================================  =========================================
result                              comparison
==================================  =========================================
1.0: routed, ECO and final          same MD5 (5_4_routed.odb, 6_final.odb,
databases, DEF                      6_final.def)
1.1: final database, DEF, flow      same MD5 (6_1_fill.odb, 6_final.odb,
netlist, synthesis of the patched   6_final.def, 6_final.v, 1_2_yosys.v)
RTL
GDS, hand-off netlist and SPEF of   equal to views/MANIFEST.md5 and
both levels                         views/eco1/MANIFEST.md5, write dates
                                    masked
committed text views of both        equal (``rebuilt``)
levels
==================================  =========================================

Second rebuild from a clean clone
---------------------------------

Since the first rebuild had needed a second call, a fresh clone of commit
763e17d (the documents of release 1.1 on top of 14c8def), next to the locked
limits, with an empty build folder, an empty HOME, a bare PATH and 8
threads, ran ``make signoff`` once, in 6,816 s (114 minutes). Release 1.0
from the RTL took: synthesis 27 s, floorplan 9 s, global placement 104 s,
placement 30 s, tree 298 s, global route 626 s, detailed route 1,014 s,
ECO round 762 s, finishing 79 s; then the change 209 s, its finishing
steps 80 s and the synthesis of the patched RTL 25 s. The run ended::

  SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels
  make signoff-dmap: every part passed
  SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels
  make signoff-eco1: every part passed
  make signoff: both levels, every part passed

The lock check passed for both levels (``0 of 2 locked files are missing or
changed``). Every figure of both levels in runs/signoff.csv equals the
clean run's to the last digit (setup +0.227932 ns, hold +0.061676 ns,
58.9804 and 58.9879 mW, 42,049 and 42,110 synthesized cells among them).
The routed, final and ECO databases, final DEF and flow netlists of both
levels (5_4_routed.odb, 6_final.odb, 6_final.def and 6_final.v of 1.0;
6_1_fill.odb, 6_final.odb, 6_final.def, 6_final.v and 1_2_yosys.v of 1.1)
have the same MD5 as the working build, ``make
views-manifest-check eco1-views-manifest-check`` passed in the clone for the
GDS, netlist and SPEF of both levels, and the clone's committed text views
were left unchanged (``git status`` clean).

``make release SIGNOFF_JOBS=6`` in the same clone, on that build, then ran
``signoff run --release`` on both levels in 1,997 s (33 minutes, with CI
beside it)::

  SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS dmap_eco1: 33 passed; not applicable: levels

with nothing open, 12 of 12 faults caught on ``dmap`` and 2 of 2 on
``dmap_eco1``, and the record check passing for both (17 of 17 items). As
at every release of over 10,000 cells, the sign-off command left the kit's
extra DRC rules out of these two runs (its note: ``the kit's extra rules
were not run``, 590 KLayout rules); the ``make signoff`` runs above ran
them (862 rules), with no marker.

Density probe
-------------

The sign-off configurations of both levels leave the kit's density rules
out (the drc check notes ``density was not checked``), and the block draws
no fill shapes. To know where it stands, ``make density-probe`` runs the drc
check of ``dmap_eco1`` alone with the ``[decks]`` density option set, on a
copy of the configuration in build/density-probe. On the GDS of 1.1 (the
build of commit 5fc6944, the same layout as 763e17d) it ends in ``SIGNOFF
FAIL``: the main and extra rules have no marker, and the density rules fail
on every layer but GatPoly. The deck's table for the whole block, SRAMs
included:

==========  ========  =============  =============================
layer       density   kit's minimum  markers of the 800 x 800 um
                                     window rule (minimum 25 %)
==========  ========  =============  =============================
Activ       25.58 %   35 %           5 (AFil.g2)
GatPoly     17.16 %   15 %           none
Metal1      22.22 %   35 %           5 (M1Fil.h)
Metal2      13.14 %   35 %           12 (M2Fil.h)
Metal3      15.95 %   35 %           9 (M3Fil.h)
Metal4      15.62 %   35 %           11 (M4Fil.h)
Metal5      12.02 %   35 %           12 (M5Fil.h)
TopMetal1   4.78 %    25 %           none; the global rule TM1.c
TopMetal2   0.00 %    25 %           none; the global rule TM2.c
==========  ========  =============  =============================

``make density-probe DENSITY_CONFIG=signoff/dmap.toml`` runs the same on
the GDS of release 1.0 (done here by hand with the same copy of
signoff/dmap.toml): the same rules fail with the same marker counts, and
the table differs only in Metal3, 15.94 % against 15.95 %.

The block leaves TopMetal2 to the chip by design. Activ and GatPoly fill
are base layers, so release 1.1 cannot add them; metal fill inside the L
would change every net's coupling and needs a timing sign-off of its own.
The LEF obstructs Metal1 to TopMetal1 over the whole L, so a chip fill
step that honours obstructions leaves the block empty. This stays open for
the next layout (README, Open; doc/integration.rst, Layers).

CI
--

``.ci/run`` in a clean clone of commit 5fc6944, which adds the bench runs
of both levels from three random starts (``make bench-random``), passed in
928 s with an empty HOME and a bare PATH, while the release run of the
second rebuild ran beside it: ``ci: 6 passed, 0 failed``.

At commit aeb24d6 (the rebuild record, the density probe and its
documents), the first ``.ci/run`` failed after 161 s in the sign-off
command's mutant check of ``dmap_eco1``: ``the bench did not start:
prlimit: failed to execute .../mutants/bench0/test=fill,ring,seed=11.sh:
Text file busy``. The system gives that answer when a file that some
process still holds open for writing is started, so the command started
the script that it had just written while a handle on it was still open;
the density probe of release 1.0 ran beside it. No earlier run of that check on this machine, in CI or in sign-off,
had met it. The second ``.ci/run`` of the same commit, alone on the
machine, passed in 902 s: ``ci: 6 passed, 0 failed``. The error lies in
the command, which is not ours to change; should it come again it will be
listed under signoff/pending as a 'tool:' row.

Before that, ``.ci/run`` in a clean clone of commit 14c8def with an empty HOME, with
the lock, design, bench, coverage and mutant checks of both levels, passed
in 527 s while the rebuild ran beside it: ``ci: 5 passed, 0 failed``.

B0 fill: metal fill in the database and extraction rules that carry it
======================================================================

Stepping B0 must pass the kit's density rules on its own GDS, all but the
TopMetal2 minimum, which the chip meets. Releases 1.0 and 1.1 draw no fill.
We tried the B0 fill on a copy of the final database of release 1.1
(``build/flow/results/ihp-sg13g2/dmap/eco1/6_final.odb``), because B0 has no
routed layout yet. Every file of the trial is in build/fill-probe. Releases
1.0 and 1.1 were not changed.

Method
------

flow/metal_fill.tcl runs on a routed database that is already loaded, and it
fills Metal1 to Metal5 and TopMetal1 with ``density_fill`` and the rules in
flow/fill_rules.json. ``density_fill`` keeps its spacing only to net wires
and to the pins and obstructions of cells. It ignores halos and block
obstructions. The script therefore draws every area that must stay clear as
special wires of a temporary net, runs the fill and then deletes that net.
These areas are:

- every SRAM with its placement halo (10 um by 5 um), on every fill layer
- the obstructions of the notch
- every wire and via of the 931 clock nets, widened so that fill stays
  ``FILL_CLOCK_GAP`` (1.0 um) away instead of 0.42 um

At the end the script counts the fill on each layer. It stops with
``FLW-0713`` when a fill shape lies over an SRAM or its halo, and with
``FLW-0714`` when fill is found on TopVia2 or TopMetal2.

The fill shapes follow the filler rules of the kit's layout rules (sections
5.18 and 5.23):

==============================  =======  ======================================
rule                            value    use in flow/fill_rules.json
==============================  =======  ======================================
MFil.a1, min. filler width      1.0 um   smallest shape 1 x 1 um
MFil.a2, max. filler width      5.0 um   largest shape 5 x 5 um
MFil.b, filler space            0.42 um  ``space_to_fill`` on Metal1 to Metal5
MFil.c, space to Metal(n)       0.42 um  ``space_to_non_fill`` on Metal1 to 5
TM1Fil.a, min. filler width     5.0 um   smallest TopMetal1 shape 5 x 5 um
TM1Fil.a1, max. filler width    10.0 um  largest TopMetal1 shape 10 x 10 um
TM1Fil.b, filler space          3.0 um   ``space_to_fill`` on TopMetal1
TM1Fil.c, space to TopMetal1    3.0 um   ``space_to_non_fill`` on TopMetal1
==============================  =======  ======================================

Each layer tries its shapes from the largest down, so small shapes fill only
what the large ones leave. On Metal1 a free row leaves 2.5 um between the
rails after the spacing, so most Metal1 shapes there are 5 by 2.5 um. We use
no OPC fill and draw no fill on TopVia2 or TopMetal2.

The filled database was written to DEF and streamed by the flow's own merge
step (def2stream.py with the flow's KLayout technology). The fill then lands
on the kit's filler datatype 22 (Metal1 8/22, Metal2 10/22, Metal3 30/22,
Metal4 50/22, Metal5 67/22, TopMetal1 126/22), inside the cell
``dmap_DEF_FILL``, which is placed once in ``dmap``. Note that the flow's
KLayout technology names its LEF files by relative paths, which are resolved
from the DEF's folder. Streamed from any other folder, every via of the
routing is dropped with ``Invalid via name`` warnings (our first stream lost
88,000 um2 of drawn Metal2). The trial used a copy of the technology with
absolute paths.

Fill
----

The fill step took 26 s. ``fill.log``::

  [INFO FLW-0711] Fill keeps 1.0 um from 35723 shapes of 931 clock nets.
  [INFO FLW-0712] Fill Metal1       58045 shapes       525987 um2
  [INFO FLW-0712] Fill Metal2       73319 shapes       674398 um2
  [INFO FLW-0712] Fill Metal3       57619 shapes       627786 um2
  [INFO FLW-0712] Fill Metal4       67397 shapes       817789 um2
  [INFO FLW-0712] Fill Metal5       53664 shapes       726169 um2
  [INFO FLW-0712] Fill TopMetal1     6087 shapes       595709 um2

The rules were reached in three tries, with the global density taken as
drawn metal plus fill (they do not overlap):

=====================================================  ======  ======  ======
fill shapes and spacing                                Metal2  Metal3  Metal5
=====================================================  ======  ======  ======
5 x 5, 5 x 2 and 2 x 2 um, 0.6 um between fills        31.9 %  32.8 %  32.6 %
down to 1 x 1 um, 0.42 um between fills (MFil.b)       35.6 %  36.9 %  36.5 %
as above with 5 x 4, 5 x 3 and 3 x 3 um added          36.9 %  38.0 %  37.6 %
=====================================================  ======  ======  ======

The first try took 0.6 um between fills, a value of the kit's KLayout rule
settings. The kit's rule tables give 0.42 um for MFil.b, and the extra rules
of sign-off check it, so the later tries use 0.42 um.

The sign-off command's drc check was run with the density rules switched on.
It used a copy of signoff/dmap_eco1.toml whose files name the filled
database and GDS (``signoff run build/fill-probe/signoff/dmap_eco1.toml
--only drc -j 3 --out build/fill-probe/signoff/out``, 1186 s). The main and
extra rules, the filler rules MFil and TM1Fil among them, have no marker. The
density table of the whole L (2,842,824 um2):

==========  ============  ============  ========  ==============================
layer       1.1, no fill  B0 trial      minimum   800 x 800 um window markers
==========  ============  ============  ========  ==============================
Activ       25.58 %       25.58 %       35 %      5 (AFil.g2); the global AFil.g
GatPoly     17.16 %       17.16 %       15 %      none
Metal1      22.22 %       40.72 %       35 %      1 (M1Fil.h)
Metal2      13.14 %       36.86 %       35 %      1 (M2Fil.h)
Metal3      15.95 %       38.03 %       35 %      1 (M3Fil.h)
Metal4      15.62 %       44.39 %       35 %      1 (M4Fil.h)
Metal5      12.02 %       37.57 %       35 %      1 (M5Fil.h)
TopMetal1   4.78 %        25.73 %       25 %      none
TopMetal2   0.00 %        0.00 %        25 %      the global TM2.c, as planned
==========  ============  ============  ========  ==============================

The check ended in ``SIGNOFF FAIL`` on eight density items (AFil.g, AFil.g2,
M1Fil.h to M5Fil.h and TM2.c), for example::

  fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
  fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler
    coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at
    (1594.88, 1025.06) in dmap
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Every metal layer now passes its global minimum. Metal1 has 5.7 points of
margin, while Metal2 (1.9) and TopMetal1 (0.7) have the least. The one
window marker left on Metal1 to Metal5 is the north-east window (1194.88,
625.06) to (1994.88, 1425.06). The deck divides by the whole window, and
80 % of that window is the notch. Only about 127,000 um2 of it lies in the
L, so even solid metal there would reach 19.9 %, short of 25 %. With the
fill, metal covers 13.0 % to 15.1 % of the window, which is 65 % to 76 % of
its part in the L. This window can pass only with the decoder's LLR buffer
in the notch, so it is a chip-level figure and goes in the integration note with the
TopMetal2 minimum. Activ is left to the placement step (below).

Extraction with fill
--------------------

OpenRCX reads no dbFill shape. Sign-off therefore gets the fill through
per-corner rules. scripts/fill_rules.py takes a filled database and makes
them from three extractions, each run by scripts/fill_rcx.tcl:

- *plain*, with the kit's nominal rules, which ignores the fill. This SPEF is the same as the typical SPEF
  of the 1.1 sign-off, except for its date.
- *grounded*, with the same rules, which first turns every fill shape into a special wire of VSS
  in the scratch session, so the wires couple to grounded fill.
- *probe*, which is the plain layout with the new typical rules.

The script fits a capacitance per um of wire on each routed layer, once to
the plain and once to the grounded total of every net. The ratio of the two
fits is the fill factor of that layer. The kit's nominal rules are written
again with the coupling and fringe columns of each layer's tables scaled by
that factor times the corner spread (slow 1.12, typical 1.0, fast 0.88).
Resistance is left unchanged. The sign-off command applies its own spread
only to the kit's file, by its name, so these files must carry it.
Metal1 carries no routed wire in this layout and keeps the kit's values
(times the spread), as do TopMetal1 and TopMetal2. Run:
``python3 scripts/fill_rules.py build/fill-probe/filled.odb
build/fill-probe/rcx --threads 3`` (49 s).

========  =========  ===========  ==============  ======  =====  =====
layer     wire (mm)  plain fF/um  grounded fF/um  factor  slow   fast
========  =========  ===========  ==============  ======  =====  =====
Metal2    419        0.1493       0.1634          1.094   1.226  0.963
Metal3    727        0.1619       0.1880          1.161   1.301  1.022
Metal4    434        0.1686       0.1930          1.145   1.282  1.007
Metal5    575        0.1921       0.2067          1.076   1.205  0.947
========  =========  ===========  ==============  ======  =====  =====

Across the 39,900 extracted nets, the total capacitance rises from 369.83 pF
(plain) to 410.24 pF (grounded fill), or +10.93 %. The typical rules give
414.82 pF on the unfilled layout, 1.12 % above the grounded extraction.

Net by net the rules are only an average. Against the grounded extraction
they give a median of +4.1 % on signal nets and +4.5 % on clock nets. The
1st percentile is -23.4 % and -17.9 %. 6,250 signal nets and 91 clock nets
come out more than 5 % under. The nets that move most with grounded fill
are long nets in dense fill: the scan-enable and scan-mode trees (+16 % to
+43 %) and ``sym_tvalid`` (+44 %). Some small nets more than double (+117 %
at most).

Clock nets rise by +10.1 % on average with grounded fill, against +10.7 % on
signal nets. The 1.0 um gap on the wire's own layer buys little, because
most of the added capacitance comes from fill on the layers above and
below. The clock nets that move most are the trunk and the upper tree, not
the leaves:

==============================  ========  ========  =======
net                             plain     grounded  rules
==============================  ========  ========  =======
``clk`` (port to root)          20.0 fF   +92.4 %   +13.4 %
``clk_trunk_net_015930``        23.3 fF   +60.6 %   +9.6 %
``clknet_2_2_1_clk_regs``       13.5 fF   +60.1 %   +12.6 %
``clknet_5_21_0_clk_regs``      58.3 fF   +49.9 %   +14.7 %
``ring_clk`` (port)             27.2 fF   +47.4 %   +11.9 %
``clknet_5_30_0_clk_regs``      61.5 fF   +44.8 %   +10.9 %
``u_llr.gated_clk_s16``         14.9 fF   +38.1 %   +13.8 %
``clknet_leaf_81_clk_regs``     2.4 fF    +35.9 %   +12.7 %
==============================  ========  ========  =======

On these nets the rules fall well short of the grounded extraction, so
sign-off with them will show less insertion delay on ``clk`` and
``ring_clk`` than the filled layout has. The insertion target (within 50 ps
of 1.0) and the hold on those branches should therefore also be checked on
the grounded SPEF of the B0 layout. Another choice is to keep fill off the
layers above and below the trunk, at some cost in Metal2 to Metal5 density.

Activ
-----

Every free row site holds a filler cell. We counted Activ with KLayout on
copies of the 1.1 GDS in which the fillers were replaced by the kit's decap
cells. Note that the kit's fillers already carry Activ (sg13g2_fill_8 has
5.33 um2, against 6.36 um2 in sg13g2_decap_8).

=====================================================  =========  ========
free row sites                                         Activ      density
=====================================================  =========  ========
fill cells, as built (42,685 fill_8, 6,575 fill_4,     727,296    25.58 %
9,656 fill_2, 11,197 fill_1)                           um2
decap_8 for fill_8, decap_4 for fill_4                 788,249    27.73 %
                                                       um2
decap_4 in every run of four sites, fill_2 and fill_1  808,630    28.44 %
for the rest                                           um2
=====================================================  =========  ========

Decaps alone do not reach 35 %. About 187,000 um2 more Activ would be
needed (6.6 points). The core area that no instance covers (halos,
placement blockages and the core margin) is 265,000 um2, or 9.3 % of the L.
Activ filler over half of that area would add about 4.7 points, and Activ
would still be near 33 %. Note also that the flow of releases 1.0 and 1.1
leaves decaps out because they break M1.b next to some cells, and sign-off
names the same hazard. Activ therefore needs a decision on the plan before
B0 is placed.

Sign-off with the fill rules
----------------------------

We checked the rule files as sign-off will read them. A copy of the
configuration gave the three default corners their own ``rcx`` entries
(``build/fill-probe/signoff/dmap_eco1_fillrcx.toml``). ``signoff run ...
--only corners,parasitics -j 3`` passed 18 of 18 and 3 of 3 items, with the
note ``slow_1p08V_125C takes the project's own ... dmap_b0_fill_slow.rules
as given``. Each SPEF keeps ``*C_UNIT 1 PF``, and its total is 12.17 %
above that of the 1.1 sign-off at the same corner (slow 464.60 against
414.21 pF, typical 414.82 against 369.83 pF, fast 365.04 against
325.45 pF). The spread is therefore applied once.

The timing group then ran with the same copy (``--only timing -j 3``,
203 s). This is the 1.1 layout with its fill counted, as a preview of what
fill does to timing, and not a figure of B0:

==========================================  ============  ==============
figure                                      1.1 sign-off  with fill rules
==========================================  ============  ==============
setup, ``func``, slow                       +0.228 ns     -0.084 ns
hold, ``func``, fast                        +0.062 ns     +0.057 ns
hold, ``func``, slow                        +0.195 ns     +0.184 ns
``clk`` mean insertion, slow                2.178 ns      2.242 ns
``clk`` mean insertion, typical             1.393 ns      1.434 ns
``clk`` mean insertion, fast                0.954 ns      0.979 ns
``ring_clk`` mean insertion, slow           0.807 ns      0.830 ns
register clock spread, slow                 1.007 ns      1.066 ns
worst clock-pin slew                        102 ps        110 ps
pins over slew / capacitance, slow          0 / 0         9 / 5
==========================================  ============  ==============

The setup miss is 4 of 7203 endpoints (``u_input.accepted_previous`` to
``u_ring_node.counter_in[31]``, 0.129 ns in all). The slew and capacitance
misses are SRAM pins (``A_DIN[49]`` of bank 7 at 0.634 ns against
0.595 ns, ``A_DOUT[1]`` of bank 1 at 69.6 fF against 64 fF). The fill alone
moves the ``clk`` insertion at the slow corner by +64 ps, more than the
50 ps that B0 may differ from 1.0. The B0 tree must therefore be trimmed to
its insertion with the fill counted, and its repair must leave margin for
about 12 % more wire capacitance.

The routing and lvs checks also ran on the filled database and GDS (``--only
routing,lvs -j 3``). routing passed 6 of 6 items in 219 s, so the fill has no
short and no overlap with an SRAM. lvs passed 10 of 10 items in 365 s.

Checks shown to fail
--------------------

- flow/metal_fill.tcl on a copy first filled with the flow platform's
  fill.json (fill over the SRAMs and on TopMetal2): ``[ERROR FLW-0713] 33419
  fill shapes lie over an SRAM or its halo.``, exit 1.
- scripts/fill_rules.py on the unfilled 1.1 database: ``[ERROR FLW-0720]
  ... 6_final.odb holds no fill.`` and ``fill-rules: FAIL, extraction
  grounded stopped``, exit 1.

Not checked
-----------

- The clock gap was set by construction and was not measured on the GDS.
- Power and IR drop were not run with the new rules, and nothing was run
  on the grounded SPEF through timing.
- The factors come from the 1.1 layout. B0 has a new tree and other routes,
  so the rules must be made again from its own filled database.

Activ filler
------------

With its outline on prBoundary (189/0), the block is 2,330,183 um2 and 1.1
has 727,296 um2 of Activ, or 31.21 % against the 35 % of AFil.g. The decaps
of B0 give an estimated 34.70 %, which is too close to the limit. The free
row sites are already taken, so the rest must come from Activ:filler (1/22)
in the core margin, the SRAM surroundings and the placement blockages.

flow/activ_fill.py draws it on the final GDS after flow/gds_boundary.py.
It adds shapes to the top cell alone. The free area is the L, 1.5 um inside its
edge, minus the box of every instance that carries a device layer. Every
SRAM box is also widened by its placement halo (10 um by 5 um). The via
cells and the metal fill cell are not counted as instances. From that area
it takes the kit's filler spacings to the drawn layers of the standard
cells:

==================  =======================================  ======
rule                keep-out                                 value
==================  =======================================  ======
AFil.c1             Activ                                    0.42 um
AFil.c              GatPoly and Cont                         1.1 um
AFil.d              NWell and nBuLay                         1.0 um
AFil.e              TRANS                                    1.0 um
AFil.i              PWell:block                              1.5 um
==================  =======================================  ======

The region is then filled with boxes from 4.8 by 4.8 um down to 1.2 by
1.2 um, 1.0 um apart, largest first (AFil.a 5 um maximum, AFil.a1 1 um
minimum). Every box is moved onto the 5 nm grid. No GatPoly:filler is
drawn, because GatPoly already stands at 20.94 % against the 15 % of GFil.g.

We tried it on a copy of the 1.1 GDS with its outline added (in
build/activ-probe)::

  $PYTHON_EXE flow/gds_boundary.py build/flow/results/ihp-sg13g2/dmap/eco1/6_final.def build/activ-probe/eco1_fill.gds
  $PYTHON_EXE flow/activ_fill.py build/activ-probe/eco1_fill.gds

The fill took 71 s and 2.6 GB::

  activ-fill: dmap free area 197716 um2 in an outline of 2330183 um2
  activ-fill: 6047 Activ:filler boxes, 130620 um2 on 1/22, 5.61 % of the outline

The drc check ran with the density rules on a copy of
signoff/dmap_eco1.toml whose GDS is the filled copy (``signoff run
build/activ-probe/dmap_eco1.toml --only drc -j 3 --out
build/activ-probe/out``, 1227 s). The main and extra rules have no marker,
including AFil.a, AFil.a1, AFil.b and AFil.i of the extra rules, and the
GDS still matches the database. Density of the L:

=====================================  ==========  ==========  ========
layer                                  1.1         1.1 with    limits
                                                   filler
=====================================  ==========  ==========  ========
Activ                                  31.21 %     36.82 %     35 to 55 %
GatPoly                                20.94 %     20.94 %     15 %
=====================================  ==========  ==========  ========

The 1.1 column is the filled figure less the filler, and the unfilled GDS
with its outline was not run through the deck. On B0, the decaps and the
same filler give an estimated 40.3 % (808,630 plus 130,620 um2). The free
area does not change, because the decaps only take the place of filler
cells.

AFil.g2 still fails in the two windows that reach into the notch. The deck
flags a window by its whole 800 x 800 um area but also reports the ratio
within the L. We read both from density.lyrdb:

===========================  ==========  ==========  =============  =============
window (um)                  L part      Activ       of the L part  of the window
                             (um2)       (um2)
===========================  ==========  ==========  =============  =============
(800, 625) to (1600, 1425)   381,109     136,992     35.9 %         21.4 %
(1195, 625) to (1995, 1425)  127,359     74,311      58.3 %         11.6 %
===========================  ==========  ==========  =============  =============

The first window would need 160,000 um2 of Activ, so 42 % of its part in
the L, and the free area there is already 67 % filled. The second cannot
reach 25 % even if it were solid. Both therefore join the chip-level figures
with the TopMetal2 minimum and the metal windows above. The B0 decaps will
raise the first window but are not expected to close it.

Our first try put the boxes 0.6 um apart. It drew 149,985 um2 (37.65 %) with
the same clean DRC, but the hard placement blockage south of the notch then had
65.8 % Activ within the L, over the 65 % of AFil.g3. The deck does not flag
it, because it divides by the whole window. We want the part within the L
under 65 % as well, so the boxes are now 1.0 um apart, the AFil.b value in
the kit's KLayout rule settings (the extra rules check 0.42 um).

The lvs check also passed on the filled copy (``--only lvs -j 3``, 10 of
10 items, 291 s), so Magic reads the filler as fill and not as a device.

The script stops on a GDS with no outline on 189/0 (``activ-fill: FAIL,
dmap has no outline on 189/0, run gds_boundary.py first``), on one that
already holds Activ:filler, on a file that is not a GDS and when no box
fits. The first three were run on copies, and each exited with 1.

Not checked:

- B0 had no final GDS while this was written, so its figures are
  estimates.

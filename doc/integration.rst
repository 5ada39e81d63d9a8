Ellijay-DMAP integration
========================

``dmap`` is delivered as one flat hard block in IHP SG13G2: an L-shaped
layout with eight SRAMs, a core clock ``clk`` at 136 MHz and a register ring
clock ``ring_clk`` at 25 MHz. This note is what the chip needs to place,
connect, time and test it. The figures come from run R8 (flow of commit
3de02c4, RTL of commit c4d04b0), the layout that main builds and whose views
are committed in views/, unless a row says otherwise. Against R6, the earlier
signed-off layout, R8 brings ``clk`` in alone on the north edge, adds spare
cells and a third mode, ``capture``, and hands off a stand-alone SDC for each
mode and corner and a timing model of the test modes.

Release 1.2
-----------

Release 1.2 is stepping B0, a new layout of the 1.1 function
(runs/b0_stepping.rst). Function, register map, latency and throughput are
those of 1.1. The views of 1.2 are in views/b0/.

What stays:

- The outline, the signal pins, their layers, places and order, and the
  supply pins (the TopMetal1 stripes that the chip's TopMetal2 drops onto).
  The LEF's PIN blocks, size and origin are the text of 1.0's
  (``make b0-lef-pins-check``). TopVia2 and TopMetal2 stay empty.
- The ports, clocks, resets, modes and the register map.

What moved:

- The timing views: Liberty, hand-off SDCs and the clock insertion. The
  mean insertion of ``clk`` is later than in 1.0, which the chip's tree and
  port budgets must take from the views of 1.2, not from 1.0 (table below,
  and the open item under Limitations).
- The scan chains: eight chains with the same ports and clocks, stitched
  afresh by placement. The chip regenerates its test patterns from
  ``views/b0/dmap_scan_chains.txt``.
- Fill: the block now draws its own fill. Decap cells stand in the free row
  sites, Metal1 to Metal5 and TopMetal1 carry fill in tiles clear of the
  SRAMs, and Activ filler lies where no cell stands. The GDS carries the
  outline of the L on prBoundary (189/0). The chip's fill step therefore
  leaves the block alone, as the LEF's obstructions already make it do.
- Power: 48.79 mW at the typical corner on the same workload, against
  58.99 mW for 1.1, from the smaller tree and the new clock gates.

Insertion delay of run B0-D, the signed-off layout of 1.2, from ``make
skew-check`` on its sign-off parasitics (mean over the register clock pins,
midway between early and late), against 1.0:

====================  ============  ============  ============
clock, corner         1.0 (ns)      1.2 (ns)      change (ns)
====================  ============  ============  ============
``clk``, slow         2.178         2.780         +0.602
``clk``, typical      1.393         1.754         +0.361
``clk``, fast         0.954         1.189         +0.235
``ring_clk``, slow    0.807         0.888         +0.081
``ring_clk``, typ     0.512         0.563         +0.051
``ring_clk``, fast    0.344         0.379         +0.035
====================  ============  ============  ============

Release 1.2 is signed off as level ``dmap_b0`` (README, Release 1.2), but
its insertion misses our own target of 50 ps from 1.0. A chip that drops
B0 in place of 1.0 or 1.1 takes a ``clk`` about 0.6 ns later at the slow
corner than the tree that it balanced against 1.0: it balances its own
tree against these figures, or takes the port timing from the hand-off
SDCs and Liberty views of 1.2, which count from the mean arrival of B0.

Release 1.1
-----------

Release 1.1 is release 1.0 with a learning freeze added by a metal-only
change (runs/eco1_learning_freeze.rst). The only register change is SHIFT
(0x03): a write of 0 now stores 0 and freezes learning, a write of 1 still
stores 2, and the reset value stays 4 (interface specification, Learning
freeze). Software that never writes 0 to SHIFT sees release 1.0.

The block stays compatible with 1.0 in every view that the chip uses. No
cell was added, removed or moved, and the outline, the pins, the LEF, the
pin table and the scan chains are the same files as in 1.0. The clock tree is
unchanged, and the insertion delays of the hand-off SDCs moved by 0.2 ps at
the slow corner and not at all at the others. In the Liberty views the
setup and hold arcs of ``ring_in_data[0]`` and ``ring_in_data[2]`` to
``ring_clk`` moved by up to 0.09 ns (setup 2.56 ns at the slow corner,
against a budget of 20 ns), because those inputs now also drive the new
write decode of SHIFT. Every other arc moved by 7 ps or less. The views of
1.1 are in views/eco1/, and the spare list there names the net that each
used spare drives.

Outline
-------

The block is a box of 1994.88 by 1425.06 um less its north-east corner of
797.76 by 642.60 um, the notch, which is left to the LDPC decoder's LLR
buffer. The outline, counter-clockwise from the origin at the south-west
corner, in um:

    (0, 0) (1994.88, 0) (1994.88, 782.46) (1197.12, 782.46) (1197.12, 1425.06) (0, 1425.06)

The inner corner of the notch is at (1197.12, 782.46). Nothing of the block
is drawn over the notch on any layer, and the LEF obstructs only the L.

Pins
----

Every signal pin is 1 um deep and sits on the routing track grid, on Metal3
on vertical edges and Metal4 on horizontal ones. The pins are 0.2 um wide,
except ``clk`` at 0.4 um. The budget is the outside share of the period. It
counts from the mean clock arrival at the block's registers (see Clocks
below), so the block keeps the rest of the period less the setup uncertainty
for its own route and register.

======================  ===  ===========  ======  ==========================================  ======  ============
ports                   dir  edge         layer   pin centres (um)                            budget  clock
======================  ===  ===========  ======  ==========================================  ======  ============
``clk``                 in   north        Metal4  (997.44, 1424.56)                                   136 MHz
``sym_tdata[15:0]``     in   west         Metal3  x 0.50, y 1412.88 to 1419.18, 0.42 apart    3.3 ns  ``clk``
``sym_tvalid``          in   west         Metal3  (0.50, 1419.60)                             3.3 ns  ``clk``
``llr_tdata[11:0]``     out  notch floor  Metal4  y 781.96, x 1217.28 to 1349.28, 12 apart    2.6 ns  ``clk``
``llr_tdata[23:12]``    out  notch wall   Metal3  x 1196.62, y 802.62 to 936.60, 12.18 apart  2.6 ns  ``clk``
``llr_tvalid``          out  notch wall   Metal3  (1196.62, 948.78)                           2.6 ns  ``clk``
``rst_n``               in   south        Metal4  (906.24, 0.50)                              20 ns   ``ring_clk``
``ring_rst_n``          in   south        Metal4  (911.04, 0.50)                              20 ns   ``ring_clk``
``ring_in_valid``       in   south        Metal4  (915.84, 0.50)                              20 ns   ``ring_clk``
``ring_in_data[7:0]``   in   south        Metal4  y 0.50, x 920.64 to 954.24, 4.8 apart       20 ns   ``ring_clk``
``ring_clk``            in   south        Metal4  (959.04, 0.50)                                      25 MHz
``ring_out_data[7:0]``  out  south        Metal4  y 0.50, x 963.84 to 997.44, 4.8 apart       20 ns   ``ring_clk``
``ring_out_valid``      out  south        Metal4  (1002.24, 0.50)                             20 ns   ``ring_clk``
``scan_en``             in   south        Metal4  (1007.04, 0.50)                             20 ns   ``ring_clk``
``scan_mode``           in   south        Metal4  (1011.84, 0.50)                             20 ns   ``ring_clk``
``scan_in[7:0]``        in   south        Metal4  y 0.50, x 1016.64 to 1050.24, 4.8 apart     20 ns   see Test
``scan_out[7:0]``       out  south        Metal4  y 0.50, x 1055.04 to 1088.64, 4.8 apart     20 ns   see Test
======================  ===  ===========  ======  ==========================================  ======  ============

``clk`` is the only pin on the north edge. It sits at the head of the
corridor between the west SRAM column and P3, so the chip can bring the
clock in with wide spacing or shields. The symbol pins stay on the west
edge, now as one run of 17 tracks with ``sym_tvalid`` after bit 15. The
floor of the notch is its horizontal edge and the wall its vertical one.
Every bus runs from bit 0 at the first location. views/dmap_pins.tsv lists
every pin, written from the layout by flow/views_pins.tcl. The budgets are
timed with every input driven by sg13g2_buf_2 and with loads of 10 fF on the
symbol and LLR ports and 20 fF on the others. Every minimum delay is 0 ns.

Supply
------

The supply pins are the block's TopMetal1 stripes, 2.2 um wide and running
north-south. VSS and VDD alternate every 37.8 um, so each net repeats every
75.6 um. The first VSS stripe is centred at x = 18.40 um and the first VDD
stripe at x = 56.20 um.

==========  =======  ====================================  ===========================================
net         stripes  west of the notch                     under the notch
==========  =======  ====================================  ===========================================
``VDD``     26       16, y 3.56 to 1421.91 um              10, y 3.56 to 780.82 um
``VSS``     27       16, y 3.56 to 1421.50 um (the five    11, y 3.56 to 780.82 um
                     over the corridor from y 3.15 um)
==========  =======  ====================================  ===========================================

The block draws nothing on TopMetal2. The chip's TopMetal2 grid must cross
every stripe and connect to it with TopVia2, VDD to VDD and VSS to VSS,
because the sign-off IR drop below assumes an ideal supply on each of the 53
stripes. Where two TopMetal2 straps wider than 5 um run side by side for more
than 50 um they must be 5 um apart (the kit's TM2.bR). The block uses 0.16 %
of the 3 % static drop of the specification (Power below), and the drop of
the chip's grid adds to it.

Layers
------

Inside the L the block owns Metal1 to TopMetal1, and the LEF obstructs those
six layers over the whole L. The chip may route over the block on TopMetal2
only. The notch belongs to the chip on every layer. The block's own signals
route on Metal2 to Metal5, its grid on Metal1, Metal5 and TopMetal1, and the
SRAMs block Metal1 to Metal4 under themselves.

The block draws no fill shapes on any layer, and its sign-off leaves the
kit's density rules out. Run alone on the GDS of release 1.1 (``make
density-probe``; runs/eco1_learning_freeze.rst, Density probe), they fail:
Activ 25.58 % and Metal1 to Metal5 12 to 22 % against a minimum of 35 %,
TopMetal1 4.78 % and TopMetal2 0 % against 25 %, and the 800 um windows of
Activ and Metal1 to Metal5 under 25 %; GatPoly (17.16 %) passes. Since the
LEF obstructs Metal1 to TopMetal1 over the L, a chip fill step that honours
the obstructions adds nothing inside it. The chip's fill must therefore
reach inside the L on those layers, with its own timing check of the
coupling it adds, or wait for a release of the block with fill of its own.

Clocks
------

``clk`` enters on the north edge and runs straight down the corridor on a
trunk of two sg13g2_buf_8 to one root buffer at about (890, 718) um, next to
the first buffer of the tree that carries the clock gates and the SRAMs. The
trunk and the root's output are routed at twice the width and spacing of a
signal. ``ring_clk`` has a tree of its own from its south pin to the 347
ring node registers at the foot of the corridor.

The insertion delay from the clock port was measured on the final database
of run R8 by the flow's clock report (flow/clock_report.tcl, reports
``6_clock_slow.txt``, ``6_clock_typ.txt`` and ``6_clock_fast.txt``), with one
corner loaded in each session. Each figure is the arrival midway between the
early and the late path with the 5 % derate, over the register clock pins:
2,774 on ``clk`` (the 28 spare flops and the clones included) and 347 on
``ring_clk``.

=============================  ============  =========  ============  ===========
clock, corner                  minimum (ns)  mean (ns)  maximum (ns)  spread (ns)
=============================  ============  =========  ============  ===========
``clk``, slow 1.08 V 125 C     1.792         2.178      2.798         1.006
``clk``, typical 1.2 V 25 C    1.128         1.393      1.892         0.764
``clk``, fast 1.32 V -40 C     0.755         0.954      1.373         0.618
``ring_clk``, slow             0.670         0.807      0.827         0.157
``ring_clk``, typical          0.425         0.512      0.532         0.107
``ring_clk``, fast             0.284         0.344      0.363         0.079
=============================  ============  =========  ============  ===========

The mean of ``clk`` at the slow corner is 2.18 ns against 2.80 ns on R6,
because the trunk no longer runs along the north strip and back. The spread
is 1.006 ns (R6: 0.93 ns), for the reason given under Limitations. The
registers at the ports are held nearer the mean: at the slow corner the
sign-off of R8 found them within 0.201 ns of it on ``clk`` (42 port
registers) and 0.137 ns on ``ring_clk`` (206), against limits of 0.5 and
1.2 ns. The SRAM clocks arrive 0.155 to 0.713 ns before the mean of ``clk``
at the slow corner, by design (doc/floorplan.rst, Clock trees).

Balancing against the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of each clock at the block's
register clock pins, not from the clock port. The chip's tree must therefore
treat ``clk`` and ``ring_clk`` as pins of a sub-tree with the mean insertion
delay above (a macro clock pin with an insertion delay, in the chip's CTS),
and reach them that much earlier than its own registers: 2.178 ns for
``clk`` and 0.807 ns for ``ring_clk`` at the slow corner. The block's
registers then clock with the chip's, and the budgets hold as they stand.
If the chip balances a clock port as a leaf, every register behind it
clocks later by the mean insertion delay. Each output of the block then
leaves that much later and each input reaches a register that much later,
which the chip has to take from its own side of the budget, and a minimum
delay of 0 ns on an input then needs that much more hold margin.

The timing arcs of the Liberty views count from the clock pin as well, so
they contain the block's tree. A chip timed with the Liberty view or with
the netlist and SPEF sees the insertion delay once, through the block.

Hand-off SDCs
~~~~~~~~~~~~~

The SDCs that time the block stand-alone (``views/dmap_MODE_CORNER.sdc``,
for modes func, shift and capture at the slow, typical and fast corners)
already carry the insertion delay of their corner. They are written by
flow/views_sdc.tcl, one corner to a session, from the mode's SDC in
constraints/ and the routed layout with that corner's SPEF. The sign-off
SDCs hang every port delay on a reference register inside the block, the one
whose clock arrives nearest the mean, which only the sign-off tools can do.
The script reads that register's early and late arrival at the corner, with
the derates, and writes each port delay against the clock edge at the port
instead:

- an input delay adds the late arrival to its maximum and the early arrival
  to its minimum;
- an output delay subtracts the late arrival from its maximum and the early
  arrival from its minimum, so it comes out negative where the budget is
  smaller than the insertion delay.

views/dmap_func_slow.sdc, for example, contains exactly these parts:

- a header line naming its source (``dmap_func.sdc``) and corner, and a line
  giving the arrivals that were added, ``clk`` 2.0705 to 2.2885 ns and
  ``ring_clk`` 0.7660 to 0.8466 ns;
- ``clk`` at 7.352 ns and ``ring_clk`` at 40 ns on their ports, the setup
  uncertainties of 0.22 and 1.0 ns and the hold uncertainty of 0.05 ns,
  ``set_propagated_clock [all_clocks]`` and the 5 % early and late derates;
- ``scan_en`` and ``scan_mode`` at 0 by case analysis;
- sg13g2_buf_2 driving every input, and loads of 10 fF on ``sym_*`` and
  ``llr_*`` and 20 fF on the others;
- ``sym_*`` at ``-max`` 5.5885 ns (3.3 + 2.2885) and ``-min`` 2.0705 ns,
  and ``llr_*`` at ``-max`` 0.3115 ns (2.6 - 2.2885) and ``-min``
  -2.0705 ns, against ``clk``;
- the south-edge inputs at ``-max`` 20.8466 and ``-min`` 0.7660 ns, and its
  outputs at ``-max`` 19.1534 and ``-min`` -0.7660 ns, against ``ring_clk``;
- the exceptions of the func SDC with their reasons, unchanged: the crossing
  bounds of 7.352 ns (``ring_clk`` to ``clk``) and 40 ns (``clk`` to
  ``ring_clk``) with ``-ignore_clock_latency``, hold removed between the two
  clocks, and 27.352 ns from ``rst_n`` and ``scan_in[0]`` to ``[6]`` to
  ``clk``.

Nothing in them refers to the sign-off tools or to a reference pin. The
arrivals that each corner adds are:

==========  ======================  ======================
corner      ``clk``, early to late  ``ring_clk``
==========  ======================  ======================
slow        2.0705 to 2.2885 ns     0.7660 to 0.8466 ns
typ         1.3232 to 1.4625 ns     0.4867 to 0.5379 ns
fast        0.9061 to 1.0015 ns     0.3267 to 0.3611 ns
==========  ======================  ======================

The integrator must not add the block's insertion delay again when reading
these files. The shift and capture files are built the same way, with both
clocks at 40 ns and every port 20 ns against the clock behind it (see
Test). ``make handoff-sdc-check`` reads each of the nine into a bare OpenSTA
session with the hand-off netlist, the corner's SPEF and the kit's Liberty,
and fails if its worst setup or hold slack differs from the sign-off figure
by more than 5 ps.

``clk`` and ``ring_clk`` are asynchronous in functional use. Every path
between them ends on a two-flop synchronizer or on data held stable under a
synchronized request (doc/constraints.rst, Crossings), so the chip needs no
relation between the two clocks.

Resets
------

``rst_n`` clears the core and ``ring_rst_n`` the register ring. Each is
asserted asynchronously and released through its own two-flop synchronizer,
two edges of its clock after the pin rises. The minimum length is 160 ns
(four ring clock cycles) for each reset alone and for both together, in
either order of release. After either reset the block starts by itself: the
ring sees the core unconfigured, applies its registers, and a fill of the
centroid table follows. Symbol beats on the first two core edges after
``rst_n`` rises are ignored, and later beats are dropped and counted until the
core is configured and the fill has ended. doc/interface.rst gives the
streams, the ring protocol and the register map (sections Streams, Register
ring and Resets).

Test
----

The block has full scan with eight chains and is timed in three modes. The
tester drives both clocks in the test modes.

=======  ================  =======================================  ==============================================
mode     ``scan_mode``     ``scan_en``                              clocks
=======  ================  =======================================  ==============================================
func     0 (case)          0 (case)                                 ``clk`` 136 MHz, ``ring_clk`` 25 MHz,
                                                                    asynchronous
shift    1 (case)          1 (case)                                 both 40 ns (25 MHz), in phase
capture  1 (case)          input, timed 20 ns against ``ring_clk``  both 40 ns (25 MHz), in phase, one clock
                                                                    domain pulsed in each capture cycle
=======  ================  =======================================  ==============================================

In the test modes every port is timed 20 ns against the clock of the chain
or logic behind it, with 20 fF on every port:

- ``clk``: ``sym_*``, ``llr_*``, ``rst_n``, ``scan_in[0]`` to ``[6]`` and
  ``scan_out[0]`` to ``[6]``;
- ``ring_clk``: ``ring_*``, ``ring_rst_n``, ``scan_in[7]``,
  ``scan_out[7]``, ``scan_en`` and ``scan_mode``.

In capture ``scan_en`` is an ordinary input of ``ring_clk``, so its tree is
timed for setup and hold at every scan flop and clock gate of both clocks.

The capture rule: in each capture cycle the tester pulses either ``clk`` or
``ring_clk``, never both, so no register path between the two domains is
launched and captured in the same cycle. Hold between the domains' registers
is not timed in capture for that reason, and setup stays timed at 40 ns. The
waiver names registers only, so every port path, ``scan_en`` included, keeps
its hold check (doc/constraints.rst, Scan capture).

With ``scan_mode`` at 1:

- each reset acts straight from its pin, without the synchronizer delay on
  release (the reset bypass in each reset synchronizer);
- every SRAM enable is held low, so the table keeps its contents and the macro
  outputs keep the last word read. Scan does not test the SRAMs, and their BIST
  inputs are tied low.

Clock gates are open while ``scan_en`` is 1.

Chains, run R8 (views/dmap_scan_chains.txt gives every flop in shift order):

=====  ============  ==============  ===============  ======
chain  clock         scan in         scan out         flops
=====  ============  ==============  ===============  ======
0      ``clk``       ``scan_in[0]``  ``scan_out[0]``  371
1      ``clk``       ``scan_in[1]``  ``scan_out[1]``  371
2      ``clk``       ``scan_in[2]``  ``scan_out[2]``  372
3      ``clk``       ``scan_in[3]``  ``scan_out[3]``  371
4      ``clk``       ``scan_in[4]``  ``scan_out[4]``  372
5      ``clk``       ``scan_in[5]``  ``scan_out[5]``  371
6      ``clk``       ``scan_in[6]``  ``scan_out[6]``  372
7      ``ring_clk``  ``scan_in[7]``  ``scan_out[7]``  347
=====  ============  ==============  ===============  ======

The chains hold 2,947 flops, and no scan input is inverted against its
``scan_in``. Another 146 flops are clones of 45 registers (doc/floorplan.rst,
Register cloning, and views/dmap_clones.tsv): each takes the data and scan
inputs of its original, holds the same bit in shift and capture, and sits on
no chain. The chain description lists them after their original. ATPG must
treat a clone as an equivalent of its original.

Spare cells
~~~~~~~~~~~

R8 carries 392 spare cells for metal-only changes, in 28 clusters of 14: two
sg13g2_inv_2, two nand2_2, two nor2_2, a21oi_2, a22oi_1, xnor2_1, xor2_1,
mux2_2, two buf_4 and one scan flop sdfrbpq_1. Each cluster also has four
sg13g2_tielo (112 in all). views/dmap_spares.tsv lists every one with its
master, place, orientation and region, the region being taken from where the
cell was placed:

============  =====  ================================================
region        cells  clusters
============  =====  ================================================
P0            56     four along the channel
P1            56     four along the channel
P2            56     four along the channel
P3            56     four along the channel
corridor      98     six, and part of the two bay clusters
ring node     56     two beside the ring node's registers, and the two
                     southernmost corridor clusters, which lie in the
                     ring node's area
bay           14     the rest of the two bay clusters
total         392    28
============  =====  ================================================

Every input of a spare is tied low, eight pins to a tielo cell of its
cluster, and every output is open. The 28 spare flops are the exception for
the clock: each is clocked from ``clk`` and counts among its register clock
pins. Their data, scan and reset inputs are tied low, so they hold 0. No
spare sits on a scan chain, so ATPG sees the spare flops as non-scan flops
held in reset. The gates and tie cells are dont_touch in the flow.

Power
-----

The sign-off of run R8 gives 58.98 mW at the typical corner (1.2 V, 25 C) in
mode func, on the sustained full-rate workload of the testbench (55.95 us, two
cycles a symbol). The activity comes from a simulation without cell delays,
so glitch power is not included. Leakage is 0.01 mW of the total.

======================  ============
part                    power (mW)
======================  ============
clock network           17.87
SRAMs                   16.43
registers               14.40
combinational logic     10.28
total                   58.98
======================  ============

The static IR drop in the same sign-off, on the same workload at the typical
corner and with ideal supplies on every TopMetal1 stripe, is 1.74 mV
(0.145 %) on VDD and 1.93 mV (0.161 %) on VSS, against 3 % per rail. The
worst points lie in P1's channel, at (540, 604) um on VDD and at a clock
buffer at (515, 601) um on VSS.

Views
-----

``make views`` builds the views from the final database into build/views,
and views/README.rst names the script that writes each one. The text views
are committed in views/ by ``make views-commit``, and the sign-off compares
them with a fresh build. The GDS, the netlist and the SPEF are not
committed, and views/MANIFEST.md5 holds their sums and names the build.

=============================  ===================================================  ======================
view                           contents                                             corners
=============================  ===================================================  ======================
``dmap.gds``                   the layout, SRAMs included
``dmap.lef``                   abstract of the L
``dmap.v``                     netlist without fill and tap cells, with the
                               antenna diodes, which the SPEF names
``dmap_<corner>.spef``         parasitics                                           slow, typ, fast
``dmap_<corner>.lib``          timing model, mode func                              slow, typ, fast
``dmap_test_<corner>.lib``     timing model of the test modes, with arcs on         slow, fast
                               ``scan_en`` and ``scan_mode``
``dmap_<mode>_<corner>.sdc``   stand-alone constraints of func, shift and           slow, typ, fast
                               capture, insertion delay included
``dmap_pins.tsv``              every signal pin
``dmap_scan_chains.txt``       chains in shift order, with the clones
``dmap_clones.tsv``            cloned registers, fanout and slack
``dmap_spares.tsv``            spare cells with master, place and region
``dmap_stages.rst``            stage report                                         slow
``MANIFEST.md5``               sums of the GDS, the netlist and the SPEF
=============================  ===================================================  ======================

The func Liberty views come from the func SDC, which holds ``scan_en`` and
``scan_mode`` by case analysis, so neither port has an arc there. The test
views come from the capture SDC with ``scan_mode`` set free as well, and
give both ports setup and hold arcs against ``clk`` and ``ring_clk``. They
are written for the slow and fast corners only.

The slow corner is 1.08 V and 125 C with 12 % more wire capacitance than the
kit's nominal extraction, the typical corner 1.2 V and 25 C, and the fast
corner 1.32 V and -40 C with 12 % less. The SRAM model of the fast corner is
the kit's -55 C one.

Limitations and open items
--------------------------

- Release 1.2 (B0): the clock insertion is later than 1.0's (table under
  Release 1.2), the register-pair skew reaches +0.863 ns at the slow
  corner against our own bar of 0.30 ns, and the kit's 800 um density
  windows that reach into the notch fail on the block alone (runs/b0_stepping.rst).
- Releases 1.0 and 1.1: the ``clk`` register arrivals spread over 1.006 ns at the slow corner on
  R8 (R6: 0.93 ns), while the mean insertion fell from 2.80 to 2.18 ns.
  31 clock pins arrive late, up to 2.80 ns: bank 5's table word registers,
  one clone of ``s10_valid`` and one spare flop. Their leaf was moved across
  P2's SRAM onto the registers' side, and the wire from its branch buffer
  now runs round the SRAM's end. At the other end bank 7's read registers
  arrive at 1.79 ns. Hold is met at every corner, but the spread costs setup
  on paths launched from the late registers. A tree that balances the moved
  branches is still to come.
- The LEF obstructs each of Metal1 to TopMetal1 over the whole L, so the
  signal and supply pins lie inside the obstruction of their own layer. A
  chip tool that reads an obstruction over a pin of its layer as a blockage
  needs the pin areas cut out of it.
- The SRAMs are not covered by scan, and no memory test access is brought out.
- The test-mode Liberty exists for the slow and fast corners only. The func
  Liberty has no arcs on ``scan_en`` and ``scan_mode``.

A change after hand-off no longer needs the whole design routed again. The
ECO round routes only the changed nets and their neighbours (140 nets on
R8, doc/floorplan.rst, ECO on the routed design). A metal-only change with
a spare gate has to release its dont_touch before rewiring it, as ``make
metal-eco-check`` does on R8 (3 nets routed again, 0 violations).

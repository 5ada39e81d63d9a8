Ellijay-DMAP integration
========================

``dmap`` is delivered as one flat hard block in IHP SG13G2: an L-shaped
layout with eight SRAMs, a core clock ``clk`` at 136 MHz and a register ring
clock ``ring_clk`` at 25 MHz. This note is what the chip needs to place,
connect, time and test it. The figures come from run R6, the signed-off
layout, unless a row says otherwise. They will be measured again on the next
layout, which moves ``clk`` and adds spare cells.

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
on vertical edges and Metal4 on horizontal ones. The budget is the outside
share of the period. It counts from the mean clock arrival at the block's
registers (see Clocks below), so the block keeps the rest of the period less
the setup uncertainty for its own route and register.

======================  ===  ===========  ======  ==========================================  ======  ============
ports                   dir  edge         layer   pin centres (um)                            budget  clock
======================  ===  ===========  ======  ==========================================  ======  ============
``clk``                 in   west         Metal3  (0.50, 1416.66)                                     136 MHz
``sym_tdata[7:0]``      in   west         Metal3  x 0.50, y 1412.88 to 1415.82, 0.42 apart    3.3 ns  ``clk``
``sym_tvalid``          in   west         Metal3  (0.50, 1416.24)                             3.3 ns  ``clk``
``sym_tdata[15:8]``     in   west         Metal3  x 0.50, y 1417.08 to 1420.02, 0.42 apart    3.3 ns  ``clk``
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

The floor of the notch is its horizontal edge and the wall its vertical one.
Every bus runs from bit 0 at the first location. views/dmap_pins.tsv lists
every pin, written from the layout by flow/views_pins.tcl. The budgets were
signed off with every input driven by sg13g2_buf_2 and with loads of 10 fF on
the symbol and LLR ports and 20 fF on the others. Every minimum delay is 0 ns.

Supply
------

The supply pins are the block's TopMetal1 stripes, 2.2 um wide and running
north-south. VSS and VDD alternate every 37.8 um, so each net repeats every
75.6 um. The first VSS stripe is centred at x = 18.40 um and the first VDD
stripe at x = 56.20 um.

==========  =======  ===========================  ===========================================
net         stripes  west of the notch            under the notch
==========  =======  ===========================  ===========================================
``VDD``     26       16, y 3.56 to 1421.91 um     10, y 3.56 to 780.82 um
``VSS``     27       16, y 3.56 to 1421.50 um     11, y 3.56 to 780.82 um
==========  =======  ===========================  ===========================================

The block draws nothing on TopMetal2. The chip's TopMetal2 grid must cross
every stripe and connect to it with TopVia2, VDD to VDD and VSS to VSS,
because the sign-off IR drop below assumes an ideal supply on each of the 53
stripes. Where two TopMetal2 straps wider than 5 um run side by side for more
than 50 um they must be 5 um apart (the kit's TM2.bR). The block uses 0.17 %
of the 3 % static drop of the specification (Power below), and the drop of
the chip's grid adds to it.

Layers
------

Inside the L the block owns Metal1 to TopMetal1, and the LEF obstructs those
six layers over the whole L. The chip may route over the block on TopMetal2
only. The notch belongs to the chip on every layer. The block's own signals
route on Metal2 to Metal5, its grid on Metal1, Metal5 and TopMetal1, and the
SRAMs block Metal1 to Metal4 under themselves.

Clocks
------

The port budgets count from the mean arrival of each clock at the block's
register clock pins, not from the clock port. The chip's tree must therefore
treat ``clk`` and ``ring_clk`` as pins of a sub-tree with the insertion delay
below (a macro clock pin with an insertion delay, in the chip's CTS), and
reach them that much earlier than its own registers. The block's registers
then clock with the chip's, and the budgets above hold as they stand. If the
chip balances a clock port as a leaf, every register behind it clocks later
by the mean insertion delay: each output of the block leaves that much later
and each input reaches a register that much later, which the chip has to
take from its own side of the budget (and a minimum delay of 0 ns on an input
then needs that much more hold margin).

The insertion delay from the clock port was measured on the final database of
run R6 by the flow's clock report (flow/clock_report.tcl), with one corner
loaded in each session. Each figure is the arrival midway between the early
and the late path with the 5 % derate, over the register clock pins (2,741 on
``clk``, clones included, and 347 on ``ring_clk``):

=============================  ============  =========  ============
clock, corner                  minimum (ns)  mean (ns)  maximum (ns)
=============================  ============  =========  ============
``clk``, slow 1.08 V 125 C     2.382         2.799      3.310
``clk``, typical 1.2 V 25 C    1.508         1.802      2.219
``clk``, fast 1.32 V -40 C     1.020         1.240      1.596
``ring_clk``, slow             0.737         0.859      0.873
``ring_clk``, typical          0.464         0.543      0.554
``ring_clk``, fast             0.310         0.365      0.374
=============================  ============  =========  ============

The spread of ``clk`` (0.93 ns at the slow corner) lies mostly behind the
buffers that feed registers beyond the SRAMs. The registers at the ports are
held nearer the mean: at the slow corner the sign-off of R6 found them within
0.235 ns of it on ``clk`` (42 port registers) and 0.122 ns on ``ring_clk``
(206), against limits of 0.5 and 1.2 ns. The SRAM clocks arrive 0.26 to 0.68 ns
before the mean of ``clk`` at the slow corner, by design (doc/floorplan.rst,
Clock trees).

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

=======  =============  =====================================  ==============================================
mode     ``scan_mode``  ``scan_en``                            clocks
=======  =============  =====================================  ==============================================
func     0              0                                      ``clk`` 136 MHz, ``ring_clk`` 25 MHz,
                                                               asynchronous
shift    1              1                                      both 25 MHz, in phase
capture  1              input, 20 ns against ``ring_clk``      both 25 MHz, in phase, one clock domain pulsed
                                                               in each capture cycle
=======  =============  =====================================  ==============================================

The capture rule: in each capture cycle the tester pulses either ``clk`` or
``ring_clk``, never both, so no register path between the two domains is
launched and captured in the same cycle. Hold between the domains' registers
is not timed in capture for that reason, and setup stays timed at 40 ns.

With ``scan_mode`` at 1:

- each reset acts straight from its pin, without the synchronizer delay on
  release;
- every SRAM enable is held low, so the table keeps its contents and the macro
  outputs keep the last word read. Scan does not test the SRAMs, and their BIST
  inputs are tied low;
- clock gates are open while ``scan_en`` is 1.

Chains, run R6 (views/dmap_scan_chains.txt gives every flop in shift order):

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
``scan_in``. Another
141 flops are clones of 42 registers (doc/floorplan.rst, Register cloning):
each takes the data and scan inputs of its original, holds the same bit in
shift and capture, and sits on no chain. The chain description lists them
after their original. ATPG must treat a clone as an equivalent of its
original. Spare flops are on no chain either. In shift every port is timed
20 ns against the clock of its chain, ``scan_in[0]`` to ``[6]`` and
``scan_out[0]`` to ``[6]`` against ``clk`` and chain 7 against ``ring_clk``.

Power
-----

The sign-off of run R6 gives 58.78 mW at the typical corner (1.2 V, 25 C) in
mode func, on the sustained full-rate workload of the testbench (55.95 us, two
cycles a symbol). The activity comes from a simulation without cell delays,
so glitch power is not included. Leakage is 0.01 mW of the total.

======================  ============
part                    power (mW)
======================  ============
clock network           17.64
SRAMs                   16.43
registers               14.21
combinational logic     10.51
total                   58.78
======================  ============

The static IR drop in the sign-off of R6, with ideal supplies on every
TopMetal1 stripe, is 1.95 mV (0.163 %) on VDD and 2.00 mV (0.166 %) on VSS,
against 3 % per rail.

Views
-----

``make views`` builds the views from the final database into build/views,
and views/README.rst names the script that writes each one. The text views
are committed in views/, and the sign-off compares them with a fresh build.

========================  ==========================================  ======================
view                      contents                                    corners
========================  ==========================================  ======================
``dmap.gds``              the layout, SRAMs included
``dmap.lef``              abstract of the L
``dmap.v``                netlist without fill cells
``dmap_<corner>.spef``    parasitics                                  slow, typ, fast
``dmap_<corner>.lib``     timing model, mode func                     slow, typ, fast
``dmap_pins.tsv``         every signal pin
``dmap_scan_chains.txt``  chains in shift order, with the clones
``dmap_clones.tsv``       cloned registers, fanout and slack
``dmap_spares.tsv``       spare cells with master, place and region
``dmap_stages.rst``       stage report                                slow
========================  ==========================================  ======================

The slow corner is 1.08 V and 125 C with 12 % more wire capacitance than the
kit's nominal extraction, the typical corner 1.2 V and 25 C, and the fast
corner 1.32 V and -40 C with 12 % less. The SRAM model of the fast corner is
the kit's -55 C one.

Limitations and open items
--------------------------

- Every figure here is from run R6. The next layout moves ``clk`` off the
  symbol bus and adds spare cells, so the pin places, the insertion delays and
  the chains will change.
- Mode capture was not timed on R6. Its sign-off comes with the next layout.
- R6 has no spare cells. ``make views`` fails at the spare list on R6, and
  views/ has no dmap_spares.tsv.
- The Liberty views are written in mode func, so ``scan_en`` and
  ``scan_mode`` have no timing arcs. A timing model of the test modes and a
  hand-off SDC for each mode, with budgets against the ports, are still to
  join the views. The SDCs in build/views are the sign-off ones, which source
  a script of the sign-off tools and cannot be read by the chip's tools.
- On R6 ``make clone-check`` fails with 46 registers over 16 loads, counted
  through buffers, hold delay cells and inverters. flow/clone.tcl counts
  through buffers only, so it did not see ``u_update_ctrl.table_capture``
  with 450 loads behind an inverter. Counted through buffers alone, four
  remain, because cloning adds loads to the registers that feed the cloned
  ones and the single pass of flow/clone.tcl does not count them again:
  ``u_ring_node.shift[2:0]`` drive 37 to 39 loads, ``u_update_ctrl.s09_valid``
  20, and one clone of ``s10_valid`` 24.
- The LEF obstructs each of Metal1 to TopMetal1 over the whole L, so the
  signal and supply pins lie inside the obstruction of their own layer. A
  chip tool that reads an obstruction over a pin of its layer as a blockage
  needs the pin areas cut out of it.
- The SRAMs are not covered by scan, and no memory test access is brought out.
- A change after hand-off needs the whole design routed again, because the
  detailed router cannot read back the routes to the SRAM pins
  (doc/floorplan.rst, ECO on the routed design).

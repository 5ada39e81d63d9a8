Floorplan
=========

The block is an L: a box of width W and height H with W = 1.4 H, less its
north-east corner of 0.4 W by 0.45 H, which the LDPC decoder's LLR buffer
takes. The eight SRAMs stand in four facing pairs along the south and west
edges, and a corridor from the south to the north edge joins them. Each
channel between the two macros of a pair holds its banks' logic and opens onto
the corridor, which holds the front end, the ring node and most of the
max-log and LLR logic.

.. code-block:: text

                                  clk
      +--------------------------------+
      | sym_*                          |
      +----------------------+         |
      | P0  banks 0, 1       |         |
      +----------------------+    C    |  notch: decoder's LLR buffer
      +----------------------+    o    |
      | P1  banks 2, 3       |    r    |
      +----------------------+    r    +-----+---------------------+
      +----------------------+    i    | bay |  blocked            |
      | P2  banks 4, 5       |    d    +-----+---------------------+
      |                      |    o    | P3  banks 6, 7            |
      +----------------------+---------+---------------------------+
                        resets, ring, scan

Sizes
-----

The outline follows from the synthesized area and the 53 % starting
utilization of the specification, measured over the core of the L with the
SRAMs included. ``make utilization`` measures it on the floorplan database,
which holds the synthesized netlist after the flow has removed the synthesis
buffers and swapped every flop for its scan twin. The figures below are from
the RTL with eight distance lanes, and they are derived again from the final
RTL before the outline is frozen.

======================================  ===============================
quantity                                value
======================================  ===============================
standard cells at the floorplan         36,406 (2,943 flops)
cell area, flops as scan flops          476,806 um2
SRAMs, 8 of 784.48 by 118.78 um         745,444 um2
core area needed at 53 %                2,306,132 um2
======================================  ===============================

The core is the die less 10 sites (4.8 um) on the east and west edges and
one row (3.78 um) on the north and south edges, along the notch too. With
W = 1.4 H and the notch taking 0.18 W H, the core area is

    (1.4 H - 9.6)(H - 7.56) - 0.252 H\ :sup:`2`

and setting it to the needed area gives H = 1426.1 um. We round H to whole rows
and W and the notch to the nearest site or row:

======================================  ===============================
quantity                                value
======================================  ===============================
box, W by H                             1994.88 by 1425.06 um
notch, 0.4 W by 0.45 H                  797.76 by 642.60 um
core of the L                           2,301,494 um2
starting utilization                    53.11 % (target 53 +- 0.5 %)
======================================  ===============================

SRAM pairs
----------

Each SRAM has all its signal pins on one long edge and blocks Metal1 to
Metal4, so nothing can cross it upright. The pins of the two macros of a pair
face each other across a channel. The lower macro is mirrored (MX) so that
its pins face up, and the upper one stays in R0 with its pins facing down.
Every macro corner is placed on the site and row grid of the core.

The channel holds the read registers, update datapaths and the distance
lanes of the pair's points. With sixteen lanes the first synthesis gave about
90,000 um2 of such logic for each pair, and resizing added about a tenth. A
180 um channel would have held it at 73 % before any repair, so we widened it
to 220 um (221.42 um on the row grid) and kept the halo on the pin edges at
5 um. A channel has about 163,000 um2 of rows. With eight lanes the placed
channels of P0, P1 and P2 are filled to 50, 50 and 45 %, and that of P3 to
27 %, because the max-log and LLR logic next to it sits in the bay.

========  ======================  ================  ======================
pair      banks (lower, upper)    place             lower macro at (um)
========  ======================  ================  ======================
P0        0, 1                    west, top         (4.80, 948.78)
P1        2, 3                    west, middle      (4.80, 476.28)
P2        4, 5                    west, south edge  (4.80, 3.78)
P3        6, 7                    east, south edge  (1205.28, 3.78)
========  ======================  ================  ======================

A pair is 459 um tall. The west column holds three pairs back to back,
13.5 um apart, 1404 um in all. Under the north edge this leaves a strip of
13.5 um, of which the halo takes 5 um, so two rows of cells remain there for
the clock trunk and the buffers of the west pins. P3 ends 0.32 um short of
the east edge of the core, the rest of a site.

- Every macro has a halo of 10 um at its ends and 5 um along its long edges,
  and no row is left inside it.
- The corridor between the west column and P3 is 416 um wide (396 um
  between the halos) and free of SRAMs from the south to the north edge.
- The last 30 um of each channel, where all of its nets turn into the
  corridor, is a soft blockage, so the placer keeps logic out of the mouth
  and leaves the tracks to the nets.
- Bank j goes to pair j/2, the lower macro for an even j. Which bank sits in
  which pair makes no difference to the function, since every lane sends its
  distance to the max-log unit anyway.

Behind the macros
-----------------

Global placement estimates wires as if the SRAMs were not there. Cells of a
crowded channel then end up behind the upper macro, and a net from there to
the channel has to run round the macro's end. In the first placed run this
cost up to 2.6 ns on a single net after global routing (a lane of P3 placed
above P3, and the CORDIC split between the north strip and P0's channel).
Two measures keep the cells on the pin side:

- The wider channels leave no logic of a pair without room in its channel.
  The north strip above P0 holds only two rows, so the front end sits in
  the corridor rather than behind P0.
- Above P3 only a bay of 200 um next to the corridor takes cells. The rest,
  585 by 311 um east of the bay and up to the notch, is a hard placement
  blockage. The max-log and LLR units sit in the bay and the corridor,
  under the notch's inner corner and next to the LLR pins.

Fences for each pair's logic would be the direct way. The global placer of
the installed OpenROAD computes a negative free area for a region and
diverges (GPL-0302, then GPL-0307), so we use the blockage instead.

Pins
----

Signal pins are on Metal3 (on the west edge and the notch's vertical edge)
and Metal4 (on the south edge and the notch's horizontal edge), on the track
grid, 1 um long.

======================================  ==========================================
ports                                   place
======================================  ==========================================
``sym_tdata``, ``sym_tvalid``           west edge above the west column, 0.42 um
                                        apart (one track, to fit the strip)
``clk``                                 north edge, alone, at the middle of the
                                        corridor, 0.4 um wide on Metal4
``llr_tdata[11:0]``                     notch, horizontal edge, from 20 um east
                                        of the inner corner, 12 um apart
``llr_tdata[23:12]``, ``llr_tvalid``    notch, vertical edge, from 20 um north
                                        of the inner corner, 12 um apart
``rst_n``, ``ring_*``, ``scan_*``       south edge, centred on the corridor,
                                        4.8 um apart, ``ring_clk`` in the middle
======================================  ==========================================

Every LLR pin is within 170 um of the inner corner.

The core clock enters at the head of the corridor because its tree is rooted
at the centre of the sinks, which lies in the corridor at the mouth of P1's
channel. From there the trunk runs straight down the corridor to the root
and never turns back. The north edge carries no other pin, so the chip can
bring the clock in with wide spacing or shields. On the west edge, where it
sat in the middle of the symbol bus in the first layouts, its trunk ran
840 um east along the strip, down the corridor and 425 um back west to the
root, and its pin had neighbours one track away.

Power grid
----------

- Metal1 follow-pin rails of 0.44 um on every row.
- Metal5 stripes of 1.6 um, VDD and VSS alternating every 37.8 um, each
  centred in a row. A stripe over a rail, or within half a row of one,
  blocks the via stacks from the neighbouring rails to TopMetal1, and the grid
  generator then leaves whole rows unconnected (PDN-0178, PDN-0179).
- TopMetal1 stripes of 2.2 um, VDD and VSS alternating every 37.8 um, joined
  to the rails by via stacks and to the Metal5 stripes. They are the block's
  supply pins, and the chip's TopMetal2 lands on them. Nothing is drawn on
  TopMetal2.
- Over each SRAM a macro grid lays Metal5 straps of 1.6 um, alternating every
  7.56 um, across its VDD!, VDDARRAY! and VSS! pins on Metal4 and up to the
  TopMetal1 stripes. VDD! and VDDARRAY! both join VDD.

Scan
----

Every flop is swapped for its scan twin right after the floorplan is made,
before the power grid, because scan_replace crashes on this kit once the grid
is built. After global placement the flops of each clock are ordered along a
Hilbert curve over the die. The ``clk`` flops are cut into seven chains of
equal length, and the ``ring_clk`` flops form chain 7, so no chain mixes
clocks. Each chain starts at the end nearer its ``scan_in`` pin, and a first
synchronizer stage (one that samples a register of the other clock or a
constant) is never the last flop of a chain. The ``scan_out`` ports, tied low
in the RTL, are moved onto the last flop of their chain.

We use our own database script rather than the tool's scan insertion, which
adds no lockup latches, can end a chain on a synchronizer's first stage, and
creates scan ports of its own where the RTL already declares them.

``scan_en`` reaches every scan flop and clock gate (3,574 pins) and
``scan_mode`` every reset bypass and SRAM enable. Both are held by case
analysis in func, so neither the port buffering nor the resizer touches them,
and the kit's fanout limit of 8 would break in shift. After stitching each
gets a buffer tree of its own, built from the loads upwards in groups of at
most 8 by location, up to one buffer next to the port. ``scan_en`` takes 448
buffers in four levels, ``scan_mode`` three. The resizer sizes them with the
rest of the design.

The flow buffers its ports before global placement, when the scan inputs
have no load and the scan outputs are still tied. Once the chains are
stitched, every port whose net meets logic gets a buf_2 next to its pin
(flow/port_buffers.tcl): the eight ``scan_in`` and eight ``scan_out`` ports.
The clock ports are left to the tree builder.

Register cloning
----------------

After global placement, every ``clk`` register whose output reaches more
than 16 loads (counted through the buffers that timing-driven placement has
already put on the net) gets clones. Ring registers are left alone, because
they feed the core across a crossing. The buffers are removed, the loads are
split into groups of at most 16 by location, and each group away from the
original gets its own copy at the middle of the group. A clone copies the
scan inputs of its original, so it holds the same data in shift too. A clone
also loads the registers that drive its original, so the search is repeated
until no register is over the limit. The eight-lane RTL needs two passes, 42
registers and then 3 more.
Resizing then buffers the new nets where they still need it, and one setup
repair after detailed placement sizes the fanout buffers. The clone list, with
the fanout and the worst slack before and after at global placement, is
written to ``build/flow/reports/ihp-sg13g2/dmap/base/clone_list.tsv``.

Tie cells
---------

Every flop has a reset pin, so each flop without a reset has ``RESET_B``
tied high, and the BIST inputs of the SRAMs are tied low. The flow's tie
repair gives every tied pin a tie cell of its own. After global placement
we share them again: the pins of each value are gathered in tiles of 50 um,
cut into runs of at most 8 along x (the kit's fanout limit), and each run
keeps the tie cell of the pin nearest its middle, moved to that middle.
Detailed placement then legalizes them. The counts are written to
``tie_cells.txt`` in the reports.

================  ==============  ==============
tie cell          before sharing  after sharing
================  ==============  ==============
``sg13g2_tiehi``  2,466           513
``sg13g2_tielo``  1,256           224
all               3,722           737
================  ==============  ==============

With sixteen lanes the same step took 4,178 tie cells down to 809.

Wire parasitics
---------------

The platform's layer capacitances were fitted on small designs. On this
block the long nets run on Metal5 over the SRAMs, and in the first routed
run the extracted capacitance of the nets over 0.1 pF came out 38 % above
the flow's estimate, a third more at the slow corner. The estimates then
missed the slew and capacitance limits and about 1.3 ns of setup after
routing. flow/layer_rc.tcl sets the capacitance per layer from a least-squares
fit of the extracted capacitance of all 42,000 routed nets of that run to
their length on each layer, and scales it by the 12 % spread that the
sign-off takes at the slow and fast corners. Resistance stays the
platform's.

==========  ====================  ====================
layer       platform (fF per um)  fitted (fF per um)
==========  ====================  ====================
Metal2      0.169                 0.160
Metal3      0.183                 0.142
Metal4      0.166                 0.173
Metal5      0.086                 0.188
==========  ====================  ====================

The resizer also keeps 10 % away from the kit's slew and capacitance limits
(``SLEW_MARGIN``, ``CAP_MARGIN``).

Clock trees
-----------

``clk`` reaches about 2,740 registers, 50 clock gates and the eight SRAMs.
OpenROAD's tree builder makes the tree with sink clusters of at most 8
(``CTS_CLUSTER_SIZE``), the kit's fanout limit, and a buffer every 100 um
on long wires (``CTS_BUF_DISTANCE``). It balances the branches behind the
clock gates against the free ones and the SRAMs against both. Four steps
follow in flow/cts_post.tcl before any timing repair.

Root and trunk
  The builder splits the clock at the port. The macro tree, which carries
  the clock gates and the SRAMs, starts at a buffer near the centre of its
  sinks, at about (890, 718) um in the corridor, and the register tree
  starts behind a chain of delay buffers that the builder lays from the pin
  toward it. We put one sg13g2_buf_8 next to the macro tree's first buffer
  as the root of both, move the delay chain between the root and the
  register tree, where it keeps its cells and loses only a few picoseconds
  of wire, and replace the wire from the pin by a trunk of sg13g2_buf_8
  every 250 um straight down the corridor (two of them). The root and trunk
  are common to every sink, so they leave the balance as it was.

  The port's net, the trunk nets and the root's output are routed at twice
  the width and twice the spacing of a signal on Metal2 to Metal5 (a
  non-default rule), away from the signals around them.

  With the pin on the west edge the trunk ran along the north strip, down
  the corridor and back west into P0's channel, six buffers, and the mean
  register clock at the slow corner was 3.01 ns at the tree and 2.80 ns
  once routed. Built before the tree, a trunk did not keep the balance: with
  the tap net given by ``-clk_nets`` the branches behind the gates were left
  unbalanced (2.5 ns of spread at the slow corner), and without it the
  builder buffered the trunk again (3.9 ns).

Fanout
  The builder leaves the top net of some gated trees with 16 loads. Every
  load of such a net goes behind a new buffer, eight to a buffer, so the
  branches below stay level.

Across an SRAM
  The builder's clusters ignore the SRAMs. Where a branch point of its
  H-tree falls on a macro, the leaf buffer is legalized to one side while
  some of its registers sit on the other, and the routed net runs round the
  macro's end through the corridor. In one routed run 33 register clock pins
  saw more than 0.15 ns of slew at the typical corner, up to 0.54 ns. Each
  leaf is now kept on one side of every macro. A leaf buffer whose registers
  all lie beyond a macro moves to their middle, and one with registers on
  both sides gets a twin of the same size on its own input, placed among the
  far registers, which it takes over. The registers keep the depth that the
  builder balanced. On the eight-lane design 4 leaves move and about 10 get
  a twin. A clock gate with registers beyond a macro would get a buffer
  ahead of those, and none has.

  The first layouts put a buffer ahead of the far registers instead, one
  level deeper than their neighbours, and the ECO added six more for pins
  that were still slow. The spread of the register clocks at the slow corner
  was 0.93 ns once routed.

Spare flops
  The spare flops are clocked from ``clk`` when they are placed, and the
  builder takes them into the tree as any other sink. One that it left on
  the port's net would join the nearest leaf with room under the fanout
  limit; on run R8 none was.

SRAM clocks
  The SRAM inputs need a hold time of about 0.4 ns at the fast corner and
  1 ns at the slow one. With the SRAMs balanced to their registers, 230
  SRAM inputs had less than 0.05 ns of hold slack at the fast corner, and
  each would take a delay cell in the crowded channel. We therefore clock
  each SRAM ``SRAM_CLOCK_EARLY`` ns (slow corner) ahead of the mean clock of
  its bank's read registers. The pin is
  moved up its own branch to the first net that is early enough and has
  room under the fanout limit, the buffers left without a load are removed,
  and small buffers (``insert_buffer -load_pins``) would bring it to the
  target if it were more than 0.1 ns early. The early clock gives the read
  path that much more time and takes it from the update path into
  ``A_DIN``.

  The offset was sized on the placed design of the first routed run (sixteen
  lanes), with the tree and the trunk but before any repair:

  ===========  ===========================  ===========================  ======================
  offset (ns)  SRAM inputs with hold slack  SRAM inputs with hold slack  worst setup slack at
               under 0.05 ns, fast corner   under 0.05 ns, slow corner   ``A_DIN`` (ns)
  ===========  ===========================  ===========================  ======================
  0.0          230                          171                          0.61
  0.3          11                           1                            0.34
  0.5          0                            0                            0.16
  ===========  ===========================  ===========================  ======================

  We take 0.3 ns, which leaves the update path a third of a nanosecond and
  the hold repair about a dozen SRAM inputs. Each SRAM ends three to seven
  levels up its branch, with no extra buffer, and the report
  ``4_cts_sram_clock.txt`` lists them.

``ring_clk`` has a tree of its own from its south pin to the 347 ring node
registers at the foot of the corridor.

Spare cells
-----------

The block carries about 1 % of its cells as spares for metal-only changes:
28 clusters of 14 gates of the kinds the datapath uses, each a few drive
strengths up (two inv_2, two nand2_2, two nor2_2, a21oi_2, a22oi_1,
xnor2_1, xor2_1, mux2_2, two buf_4 and one scan flop sdfrbpq_1), 392 in
all. They are placed after global placement (flow/spares.tcl), and
detailed placement legalizes them with the rest.

==================  ========  ==========================================
region              clusters  place
==================  ========  ==========================================
channels P0 to P3   16        four a channel, at 1/8, 3/8, 5/8 and 7/8
                              of its length
corridor            8         south to north, alternately a quarter of
                              its width from each side, off the trunk
bay above P3        2         a quarter and three quarters across
ring node           2         40 um either side of the middle of the
                              ``ring_clk`` registers
==================  ========  ==========================================

Every input is tied low, eight pins to a tielo cell of the cluster (112 in
all), and every output is open. The gates and their tie cells are
dont_touch, so that no repair resizes or removes them. The spare flops are
left free, since a dont_touch sink stops the tree builder, and each is
clocked from the nearest leaf of the ``clk`` tree. No spare joins a scan
chain. ``make views`` lists every spare with its cell, place and region in
``dmap_spares.tsv``.

Timing repair
-------------

The tree step runs without the flow's own repair (``SKIP_CTS_REPAIR_TIMING``).
Once the trunk, the fanout buffers and the SRAM clocks are in place,
flow/cts_post.tcl sets ``clock_tree_built`` and sources the func SDC again by
its own path, which propagates the clocks and hangs the port delays on the
register nearest the mean arrival. The SDC is read once before the SRAM
clocks are placed, because their target comes from the propagated arrivals,
and once after.

- Setup is repaired at the slow corner.
- The resizer then tends to string rebuffer cells one behind the other on a
  single path (up to 24 in a row) and fails on that path. Every chain of
  three or more is removed and setup is repaired again without buffering.
  On one placed design this took the worst slack after the tree from
  -1.09 to -0.10 ns.
- Hold is repaired at both corners with a margin of 0.08 ns
  (``HOLD_SLACK_MARGIN``). With 0.05 ns two scan paths came out 7 ps short
  at the fast corner once routed.
- Detailed placement legalizes the new cells.

After global routing the same sequence runs again on the parasitics of the
global routes (flow/global_route_post.tcl), in place of the flow's own
repair, which would leave its chains in place. Slew and load are repaired
before it and again after hold repair, with margins of 20 % and without
holding sizes to the cell footprint. After each round the new cells are
legalized and their nets routed again incrementally.

Between the setup rounds, every signal driver with more than 0.6 ns of
output slew on a path with less than 0.2 ns of slack, or with more than
1.5 ns on any path, gets a buf_4 next to it that takes its whole wire
(flow/slow_drivers.tcl, ``SLOW_DRIVER_*``). Such a driver is a weak cell at
the near end of a long route, often an xor2_1, for which the kit has no
stronger size. The first layouts left this to the ECO, which found 34 such
drivers on the extracted design of run R3, since the repair after detailed
routing timed on wire-load models (``EST-0027``) and never saw them.

The SRAM inputs allow 0.6 ns of slew, and in the routed design up to 0.75 ns
reached them, mostly behind delay cells of the hold repair. The resizer
judges slew against the limit of the driving pin only, so it never saw
these. flow/sram_pin_limits.tcl gives every SRAM input above 0.5 ns on the
global routes a stronger driver of the same function, or a buffer next to
the pin where there is none. It also puts a buffer next to every SRAM output
loaded beyond 80 % of its 0.064 pF limit, since the macro cannot be sized
(one read data pin reached 0.07 pF once routed).

Routing
-------

Signals route on Metal2 to Metal5. The global router derates Metal2 by 0.65,
Metal3 by 0.5 and Metal4 and Metal5 by 0.15, since Metal2 carries the cell
pin access. These adjustments are set in the global route step
(flow/global_route_pre.tcl). Set at the floorplan, as before, they are stored
in the database and the routability mode of the global placer reads them as
well. The tracks follow the cell grid, 0.48 by 0.42 um on Metal1 to Metal5.

Antennas are repaired once, after detailed routing, with diodes and a
second detailed route. Repair on the global routes took 20 minutes of the
first run and still left the detailed router's round to do. The detailed
router runs to no violation. Its routes can be changed in place. An
incremental route on the routed database reads every other wire back as
the router wrote it, as long as extract_parasitics has not run on that
database in the same session. Fill cells (sg13g2_fill_1 to _8) fill the rows,
and no decap cells are placed, since the kit's decap cells can break M1.b.

The flow's final step deletes every routing obstruction before it writes the
DEF. The L-shaped die gives the block system-reserved obstructions over the
notch, which cannot be deleted (ODB-1111), so flow/final_report_pre.tcl
leaves those in place.

ECO on the routed design
------------------------

What the extracted timing of the routed design still misses is repaired on
that database by a scripted round, flow/eco.tcl with its steps in
flow/eco_steps.tcl, between detailed routing and the finishing steps. Its
settings are in flow/eco.mk, outside the flow's configuration, so that a
change there repeats only the ECO and what follows. The round runs on every
build. Its history is in runs/r4_eco_on_the_routed_design.rst and
runs/r6_eco_slow_drivers.rst.

1. The routed database is extracted with the kit's rules in an OpenROAD
   session of its own, and the slow and fast SPEF carry the 12 % spread,
   as in the finishing step. extract_parasitics drops the patches of the
   database that it runs on and chains each net's segments into long
   paths, which the detailed router of this OpenROAD misreads, so the
   round never extracts its own database before it routes. The func SDC
   is read after the parasitics, since it picks the register for the port
   delays from the propagated arrivals. Read before them, it gave a hold
   figure 64 ps away from the finishing step's.
2. Every port whose net meets logic gets a buffer next to its pin. The flow
   buffers its ports before the scan chains are stitched, so scan inputs
   went straight to a flop's SCD and scan outputs came from a flop's Q that
   also feeds logic (13 ports on run R3). The flow does this itself now,
   so the step normally finds nothing.
3. Register and clock-gate clock pins whose slew at the slow corner is above
   0.15 ns get a clock buffer of their own at the centre of the pins of one
   leaf that are over. On run R3 these pins sat 320 um from a buf_16 that
   drives their leaf, so a stronger driver would not have helped. The
   sign-off limit is 150 ps at the typical corner, where the same pins had
   0.74 to 0.78 times their slow-corner slew.
4. A signal driver with more than 0.6 ns of output slew on a path with less
   than 0.2 ns of slack, or with more than 1.5 ns on any path, gets a buf_4
   next to it that takes the whole wire. On run R3 an xor2_1 (the kit has no
   stronger XOR) drove a lane's squarer over a long wire at 1.18 ns of slew,
   and a read-back register drove 0.296 pF against its 0.300 limit. The
   flow does this itself now on the global routes, so the step normally
   finds little.
5. Slew and load are repaired to 20 % margins, setup by sizing alone to
   0.05 ns at the slow corner, and hold to 0.04 ns at both corners. The
   resizer times the nets that it changes on estimates, and on the routed
   design it reports wire-load models (EST-0027); with pin swaps and
   buffering allowed it read +0.042 ns where the routed result was
   -0.058 ns.
6. New and resized cells are legalized while all others are locked; a
   locked cell that moves stops the round.
7. Only the nets whose pins changed lose their wires. They are routed on
   the guides of the incremental global route, with the flow's arguments
   and antenna repair, and the rows are filled again. Every other net
   keeps its wire. For the route it gives up its non-default rule,
   because the router holds the Via1 pads of a clock net, read back from
   the database, to the rule's Metal1 spacing against the rails (258
   false violations on run R6). The round fails if the route leaves a
   violation.
8. The database is written, and only then extracted for the report: the
   extraction drops the routes' patches, which cost 7,926 Metal2
   minimum-area violations when the order was the other way round.

The round writes 5_4_eco.txt (timing, slew and clock pins before and
after, each buffered driver, and how many nets were routed again),
5_4_eco_changes.txt (the instances, the changed nets and every net routed
again) and 5_4_eco.rpt (paths) to the flow's reports. On the routed
database of run R6 it changed 97 instances and 188 nets, routed 269 nets
again, 81 of them neighbours that the router moved to make room, and took
setup from -0.093 to +0.228 ns with hold at +0.037 ns, in 12 minutes on
4 threads (runs/lr4_router_readback.rst). Until then the round removed
every signal wire and routed the whole design again.

Hand-off views
--------------

``make views`` writes the views of the routed block to build/views. Each
Liberty view is written in an OpenROAD session with only its own corner
loaded, from the func SDC without its ``set_driving_cell``, because the
timing model would count the clock port's driver into every arc.

========================  ==========================================================
file                      contents
========================  ==========================================================
``dmap.gds``              the final layout, SRAMs included
``dmap.lef``              abstract with the L outline as obstruction on Metal1 to
                          TopMetal1, nothing on TopMetal2 and nothing over the notch
``dmap_slow.lib``         timing model at the slow corner for func, likewise
                          ``_fast`` and ``_typ``, and ``dmap_test_slow.lib`` and
                          ``dmap_test_fast.lib`` with ``scan_en`` and ``scan_mode``
                          free
``dmap.v``                final netlist without fill cells, antenna diodes kept
``dmap_slow.spef``        parasitics at each corner, likewise ``_fast`` and ``_typ``
``dmap_func_slow.sdc``    a stand-alone SDC for each mode (func, shift, capture) and
                          corner (doc/constraints.rst, Hand-off SDCs)
``dmap_pins.tsv``         every pin with its edge, layer and place
``dmap_scan_chains.txt``  each chain's clock, ports, length, order and clones
``dmap_clones.tsv``       the clone list: each cloned register with its fanout and
                          slack before and after, from placed timing
``dmap_spares.tsv``       every spare cell with its cell, place and region
``dmap_stages.rst``       the stage report of the final database
========================  ==========================================================

``make views-commit`` copies the text views into views/ with the sums of the
others (views/README.rst names the generator of each).

The kit's extraction rules are nominal. The slow and fast SPEF carry the 12 %
spread of the kit's other rule sets in their capacitance unit, as the
sign-off reads them. OpenROAD's abstract covers the whole bounding box on
every layer, so the obstruction is redrawn as the outline of the L.

``make layout-picture`` draws the routed design into
build/flow/dmap_layout.png, and ``make placement-picture`` the placed one.

Flow targets
------------

Each target runs the stages before it as needed. A stage is keyed on the
content of its inputs, so it is redone exactly when one of them changes.
The clock tree, routing and finishing settings are in flow/config_route.mk,
so a change there repeats neither synthesis nor placement.

========================  ==================================================  ==============
target                    stage                                               reports
========================  ==================================================  ==============
``make place``            synthesis, floorplan, placement                     ``3_place_timing.rpt``
``make cts``              trees, trunk, SRAM clocks, timing repair            ``4_cts_timing.txt``
``make global-route``     global route and its repair                         ``5_1_grt_timing.txt``
``make route``            detailed route, antennas, fill                      ``5_route_drc.rpt``
``make eco``              repair on the extracted routed design, route again  ``5_4_eco.txt``
``make final``            final database, GDS, SPEF per corner, timing        ``6_final_timing.txt``
``make views``            hand-off views in build/views
========================  ==================================================  ==============

Checks
------

``make floorplan-check`` holds the placed design and the flow's settings to
the rules above. It follows the scan chains through buffers and hold delay
cells, so it also runs on a routed database, as level ``dmap_eco1`` runs it
on the changed layout of release 1.1, whose placement is that of 1.0. ``make flow-ci`` runs the flow through global placement and
stops on a constraint that matches nothing, an unconstrained endpoint, an
illegal or overlapping macro, or an unconnected supply pin.

``make metal-eco-check`` connects a spare buffer (an instance ``spare_*`` of
a sg13g2_buf_* cell) into one signal net of the final database, in memory,
and routes only the changed nets. It fails on a routing violation and on any
other net whose wire changed, and writes to build/checks/metal_eco. A
database without spares gets a sg13g2_buf_1 on the nearest fill site whose
pins no wire crosses.

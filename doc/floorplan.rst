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

      +--------------------------------+
      | sym_*, clk                     |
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
the RTL of the first placed runs, and they are derived again from the final
RTL before the outline is frozen.

======================================  ===============================
quantity                                value
======================================  ===============================
standard cells at the floorplan         44,393 (3,397 flops)
cell area, flops as scan flops          579,242 um2
SRAMs, 8 of 784.48 by 118.78 um         745,444 um2
core area needed at 53 %                2,499,000 um2
======================================  ===============================

The core is the die less 10 sites (4.8 um) on the east and west edges and
one row (3.78 um) on the north and south edges, along the notch too. With
W = 1.4 H and the notch taking 0.18 W H, the core area is

    (1.4 H - 9.6)(H - 7.56) - 0.252 H\ :sup:`2`

and setting it to the needed area gives H = 1486 um. We round H to whole rows
and W and the notch to the nearest site or row:

======================================  ===============================
quantity                                value
======================================  ===============================
box, W by H                             2079.84 by 1485.54 um
notch, 0.4 W by 0.45 H                  831.84 by 669.06 um
core of the L                           2,503,222 um2
starting utilization                    52.92 % (target 53 +- 0.5 %)
======================================  ===============================

SRAM pairs
----------

Each SRAM has all its signal pins on one long edge and blocks Metal1 to
Metal4, so nothing can cross it upright. The pins of the two macros of a pair
face each other across a channel. The lower macro is mirrored (MX) so that
its pins face up, and the upper one stays in R0 with its pins facing down.
Every macro corner is placed on the site and row grid of the core.

The channel holds the read registers, update datapaths and the four distance
lanes of the pair's points. The first synthesis gives about 90,000 um2 of
such logic for each pair, and resizing adds about a tenth. A 180 um
channel would hold it at 73 % before any repair, so we widen it to 220 um
(221.42 um on the row grid) and keep the halo on the pin edges at 5 um. A
channel then has about 160,000 um2 of rows, and its logic fills them to
62 %, close to the placement density of 0.68.

========  ======================  ================  ======================
pair      banks (lower, upper)    place             lower macro at (um)
========  ======================  ================  ======================
P0        0, 1                    west, top         (4.80, 948.78)
P1        2, 3                    west, middle      (4.80, 476.28)
P2        4, 5                    west, south edge  (4.80, 3.78)
P3        6, 7                    east, south edge  (1290.24, 3.78)
========  ======================  ================  ======================

A pair is 459 um tall. The west column holds three pairs back to back,
13.5 um apart, 1404 um in all, which leaves a strip of 74 um under
the north edge for the west pins and the first stages of the front end. P3
ends 0.32 um short of the east edge of the core, the rest of a site.

- Every macro has a halo of 10 um at its ends and 5 um along its long edges,
  and no row is left inside it.
- The corridor between the west column and P3 is 501 um wide and free of
  SRAMs from the south to the north edge.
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
  The north strip above P0 shrinks to 74 um, so the front end sits in the
  corridor next to it rather than behind P0.
- Above P3 only a bay of 200 um next to the corridor takes cells. The rest,
  585 by 345 um east of the bay and up to the notch, is a hard placement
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
``sym_tdata``, ``sym_tvalid``, ``clk``  west edge above the west column, 3.36 um
                                        apart, ``clk`` in the middle
``llr_tdata[11:0]``                     notch, horizontal edge, from 20 um east
                                        of the inner corner, 12 um apart
``llr_tdata[23:12]``, ``llr_tvalid``    notch, vertical edge, from 20 um north
                                        of the inner corner, 12 um apart
``rst_n``, ``ring_*``, ``scan_*``       south edge, centred on the corridor,
                                        4.8 um apart, ``ring_clk`` in the middle
======================================  ==========================================

Every LLR pin is within 170 um of the inner corner.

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

Register cloning
----------------

After global placement, every ``clk`` register whose output reaches more
than 16 loads (counted through the buffers that timing-driven placement has
already put on the net) gets clones. Ring registers are left alone, because
they feed the core across a crossing. The buffers are removed, the loads are
split into groups of at most 16 by location, and each group away from the
original gets its own copy at the middle of the group. A clone copies the
scan inputs of its original, so it holds the same data in shift too.
Resizing then buffers the new nets where they still need it, and one setup
repair after detailed placement sizes the fanout buffers. The clone list, with
the fanout and the worst slack before and after at global placement, is
written to ``build/flow/reports/ihp-sg13g2/dmap/base/clone_list.tsv``.

Checks
------

``make floorplan-check`` holds the placed design and the flow's settings to
the rules above. ``make flow-ci`` runs the flow through global placement and
stops on a constraint that matches nothing, an unconstrained endpoint, an
illegal or overlapping macro, or an unconnected supply pin.

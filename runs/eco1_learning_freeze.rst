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
AOI21), and 367 of the 392 stay free.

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

The router needed three passes (119, 20 and 19 violations, then 0).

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

To be filled in from the sign-off run.

Release notes
=============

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

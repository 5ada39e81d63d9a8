R1: first route of the 8-lane design
====================================

The 8-lane RTL (commit 60b03d5, which holds the outline re-derived for 53 %
starting utilization) went through the whole flow to GDS in one run on 8
threads: floorplan 8 s, global placement 153 s, detailed placement 37 s, clock
tree 99 s, global route 208 s, detailed route 2654 s and the final stage 98 s.
The run was made in a clean copy of that commit under the build cache, with
the clock-tree scripts as they stood in the working tree at the time.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 1994.88 by 1425.06 um, notch 797.76 by 642.60 um
   * - starting utilization of the L
     - 53.11 %
   * - placed standard cells, without fill
     - 38,575 (5,013 buffers, 3,092 flops with 149 clones)
   * - tie cells, before and after sharing
     - 3,722 and 737
   * - cell area
     - 510,336 um2, with 745,444 um2 of SRAM
   * - global-route overflow
     - 0 on Metal2 to Metal5
   * - detailed-route violations
     - 0 after antenna repair
   * - setup, slow corner, extracted
     - worst -0.403 ns, total -2.484 ns
   * - hold, fast corner, extracted
     - worst -0.074 ns, total -0.540 ns (99 hold buffers)
   * - SRAM clock pins against the mean register arrival
     - 0.14 to 0.48 ns early

Setup
-----

From ``6_final_timing.rpt``::

    u_context.g_decision[1].s05_decision[2]/D   9.10   9.51   -0.40 (VIOLATED)
    u_ring_node.counter_drop[3]/D               9.41   9.79   -0.37 (VIOLATED)
    s10_valid_clone5/RESET_B                    9.17   9.18   -0.01 (VIOLATED)

- The decision path loses 3.1 ns on one net: a ``sg13g2_nand3b_1`` drives
  0.298 pF with a 4.0 ns slew. No repair step after global route buffered it,
  so the next run repairs slew and capacitance on the routed database.
- The drop counter adds a combinational count of the pipeline's valid bits
  into a 32-bit sum, and it was also the worst path at global route (-0.87
  ns). Commit 2ec978d registers the increments first.
- The recovery path on a clone of ``s10_valid`` misses by 14 ps.

Stage report
------------

``make stages`` on the routed database with the slow-corner SPEF, ideal
clocks with the tree's slew. Every judged stage lies in the window of 3.676
to 7.352 ns:

====== ========== ==================================================
stage  delay (ns) end point
====== ========== ==================================================
s01    5.069      u_cordic.s01_cordic_x[5]
s02    5.800      u_cordic.s02_cordic_y[12]
s03    5.909      u_cordic.s03_cordic_y[12]
s04    5.999      u_cordic.s04_cordic_y[12]
s05    6.832      u_context.g_decision[1].s05_decision[2]
s09    6.379      g_bank[0].u_bank.s09_read_point[27]
s10    6.493      g_lane[0].u_lane.s10_square_i[34]
s11    5.881      g_lane[4].u_lane.s11_distance[20]
s12    6.295      u_maxlog.g_lanes8.s12_fixed_20[11]
s13    6.295      u_maxlog.g_lanes8.s13_fixed_20[11]
s14    6.084      u_maxlog.s14_difference[43]
s15    6.241      u_llr.s15_product[0]
s16    4.653      u_llr.s16_llr[16]
SRAM   7.144      g_bank[3].u_bank.u_sram.u_macro/A_DIN[9]
====== ========== ==================================================

The input register s00 takes its data from the symbol port (5.889 ns with the
3.3 ns input delay, 0.880 ns of slack) and is held to the port budget.

Sign-off
--------

A whole ``signoff run`` on this GDS stopped in every check that reads the
final netlist back into Yosys::

    ERROR rtl    yosys exited with 1: layout/final.v:135371: ERROR: Cannot add
                 cell `\clk_split16950' because a signal with the same name was
                 already created

Our clock-split, clock-trunk, SRAM-clock and scan-control-tree scripts named
each buffer and its output net alike (462 clashes). Commits 78ab06b and
bf23584 give them distinct names. To read the remaining checks on this layout,
a copy of the database with the 462 cells renamed was judged by itself
(run R1b below), which is not a sign-off of the committed flow.

Sign-off results
----------------

``signoff run signoff/dmap.toml`` on the R1 GDS, and (R1b) the checks that read
the final netlist, on the renamed copy:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, bench, coverage, mutants, size
     - pass
   * - placement, grid, macros, routing, antenna, corners
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - drc (main and extra rules, 1107 s), lvs
     - pass
   * - rtl, structure, equiv, crossings, power, ir, gatesim (final)
     - error on the name clash; on the renamed copy structure, equiv,
       crossings (with the scan_out entry), power (58.6 mW) and ir (0.15 %)
       pass, and rtl reports 15 CORDIC angle registers
   * - parasitics
     - fail, 462 nets of the scan-control tree, the same clash
   * - slack
     - fail, setup -0.403 ns, hold -0.074 ns at the fast corner, recovery
       -0.014 ns
   * - electrical
     - fail, 20 slew and 6 capacitance pins
   * - clocks
     - fail, clock-pin slew up to 441 ps at the typical corner on 34 pins
   * - lock
     - not judged in the build-cache copy; passes in the repository
   * - record
     - error, no runs/signoff.csv yet

The IR figure is fed at every TopMetal1 block pin, which the closing notes
warn shows little, so it stands as an estimate until the chip's real feed
points are given as power sources.

Not run: the project's own scan shift, reset, electromigration and update-loop
scripts on the routed layout.

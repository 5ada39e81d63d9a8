Runs
====

RTL freeze: the RTL is frozen at commit c4d04b0 (LANES = 8), the RTL of runs
R3 to R6. The outline is frozen with it: a box of 1994.88 by 1425.06 um less
its north-east notch of 797.76 by 642.60 um, derived for 53 % starting
utilization (53.11 % on the RTL of the time, 53.27 % on the frozen RTL). After
the freeze an RTL change needs a reason from a report, a review row or a
failing test.

One row for each run that decided something. Timing is at the slow corner
(setup) and the fast corner (hold), from the flow's own reports unless the row
says sign-off. Cells are placed standard cells without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - P1 first placement
     - ee4a0be
     - detailed placement
     - -0.765
     - -11.96
     - -0.082 (ideal clocks)
     - not routed
     - not routed
     - 47,573
     - 617,342 cells, 745,444 SRAM
   * - L1 lanes decision
     - see record
     - synthesis only
     - 
     - 
     - 
     - 
     - 
     - 26,578 synthesized at LANES = 8
     - 
   * - R1 first route, LANES = 8
     - 60b03d5
     - GDS, whole sign-off
     - -0.403 (sign-off)
     - -2.469 (sign-off)
     - -0.074 fast (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 38,575
     - 510,336 cells, 745,444 SRAM
   * - R2 repair on the global routes
     - c4d04b0 RTL, flow of the R2 record
     - global route (detailed route unfinished)
     - -0.102
     - -0.733
     - -0.011 fast
     - 0
     - not reached
     - 
     - 
   * - R3 routed, eight lanes
     - c4d04b0 RTL, flow 7419aab
     - GDS and views, whole sign-off
     - -0.0934 (sign-off)
     - -0.292 (sign-off)
     - +0.012 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,070
     - 565,977 cells, 745,444 SRAM
   * - R4 ECO on R3
     - flow f7c17c7
     - GDS, sign-off stopped before DRC
     - +0.069
     - 0
     - +0.043 fast
     - 0
     - 0 router; sign-off routing check 9,660 (patches dropped)
     - R3's and 47 more
     - 
   * - R5 ECO, patches kept
     - flow 4e9c3ba
     - GDS, sign-off stopped before DRC
     - -0.045 (sign-off)
     - -0.069 (sign-off)
     - +0.045 fast
     - 0
     - 0 router, sign-off routing check passed
     - 
     - 
   * - R6 ECO, slow drivers buffered
     - flow ef6e7c9; sign-off PASS on e50d9b9
     - GDS, views, whole sign-off, own checks
     - +0.235 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,154
     - 567,680 cells, 745,444 SRAM
   * - R6 release rebuild
     - e50d9b9, clean clone
     - every result by ``make signoff``, SIGNOFF PASS
     - +0.235 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,154
     - 567,680 cells, 745,444 SRAM
   * - LR-4 router read-back trials on copies of R6
     - flow dc86adb
     - ECO round with an incremental route
     - +0.228
     - 0
     - +0.037 fast
     - 0
     - 0 router, 269 nets routed again
     - R6's and 97 changed
     - 
   * - R7 north clock
     - flow dc86adb
     - GDS, partial sign-off
     - +0.117
     - 0
     - -0.044 fast (sign-off)
     - 0
     - 0 router
     - 
     - 
   * - R8 second layout
     - flow 3de02c4; sign-off PASS, recorded at 85afed4
     - GDS, views, whole sign-off, own checks
     - +0.228 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,020 with 504 spare and tie cells
     - 568,192 cells, 745,444 SRAM
   * - Release 1.0 rebuild
     - d515ab2, clean clone
     - every result by ``make signoff``, SIGNOFF PASS, lock applied
     - +0.228 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,020 with 504 spare and tie cells
     - 568,192 cells, 745,444 SRAM
   * - ECO 1, release 1.1
     - stage d527368 on R8's database; sign-off PASS, recorded at a776e32
     - metal-only change, views, whole sign-off of ``dmap_eco1``, own checks
     - +0.228 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,101 as sign-off counts them (40,020 without the 81 antenna
       diodes), 25 spares in use
     - 568,192 cells, 745,444 SRAM
   * - Release 1.1 rebuild
     - c9ea456 clean clone, then 14c8def in the same clone
     - both levels by ``make signoff``: same databases and views; at
       14c8def SIGNOFF PASS for ``dmap`` and ``dmap_eco1``, lock applied
     - +0.228 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,101 as sign-off counts them
     - 568,192 cells, 745,444 SRAM
   * - Release 1.1 second rebuild
     - 763e17d, clean clone
     - both levels by one ``make signoff``, SIGNOFF PASS for ``dmap`` and
       ``dmap_eco1``, lock applied; same databases and views; recorded
       figures equal; ``make release`` in the clone: both
       levels SIGNOFF PASS, nothing open
     - +0.228 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (router and KLayout deck)
     - 40,101 as sign-off counts them
     - 568,192 cells, 745,444 SRAM
   * - B0-A, stepping B0
     - uncommitted tree settings on the B0 flow
     - global route, stopped
     - -0.945
     - -65.2
     - 
     - 0
     - 
     - 
     - 
   * - B0-B, stepping B0 (release 1.2)
     - flow 94e4f60
     - GDS with fill, views, whole sign-off: FAIL
     - -0.107 (sign-off)
     - -0.463
     - +0.006 (func); -0.124 in shift and capture (sign-off)
     - 0
     - 0 router, 68 spacing markers in sign-off's routing check
     - 40,543 as sign-off counts them
     - 555,800 cells, 745,444 SRAM

   * - B0-C, stepping B0
     - round after detailed routing of f27fe51, then 3530b1d
     - GDS with fill, views, whole sign-off twice: FAIL, first on the
       trunk net's spacing markers alone, then on one load miss
       (301.2 fF against 300)
     - +0.093, then +0.162 (sign-off)
     - 0
     - +0.044 (sign-off, all modes)
     - 0
     - 66 spacing markers on ``clk_trunk_net_1``, then 0
     - 
     - 
   * - B0-D, stepping B0 (release 1.2)
     - stages to detailed routing of 94e4f60, round after it of 876964d,
       views 82771d3
     - GDS with fill, views, whole sign-off: SIGNOFF PASS, 32 passed,
       recorded
     - +0.154 (sign-off)
     - 0
     - +0.043 (sign-off, all modes)
     - 0
     - 0 (router, sign-off's routing check and KLayout deck)
     - 40,490 as sign-off counts them
     - 555,304 cells, 745,444 SRAM
   * - Release 1.2 rebuild
     - 90cb9ca, clean clone
     - the three levels by one ``make signoff`` (12,028 s), SIGNOFF PASS
       for ``dmap`` (32), ``dmap_eco1`` (33) and ``dmap_b0`` (33, record
       compared); same databases and views; B0's skew check and density
       probe fail on the own targets
     - +0.154 (sign-off, B0)
     - 0
     - +0.043 (sign-off, B0)
     - 0
     - 0 (router, sign-off's routing check and KLayout deck)
     - 40,490 as sign-off counts them (B0)
     - 555,304 cells, 745,444 SRAM (B0)
   * - Size limit of 31,000 cells
     - 65af0e9, new machine, empty build
     - size check of each level (32,668 / 32,830 / 31,871 counted cells
       against 46,500, all pass), then the three levels by one ``make
       signoff`` (13,040 s): SIGNOFF PASS for ``dmap`` (32), ``dmap_eco1``
       (33) and ``dmap_b0`` (33), record compared, views manifests pass;
       B0's skew check and density probe fail on the own targets
       (runs/cells_limit.rst)
     - +0.154 (sign-off, B0)
     - 0
     - +0.043 (sign-off, B0)
     - 0
     - 0 (router, sign-off's routing check and KLayout deck)
     - 40,490 as sign-off counts them (B0)
     - 555,304 cells, 745,444 SRAM (B0)

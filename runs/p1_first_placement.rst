P1: first placement at LANES = 16
=================================

The committed RTL at LANES = 16 went through synthesis, the L-shaped floorplan,
scan stitching, cloning and detailed placement in about 4 minutes on 8 threads
(``make place``). It was the first run of the full design, and it decided the
channel width and the blockage behind P3.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - floorplan
     - placed
   * - standard cells
     - 84,310 (44,091 synthesis buffers)
     - 44,393
     - 47,573
   * - flops
     - 3,397
     - 3,397
     - 3,524 (127 clones)
   * - cell area, flops as scan flops
     - 1,040,217 um2
     - 579,242 um2
     - 617,342 um2
   * - utilization of the L
     - 
     - 52.92 %
     - 54.44 %

The outline is 2079.84 by 1485.54 um with a notch of 831.84 by 669.06 um. Of
the placed cells, 4,178 are tie cells (one for the reset pin of every flop
without a reset) and 3,061 are buffers. The count is well above the planned
31,000, which is the input to the LANES decision.

Timing
------

From ``3_place_timing.rpt`` with ideal clocks::

    setup slow: worst -0.765 ns, total -11.960 ns
    hold fast:  worst -0.082 ns, total -1.819 ns

All failing paths but two end on ``u_ring_node.table_word``. They start at the
SRAM clock (5.51 ns clock to output at the slow corner) and pass the 16 to 1
point select of the table read-back across the die::

    g_bank[1].u_bank.u_sram.u_macro/A_DOUT[5]   5.512
    ...
    u_ring_node.table_word[5]/D                 7.559   slack -0.765

Placement cannot close this path. The fix is in the RTL: the read-back word is
captured next to its bank before it crosses the die.

Floorplan decisions
-------------------

Two scratch global routes before this run showed the cause of the first
failures. The global placer ignores the SRAMs in its wire estimate, so it put
lane and CORDIC cells behind the upper macros, and single nets detoured round a
macro's end at up to 2.6 ns each.

.. list-table::
   :header-rows: 1

   * - trial
     - channel
     - pin-side halo
     - density
     - behind P3
     - overflow
     - worst slack at global route
   * - 1
     - 180 um
     - 10 um
     - 0.62
     - open
     - 22
     - -4.90 ns
   * - 2
     - 220 um
     - 5 um
     - 0.68
     - open
     - 0
     - -1.96 ns
   * - 3
     - 220 um
     - 5 um
     - 0.68
     - blocked
     - 0
     - -1.05 ns

We widened the channels to 220 um, because each pair carries about 90,000 um2
of bank and lane logic. A fence for each pair's logic would be the direct fix,
but the global placer diverged on regions (GPL-0302, then GPL-0307), so above
P3 only a 200 um bay beside the corridor takes cells.

Not run
-------

Clock tree, routing and sign-off. The scratch global routes are not part of the
flow and are quoted for the decision only.

L1: eight distance lanes
========================

The specification accepts 8 to 16 distance lanes and plans about 31,000 placed
cells. Run P1 placed the design at LANES = 16 with 47,573 standard cells, well
over the plan, so we built the 8-lane elaboration of the same RTL and compared
both with one synthesis script (Yosys mapped to the slow Liberty without the
flow's area recovery, tie cells not counted).

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 16
     - LANES = 8
   * - cells
     - 33,734
     - 26,578
   * - cells after fanout buffering
     - 36,964
     - 29,329
   * - flops
     - 3,397
     - 2,718
   * - latency, input register to LLR register
     - 15 cycles
     - 16 cycles
   * - throughput
     - one symbol a slot
     - one symbol a slot

At 16 lanes the design after buffering is about 19 % over 31,000, at 8 lanes
about 5 % under it. Scaled by the same ratio, P1's 47,573 placed cells become
about 37,500 at 8 lanes before the tie cells are shared. LANES = 8 comes
nearest the plan, and it is now the default of ``dmap``.

With 8 lanes, lane j measures points 2j and 2j+1 of bank j in the two cycles
of a slot, so a lane reads only its own channel's registers. The max-log unit
reduces each half in its own stage, and the latency grows by one cycle, well
inside 24. All twelve bench runs pass bit-exactly at both sizes, and a Yosys
equivalence check showed the 16-lane logic unchanged by the rework.

Open: the placed count at LANES = 8 comes from the next flow run. The LLR
stages measured 3.66 to 3.69 ns before placement, at the lower edge of the
stage window, and the stage report on the placed database decides whether
they need rebalancing.

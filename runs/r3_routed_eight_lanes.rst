R3: routed with repair on the global routes
===========================================

R3 is the flow of commit 7419aab on the RTL of commit c4d04b0, run to GDS
and the hand-off views in 36.6 minutes on 8 threads. Figures are the flow's
own extracted reports; no ``signoff run`` was made on this database.

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - R3
   * - setup, slow corner
     - -0.403 ns, total -2.484 ns
     - -0.093 ns, total -0.292 ns (4 endpoints, bank 3 read registers)
   * - hold, fast corner
     - -0.074 ns
     - +0.025 ns (182 hold buffers)
   * - clock-pin slew over 150 ps at typical
     - 34 pins, worst 441 ps
     - 3 pins, worst 211 ps
   * - global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0
   * - placed cells, buffers
     - 38,575, 5,013
     - 40,070, 6,136
   * - utilization of the L, floorplan and final
     - 53.11 %, 54.56 % placed
     - 53.11 %, 56.98 % final

Causes and fixes since R1: the platform's Metal5 capacitance was under half
the extracted value on the long nets over the SRAMs, so per-layer values are
now fitted to R1's extraction (``flow/layer_rc.tcl``); repair chains of up to
24 rebuffer cells are removed before a second setup repair; SRAM input slew
and output load get their own repair; registers beyond a macro get their own
clock buffer, which took the clock-pin slew from 34 pins to 3.

Not run on R3: ``signoff run``, ``make stages`` and the own checks.

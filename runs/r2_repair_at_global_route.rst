R2: repair on the global routes
===============================

R1 lost its worst setup path to one decision net that no repair step after
global route had buffered (a ``sg13g2_nand3b_1`` driving 0.298 pF at a 4.0 ns
slew), and its global-route timing read -0.875 ns, mostly on the drop counter.
R2 takes the RTL of commit c4d04b0 (drop-counter increments registered, CORDIC
angle bit 0 no longer registered) and a repair step on the global routes:
slew and load repair with twice the placement's margin, setup repair with the
repair's rebuffer chains removed afterwards, hold repair, and stronger drivers
on SRAM inputs above 0.5 ns of slew, with the changed cells legalized and
routed again after each round.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - R1
     - R2
   * - setup, slow corner
     - -0.875 ns, total -6.172 ns
     - -0.102 ns, total -0.733 ns
   * - hold, fast corner
     - +0.052 ns
     - -0.011 ns, one endpoint
   * - overflow
     - 0
     - 0

R2 was still in detailed routing when this record was written, so its routed
and extracted figures, and a sign-off run on them, are the next work.

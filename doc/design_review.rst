Design review
=============

The plan was worked through by concrete cases: ordinary traffic, limits and
mode changes, timing budgets at the slow corner, and area against the
floorplan. Each row below is a fault that a case showed, with the fix now in
the specification and the test or run that covers it. The results of those
runs are recorded in runs/.

Every bench run named below passes on the frozen RTL, bit-exact against the
reference model. The rows covered by the stage report, hold, global-route
overflow and sign-off timing in the test modes were read on run R8, the
signed-off layout of the 8-lane design (runs/r8_second_layout.rst): every
stage lies within the window (4.58 to 6.48 ns, the SRAM write path
6.77 ns); hold is met at every corner (+0.062 ns at the fast corner) with
162 hold buffers, the SRAM inputs keeping at least 0.069 ns of hold slack
with their clocks 0.3 ns early; global routing had no overflow; and the
sign-off command timed func, shift and capture, with every check passing.

Pipeline and area
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - DR-1
     - Three vectoring iterations in one stage chain their signs, about 2.4 to
       2.7 ns each at the slow corner, so 7.9 to 9.0 ns with register overhead
       against 7.13 ns.
     - high
     - At most two iterations a stage. The quadrant fold shares the first
       stage with iteration 0, which needs no sign.
     - Stage report after placement and at sign-off.
   * - DR-2
     - A lane stage with the subtract, Booth select, three carry-save levels
       and the 20-bit add takes 7.2 to 8.0 ns, while a lone sum stage is under
       half the period. Sending r from the front end to the far channel adds
       1.1 ns.
     - high
     - Squares cross the first lane register in carry-save form. Each bank
       registers its own copy of r, d and SHIFT at the read.
     - Stage report, each lane stage.
   * - DR-3
     - An LLR stage with the subtract, a 22 by 8 product and a 30-bit add takes
       6.7 to 8.3 ns, and the rounding and saturation stage alone is 3.1 to
       3.5 ns.
     - high
     - The product crosses its register in carry-save form, with the rounding
       constant as one more row.
     - Stage report. Bench run ``extremes`` (SCALE 0, 1, 255, both saturation
       limits).
   * - DR-13
     - The slicer with the address broadcast, and a lone lane sum, are under
       half the period.
     - medium
     - The slicer takes the last CORDIC iteration. The lane sum joins the 4:2
       merge.
     - Stage report.
   * - DR-9
     - The limit ``cells`` must be the planned size: the size check already
       lets the synthesized netlist hold 1.5 times it, so a limit above the
       plan would pass a netlist far beyond it.
     - high
     - The limit is ``cells = 31000``, the planned 31,000 placed cells, in
       the limits of all three levels; the size check's bar is 46,500
       synthesized cells. The planned size is also held by the placed-cell
       count and the choice of LANES.
     - Size check of each level on the synthesized netlist it signed off
       with (runs/cells_limit.rst); placed-cell count at the first
       placement, recorded in runs/ with the LANES decision.
   * - DR-12
     - About 3,000 scan flops alone are 190,000 um2, so 380,000 um2 of cells
       was low, and a 150 um channel would run at 63 to 88 % density.
     - medium
     - Outline and channels re-derived from the first synthesis (floorplan
       note).
     - Utilization of the L at the first floorplan, channel density at the
       first placement.

Update loop and table
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - DR-4
     - Back-to-back symbols with the same context: c' passed through an update
       register before the next read register, two register steps where one
       cycle is required.
     - high
     - No update register. c' goes from the read register straight into
       A_DIN and the bypass mux, one single-cycle path inside the channel.
     - Bench run ``same_context``. Stage report lists the read-register path.
   * - DR-5
     - A re-init in mid-traffic: a pending write-back meets an init write on
       the single port, and a symbol held across the init is bypassed with a
       stale c'.
     - high
     - An init request flushes the input register through the context unit,
       cancels the pending write-back and bypass, and fills from the next
       slot.
     - Bench run ``reinit_table``, whole table read back and compared after the
       fill.
   * - DR-14
     - A central init unit sends 448 bits of nominal points to the banks, 112
       of them through one channel exit.
     - high
     - The four magnitudes are broadcast, and each bank builds its own points
       by sign and swap.
     - Bench run ``reinit_table``.
   * - DR-10
     - SRAM input hold is about 1.05 ns at the slow corner and 0.4 ns at the
       fast one. With balanced clocks, about 470 inputs need a delay cell in
       the densest area.
     - medium
     - SRAM clocks are scheduled early against their channel's registers,
       sized from the hold and setup reports.
     - Hold at both corners and the hold-buffer count of the first routed
       run.
   * - DR-11
     - A 60 um gap between P2 and P3 was the only exit of P3's channel, about
       124 to 230 nets against about 150 vertical tracks.
     - medium
     - P2 flush west under P0 and P1, P3 flush east, and a corridor between
       them onto which every channel opens.
     - Global-route overflow of the first routed run. Floorplan check in CI.

Clocks, resets and settings
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - DR-6
     - A core reset alone, or power-on with the ring up first: the shadow
       settings return to defaults and the fill uses them while the ring still
       reads back the programmed values.
     - medium
     - The ring re-applies whenever the core reports itself not configured,
       and the fill starts only after the shadow registers are loaded.
     - Bench run ``core_reset`` (mid-traffic, non-default settings, both
       power-on orders).
   * - DR-7
     - A core reset during a counter snapshot tears the 32-bit value under the
       ring clock.
     - medium
     - Snapshot registers take no reset. The ring copies the whole set on one
       edge after the synchronized acknowledge, and the core acknowledges
       again after a reset.
     - Bench run ``snapshot_reset``, a core reset in each cycle of the
       handshake.
   * - DR-8
     - The last symbol of a burst stays held, so an apply in a gap gave it the
       new shift and scale with the old thresholds, undefined in the plan.
     - medium
     - Each setting is read at one stage. An apply in a gap has a fixed
       outcome, and in mid-burst each symbol takes the old or the new value of
       each setting.
     - Bench run ``settings`` (gap bit-exact, mid-burst old or new).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - R2-1
     - The LLR sign and binary point were not defined. For an outer radius of
       100 the LLR difference is about 42,900 lane units, so an integer scale
       saturates every LLR, and either subtraction order passes a bit-exact
       test against a model written from the same plan.
     - high
     - The specification now fixes m1 - m0 (positive favours 0), a right
       shift of 18 after the product, and saturation to -31..+31.
     - Bench run ``extremes``. The decoder's convention is an integration
       item.
   * - R2-2
     - A ring reset during an apply clears the ring's settings while the
       core's copy is already under way, so the shadow registers take a mix.
     - high
     - The crossing is driven from holding registers that take no reset and
       load only while no apply is outstanding. Each reset lasts at least
       160 ns.
     - Bench run ``both_resets`` (a ring reset in each cycle of an apply).
   * - R2-3
     - The core reset ends while the ring is still in reset, so the ring never
       sees it and never re-applies, and the fill never starts.
     - high
     - The core reports a "configured" level, cleared by its reset and set by
       the first copy. The ring applies whenever it sees it low.
     - Bench run ``core_reset`` (both power-on orders).
   * - R2-4
     - An apply and an init request during a running fill leave the table
       with old points in the first contexts and new ones in the rest.
     - medium
     - An apply or an init request during a fill restarts it at context 0.
     - Bench run ``fill``.
   * - R2-5
     - The first symbol after a reset or a flush has no preceding decision,
       and three readings give different LLR counts and table updates.
     - medium
     - The preceding decision is 0 after a reset and after every flush. The
       first symbol gives its LLRs and updates the table.
     - Bench run ``fill`` and the model.
   * - R2-6
     - The seven core scan chains were budgeted against the asynchronous ring
       clock, so no hold path was reported from ``scan_in`` to the first flop.
     - medium
     - In mode ``shift`` both clocks are 40 ns, synchronous and in phase, and
       every scan port is timed against its chain's clock.
     - Sign-off timing in mode ``shift``: every scan port has a setup and a
       hold path.

Review of the signed-off layout
-------------------------------

The layout of run R6 was read as a hand-off. Each finding below was fixed at
its cause in the layout of run R8 (runs/r8_second_layout.rst) or is listed
as open with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - LR-1
     - The hand-off SDCs sourced a helper of the build machine and hung the
       port delays on internal register pins. The clock insertion delay was
       given once, at the slow corner, and not for ``ring_clk``. The Liberty
       views had no arcs for ``scan_en`` and ``scan_mode``, and no chain
       description was handed off.
     - high
     - A stand-alone SDC for each mode and corner with clocks and budgets on
       the ports and the insertion delay of that corner
       (flow/views_sdc.tcl), a test-mode Liberty view, the scan chain
       description with the clones, the spare list, the pin table and the
       stage report among the views. doc/integration.rst gives both
       clocks' insertion delay at every corner.
     - ``make handoff-sdc-check``: each hand-off SDC in a bare OpenSTA
       session with the views alone gives the sign-off slack of its mode
       and corner within 5 ps. ``rebuilt`` compares the committed views.
   * - LR-2
     - ``clk`` sat in the symbol bus on the west strip, and its trunk ran
       840 um east, down the corridor and 425 um back west. The mean
       register clock at the slow corner was 2.80 ns, with 0.93 ns of
       spread.
     - high
     - ``clk`` is alone on the north edge at the head of the corridor. The
       root is a buffer next to the macro tree's first buffer in the
       corridor, and a trunk of two buf_8 runs straight down to it, at
       double width and spacing. Each clock leaf, clock gates included, is
       kept on one side of every SRAM.
     - R8: mean 2.18 ns at the slow corner (1.39 typical, 0.95 fast). The
       spread is 1.006 ns and stays open: 31 pins behind leaves moved across
       P2's upper SRAM arrive late (the record gives the cause).
   * - LR-3
     - ``scan_en`` was a constant in both modes, so its tree was never
       timed, and no mode timed the capture cycle.
     - high
     - Mode ``capture`` at 25 MHz with ``scan_mode`` 1 and ``scan_en`` timed
       as an input. Register paths between the clocks have their hold waived
       under the capture rule (one clock domain pulsed in each capture
       cycle), which the scan description states. The flow repairs the
       hold of ``scan_en`` at the root of its tree.
     - Sign-off of R8 in modes ``func``, ``shift`` and ``capture`` at every
       corner.
   * - LR-4
     - The ECO round removed every signal wire, because the detailed router
       could not read its routes back (``DRT-1010``, 334,674 false
       violations). The round also patched the flow's port buffers, far
       clock pins and slow drivers.
     - high
     - The cause was the extraction in the same session, which rewrites
       every wire (runs/lr4_router_readback.rst). The round extracts in a
       session of its own and routes only the changed nets. The flow buffers
       the scan ports after stitching, keeps clock leaves on one side of the
       SRAMs and buffers slow drivers on the global routes.
     - R8's ECO round: 31 instances changed (R6: 97), 140 nets routed again,
       0 violations. ``make metal-eco-check`` routes a spare buffer into the
       final layout incrementally.
   * - LR-5
     - The block had no spare cells.
     - medium
     - 392 spares in 28 clusters over the four channels, the corridor, the
       bay and the ring node, inputs tied low, outputs open, on no chain.
     - ``views/dmap_spares.tsv``; sign-off of R8 with the spares in.
   * - LR-6
     - README and records disagreed or lacked a run behind a figure.
     - medium
     - Every figure of the README and of this table names the run record
       that holds it.
     - runs/r8_second_layout.rst and the release record.
   * - LR-7
     - Two mutants needed a directed run: seed 3's hold-back of a table read
       and seed 2's bit 22 of the LLR beat counter.
     - low
     - ``ring_reset`` now serves a read that a ring reset dropped, in a gap
       of a full-rate burst, with a second read after it. ``beat_counter``
       (``make bench-long``) passes 2^22 LLR beats and reads the counter
       back over the ring. The window that the finding assumed does not
       exist in the design (doc/verification.rst).
     - Seed 3: 20 of 20 in control logic. Mutant 26 of seed 2 fails
       ``beat_counter``.

Review of ECO 1
---------------

The plan for ECO 1, the learning freeze of release 1.1, was read against the
RTL of the bank, the update control and the ring node, the clone and spare
lists and the records of R8. The per-symbol freeze held in every case worked
through. The two faults below were fixed in the plan before the change was
made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - EC-1
     - A freeze decode of all three bits of a bank copy of SHIFT would tap
       copies that already drive 16 loads (bank 2's ``shift[2]``, bank 4's
       ``shift[0]``), and a metal-only change can add no clone.
     - medium
     - Freeze is decoded from bits 2 and 1 alone, one NOR a bank, since 1
       is never stored. Each bit comes from a copy of the bank or of the
       other bank of its channel with room for one more load, and the RTL
       patch names the same source bank (``FREEZE_BIT1_BANK``,
       ``FREEZE_BIT2_BANK``); the stage fails if they differ.
     - Bank 2 takes both bits from bank 3. The tapped copies drive 14 to
       16 loads, the clone check passes on the changed layout, and
       equivalence and the RTL comparison of level ``dmap_eco1`` pass
       register by register (runs/eco1_learning_freeze.rst).
   * - EC-2
     - The ECO round of the flow cures antennas with diodes and lets the
       router rip up clock nets (R8 moved ``clknet_2_1_1_clk_regs``). A
       diode is a new cell, and a moved clock net changes the tree.
     - low
     - flow/eco1.tcl never runs antenna repair and fails on an antenna
       violation. Nets with a non-default rule keep their wires, and the
       stage fails if the router moves one. Moved neighbours are listed
       and timed, and the count of rerouted nets is a goal of the level.
     - The stage: 0 violations, 0 antenna violations, none of the 110 nets
       with a rule moved, 9 neighbours moved, 79 nets routed again.
       Sign-off's frozen check (no cell added, removed, moved or resized,
       clock tree, pins and outline kept) and the goal on
       ``nets_rerouted``.

Review of release 1.0
---------------------

The release was read as a hand-off. Its three findings concern the layout,
so only the third can be answered by release 1.1, whose base layers are
those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - RR-1
     - The ``clk`` register arrivals spread over 1.006 ns at the slow
       corner; 31 pins in P2's channel are driven round an SRAM end from a
       branch buffer in P1's channel.
     - medium
     - Open. The fix moves clock buffers, which a metal-only change cannot
       do; it waits for the next layout.
     - Release 1.1 keeps the tree of 1.0 (1.007 ns).
   * - RR-2
     - The ECO round of R8 buffers 24 slow drivers whose slew the global
       routes underestimate.
     - low
     - Open, for the next layout, for the same reason.
     - 
   * - RR-3
     - The utilization script counts 40,020 placed cells and sign-off
       40,101.
     - low
     - Sign-off's ``placed_cells`` counts every standard cell but fill,
       decap and tap cells, so it includes the 81 antenna diodes; the
       utilization script leaves the diodes out. The README and the
       release notes quote 40,101 and say what it includes.
     - README targets table and doc/release_notes.rst.

Review of release 1.2
---------------------

The plan for stepping B0 (release 1.2, a new layout of the 1.1 function in
the outline and pins of 1.0) was read against the requirements, the run
records of R8 and ECO 1, the integration note, the flow's repair and RC
scripts and the bank RTL, before any run. Five findings changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 28

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - BR-1
     - Fill drawn in the GDS alone is not seen by sign-off, which extracts
       from the database, so setup, slew, power and IR would be measured
       without it.
     - high
     - The fill stands in the database, and since the extraction ignores
       fill shapes, each sign-off corner takes its own extraction rules
       that carry the fill's coupling per layer, from an extraction of the
       filled database with the fill grounded (scripts/fill_rules.py).
     - The fill stands in the database and the three sign-off corners take
       rules with the fill factors of the B0 database (Metal2 1.068 to
       Metal3 1.174); sign-off's parasitics and corners checks pass on
       them, and ``SIGNOFF PASS dmap_b0`` stands on them. ``make
       b0-nofill-compare`` sets the signed-off layout with fill against the
       same without it: setup +0.154 against +0.226 ns, power 48.79 against
       48.02 mW, skew +0.863 against +0.883 ns (runs/b0_stepping.rst, With
       and without fill).
   * - BR-2
     - Activ is at 25.58 % against 35 %, every free row site holds a filler
       cell, and a miss found after routing costs another layout.
     - high
     - Decap cells in the free row sites before detailed routing, Activ
       read at the first placed run, and Activ filler in the GDS where no
       cell stands.
     - Decaps (sg13g2_decap_4) before detailed routing, Activ filler of
       130,620 um2 in the GDS and the outline on prBoundary; the density
       probe on the GDS of run B0-D: every global rule but
       the TopMetal2 minimum passes (Activ 39.67 %), and the 800 um windows
       that reach into the notch fail: the north-east one, 19.9 % in the L,
       only the chip can meet; the second Activ window is 1,637 um2
       short (24.74 %), more than the kit's filler rules let its free
       area hold, and needs decaps in its fill_4 sites, not made on 1.2
       (runs/b0_stepping.rst, Density).
   * - BR-3
     - The 24 drivers of RR-2 passed a repair with a 20 % margin, because
       the per-layer fit follows the short nets.
     - medium
     - The 24 nets set a drive rule at global route (1.10 ns of estimated
       slew), from their estimated and extracted slews
       (runs/b0_slew_test_set.rst).
     - The round after detailed routing of the signed-off layout (run
       B0-D) inserts no buffer for slew, load or fanout: it sizes up two
       clock drivers and five slow drivers, moves six single loads, and
       adds 11 hold buffers; sign-off's slew and load pass. The rule at
       global route is only half met: it flagged 118 drivers but could
       only resize (62), since ``insert_buffer`` stopped with EST-0104 on
       the B0 database, so four slow drivers without a stronger size and
       eight load misses reached the round (runs/b0_slew_test_set.rst).
       Traced later to the rule's own cell swaps, which leave nets marked
       for a new estimate; with a new estimate before each buffer the
       rule buffered 63 and left none over it at global route, a remedy
       not in the layout of 1.2.
   * - BR-4
     - The power goal and a tighter spread pull the tree in opposite
       directions, and a spread over the whole block counts channels that
       share no path.
     - medium
     - The skew bound is on timed paths (0.30 ns at the slow corner), with
       no clock leaf round an SRAM end. The tree is sized down for power,
       and the registers loaded only on a ring request get clock gates.
     - Power met: 48.79 mW against the goal of 53.0 (sign-off of
       ``dmap_b0``, run B0-D). Skew not met: +0.863 ns worst at the slow
       corner, 17,278 pairs beyond 0.30 ns (``make skew-check``); no leaf
       runs round an SRAM end, but sizing the tree undid the builder's
       balance inside the branches.
   * - BR-5
     - A tree with another insertion than 1.0 moves the port timing of the
       chip, and chains stitched afresh change the test patterns.
     - medium
     - Each clock's mean insertion within 50 ps of 1.0 at every corner,
       trimmed on the trunk; chains of the same number, ports, clocks and
       length within one flop; the integration note says that the patterns
       are regenerated.
     - Chains met (eight, every length equal to 1.0's). Insertion not met:
       ``clk`` 2.780 / 1.754 / 1.189 ns against 2.178 / 1.393 / 0.954 ns;
       three attempts in runs/b0_stepping.rst. The integration note gives
       the moved figures and says that patterns are regenerated.

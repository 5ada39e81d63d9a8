Verification
============

We verify ``dmap`` at its ports against a bit-exact reference model written
from the specification and the interface specification. The model
(``model/dmap_model.py``, with the register map in ``model/dmap_ring.py``)
computes the hard decision, the context, the distances, the LLRs and every
table update. ``model/gen_cases.py`` turns each bench run into vectors under
``tests/cases``, and the testbench ``tb/dmap_tb.sv`` replays them against one
instance of ``dmap`` and checks every output in every cycle.

Reference model
---------------

The model follows one accepted symbol at a time:

- the fold and ten vectoring iterations with the angle table, the ring
  threshold and the 30 and 60 degree bounds, and the DVB-S2 16APSK label;
- the context ``{d(n-1), d(n+1)}``, with a preceding decision of 0 after a
  reset and after every flush;
- a table of 256 contexts of 16 points, filled with the nominal points built
  from the four magnitudes;
- the 16 squared distances against centroids truncated to two fraction bits,
  the max-log minima, the scale, rounding with ties away from zero and the
  saturation to -31 to +31;
- the update ``c + ((64r - c) >>> SHIFT)``, seen by every later lookup.

Each setting is taken at its own stage. THRESHOLD applies when a symbol is
sliced, while SHIFT and SCALE apply when the held symbol is looked up, which is
when the following symbol is decided. An apply in a gap therefore gives the
held symbol the old threshold with the new shift and scale.

The vectors are deterministic, and every file says in its first line that it
is generated and by which command. ``make cases`` rewrites them all.

Testbench
---------

The bench drives ``clk`` at the period given by ``+period_ns`` (sign-off
appends 7.352) and ``ring_clk`` at 40 ns, started at a phase drawn from
``+seed``. Inputs are driven and outputs sampled on the falling edge of their
own clock. The bench uses no DPI, writes no file and reaches nothing inside
the design. A global watchdog ends every run, and each wait for a beat or a
status bit has its own limit.

Most runs are scripts of operations from the generator: symbols with their
spacing, register writes and reads, requests and status polls, table reads,
counter snapshots, ring resets and raw packets. The model's beats for the
script are compared as they arrive.

The outputs are checked in every cycle:

==========================  ===================================================
output                      rule
==========================  ===================================================
``llr_tvalid``,             zero in core reset and after it until the first
``llr_tdata``               beat, ``llr_tdata`` held between beats, each beat
                            equal to the model's, and each beat between 4 and
                            24 cycles after the following symbol was captured
``ring_out_valid``,         each byte forwarded one cycle later, the header
``ring_out_data``           changed by done and hop count, byte 2 of a read
                            replaced, zero data while valid is low, zero in
                            ring reset
``scan_out``                zero
==========================  ===================================================

Runs
----

Each run is chosen by ``+test=NAME``, and ``+seed`` sets the ring clock phase
and the random parts of a run.

==================  ===========================================================
run                 what it checks
==================  ===========================================================
``workload``        3000 noisy symbols through a compressing and rotating
                    channel at full rate, bit-exact. Prints
                    ``cycles_per_symbol`` and ``latency_cycles``, and fails
                    if the latency is not the same for every symbol. It also
                    gives the activity for power.
``irregular``       600 symbols with random gaps of both parities and long
                    gaps in which the last symbol stays held. Table reads of
                    entries that no lookup touches run while symbols flow.
``same_context``    Back-to-back symbols of one context on the same point, on
                    the other point of the same word, on another bank and on
                    another context, at full rate, with a one-slot gap and
                    with three-cycle gaps. The updated entries are read back.
``reinit_table``    An init request at full rate, the flushed symbols and the
                    counters, then all 256 by 16 entries read through
                    TABLE_READ, then traffic and a read-back of the updated
                    entries.
``core_reset``      Power-on with the core released 1 us before the ring and
                    the reverse, then a core reset in mid-traffic with
                    settings other than the reset values, then register
                    writes during a long core reset, which must wait for the
                    next apply.
``ring_reset``      Two ring resets in mid-traffic, after a snapshot and a
                    table read. The beats go on unchanged, the registers read
                    their reset values with TABLE_DATA and the counters at 0,
                    the first ring access follows the release at once, and a
                    later apply brings the reset values into use. Then a
                    table read that a ring reset drops while it waits for a
                    free write cycle (below), and test mode (below).
``both_resets``     Both resets for 160 ns from a random state, three times,
                    then ring resets during an apply handshake: eight
                    asserted between the ring edge that launches the apply
                    and 18 ns after it, a third of a core cycle apart, and
                    one in each of the ten ring cycles that follow.
``snapshot_reset``  A core reset in each of 40 core cycles of a snapshot
                    handshake.
``settings``        Applies in a gap with the last symbol held, then a
                    mid-burst apply of one setting at a time.
``extremes``        SCALE 0, 1, 200 and 255, SHIFT 2 and 7, THRESHOLD 0 and
                    4095, magnitudes of 0 and 8191, inputs of -128 and 127,
                    and LLRs at both saturation limits. Random magnitudes
                    against inputs over the whole square, all points in the
                    four corners against inputs along the edges, a high scale
                    over the whole constellation, and inputs exactly at three
                    ring thresholds and at the sector bounds. Last, 60
                    symbols at each of SCALE 1, 3, 29, 64, 100, 128, 200 and
                    255, chosen against the model for LLRs next to a
                    rounding step (below).
``fill``            Apply and init requests during a fill, then 95 entries
                    across all contexts read back, the first of them while
                    the fill still runs, then symbols through a flush and a
                    fill.
``ring``            Every address read and written, TABLE_DATA at 0 before
                    any table read, ID, SHIFT writes of 0 and 1, hop counts,
                    the done bit, packets cut short, requests written while
                    busy, a table read whose address changes while it waits,
                    beats one cycle apart, and the counters through SNAPSHOT.
``beat_counter``    4,194,304 random symbols at full rate, then 128 more. The
                    counters are read in the gap just below 2^22 LLR beats
                    and again just above, and must equal the beats and
                    symbols that the bench counted, with CNT_DROP at 0. The
                    LLRs are only counted here. The run takes 62 ms of
                    simulated time, so it is not one of the sign-off runs.
==================  ===========================================================

Table read dropped by a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring holds a new table read back while the core still serves one that a
ring reset dropped. The ``ring_reset`` run aims at that hold-back. After a
fill, a burst of 150 symbols at full rate leaves the core no free write cycle.
Within it the bench requests a read of one entry, resets the ring for four
cycles, and requests a read of another entry. The burst then has a one-slot
gap, whose free write cycle serves the dropped read, and goes on for 100 more
symbols, which move the second entry four times. No symbol before the gap
touches that entry.

The second read runs after the dropped one, as two requests of the same kind
do, so it is served only after the burst and must return the entry with all
four moves. A read served in the gap returns the entry as it was before them.
The gap comes more than 100 core cycles after the second request, so the
outcome does not depend on the ring clock phase.

Test mode
~~~~~~~~~

The ``ring_reset`` run ends in test mode. Traffic first moves entries of all
16 points, and ``scan_mode`` then rises with ``scan_en`` low:

- the ring still reads and writes registers;
- an init request runs its fill, which must leave the table alone;
- a ring reset of 160 ns is followed by an ID read on the first ring edge after
  ``ring_rst_n`` rises, which must be served;
- a core reset of 160 ns is followed by beats on the first and third core edge
  after ``rst_n`` rises, and after the re-apply and its fill the counters must
  read 0, 0 and 2.

After ``scan_mode`` falls, one moved entry of each point is read back with its
value from before test mode, and 60 symbols must give the model's LLRs on that
table.

LLRs next to a rounding step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A small error in one distance or in the scaled product only shows where the
LLR lies next to a rounding step and is not saturated. Random traffic puts
about one LLR in a thousand there, so this part of ``extremes`` picks its
symbols. For each symbol the generator fixes the label of the next one, and
with it the context, and takes from 800 random inputs of the wanted label the
one that adds most to what is still scarce:

- a product that, with its rounding row, lies within 128 units of a multiple
  of 2^18, below or above, counted per label bit and side, with exact ties
  counted as well;
- an LLR that changes when the nearest distance on one side grows or shrinks
  by 4 units (1/4 in received units squared), counted per lane and sign.

Both only count when the moved LLR is still different after saturation. The
generator stops unless every bit and side has at least 16, every lane and
sign at least 16, and at least four products are exact ties. The present
vectors have 18 to 60 for each bit and side, 39 to 54 for each lane and sign,
and 5 ties.

Outcomes that depend on timing
------------------------------

Some outcomes depend on where a crossing lands, so the model gives every
allowed outcome and the bench accepts exactly one of them:

- After a reset or a fill that symbols run through, the stream goes on at
  full rate. Every symbol after the first accepted one is accepted and the last
  stays held, so the first accepted symbol is the number sent less one less the
  beats after the event. The model gives the first 12 beats for each candidate
  in a window, and the entry that the first symbol updates, which is read back.
  The counters must agree.
- A mid-burst apply of one setting must match a single switch from the old to
  the new value, within a window of symbols.
- After a ring reset during an apply, a 24-symbol probe must give the beats of
  one whole set of settings. The probe is chosen so that each of the 14 mixes
  of threshold, shift, scale and magnitudes gives other beats. Both outcomes
  occur: a reset within about 8 ns of the launch leaves the old set, and a
  later one the new set.
- After a core reset during a snapshot, the counters read either the values
  before the reset or zero.

Decisions where the documents are silent
----------------------------------------

- The ring node leaves reset through its two-flop synchronizer, two ring edges
  after ``ring_rst_n`` rises. The bench drives valid bytes on those two edges
  and expects them to be ignored, and the first access of a run or after a ring
  reset comes in the very next cycle. We read "a ring byte at once" in the
  interface specification (Resets) as counted from the end of that window.
- A nominal point with a sign bit set is the exact two's complement negative of
  its magnitude.
- The core leaves reset through its own two-flop synchronizer, so a beat on
  the first two clock edges after ``rst_n`` rises is ignored and not counted,
  and every later beat before the first accepted one counts in ``CNT_DROP``.
- An init request stays busy for at least one fill (256 slots) from the write,
  and two for an init request remembered behind another.
- The re-apply after a core reset takes the ring registers as they stand when
  it starts. A register written while it waits for the core takes effect at
  the next apply.
- A table read that a ring reset dropped is still served by the core, in its
  free write cycle, and a read requested after the reset runs after it.
- In test mode the bench sends no symbol outside a reset or a fill and reads
  no table entry, because the LLRs and the read-back would come from the last
  word that each macro read. It raises and lowers ``scan_mode`` only with both
  resets high and no fill running.
- We read "no synchronizer delay on release" in the interface specification
  (Test mode) as a release on the pin edge itself, so the first ring edge and
  the first core edge after the pin rises already accept a transfer.

Results
-------

``make bench`` builds with Verilator and runs all thirteen runs on four
threads. On the RTL of this revision every run passes. The workload gives
``cycles_per_symbol`` 2.000 and ``latency_cycles`` 17. The twelve sign-off
runs take about 2.9 s of Verilator time together, of which the table
read-back of ``reinit_table`` takes 2.1 s, and ``beat_counter`` takes 46 s
(47 s of wall time for ``make bench`` on three threads). ``make bench-long``
runs ``beat_counter`` alone.

Sign-off takes at most twelve bench runs, and design.json lists twelve, so
the dropped table read went into ``ring_reset``, and ``beat_counter`` runs
only under make. Mutants were run as CI runs them, with ``signoff run --only
bench,mutants``, once for each draw:

=====================  =========  =========  =========  ===========
figure                 default    seed 2     seed 3     bar
=====================  =========  =========  =========  ===========
mutants, all           29 of 30   28 of 30   29 of 30   26 of 30
mutants, control       19 of 20   19 of 20   20 of 20   14 of 20
=====================  =========  =========  =========  ===========

Seed 3 rose from 19 to 20 of 20 in control logic when ``ring_reset`` took the
dropped table read: mutant 90 (the hold-back of the table read) now fails
``test=ring_reset,seed=6``. A copy of the RTL with that mutant failed
``ring_reset`` with each of seeds 1 to 40, and the RTL passed with each.

Seed 2 stays at 28 of 30, because mutant 26 (bit 22 of the LLR beat counter
stuck at 0) needs ``beat_counter``. That run fails on the sign-off's own build
of mutant 26 (``+signoff_mutant=26``) with ``counters read 00400040 0000003f
00000000, expected 00400040 0040003f 0``, and passes on the RTL.

``signoff run --only coverage`` gives 100 % of lines and 100 % of branches
(bar 90 %).

The sign-off run of R6 ran gate-level simulation (check ``gatesim``): every
one of the twelve sign-off runs on the synthesized netlist and on the final
netlist of the layout, each from three random starts and from all ones, with
zero delay and the cells taken from Liberty. All 24 items passed. After
``ring_reset`` took the dropped table read, ``signoff run --only gatesim`` on
the same two netlists (the synthesis of the frozen RTL and the final database
of R6) passed all 24 items again, in 281 s on three threads.

A fault in a vector file (one LLR bit), a wrong length of the release window
(one and three edges), and hand-made faults in the holding registers, the
table word, the init handshake and the reset synchronizer were each seen to
fail a run.

Surviving mutants
~~~~~~~~~~~~~~~~~

We found no input sequence within the interface specification that shows
these at a port:

- Default draw, the apply's waiting flag set from the acknowledge alone, and
  seed 3, the same for the table read. The ring sees an acknowledge only while
  its request or waiting flag is set, except after a ring reset, and the
  acknowledge is gone before a reset of the minimum length ends.
- Default draw, the header's write bit inverted in its register. Held, the
  mutant register toggles every ring cycle, so it shows the right value two
  cycles after the header, which is the only cycle in which it is used.
- Seed 2, bit 27 (the sign of Q) of the bypassed value of point 1 stuck at 1.
  A bypass only carries the update of a decided point 1, whose Q lies between
  a centroid that is never positive and a negative received Q, so the bit is
  always 1 there.
- Seed 2, the core's copy of the table word taken in every cycle but the one
  that ends the read. It takes the same word one cycle later, long before the
  ring copies it through its synchronizer.

Two mutants that survived here before are now shown. Bit 22 of the LLR beat
counter stuck at 0 (seed 2) needs 2^22 beats, 62 ms at full rate, which only
``beat_counter`` reaches, outside the sign-off runs. The hold-back of the
table read (seed 3) fails ``ring_reset``.

The hold-back was listed here as showing only when the dropped read reaches
the table within about one core cycle before the new launch. That was wrong.
The new launch copies the address and raises the request on the same ring
edge, and a read answers the new request only if its table access comes after
the core's synchronizer has taken that request, so it has always taken the new
address. What the mutant changes is when the new read is served. Without the
hold-back it rides on the dropped read and is served in that read's free write
cycle. With it, the new read waits for the dropped one to end and is served in
a later free write cycle. The two differ only when the entry moves in between,
which is what ``ring_reset`` now sets up. In the layout the hold-back also
keeps the address stable while the dropped read takes it, which no zero-delay
simulation can show.

Faults
~~~~~~

The ``[[fault]]`` entries of ``signoff/dmap.toml`` plant a fault in a copy of
the project and its build, and the check named must then fail. The patches
and the scripts that damage a built file are in ``tests/faults``. Each own
check runs through its make target, and the flow's targets run with ``-o``
on the stage before them, so that make takes the databases as built. The
copies hold no output of the sign-off run, so the checks that ``make signoff``
points at ``build/signoff/dmap`` read the flow's final netlist, database and
slow-corner SPEF here. The faults that need the layout (``scan_chain_cut`` to
``parasitics_tripled``, and ``routed_rows_lost``) are planted only at a
release. The last column names the make target that must fail.

===============================  ===========================  =================
fault                            damage                       must fail
===============================  ===========================  =================
``bypass_other_point``           RTL: update bypass taken     sign-off bench
                                 for the other point of the
                                 word
``llr_ties_toward_zero``         RTL: ties rounded toward     sign-off bench
                                 zero
``flush_keeps_previous``         RTL: preceding decision      sign-off bench
                                 kept through a flush
``scan_chain_cut``               netlist: scan input of an    scan-shift
                                 LLR register tied low
``llr_register_without_reset``   netlist: reset of an LLR     reset-xcheck
                                 register tied high
``update_loop_multicycle``       SDC: two-cycle exception on  update-loop
                                 the SRAM data inputs
``parasitics_tripled``           slow-corner SPEF:            stages
                                 capacitance unit 3.36 pF
``sram_flipped``                 placed database: an upper    floorplan-check
                                 SRAM mirrored
``cells_lost_before_floorplan``  floorplan database: every    utilization
                                 tenth cell removed
``routed_rows_lost``             final database: every row    utilization-final
                                 removed
===============================  ===========================  =================

The electromigration check has no entry, because its currents exist only in
the sign-off run's own output. Run by hand on a copy of the supply currents
of R6, which ``tests/faults/scale_currents.py`` multiplied by 3, it failed
with ``em-check Metal1: FAIL, worst 125.1 % of 1 mA a um of width``, and
passed on the currents as they are.

``signoff run signoff/dmap.toml --only faults`` passed with the five faults
that need no layout, in 94 s on three threads. A release runs every check, so
the five release faults were run through the same command on a copy of the
configuration without their release flag: all ten passed, in 146 s. The
bench caught each RTL patch in its first failing run:

==========================  ==============================  ===================
fault                       run                             first miss
==========================  ==============================  ===================
``bypass_other_point``      ``workload``                    LLR beat 624
``llr_ties_toward_zero``    ``workload``                    LLR beat 2860
``flush_keeps_previous``    ``core_reset``                  LLR beat 99, after
                                                            an init request
==========================  ==============================  ===================

Release 1.1
-----------

The model, the generator and the testbench of release 1.1 are the ones above
with ``eco/model.patch`` and ``eco/tb.patch`` applied. ``make eco1-sources``
copies ``rtl``, ``model`` and ``tb`` to ``build/eco1/src``, applies the RTL
patch and these two, and lets the copied generator write the vectors into
``build/eco1/src/cases``. Level ``dmap_eco1`` runs the copied bench on the
patched RTL. The model stores 0 for a write of 0 to SHIFT and leaves the
table alone for every symbol looked up with SHIFT 0. Since the model updates
the table at the lookup, this freezes the write and the bypass together. Of
the vectors of 1.0 only the ``ring`` script changes, where a write of 0 to
SHIFT now reads back 0.

Sign-off takes at most twelve bench runs, so ``+test`` of the 1.1 bench takes
a comma-separated list, run in order. Each run of a list starts from its own
power-on with the seed of the entry plus its place in the list, so the pairs
of short 1.0 runs keep their seeds of 1.0. The watchdog adds up the limits of
the runs in the list. The twelve entries of ``eco/design_eco1.json`` pair
``irregular`` with ``same_context``, ``core_reset`` with ``ring_reset``,
``both_resets`` with ``snapshot_reset``, ``settings`` with ``extremes``,
``fill`` with ``ring`` and ``freeze_read`` with ``freeze_shift``. Every other
run has an entry of its own.

Each new run ends with all 4096 entries read through TABLE_READ and compared
with the model, which gives the nominal word of each point and every entry
that holds another word. A whole read-back takes about 2 s of Verilator time.
The bursts use symbols of one label placed 20 % outside the ideal point, so
every update moves the centroid and shows in the LLRs of the next lookups.

==================  ===========================================================
run                 what it checks
==================  ===========================================================
``freeze_burst``    Two bursts of 40 back-to-back symbols, each on one context
                    and one decided point. In the first, SHIFT goes from 4 to
                    0 in mid-burst, and in the second, on another context,
                    from 0 to 4. The beats and the entries that the burst
                    moves, read back after it, must match one single switch
                    from symbol 2 to 35, and the decided entries are read
                    before the bursts as well.
``freeze_gap``      Three bursts of 24 back-to-back symbols on one context,
                    with an apply from 4 to 0 and one from 0 to 4 in the gaps
                    while the last symbol is held. The decided entry is read
                    in every gap. It must not move over the frozen burst, so
                    the held symbol was frozen, and must move after the last
                    burst, so the held symbol wrote its update.
``freeze_init``     Traffic moves the table, SHIFT 0 is applied and eight
                    moved entries must stay as they are under more traffic.
                    An init request with a symbol held, and then a fill with
                    other magnitudes, must bring them to their nominal points
                    while frozen. Last, an init request in mid-burst while
                    frozen, with the restart checked as in ``fill``.
``freeze_reset``    While frozen, a ring reset in mid-traffic and one in a
                    gap: SHIFT reads 4, and beats and entries stay frozen
                    until the next apply brings SHIFT 4 into use. Then SHIFT
                    0 again and a core reset in mid-traffic, with the restart
                    checked as in ``core_reset``. SHIFT must still read 0 and
                    the whole table must hold the nominal points, because
                    the fill landed and the traffic after it was frozen.
``freeze_read``     A table read of the entry that a frozen burst of 200
                    symbols at full rate looks up. STATUS must show it busy
                    three times during the burst, and it must return the
                    entry as it stands. Then reads of entries that frozen
                    traffic with gaps is looking up.
``freeze_shift``    SHIFT reads 4 after power-on, and writes of 0 to 7, 0xF8,
                    0xF9 and 0xFF read back what the model stores. Then 0, 1,
                    2, 3, 0, 4, 5, 6, 7, 0 and 4 are applied in turn, each
                    with a burst of eight symbols on one context and its
                    entry read back. A ring reset brings SHIFT back to 4.
==================  ===========================================================

``signoff run signoff/dmap_eco1.toml --only design,bench`` passes all twelve
entries on the patched RTL, with ``cycles_per_symbol`` 2.000 and
``latency_cycles`` 17. The entries take 14.1 s of simulation together, 11.9 s
of it in the new runs, and ``make bench`` still passes all thirteen runs of
1.0 on the RTL of 1.0. Both mid-burst applies of ``freeze_burst`` landed at
symbol 16.

``signoff run --only coverage,mutants`` on level ``dmap_eco1`` gives 100 % of
lines (545) and of branches (199). The mutants, once for each draw:

=====================  =========  =========  =========  ===========
figure                 default    seed 2     seed 3     bar
=====================  =========  =========  =========  ===========
mutants, all           29 of 30   28 of 30   29 of 30   26 of 30
mutants, control       19 of 20   19 of 20   20 of 20   14 of 20
=====================  =========  =========  =========  ===========

Nine mutants of the three draws fall in the freeze terms of the patched bank,
and all are caught. Seven of them break the write or the bypass at every
SHIFT and fail ``workload``, and the two that never freeze fail
``freeze_reset``. The six survivors are those of release 1.0, in logic that
the change leaves alone, for the reasons given under Surviving mutants. Bit
22 of the beat counter again needs ``beat_counter``.

Level ``dmap_eco1`` plants two faults from ``tests/faults/eco1``, each on top
of the patched copy in ``build/eco1/src``:

=========================  ===============================  ===================
fault                      damage                           failing runs
=========================  ===============================  ===================
``freeze_blocks_fill``     the freeze term also gates the   eleven of the
                           fill's writes                    twelve entries
``freeze_keeps_bypass``    a frozen symbol still bypasses   the five entries
                           its update into the next lookup  with freeze runs
=========================  ===============================  ===================

Verilator starts the bank copies of SHIFT at 0, so ``freeze_blocks_fill``
already loses the fill after power-on, and ``workload`` fails with ``LLR beat
1 is 000000, the model gives 2797ca``. From a random start
(``+verilator+rand+reset+2``, seed 4) the first fill lands, and
``freeze_init`` fails where it is aimed, on an entry read after the init
request while frozen: ``table entry 20 point 0 reads 0470918e, the model
gives 046b51ad``. ``freeze_keeps_bypass`` passes every run of 1.0, and
``freeze_burst`` fails with ``the freeze_burst_stop burst matches no single
switch of SHIFT``.

The new checks of the bench were each seen to fail on a bad input: a nominal
word and an entry of ``freeze_gap.table.hex`` with one bit changed
(``table entry 00 point 3 reads 0b94ee53, the model gives 0b94ee52``), and an
unknown run in a list (``+test=workload,bogus``), which fails after
``workload`` has passed.

Random start states
~~~~~~~~~~~~~~~~~~~

The sign-off's bench runs of both levels start every register at 0, and its
gate-level runs start from three random states and from all ones. ``make
bench-random`` (``scripts/bench_random.sh``, part of ``make test``) runs the
twelve sign-off bench entries of each level (``design.json`` and
``eco/design_eco1.json``) on the RTL from three random starts of every
register and memory bit (``+verilator+rand+reset+2``, start seeds 1 to 3),
72 runs in all, and each must end in ``BENCH PASS``. Where the bench of 1.1
names the runs it starts, the script also checks that they are those of the
entry.

Without more, starts 1 and 3 fail every entry of both levels with ``LLR
outputs 0 35f42e in core reset (cycle 2, 15.7 ns)``. The cause is the
simulator, not the bench's order of checks, as was written here before:
``rst_n`` falls at time 0 in the bench, but the core's reset synchronizer
drives the core's reset from its second register, and when that register
starts at 0 the core's reset never falls. A two-state simulator then fires
no asynchronous reset, and the LLR output register, whose gated clock stops
in reset, keeps its random start. In silicon the reset acts by its level, as
it does in four-state simulation (the project's own four-state reset check in
Icarus), where the step from unknown to 0 is a falling edge. ``make
bench-random`` therefore builds with Verilator's ``--x-initial-edge``, which
fires those edges at time 0, and with it every run of both levels passes from
each of the three starts. With ``make bench-random BENCH_RANDOM_EDGE=`` the
option is left out, and 48 of the 72 runs fail as above (every entry from
starts 1 and 3), so the check is seen to fail where a reset has no edge. A
copy of the script that dropped the first plusarg of each entry (a fault in
its argument passing) failed eleven of the twelve entries of 1.1 on the
run-name check, from start 2; the twelfth, ``+test=workload``, lost its only
plusarg and ran the bench's default run, which is the same.

Running
-------

``make cases`` regenerates the vectors from the model, and ``make bench``
builds the bench under ``build/bench`` and runs every run, keeping one log per
run. ``make bench-long`` runs only ``beat_counter``. A run passes when its last
line is ``BENCH PASS``.

Stepping B0
~~~~~~~~~~~

The RTL of stepping B0 (release 1.2) is that of 1.1 with two power patches
in ``b0/``, which clock the registers loaded only on a ring request through
gates of their own (runs/b0_stepping.rst, Sources). The bench, model and
cases are those of 1.1 and do not change. ``signoff run
signoff/dmap_b0.toml --only design,bench`` passes all twelve entries of
``b0/design_b0.json`` on the B0 sources (16 items), with
``cycles_per_symbol`` 2.000 and ``latency_cycles`` 17, and ``--only
coverage,mutants,faults`` gives 100 % of lines (545) and of branches (195),
29 of 30 mutants and 19 of 20 in control logic on the default draw, and
both freeze faults caught (``freeze_blocks_fill`` by ``workload``,
``freeze_keeps_bypass`` by ``freeze_burst``). The two survivors are those
of 1.1 in the ring node (``waiting_apply`` held at 1 in the apply request
term and ``write_access`` inverted), for the reasons given under Surviving
mutants. No run fails and no line or branch is left uncovered, so nothing of
the bench stands open for B0. On the signed-off layout of 1.2 (run B0-D),
sign-off's gate-level runs of the final netlist pass (24 items), and the
scan shift through all eight chains and the four-state reset check on RTL
and netlist pass (runs/b0_stepping.rst, Own checks).

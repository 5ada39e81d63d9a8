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
``ring_reset``      Two ring resets in mid-traffic. The beats go on unchanged,
                    the registers read their reset values, the first ring
                    access follows the release at once, and a later apply
                    brings the reset values into use.
``both_resets``     Both resets for 160 ns from a random state, three times,
                    then a ring reset in each of ten cycles of an apply
                    handshake.
``snapshot_reset``  A core reset in each of 40 core cycles of a snapshot
                    handshake.
``settings``        Applies in a gap with the last symbol held, then a
                    mid-burst apply of one setting at a time.
``extremes``        SCALE 0, 1, 200 and 255, SHIFT 2 and 7, THRESHOLD 0 and
                    4095, magnitudes of 0 and 8191, inputs of -128 and 127,
                    and LLRs at both saturation limits. Random magnitudes
                    against inputs over the whole square, a high scale over
                    the whole constellation, where a small distance error
                    moves the rounding, and inputs exactly at three ring
                    thresholds and at the sector bounds.
``fill``            Apply and init requests during a fill, then 95 entries
                    across all contexts read back, the first of them while
                    the fill still runs, then symbols through a flush and a
                    fill.
``ring``            Every address read and written, ID, SHIFT writes of 0 and
                    1, hop counts, the done bit, packets cut short, requests
                    written while busy, a table read whose address changes
                    while it waits, beats one cycle apart, and the counters
                    through SNAPSHOT.
==================  ===========================================================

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
  of threshold, shift, scale and magnitudes gives other beats.
- After a core reset during a snapshot, the counters read either the values
  before the reset or zero.

Decisions where the documents are silent
----------------------------------------

- The ring node leaves reset through its two-flop synchronizer, two ring edges
  after ``ring_rst_n`` rises. The bench drives valid bytes on those two edges
  and expects them to be ignored, and the first access of a run or after a ring
  reset comes in the very next cycle. We read "a ring byte at once" in the
  interface specification (Resets) as counted from the end of that window.
- A packet is never followed by a fourth byte in a row. Packets are separated
  by one idle cycle.
- CONTROL reads 0. TABLE_DATA and the counters are not read after a ring reset
  until a new request has ended.
- A beat is never sent one cycle after a dropped beat, because the
  specification counts from the previous accepted beat and the interface
  specification from the previous beat.
- A nominal point with a sign bit set is the exact two's complement negative of
  its magnitude.
- The core leaves reset through its own two-flop synchronizer, so a beat on
  the first two clock edges after ``rst_n`` rises is ignored and not counted,
  and every later beat before the first accepted one counts in ``CNT_DROP``.
- An init request stays busy for at least one fill (256 slots) from the write,
  and two for an init request remembered behind another.
- A table read takes TABLE_CONTEXT and TABLE_POINT as they stand when it is
  requested. A second one written while the first waits takes them as they
  stand when it starts.
- The re-apply after a core reset takes the ring registers as they stand when
  it starts. A register written while it waits for the core takes effect at
  the next apply.
- Whether STATUS bit 1 covers the fill that follows a core reset is not
  stated. The bench waits for the core to be configured and then for one fill.

Results
-------

``make bench`` builds with Verilator and runs all twelve runs on four
threads. On the RTL of this revision every run passes. The workload gives
``cycles_per_symbol`` 2.000 and ``latency_cycles`` 16, and all runs together
take about 4 s of Verilator time, of which the table read-back of
``reinit_table`` takes 3 s. Every run also passed with three other seeds.

Coverage and mutants were run with ``signoff run --only
design,bench,coverage,mutants`` on a copy of the project with a provisional
design entry, because the project's own ``design.json`` did not exist yet:

=====================  ==============  =============
figure                 result          bar
=====================  ==============  =============
lines                  100 %           90 %
branches               99.5 %          90 %
mutants, all           28, 27, 26      26 of 30
mutants, control       19, 20, 17      14 of 20
=====================  ==============  =============

The mutant figures are for the default draw and for ``--seed 2`` and
``--seed 3``. The one branch left is the ``scan_mode`` arm of the
reset synchronizer, since no run raises ``scan_mode``. The survivors are of
four kinds: ``scan_mode`` and clock-gate enables, which change no output
outside scan; bit 22 of a counter, which no short run reaches; a sign bit that
legal traffic never clears; and the ring's return-to-zero phases and small
carry errors far below the rounding point, which no port shows at these clock
ratios.

Gate-level simulation has not been run, since no netlist exists yet. A fault
in a vector file (one LLR bit), a wrong length of the release window (one and
three edges), and hand-made faults in the holding registers, the table word,
the init handshake and the reset synchronizer were each seen to fail a run.

Running
-------

``make cases`` regenerates the vectors from the model, and ``make bench``
builds the bench under ``build/bench`` and runs every run, keeping one log per
run. A run passes when its last line is ``BENCH PASS``.

Ellijay-DMAP specification
==========================

Ellijay-DMAP (``dmap``) is the conditional-mean soft demapper for 16APSK in our
DVB-S2X demodulator. It takes one received symbol at most every two cycles of
the 136 MHz core clock, slices it to a hard decision, and then measures it
against the 16 learned centroids of its context. The context is formed from
the decisions of the preceding and the following symbol. A max-log unit turns
the 16 distances into four 6-bit LLRs for the LDPC decoder, and the centroid of
the decided point is moved toward the received point and written back.

The block is hardened flat in IHP SG13G2 with eight RM_IHPSG13_1P_256x64
single-port SRAMs. The port list, the register ring and the outcome of every
collision are in the interface specification (interface.rst). This document
covers the function, the number formats, the pipeline, the clocks and the
floorplan.

Function
--------

Input
~~~~~

A symbol is one beat of a valid-only AXI4-Stream: ``sym_tdata[7:0]`` is I and
``sym_tdata[15:8]`` is Q, both 8-bit two's complement integers. Beats are at
least two cycles apart. A beat that follows the previous accepted beat after a
single cycle is dropped and counted, because the table port has room for one
lookup a slot.

Hard decision
~~~~~~~~~~~~~

The hard decision uses a vectoring CORDIC, the shift-add recurrence of the
CORDIC behavioural model (reference document "behavioral model of cordic",
architecture body, the commented recurrence), run in vectoring mode and
unrolled over ten iterations.

- Fold: ``x0 = 8*|I|``, ``y0 = 8*|Q|``, ``z0 = 0``. x and y are 13-bit two's
  complement with three fraction bits, z is 14-bit two's complement in units
  of a right angle divided by 4096.
- Iteration i (0 to 9): if ``y >= 0`` then ``x += y >>> i``, ``y -= x >>> i``,
  ``z += A[i]``, else ``x -= y >>> i``, ``y += x >>> i``, ``z -= A[i]``. Both
  shifts read the values from before the iteration. Iteration 0 needs no sign,
  because y0 is never negative.
- ``A = 2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5`` (arctan 2^-i, rounded).

After ten iterations x is the magnitude times the CORDIC gain (about 1.6468)
in units of 1/8, and z is the folded angle. The slicer compares them with the
ring threshold and with fixed sector bounds of 30 and 60 degrees:

- outer ring when ``x10 >= THRESHOLD`` (12-bit unsigned, in the same
  gain-scaled units of 1/8), else inner ring;
- on the outer ring, sector 15 degrees when ``z10 < 1365``, 45 degrees when
  ``z10 < 2731``, else 75 degrees.

The label is the DVB-S2 16APSK bit mapping (ETSI EN 302 307-1, clause 5.4.3,
16APSK constellation figure). Written as the 4-bit number ``L = {a, b, sI,
sQ}``, ``sI`` is set for a negative I, ``sQ`` for a negative Q, and ``a, b``
select the position in the folded quadrant:

======  ==================  ===============================
a b     position            nominal first-quadrant point
======  ==================  ===============================
0 0     outer, 45 degrees   (MAG_OUTER45, MAG_OUTER45)
0 1     outer, 15 degrees   (MAG_OUTER15_I, MAG_OUTER15_Q)
1 0     outer, 75 degrees   (MAG_OUTER15_Q, MAG_OUTER15_I)
1 1     inner, 45 degrees   (MAG_INNER, MAG_INNER)
======  ==================  ===============================

Label bit 3 (``a``) is the first bit of the label as the standard's figure
writes it, and label bit 0 (``sQ``) is the last. I = 0 and Q = 0 count as
positive.

Context
~~~~~~~

The context unit holds each decided symbol until the decision of the next
symbol arrives. Symbol n is then looked up at context
``{d(n-1), d(n+1)}``, with d(n-1) in bits 7:4. The last symbol of a burst
therefore stays held until the next symbol is decided, however long the gap.

After a core reset and after every flush, the preceding decision is 0. The
first symbol after either produces its LLRs and updates the table like any
other symbol, at context ``{0, d(next)}``.

Centroid table
~~~~~~~~~~~~~~

The table holds 256 contexts of 16 points. A point is a 14-bit two's
complement I and Q with six fraction bits. Bank j (0 to 7) is one SRAM and
holds points 2j and 2j+1 of every context at the context's address:

=========  =====================================
bits       content
=========  =====================================
13:0       I of point 2j
27:14      Q of point 2j
31:28      not written, not read
45:32      I of point 2j+1
59:46      Q of point 2j+1
63:60      not written, not read
=========  =====================================

One read across the eight banks returns a whole context (448 bits). A write
uses the bit mask to write one point of one bank, or both points during init.

Distances and LLRs
~~~~~~~~~~~~~~~~~~

Each of the 16 distance lanes computes the exact squared distance between the
received point, taken with two fraction bits, and a centroid truncated to two
fraction bits:

``D[j] = (4*I - (cI[j] >>> 4))^2 + (4*Q - (cQ[j] >>> 4))^2``

Each difference fits 11 bits, each square 20 bits and D 21 bits unsigned. The
max-log unit forms, for each label bit b, ``m1[b]`` as the least D over the
eight points whose label has bit b set and ``m0[b]`` over the other eight.
Each LLR is then

``LLR[b] = sat31(round(((m1[b] - m0[b]) * SCALE) / 2^18))``

- ``m1 - m0`` is 22-bit two's complement, SCALE is 8-bit unsigned, and the
  product fits 30 bits.
- ``round`` is to nearest with ties away from zero.
- ``sat31`` limits the result to -31 to +31.
- A positive LLR favours bit value 0, which is the decoder's convention.
- ``llr_tdata[6b+5:6b]`` carries LLR[b], so label bit 0 is in [5:0].

Note that D is in units of 1/16. For an outer radius of 100 and a noise-free
symbol, the nearest outer neighbour is about 42,900 units away, so SCALE = 1
gives an LLR of 0.16 and SCALE = 255 saturates. SCALE is set from the noise
variance by software.

Update
~~~~~~

The entry of symbol n's context and decided point moves toward the received
point:

``c' = c + ((64*r - c) >>> SHIFT)`` for I and Q alike, SHIFT from 2 to 7.

c' lies between c and 64r, so it never leaves 14 bits. The write-back happens
in the second cycle of the slot after the lookup. The lookup of the next
symbol, in that slot, takes c' in place of the stale SRAM data when its
context is the same, so every lookup sees the updates of all earlier symbols.

Init
~~~~

The init sequencer fills all 256 contexts with the nominal points, one
context a slot, in the write cycle. Each bank builds its two points from the
four broadcast magnitudes by sign and swap. A fill takes 256 slots (3.77 us).

- After a core reset the fill starts once the shadow settings are loaded.
- An init request flushes the pipeline from the input register through the
  context unit, including the held symbol. The flushed symbols are dropped and
  counted, the pending write-back and bypass are cancelled, and the fill
  starts in the following slot.
- An init acts in one core cycle. The beat taken at its start is dropped at
  the input, and the lookup and write-back due at its end are cancelled.
- An init request or an apply that arrives during a fill restarts the fill at
  context 0, with the magnitudes in force after the apply.
- Symbols that arrive during a fill are dropped and counted.

Settings
~~~~~~~~

The core uses shadow copies of the ring's settings. An apply copies all of
them at once, at a slot boundary. Each setting is read at one stage only:

=============  ========================  =========================
setting        read at                   width
=============  ========================  =========================
THRESHOLD      slicer                    12 bits
SHIFT          lookup (issue to banks)   3 bits, 2 to 7
SCALE          LLR scaling               8 bits
magnitudes     start of each fill row    4 x 13 bits
=============  ========================  =========================

An apply in a gap, with the last symbol held, therefore has a fixed outcome.
The held symbol keeps the old threshold, because it is already sliced, and
takes the new shift and scale. In mid-burst each symbol takes either the old
or the new value of each setting.

Learning freeze (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 lets software hold the learned table through a known
disturbance, such as a deep fade or a gain step, and resume without an init.
It is a metal-only change of the release 1.0 layout and adds no register or
port. SHIFT takes one more value:

=======  ===========  =======================================
release  SHIFT        a write to SHIFT of
=======  ===========  =======================================
1.0      2 to 7       0 or 1 stores 2
1.1      0, 2 to 7    0 stores 0, 1 stores 2
=======  ===========  =======================================

A symbol looked up with SHIFT 0 is frozen. Its update is neither written to
the table nor bypassed into the next lookup, so every lookup reads the table
as it stands. Its LLRs, the counters, the fill and the table read-back are
the same as in release 1.0, and a fill's writes are never gated.

Freeze is decided per symbol by the SHIFT that the symbol's own update uses,
which is the bank copy loaded at its lookup (edge 2k+1 of the update loop).
The write and the bypass of a symbol are frozen together, so the next lookup
sees in its bypass exactly what the table holds. This also holds when an
apply moves SHIFT between 0 and another value in mid-burst, where each
symbol takes the old or the new value as for every setting. The freeze term
gates only the bank's write request and its bypass selects, never the update
datapath, so the update loop keeps its single-cycle path. The outcome of
each request that meets a frozen symbol is given in the interface
specification (Learning freeze).

Pipeline
--------

A slot is two core cycles. A free-running phase bit, cleared by the core
reset, marks them. Every SRAM read is in the first cycle of a slot and every
SRAM write in the second, so a read never meets a write on the single port.
The input register takes every beat. An accepted beat moves on at the end of
the second cycle of a slot, so a beat that lands in the input register at the
end of a second cycle waits there for one cycle.

Every main-pipeline stage must have its worst register-to-register path
between 3.68 ns and 7.35 ns at the slow corner. We therefore fold transport
into logic stages and add no register that only carries data. A register of
the main pipeline is named ``sNN_``, where NN is the number of edges after
the input register at which it loads at full rate, without the wait. The
valid bits follow the same names.

======  ===========================  ==========================================
edge    registers                    work before the edge
======  ===========================  ==========================================
0       ``s00_data``, ``s00_valid``  input register, from the ports
1       ``s01_cordic_*``             quadrant fold, iterations 0 and 1
2       ``s02_cordic_*``             iterations 2 and 3
3       ``s03_cordic_*``             iterations 4 and 5
4       ``s04_cordic_*``             iterations 6 and 7
5       ``s05_point``,               iterations 8 and 9, slicer (THRESHOLD);
        ``s05_decision``             the two decision registers load in turn
8       SRAM address latch           context ``{d(n-1), d(n+1)}`` from the
                                     decision registers to the eight banks
9       ``s09_read_point``,          read registers with the bypass, bank
        ``s09_bank_*``               copies of r, d and SHIFT
10      ``s10_square_*``             differences, squares in carry-save form
11      ``s11_distance``             4:2 merge and the 21-bit sum
12      ``s12_fixed_*``              first two levels of the per-bit minima
13      ``s13_difference``           last level of minima, ``m1 - m0``
14      ``s15_product``              carry-save product with the rounding row
                                     (SCALE), carry out of the 18 fraction bits
15      ``s16_llr``, ``s16_valid``   add of the integer bits, saturation; these
                                     drive ``llr_tdata`` and ``llr_tvalid``
======  ===========================  ==========================================

The decision of symbol n+1 loads at edge 7 of symbol n, so the context of n
is complete there, and the SRAM latches it at edge 8 as the first cycle of a
slot ends. The two decision registers keep symbol n in place while n+1 is
decided, so the lookup needs no register of its own. Iteration 9 is folded
into the slicer: y9 lies within -11 to 11 for every 8-bit input, so the
iteration moves x9 by the sign of y9 alone and z9 by 5, and the slicer compares
both outcomes at once.

With 16 lanes the latency from the input register to the LLR register is 15
cycles for a beat that enters the input register at the end of a first cycle
of a slot, and 16 cycles for one that waits. At full rate every beat of a burst has the
same phase, so the latency is fixed for the burst. This holds while the next
beat follows after two cycles, because symbol n is looked up only when n+1
is decided. The stage report (``make stages``) gives the measured worst path
of each stage.

Update loop
~~~~~~~~~~~

For symbol n looked up at edge 2k (edge 8 above):

=======  =========================================================
edge     action
=======  =========================================================
2k       SRAM read of context(n)
2k+1     read registers take all 16 points, bank copies of r(n),
         d(n) and SHIFT load, and the write-back address is kept
2k+2     SRAM read of context(n+1), c' formed from the read register
         into A_DIN and the bypass mux
2k+3     bank d(n)/2 writes c' with its bit mask; the read registers
         of n+1 take c' in place of point d(n) when context(n+1)
         equals context(n)
=======  =========================================================

The update datapath is replicated for each point inside its bank, and there
is no update register. The read register, the update and the bypass mux form
one register-to-register path inside one channel. The read registers of n
are not reloaded before 2k+3, and we time the path as an ordinary single-cycle
path with no exception. Only the bypass enable, which carries the context
comparison, and the write-back enable are broadcast. Each bank compares d(n)
with its own points.

The second cycle of a slot carries at most one of these, in this order:

- a fill write, one context in all eight banks with both points,
- the write-back of the symbol looked up in the slot before,
- a table read-back, as a read of all eight banks. The read registers of a
  lookup have taken their data at the same edge, and the next lookup read
  replaces the macro output only at the following edge. Each bank captures
  the requested half of its word beside the macro at that edge, and the
  point is selected from those registers one cycle later, so no macro output
  crosses the die.

An init request cancels every write-back that has not been written by the
end of its cycle, together with its bypass. Lookups that were already read
still give their LLRs. A table read-back waits while a fill is pending or
running, including the wait for configuration after a core reset.

Eight lanes
~~~~~~~~~~~

The parameter ``LANES`` of ``dmap`` is 16 or 8, and any other value stops
elaboration. The block is built with 8 lanes, the size that comes nearest the
planned 31,000 placed cells (run record L1), so the stage table below is the
one the stage report uses. With 8 lanes, lane j measures point 2j in the first cycle of a
slot and point 2j+1 in the second. Both points are held in bank j, so a lane
reads only the read registers and the copy of r of its own bank, and no read
data leaves its channel. The read registers of a symbol hold from edge 9 to
edge 11, which covers both cycles. Throughput stays at one symbol a slot, and
the LLRs are the same as with 16 lanes.

The two points of a lane differ only in label bit 0. The max-log unit
therefore reduces the eight points with bit 0 clear at edge 12 and the other
eight at edge 13, and its last level joins the two halves. Edges 0 to 9 are
the same as with 16 lanes.

======  ====================================  ======================================
edge    registers                             work before the edge
======  ====================================  ======================================
10, 11  ``s10_square_*``                      differences and carry-save squares of
                                              point 2j, then of point 2j+1
11, 12  ``s11_distance``                      4:2 merge and the 21-bit sum of point
                                              2j, then of point 2j+1
12      ``s12_fixed_10``, ``s12_fixed_20``,   first two levels of minima over the
        ``s12_fixed_30``                      points with label bit 0 clear
13      ``s13_fixed_10``, ``s13_fixed_20``,   the same over the points with bit 0
        ``s13_fixed_30``                      set
14      ``s14_difference``, ``s14_valid``     last level of minima across both
                                              halves, ``m1 - m0``
15      ``s15_product``                       carry-save product with the rounding
                                              row (SCALE)
16      ``s16_llr``, ``s16_valid``            add of the integer bits, saturation
======  ====================================  ======================================

- A lane register loads twice a slot and is named after its first load.
- The s12 registers hold until edge 14, so the last level reads both halves
  over an ordinary single-cycle path from edge 13.
- Stages 12 and 13 each hold two levels of minima, and stage 14 holds one
  level and the subtraction, as stages 12 and 13 do with 16 lanes. Stage 10
  gains the 2:1 select of the centroid.
- The LLR registers are named by their 8-lane edges, so with 16 lanes
  ``s15_product`` loads at edge 14 and ``s16_llr`` at edge 15.

The latency is 16 cycles, or 17 for a beat that waits at the input. The
update loop and the table port are the same as with 16 lanes.

Clocks, resets and crossings
----------------------------

======================  =========  ===========================================
clock                   period     drives
======================  =========  ===========================================
``clk``                 7.352 ns   everything but the ring node
``ring_clk``            40 ns      the ring node, asynchronous to ``clk``
both, mode ``shift``    40 ns      scan shift, in phase
======================  =========  ===========================================

Uncertainty is 220 ps for setup on ``clk``, 1 ns on ``ring_clk`` and 50 ps for
hold. Each reset is asserted asynchronously and released through its own
two-flop synchronizer. ``scan_mode`` bypasses the synchronizers.

Crossings from ring to core:

- Apply: the ring copies its setting registers into holding registers, which
  take no reset, and then raises a request. The core synchronizes it, copies
  the holding registers into its shadow registers at the next slot boundary,
  and acknowledges. The holding registers are only loaded while no apply is
  outstanding, so a ring reset during a copy cannot tear the set.
- Init request: a request and acknowledge pair of the same form.
- Counter snapshot and table read-back: the core loads registers that take no
  reset and acknowledges. The ring copies the whole set on one edge after the
  synchronized acknowledge.
- Status: the core's "configured" and "init busy" levels pass single-bit
  synchronizers.

The minimum length of each reset, and what a reset of one domain alone does
to the other, are given in the interface specification.

Test modes
----------

Full scan with eight chains, seven on ``clk`` and one on ``ring_clk``, stitched
by placement in the flow. ``scan_en`` opens every clock gate, ``scan_mode``
bypasses the reset synchronizers and holds the SRAM enables low. The scan
ports stand in the RTL with ``scan_out`` tied low.

Floorplan
---------

The outline is an L inside a W by H box, W = 1.4 H, with the north-east
corner (0.4 W by 0.45 H) left for the decoder's LLR buffer. The L covers
0.82 W H. Starting utilization is 53 % of the L, SRAMs included.

- Each SRAM is 784.48 by 118.78 um, with every signal pin on one long edge.
  They form four facing pairs with a channel between the two macros of a pair
  for the read registers, update datapaths and lanes of its four points.
- Pairs P0, P1 and P2 stack in a west column, P2 on the south edge. P3 sits
  flush east on the south edge, under the notch.
- A corridor between the west column and P3 runs from the south to the north
  edge. Every channel opens onto it.
- The input register, CORDIC, slicer and context unit sit in the north part of
  the corridor, next to the west-edge symbol pins and ``clk``. The ring node,
  reset synchronizers and scan ports sit at the foot of the corridor, by the
  south-edge pins. The max-log and LLR units sit above P3, by the notch, and
  the LLR pins are on both inner edges of the notch near its corner.

The sizes are derived from the first synthesis in runs/.

Power
-----

Metal1 follow-pin rails, horizontal Metal5 stripes and vertical TopMetal1
stripes, which are the block's supply pins. Metal5 straps cross each SRAM's
Metal4 supply pins. Nothing is drawn on TopMetal2. Static drop is held to 3 %
on each rail.

Own sign-off checks
===================

The sign-off command judges timing, layout, equivalence and the testbench, but
four targets of the block need checks of our own: the scan chains must shift,
no control output may be unknown after reset, the supply grid must carry its
current within the technology's limits, and the centroid update loop must
close in one cycle. ``make signoff`` runs them after ``signoff run`` through
``make own-checks``, and each one also has a target of its own. For release
1.1, ``make signoff-eco1`` runs the same checks on the changed layout, with
level ``dmap_eco1``'s sign-off run as input, the patched RTL for the reset
check, and build/checks/eco1 for its work files.

=================  ================  ==============================================
check              target            reads
=================  ================  ==============================================
scan shift         ``scan-shift``    final netlist of the sign-off run
four-state reset   ``reset-xcheck``  RTL and the final netlist of the sign-off run
electromigration   ``em-check``      database and supply currents of the sign-off
                                     run, technology LEF
update loop        ``update-loop``   newest database of the flow, sign-off SPEF
=================  ================  ==============================================

Every check prints one line per item, starting with the check's name and
``pass`` or ``FAIL``, and exits non-zero on any miss. A missing file or tool,
a report that cannot be read, a crash or a time-out is a miss too. Each input
can be replaced on the make command line (``SCAN_NETLIST``,
``XCHECK_NETLIST``, ``EM_DB``, ``EM_CURRENTS``, ``LOOP_DB``, ``LOOP_SPEF``),
and ``CHECKS_NETLIST`` moves both simulations at once. Work files go to
build/checks. Until a check passes, its miss stands in signoff/pending under
the check's name (``scan-shift``, ``reset-xcheck``, ``em-check``,
``update-loop``).

Scan shift
----------

scripts/scan_shift.py reads the flat netlist and traces each chain backwards
from ``scan_out[k]``, through buffers, delay cells and inverters, from each
flop's ``Q`` to the net on its ``SCD`` pin, until it reaches ``scan_in[k]``.
The traced flops give the chain's length. The netlist must also satisfy these
rules:

- every chain ends at its own ``scan_in`` and holds no flop twice;
- every ``SCE`` on a chain is driven by ``scan_en``;
- the flops of chains 0 to 6 are clocked from ``clk`` and those of chain 7 from
  ``ring_clk``, through buffers and clock gates only;
- every scan flop is on exactly one chain, and every register is a scan flop.

The only flops allowed off the chains are the copies that the clone step makes
after stitching. A copy shares the data, scan data and clock of its original,
so it shifts the same bits, and the line reports how many there are.

The chains are then simulated in Icarus with the kit's cell models and the
SRAM model built with ``FUNCTIONAL``. Both clocks run at 40 ns in phase,
``scan_en`` and ``scan_mode`` are 1 and both resets are held high. A random
pattern as long as the longest chain plus 128 bits enters all eight chains at
once. From shift cycle L-1 on, chain output must equal the pattern delayed by
the chain's length L, inverted where the chain holds an odd number of
inverters, and no compared bit may be unknown.

The kit's models have no delays, so a flop deep in the clock tree samples its
neighbour after that one has already changed, and the shifted pattern loses
bits. We therefore give every flop 0.1 ns from clock to output in an SDF file.
Icarus cannot annotate escaped instance names, so the check simulates a copy
of the netlist with plain instance and net names. Without the SDF, a netlist
with a clock tree got 56 to 67 of about 130 bits wrong on each of chains 0 to
6, and with it every bit came out unchanged.

The command is ``make scan-shift``, which takes about two minutes. It passes
when the structure line and all eight chain lines pass.

We saw it fail on three altered copies of a placed netlist:

=============================================  ==========================================
change                                         result
=============================================  ==========================================
``SCD`` of the 201st flop of chain 3 tied low  structure FAIL, chain 3 is cut
``scan_out[5]`` taken from the 300th flop      structure FAIL, 136 scan flops on no chain
``RESET_B`` of a flop on chain 2 tied low      chain 2 FAIL, 66 of 129 bits differ
=============================================  ==========================================

Four-state reset
----------------

scripts/reset_xcheck.py runs the same Icarus testbench on the RTL and on the
final netlist, the netlist with the flop delay above. Every input but the two
clocks is unknown from time zero. At 40 ns both resets are asserted for
160 ns, their minimum length. ``scan_en``, ``scan_mode``, ``sym_tvalid`` and
``ring_in_valid`` go to 0 at the same time, since the mode pins are tied off in
functional operation and the blocks around ours drive their valids low from
their own reset on. ``sym_tdata``,
``ring_in_data`` and ``scan_in`` stay unknown for the whole run, also in the
gaps between ring bytes.

After the release the bench waits 8 us for the start-up, since configuration
and a fill of 256 slots take about 4.3 us. It then sends 32 symbols at full
rate and two ring reads, one for this node and one passed on. The same is done
after a core reset alone and after a ring reset alone, each 160 ns long.

From the first release to the end, each output is read on the falling edge of
its clock:

- ``llr_tvalid`` and ``ring_out_valid`` are never unknown;
- ``ring_out_data`` is known whenever ``ring_out_valid`` is low;
- ``llr_tdata`` is known whenever ``llr_tvalid`` is low, from a core reset to
  the first LLR beat after it. After that beat it holds the beat's data, which
  is unknown here by design.

Each of the three start-ups must also pass at least one symbol to
``llr_tvalid``, so that a block stuck in reset cannot pass. ``scan_out`` has
no defined value in functional operation and is not judged.

The command is ``make reset-xcheck``, which takes about 40 seconds. It
passes when both lines pass.

We saw it fail on these inputs:

==============================================  ===========================================
input                                           result
==============================================  ===========================================
RTL copy with ``held`` of the context unit      rtl FAIL, ``llr_tvalid`` unknown at the
left out of reset                               first symbol
netlist copy with ``RESET_B`` of that flop      netlist FAIL, the same
tied high
RTL copy with the slot phase bit left out of    rtl FAIL, no start-up passed a symbol
reset
==============================================  ===========================================

In the last case the RTL kept ``llr_tvalid`` known, because a simulator takes
the else branch of an ``if`` on an unknown condition, which is why the netlist
run matters.

Electromigration
----------------

The ir check of the sign-off run writes ir/NET.current.csv for every supply
net, with the current in amperes through each segment between two nodes of
the solver's network. The file gives only the ends of a segment, so
scripts/em_check.tcl first dumps the supply metal of the sign-off database:
special wires, via cuts and enclosures, the block's pins, and the supply pins
of cells and macros. scripts/em_check.py then finds the metal under each
segment.

- A segment on one layer is judged at the narrow side of the widest shape that
  holds both its ends. Where no single shape does, as between a rail and a
  cell's pin, the narrower end counts.
- A segment between two layers is a via. Its ends are on the via's centre or
  on a cut, unless the solver merged them into nodes further along their
  wires, and the via is then the nearest one under both ends. A via with one
  segment shares its current evenly over its cuts, and one with a segment for
  each cut gives each cut its own.

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the technology LEF,
per um of width on metal layers and per cut on cut layers. For this kit:

===========================  ===================
layers                       limit
===========================  ===================
Metal1                       1 mA per um
Metal2 to Metal5             2 mA per um
TopMetal1                    15 mA per um
Via1 to Via4                 0.4 mA per cut
TopVia1                      1.4 mA per cut
===========================  ===================

The line of each layer gives its worst ratio and where it is. The check fails
when any ratio exceeds 100 %, when a supply net of the database has no current
file, when a file has another header or a line that is not a number, when a
segment lies on no shape of the database, and when a layer has no limit or a
table of limits.

The command is ``make em-check``. It reads build/signoff/dmap/ir and
build/signoff/dmap/layout/final.odb.

The check was developed before a sign-off run first reached the ir check,
on current files from our own ``analyze_power_grid`` run on the placed
database, at the default activity (93 mW) and fed over all the block's pins.
Every one of its 449,330 segments was found. It failed as expected on copies
of those files:

=====================================  ==========================================
change                                 result
=====================================  ==========================================
VDD currents five times larger          Metal1 FAIL, 174.7 % in a 0.44 um rail
VSS file removed                       FAIL, no current file
one segment on an unknown layer        FAIL, layer not in the technology LEF
one current written as ``nan``         FAIL, unreadable line
=====================================  ==========================================

Update loop
-----------

scripts/update_loop.tcl times two groups of endpoints in OpenROAD at the slow
corner in mode func, with the Liberty files that the flow and the sign-off
command read:

- the data inputs of the read registers ``s09_read_point`` of the eight banks,
  clones included, from the clocks of the same registers, which is the path
  through the update datapath and the bypass mux;
- the ``A_DIN`` inputs of the eight SRAMs, from any start point. Bits 31:28 and
  63:60 of a word are never written, so 448 of the 512 inputs carry a path.

After a sign-off run it reads that run's own copy of the layout
(layout/final.odb) with the run's slow-corner SPEF, which must be newer than
the database. Before one, it reads the newest database of the flow (6_final,
5_route, 4_cts, then 3_place) and estimates parasitics from placement. From
4_cts on, the clocks are propagated, so the early SRAM clocks count.

Every loaded driver must carry parasitics from the SPEF. Drivers whose net
has no load, the tree's dummy loads and the SRAM outputs that are left open,
have no wire, and the sign-off SPEF leaves out all 317 of them on run R3; they
are not counted. A copy of that SPEF without one loaded net gave "leaves 1
loaded drivers without parasitics".

Every endpoint needs a timed path, and its worst path must be a setup check
against ``clk`` captured one period after launch, with no multicycle or path
delay exception. The worst slack of each group must not be negative. The
paths are written to build/checks/loop/update_loop.rpt.

The command is ``make update-loop``. It passes when both group lines pass.

It failed on a placed database whose update loop missed by 0.114 ns, and on
two altered copies of the func constraints. A multicycle path of 2 into the
read registers gave "448 endpoints are not timed as single-cycle setup
checks", and a false path into 88 of them gave "360 of 448 endpoints have a
timed path".

What has been run
-----------------

``make signoff`` runs all four after the sign-off command, then the stage
report, the floorplan rules, the routed utilization, the clone-list check
(``make clone-check``), the hand-off SDC check (``make handoff-sdc-check``)
and the metal-only change (``make metal-eco-check``). On the layout of run
R8, from its sign-off run (runs/r8_second_layout.rst):

==================  ====================================================  ==============================================
check               input                                                 result
==================  ====================================================  ==============================================
scan shift          final netlist of the sign-off run                     pass, 8 chains, 2947 flops, 146 clones and
                                                                          28 spare flops off the chains
four-state reset    RTL and final netlist of the sign-off run             pass
electromigration    sign-off database and supply currents                 pass, worst 48.8 % (Metal1)
update loop         sign-off database and slow-corner SPEF                pass, +0.512 ns and +0.567 ns
clone list          sign-off database and the flow's clone list           pass, 45 registers, 146 clones, at most 16
                                                                          loads on a copy
hand-off SDCs       views, bare OpenSTA, sign-off report                  pass, 18 figures within 0.1 ps
metal-only change   final database of the flow                            pass, a spare buf_4 into one net, 3 nets
                                                                          routed again, 0 violations
==================  ====================================================  ==============================================

The scan shift check first failed on R8: the second cloning pass clones
registers whose drivers were cloned in the first, so 35 clones took their
data from a copy of their original's driver, and the check, which matched a
clone to its original by the driver of its data pin, found them on no chain.
It now takes a clone of the driver for the driver, and still fails on a
clone whose data comes from another register (tried on a copy of the
netlist). The metal-only check first stopped on the spares' dont_touch and
then picked a spare's tie net; it now releases the spare it uses and leaves
the spares' nets alone. Both then passed on R8.

On run R3 the same four passed, the update loop at +0.349 and +0.002 ns,
after the unloaded-driver rule above was added. Before any routed layout
existed, the checks ran on the placed database of the flow, on a netlist
written from it, and on a copy to which we added a clock tree with a plain
``clock_tree_synthesis`` call. All four passed there; the update loop passed
with 0.141 ns of slack on the placed database and missed by 0.178 ns on the
copy with the added tree, which is not the project's.

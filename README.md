# Ellijay-DMAP

Ellijay-DMAP (`dmap`) is the conditional-mean 16APSK soft demapper of our
DVB-S2X demodulator, hardened as one flat block in IHP SG13G2 at 136 MHz. Each
symbol is sliced by a ten-iteration vectoring CORDIC, held until the next
decision, and measured by eight distance lanes, two points each a slot,
against the 16 learned centroids of its context, which eight 256x64 SRAMs
return in one read. A max-log unit emits four 6-bit LLRs, and the centroid of
the decided point moves toward the received point within one cycle.

![routed layout](doc/dmap_layout.png)

The picture is the routed design of release 1.1, drawn by `make
eco1-layout-picture`: the layout of run R8 with the metal-only change of
ECO 1. Six SRAMs stand in the west column and two under the notch, and the
corridor between them carries the clock trunk from the north edge.

## Status

Release 1.2, stepping B0, is **signed off**: run B0-D gave `SIGNOFF PASS
dmap_b0: 32 passed` in modes `func`, `shift` and `capture` at the slow,
typical and fast corners, with the locked limits, the power goal (48.79 mW
against at most 53.0) and the [frozen] footprint of 1.0, recorded in
`runs/signoff.csv` (Release 1.2, below). `signoff run
signoff/dmap_b0.toml --release` passes with nothing open and both freeze
faults caught (33 passed). Its own targets for clock insertion,
register-pair skew, the kit's density windows that reach into the notch
and a drive rule at global route that buffers are not met (Open, below). `make signoff-b0`
therefore ends with `FAIL, see above` from `make skew-check` and the
density probe, although the sign-off passes.

The locked limits of all three levels hold `cells = 31000`, the planned
size, and the size check passes on each level's synthesized netlist:
32,668 (`dmap`), 32,830 (`dmap_eco1`) and 31,871 (`dmap_b0`) cells,
buffers and ties aside, against at most 46,500 (`runs/cells_limit.rst`).
On a new machine with an empty build folder, commit 65af0e9, next to the
locked limits, rebuilt all three levels with one `make signoff` in
13,040 s: `SIGNOFF PASS dmap: 32 passed`, `SIGNOFF PASS dmap_eco1: 33
passed` and `SIGNOFF PASS dmap_b0: 33 passed`, with lock, size and the
recorded figures compared in each, every own check of 1.0 passing on all
three layouts, and on B0 the skew check and the density probe failing on
the own targets as above, so the command ends with `make signoff: FAIL,
see above`. Every figure of `runs/signoff.csv` came out equal to the six
digits recorded, and the three views manifests pass. On that build,
`signoff run --release` passes for all three levels with nothing open:
`dmap` 32 passed with 12 of 12 faults caught, `dmap_eco1` and `dmap_b0`
33 passed with 2 of 2 each.
The figures of release 1.2 below come from the sign-off of run B0-D at
commit 82771d3, which that rebuild repeated.
CI passes in a clean clone with an empty HOME at c6153ed (844 s, "ci: 7
passed, 0 failed") and at f071d8d (1,342 s, beside the rebuild); the later
commits change documents only.

Release 1.1 is **signed off** (below), on level
`dmap_eco1`: release 1.0 with a learning freeze added by spare cells and
metal alone (`runs/eco1_learning_freeze.rst`). A write of 0 to SHIFT now
freezes learning (`doc/interface.rst`, Learning freeze). The sign-off run of
the changed layout gave `SIGNOFF PASS dmap_eco1` in modes `func`, `shift`
and `capture` at the slow, typical and fast corners, with the locked limits,
the goals of the change (no cell added, removed, moved or resized, at most
90 nets routed again) and the [frozen] check against the final database of
1.0, and its figures are recorded in `runs/signoff.csv`. At commit c9ea456,
`make signoff-eco1` gave `SIGNOFF PASS dmap_eco1: 33 passed; not applicable:
levels`, with every own check passing on the changed layout, and `make
release` (`signoff run --release` on both levels) gave `SIGNOFF PASS dmap: 32
passed` and `SIGNOFF PASS dmap_eco1: 33 passed`, with nothing open and every
fault caught. A clean clone of commit 763e17d, next to the
locked limits and with an empty HOME, rebuilt both levels with one `make
signoff` in 114 minutes: `SIGNOFF PASS dmap: 32 passed` and `SIGNOFF PASS
dmap_eco1: 33 passed`, lock applied, every own check passing, the same
databases and views as this build, and every recorded figure equal to
`runs/signoff.csv`; and `make release` in that clone gave both
levels SIGNOFF PASS with nothing open and every fault caught (`runs/eco1_learning_freeze.rst`, Second
rebuild from a clean clone). CI passes at aeb24d6. The figures below come
from the sign-off of commit c9ea456, which the clean run of 763e17d
repeated to the last digit.

Release 1.0 was the layout of run R8 (flow of commit 3de02c4, RTL of commit
c4d04b0), signed off as level `dmap` with `SIGNOFF PASS dmap: 31 passed`,
its release run giving 32 passed, and rebuilt from a clean clone of commit
d515ab2 (`runs/release_1_0.rst`). `make` still builds it and signs it off
as before. The design is one flat level, so flat timing across a hierarchy
does not apply. The figures below are from release 1.1 and the run record
of the change; where 1.1 keeps a figure of 1.0 the source says so.

| target | specification | release 1.1 | source |
|---|---|---|---|
| throughput | 2 cycles a symbol | 2.000 | sign-off bench, `dmap_eco1` |
| latency, input register to LLR register | at most 24 cycles | 16 (17 as the bench counts from the port) | sign-off bench, `dmap_eco1` |
| setup at 136 MHz, slow corner | met | +0.228 ns | sign-off, `dmap_eco1` |
| hold, every corner and mode | met | +0.062 ns (fast corner) | sign-off, `dmap_eco1` |
| modes | func, shift, capture | all three at every corner | sign-off, `dmap_eco1` |
| clock-pin slew, port budgets, skew | within the limits | pass | sign-off, `dmap_eco1` |
| clock tree of `clk`, slow corner | SRAM clocks early against their channel | the tree of 1.0: register clock pins from 1.792 to 2.799 ns (mean 2.178 ns), SRAM input hold +0.069 ns, A_DIN setup +0.567 ns, 162 hold buffers | flow's final report of the change |
| slew, capacitance, fanout, port buffers | within the limits | pass | sign-off, `dmap_eco1` |
| power | | 58.99 mW (typical corner, workload) | sign-off, `dmap_eco1` |
| static IR drop | 3 % per rail | 0.161 % (VSS), 0.145 % (VDD) | sign-off, `dmap_eco1` |
| DRC, LVS, antennas | clean | pass, main and extra rules; the kit's density rules are not part of sign-off and fail on the block alone (Open) | sign-off, `dmap_eco1` |
| die area | at most 2,843,000 um2 | 2,842,824 um2 | sign-off goals, `dmap_eco1` |
| metal-only change | no cell added, removed, moved or resized; base layers, pins and outline kept | 0, 0, 0, 0; [frozen] passes; 80 nets with a new wire (goal at most 90) | sign-off, `dmap_eco1` |
| starting utilization of the L | 53 % | 53.27 % (53.11 % when the outline was derived) | `make floorplan-check`, run R8 |
| placed cells | about 31,000 | 40,101: every standard cell but fill, with 81 antenna diodes and 504 spare and tie cells (the utilization script, which leaves the diodes out, counts 40,020) | sign-off `placed_cells`, `dmap_eco1` |
| stage window 3.68 to 7.35 ns | every stage | every stage within: 4.58 to 6.48 ns for s01 to s16, 6.77 ns on the SRAM write path | `make stages` on the changed layout |
| update and bypass in one cycle | met | read registers +0.510 ns, SRAM A_DIN +0.567 ns | `make update-loop` on the changed layout |
| scan shift through every chain | pass | 8 chains, 2947 flops, 146 clones, 28 spare flops off the chains | `make scan-shift` on the changed layout |
| no unknown control output after reset | pass | RTL and netlist pass | `make reset-xcheck` on the changed layout |
| electromigration | per the technology LEF | worst 48.8 % (Metal1) | `make em-check` on the changed layout |
| clone list, fanout above 16 | every datapath register | 45 registers, 146 clones, at most 16 loads a copy (the freeze taps included) | `make clone-check` on the changed layout |
| hand-off SDCs | stand alone | sign-off slack within 0.1 ps in all 18 cases | `make handoff-sdc-check` on the views of 1.1 |
| mutants | | 29 of 30 and 19 of 20 on the default draw | sign-off, `dmap_eco1` |

## Release 1.2

Release 1.2 is stepping B0, a new layout of the 1.1 function in the
outline, pins and supply pins of release 1.0, built in the flow variant
`b0` and signed off as level `dmap_b0` (`runs/b0_stepping.rst`). Its RTL
is that of 1.1 with two power patches in `b0/` that clock the registers
loaded only on a ring request through gates of their own; the locked bench
passes on it. The layout is run B0-D: the stages of run B0-B up to
detailed routing (flow of commit 94e4f60, unchanged since) and the round
after detailed routing of commit 876964d, which sizes cells and moves
loads instead of inserting buffers, repairs the test modes' hold, and lays
one trunk net again on the default rule.

![routed layout of B0](doc/dmap_layout_b0.png)

The picture is run B0-D, drawn by `make b0-layout-picture` (fill not
drawn). The `clk` trunk runs from the north pin down the corridor, and each
channel and three bands of the corridor have a branch of their own.

| target | goal | release 1.2, run B0-D | source |
|---|---|---|---|
| sign-off of `dmap_b0`, modes func, shift and capture, slow, typical and fast corners | SIGNOFF PASS | SIGNOFF PASS, 32 passed; recorded in `runs/signoff.csv` | `make signoff-b0` |
| power, typical corner, workload | at most 53.0 mW (locked goal) | 48.79 mW (1.1: 58.99 mW) | sign-off, `dmap_b0` |
| setup at 136 MHz, slow corner | met | +0.154 ns | sign-off, `dmap_b0` |
| hold and removal, every corner and mode | met | hold +0.043 ns, removal +0.124 ns (fast corner, all three modes) | sign-off, `dmap_b0` |
| slew and load | within the limits | 0 pins over | sign-off, `dmap_b0` |
| clock-pin slew, typical | at most 150 ps | 126.2 ps | sign-off, `dmap_b0` |
| routing rules, DRC, LVS on the filled GDS | clean | clean | sign-off, `dmap_b0` |
| frozen footprint against 1.0, equivalence | pass | pass: ports, pins, pin order and outline of 1.0, TopVia2 and TopMetal2 empty | sign-off, `dmap_b0` |
| bench, coverage, mutants, freeze faults on the B0 RTL | pass | pass: 12 entries, 100 % lines and branches, 29 of 30 mutants, both faults caught | sign-off, `dmap_b0` |
| release run, nothing open | pass | SIGNOFF PASS, 33 passed, nothing open, both freeze faults caught | `signoff run signoff/dmap_b0.toml --release` |
| buffers inserted after detailed routing for slew, load or fanout | none | none: 15 cells sized up (2 clock drivers, 5 slow drivers, 8 for setup), 6 loads moved, 11 hold buffers | flow's ECO report |
| skew of every timed register pair, slow corner | within 0.30 ns | +0.863 ns worst, 17,278 pairs beyond | `make skew-check` |
| mean insertion against 1.0 | within 50 ps at every corner | `clk` 2.780 / 1.754 / 1.189 ns (1.0: 2.178 / 1.393 / 0.954); `ring_clk` 0.888 / 0.563 / 0.379 ns (1.0: 0.807 / 0.512 / 0.344) | `make skew-check` |
| spread of `clk`, slow corner | reported | 1.390 ns (1.0: 1.006 ns) | `make skew-check` |
| density rules of the kit | all but the TopMetal2 minimum | every global rule but the TopMetal2 minimum passes: Activ 39.67 %, Metal1 to Metal5 42.5 to 54.1 %, TopMetal1 31.39 %, GatPoly 20.74 %; the 800 um windows that reach into the notch fail (2 of Activ, 1 each of Metal1 to Metal5) | `make b0-density-probe` |
| scan chains | eight, lengths within one flop of 1.0 | eight, every length equal to 1.0's | views of 1.2 |
| LEF pins | those of 1.0 | equal (84 pins) | `make b0-lef-pins-check` |
| own checks of 1.0 | pass | scan shift, reset, electromigration, update loop (+0.494 ns), stage report, floorplan rules, utilization (56.49 % routed), clone list and hand-off SDCs pass | parts of `make signoff-b0` |

- Closed: sign-off of `dmap_b0` in all three modes at every corner with
  the power goal and the [frozen] footprint of 1.0, recorded; the round
  after detailed routing without buffers for slew, load or fanout (RR-2's
  target there); the test modes' hold and removal; the trunk net's
  spacing; no clock leaf round an SRAM end (RR-1); fill in the database
  and the GDS, seen by sign-off through per-corner extraction rules, and
  compared with no fill (`make b0-nofill-compare`); the views of 1.2 with
  the LEF pins of 1.0 and the hand-off SDC check; the own checks of 1.0 on
  the B0 layout; CI runs the lock, design and bench of `dmap_b0`; the
  rebuild of the three levels from a clean clone by one `make signoff`,
  with identical databases and views.
- Open: see below.

## Release 1.1

Release 1.1 is the final database of release 1.0 with ECO 1, the learning
freeze, made by `flow/eco1.tcl` and built by `make eco1-layout` from the
1.0 database. Each bank's freeze is one spare NOR of bits 2 and 1 of a bank
copy of SHIFT, which gates the bank's write request and both bypass
selects through two more spares, and a spare AOI21 makes a write of 0 to
SHIFT store 0. 25 spares of 9 clusters are used and 70 nets changed; the
router moved 9 neighbours and no net with a non-default rule. The RTL,
model and bench of 1.1 are the frozen ones with the patches in `eco/`,
which `make eco1-sources` applies to a copy in `build/eco1/src`. The views of
1.1 are in `views/eco1/`, `doc/release_notes.rst` has a 1.1 section, and
`doc/integration.rst` says what changed for the chip: the SHIFT register,
and the Liberty arcs of `ring_in_data[0]` and `[2]`, while the footprint,
pins, LEF and clock tree stay those of 1.0.

- Closed: the change on the layout of 1.0 with no cell added, removed,
  moved or resized and no clock net moved, sign-off of `dmap_eco1` in all
  three modes at every corner with the [frozen] check and the goals of the
  change, the own checks on the changed layout, the release run of both
  levels with nothing open and every fault caught, the rebuild of both
  levels from a clean clone with the same databases and views, CI of
  both levels, and the sign-off bench runs of both levels from three random
  start states (`make bench-random`).
- Open: see below.

## Release 1.0

Release 1.0 is the layout of run R8 as commit d515ab2 builds it, and main
still builds it unchanged as level `dmap`, the base of 1.1. It contains the RTL and
testbench, the constraints of the three modes, the flow with its ECO round
and own checks, the sign-off configuration, the hand-off text views in
`views/` (LEF, Liberty for func at three corners and for the test modes, a
stand-alone SDC for each mode and corner, pin table, scan chains, clone list,
spare list, stage report) with the sums of the GDS, netlist and SPEF that
`make views` builds, the integration note (`doc/integration.rst`) and the
run records. `doc/release_notes.rst` lists its figures and limitations.

- Closed: sign-off in all three modes at every corner with the goals, the
  release run with nothing open and every fault caught, the rebuild from a
  clean clone with the same databases and figures, the clock entered from
  the north edge with a straight trunk (mean insertion 2.18 ns at the slow
  corner against 2.80 ns), capture timing, incremental routing of ECOs and
  of a metal-only change, and 392 spare cells.
- Open: see below.

## RTL freeze

The RTL is frozen at commit c4d04b0, with LANES = 8. After the freeze an RTL
change needs a reason from a report, a review row or a failing test. The
outline is fixed with it: a box of 1994.88 by 1425.06 um less its north-east
notch of 797.76 by 642.60 um, a core of the L of 2,301,494 um2. It was derived
for 53 % starting utilization (`doc/floorplan.rst`, Sizes) from the RTL of the
time, where it gave 53.11 %; the frozen RTL gives 53.27 %, inside the 0.5
point tolerance that the floorplan rules hold. A box derived afresh for 53.0 %
would be 2000.16 by 1428.84 um; we kept the outline of the routed runs.

## Open

Release 1.2 (stepping B0, run B0-D), each own target with its row in
`signoff/pending` and its record in `runs/b0_stepping.rst`:

- Clock insertion (own target, three attempts): `clk` 2.780 / 1.754 /
  1.189 ns at slow, typical and fast against 1.0's 2.178 / 1.393 /
  0.954 ns, `ring_clk` 0.888 / 0.563 / 0.379 against 0.807 / 0.512 /
  0.344 (the fast corner of `ring_clk` is within 50 ps). Three attempts
  (trunk from the pin, gates moved to their trees and their first buffer
  sized, the corridor split in three) left every tree that met the power
  goal above 2.6 ns; the gated branches set the depth. The chip takes the
  figures of the views of 1.2 (`doc/integration.rst`, Release 1.2).
- Register-pair skew (own target, three attempts): +0.863 ns worst at the
  slow corner, 17,278 pairs over 0.30 ns. The branches are balanced by
  their means, but sizing the tree and moving the gates undid the
  builder's balance inside each branch. The spread of `clk` is 1.390 ns
  (1.0: 1.006 ns). No clock leaf runs round an SRAM end, since each
  channel has its own branch. Sign-off's timing passes with this skew.
- Density (own target): the kit's density rules pass on the B0 GDS in
  every global figure but the TopMetal2 minimum (Activ 39.67 %, Metal1 to
  Metal5 42.5 to 54.1 %, TopMetal1 31.39 %), but the deck judges an 800 um
  window by its whole area, and the windows that reach into the notch of
  the L fail (two of Activ, one each of Metal1 to Metal5). The north-east
  one has only 19.9 % of its area in the L, so only the chip, which fills
  the notch, can meet it. The second Activ window (59.5 % in the L) is
  1,637 um2 short (24.74 % against 25 %); its free area cannot hold that
  much more filler under the kit's filler rules, and decaps in place of
  its 3,703 `sg13g2_fill_4`, a change of the final database, were not
  tried (`runs/b0_stepping.rst`, Density). `make b0-density-probe` fails
  on these windows alone.
- Drive rule at global route (own target): it resizes but cannot buffer,
  since `insert_buffer` stops with EST-0104 on the B0 database, so four
  slow drivers without a stronger size (1.60 to 1.96 ns, under the kit's
  2.507 ns) and eight load misses reached the round after detailed
  routing. That round inserts no buffer for slew, load or fanout; it sizes
  and moves. The cause is traced: each cell swap that the rule tries
  before it buffers leaves nets marked for a new estimate, which
  `insert_buffer` refuses. With a new estimate before each buffer
  (`runs/probes/drive_rule_remedy.patch`) the rule buffered 63 drivers
  and left none over it on a scratch copy of B0's global route
  (`runs/b0_slew_test_set.rst`); the layout of 1.2 does not carry it.
- The trunk net `clk_trunk_net_1_16842` is laid again on the default rule
  by the round after detailed routing: with the trunk's rule of double
  width and spacing, detailed routing left 66 spacing markers along it
  that sign-off's routing check and the kit's deck find and the router's
  own check does not. We did not trace why.

Releases 1.0 and 1.1:

- The `clk` register arrivals spread over 1.007 ns at the slow corner in
  release 1.1, which keeps the tree of 1.0 (1.006 ns; R6: 0.93 ns). 31 clock
  pins in P2's channel are reached round the end of an SRAM from a branch
  buffer in P1's channel (`runs/r8_second_layout.rst`); B0 removes the
  cause (release 1.2).
- Two mutants survive on the default draw (an apply-handshake term and a ring
  write decode); the reasons are in `doc/verification.rst`. The B0 RTL has
  the same two.
- Starting utilization is 53.27 % against the 53 % target, within our
  tolerance; see RTL freeze above.
- The block has 40,101 placed cells against the plan's about 31,000: the
  eight-lane RTL synthesizes to 36,398 cells at the floorplan, and the tree,
  the repairs, the spares, the antenna diodes and the ECO round add the rest
  (`runs/l1_lanes.rst`).
- Releases 1.0 and 1.1 draw no fill, and the kit's density rules fail on
  their GDS (`runs/eco1_learning_freeze.rst`, Density probe).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dmap` |
| `tb/`, `tests/cases/` | the self-checking testbench and the vectors that the model writes |
| `model/` | the bit-exact reference model and the vector generator |
| `eco/` | release 1.1: the patches to the RTL, model and bench, and the design description of level `dmap_eco1` |
| `b0/` | release 1.2, stepping B0: the power patches to the RTL of 1.1 and the design description of level `dmap_b0` |
| `constraints/` | SDC for modes `func`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts design configuration and our Tcl hooks |
| `scripts/` | own checks: utilization, floorplan rules, stage report, scan shift, reset, electromigration, update loop, clone list, hand-off SDCs, metal-only change |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, constraints, floorplan, verification, own checks, review table, integration note, release notes |
| `runs/` | the run table and a record of each run that decided something; in `runs/probes/` the read-only probe scripts and the patch that the records cite |
| `views/` | the committed text views of the hand-off of 1.0 (LEF, Liberty, SDC, pins, chains, clones, spares, stages) and the MD5 of the others; those of 1.1 in `views/eco1/`, of 1.2 in `views/b0/` |
| `tests/faults/` | the faults that the sign-off plants to show the project's tests failing |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/dmap_b0.toml` (release 1.2), `signoff run
signoff/dmap_eco1.toml` (release 1.1) or `signoff run signoff/dmap.toml`
(release 1.0) counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` on levels `dmap` and `dmap_eco1` and `--only lock,design,bench` on `dmap_b0`, the flow through global placement with its checks, `signoff run --early` on that database, the floorplan rules, and `make bench-random` |
| `make bench-random` | the sign-off bench runs of both levels on the RTL, each from three random start states (`doc/verification.rst`, Random start states) |
| `make bench` | every run of the testbench on the RTL, the 2^22-beat counter run (`make bench-long`, about 45 s) included |
| `make cases` | regenerate `tests/cases/` from the model |
| `make place`, `make gds` | the flow under `build/flow`, to placement or to GDS, the ECO round included |
| `make eco` | the ECO round on the routed database (`flow/eco.tcl`) |
| `make views` | hand-off views in `build/views`: GDS, LEF of the L, Liberty a corner and a test-mode view, netlist, SPEF a corner, a stand-alone SDC for each mode and corner, pin table, scan chains, clone list, spare list, stage report |
| `make views-commit` | copy the text views into `views/` with the MD5 of the GDS, netlist and SPEF |
| `make signoff` | every result of the three levels from the RTL: `make signoff-dmap` (release 1.0: the flow to GDS, the views, `signoff run`, the own checks, the stage report, the floorplan rules, the routed utilization, the clone list, the hand-off SDCs and the metal-only check), `make signoff-eco1` (release 1.1: the change, its views, `signoff run signoff/dmap_eco1.toml` and the same own checks on the changed layout), then `make signoff-b0` (release 1.2); the B0 layout and views are built in the background beside the first two (log `build/logs/b0_layout.log`) |
| `make eco1-sources` | the RTL, model, bench and vectors of 1.1 in `build/eco1/src`, from the patches in `eco/` |
| `make eco1-layout` | ECO 1 on the final database of 1.0 (`flow/eco1.tcl`) and the flow's finishing steps, in the flow variant `eco1` |
| `make eco1-views`, `make eco1-views-commit` | the views of 1.1 in `build/eco1/views`, and their copy into `views/eco1/` |
| `make stages` | the stage report |
| `make own-checks` | scan shift, four-state reset, electromigration and update loop |
| `make clone-check` | every `clk` register over 16 loads on the final layout is cloned and listed |
| `make handoff-sdc-check` | each hand-off SDC, read into a bare OpenSTA session with the views, gives the sign-off slack within 5 ps |
| `make metal-eco-check` | a spare buffer wired into one net of the final layout and routed incrementally, every other wire unchanged |
| `make b0-sources`, `make b0-final` | the RTL, model, bench and vectors of 1.2 in `build/b0/src`; the B0 layout to GDS in the flow variant `b0` |
| `make b0-views`, `make b0-views-commit` | the views of 1.2 in `build/b0/views`, and their copy into `views/b0/` |
| `make signoff-b0` | release 1.2: the layout, its views, `signoff run signoff/dmap_b0.toml`, the own checks of 1.0, the clock skew and insertion (`make skew-check`), the LEF pins against 1.0 and the kit's density rules (`make b0-density-probe`) |
| `make b0-nofill-compare` | sign-off's slack, clock, electrical and power checks and the skew check on the B0 layout with extraction rules that carry no fill, for the record's comparison (`build/b0/nofill`) |
| `make skew-check` | launch-to-capture clock skew of every timed register pair in func, and the insertion and spread of each clock, at three corners, on a sign-off folder (`SKEW_SIGNOFF=`) |
| `make release` | `signoff run --release` on the three levels, on the build that `make signoff` left |
| `make density-probe` | the kit's density rules on a GDS (`DENSITY_CONFIG=`, default 1.1), which sign-off leaves out |

`.ci/run` installs what is missing and calls `make test`.

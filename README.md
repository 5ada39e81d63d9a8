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

The design is **signed off** and released as 1.1 (below), on level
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

- The `clk` register arrivals spread over 1.007 ns at the slow corner in
  release 1.1, which keeps the tree of 1.0 (1.006 ns; R6: 0.93 ns). 31 clock
  pins in P2's channel are reached round the end of an SRAM from a branch
  buffer in P1's channel, where the tree builder had balanced the straight
  distance; without them the spread is 0.76 ns (`runs/r8_second_layout.rst`).
  Moving those buffers is a base-layer change, so it waits for the next
  layout.
- Two mutants survive on the default draw (an apply-handshake term and a ring
  write decode); the reasons are in `doc/verification.rst`.
- Starting utilization is 53.27 % against the 53 % target, within our
  tolerance; see RTL freeze above.
- The block has 40,101 placed cells against the plan's about 31,000: the
  eight-lane RTL synthesizes to 36,398 cells at the floorplan, and the tree,
  the repairs, the spares, the antenna diodes and the ECO round add the rest
  (`runs/l1_lanes.rst`).
- The ECO round of the 1.0 flow still buffers about 24 drivers whose slew
  the global routes underestimate (`runs/r8_second_layout.rst`); like the
  clock spread, this waits for the next layout.
- The block draws no fill. The kit's density rules, which the sign-off
  configurations leave out, fail when `make density-probe` runs them on the
  GDS of 1.1: Activ 25.58 % and Metal1 to Metal5 12 to 22 % against 35 %,
  TopMetal1 4.78 % and TopMetal2 0 % against 25 %
  (`runs/eco1_learning_freeze.rst`, Density probe). Activ fill is a base
  layer and metal fill changes every net's coupling, so fill waits for the
  next layout, and the LEF's obstructions keep a chip fill step out of the
  L meanwhile (`doc/integration.rst`, Layers).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dmap` |
| `tb/`, `tests/cases/` | the self-checking testbench and the vectors that the model writes |
| `model/` | the bit-exact reference model and the vector generator |
| `eco/` | release 1.1: the patches to the RTL, model and bench, and the design description of level `dmap_eco1` |
| `constraints/` | SDC for modes `func`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts design configuration and our Tcl hooks |
| `scripts/` | own checks: utilization, floorplan rules, stage report, scan shift, reset, electromigration, update loop, clone list, hand-off SDCs, metal-only change |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, constraints, floorplan, verification, own checks, review table, integration note, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | the committed text views of the hand-off of 1.0 (LEF, Liberty, SDC, pins, chains, clones, spares, stages) and the MD5 of the others; those of 1.1 in `views/eco1/` |
| `tests/faults/` | the faults that the sign-off plants to show the project's tests failing |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/dmap_eco1.toml` (release 1.1) or `signoff run
signoff/dmap.toml` (release 1.0) counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the flow through global placement with its checks, `signoff run --early` on that database, the floorplan rules, and `make bench-random` |
| `make bench-random` | the sign-off bench runs of both levels on the RTL, each from three random start states (`doc/verification.rst`, Random start states) |
| `make bench` | every run of the testbench on the RTL, the 2^22-beat counter run (`make bench-long`, about 45 s) included |
| `make cases` | regenerate `tests/cases/` from the model |
| `make place`, `make gds` | the flow under `build/flow`, to placement or to GDS, the ECO round included |
| `make eco` | the ECO round on the routed database (`flow/eco.tcl`) |
| `make views` | hand-off views in `build/views`: GDS, LEF of the L, Liberty a corner and a test-mode view, netlist, SPEF a corner, a stand-alone SDC for each mode and corner, pin table, scan chains, clone list, spare list, stage report |
| `make views-commit` | copy the text views into `views/` with the MD5 of the GDS, netlist and SPEF |
| `make signoff` | every result of both levels from the RTL: `make signoff-dmap` (release 1.0: the flow to GDS, the views, `signoff run`, the own checks, the stage report, the floorplan rules, the routed utilization, the clone list, the hand-off SDCs and the metal-only check), then `make signoff-eco1` (release 1.1: the change, its views, `signoff run signoff/dmap_eco1.toml` and the same own checks on the changed layout) |
| `make eco1-sources` | the RTL, model, bench and vectors of 1.1 in `build/eco1/src`, from the patches in `eco/` |
| `make eco1-layout` | ECO 1 on the final database of 1.0 (`flow/eco1.tcl`) and the flow's finishing steps, in the flow variant `eco1` |
| `make eco1-views`, `make eco1-views-commit` | the views of 1.1 in `build/eco1/views`, and their copy into `views/eco1/` |
| `make stages` | the stage report |
| `make own-checks` | scan shift, four-state reset, electromigration and update loop |
| `make clone-check` | every `clk` register over 16 loads on the final layout is cloned and listed |
| `make handoff-sdc-check` | each hand-off SDC, read into a bare OpenSTA session with the views, gives the sign-off slack within 5 ps |
| `make metal-eco-check` | a spare buffer wired into one net of the final layout and routed incrementally, every other wire unchanged |
| `make release` | `signoff run --release` on both levels, on the build that `make signoff` left |
| `make density-probe` | the kit's density rules on the GDS of 1.1, which sign-off leaves out; fails today, since the block has no fill (Open) |

`.ci/run` installs what is missing and calls `make test`.

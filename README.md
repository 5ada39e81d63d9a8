# Ellijay-DMAP

Ellijay-DMAP (`dmap`) is the conditional-mean 16APSK soft demapper of our
DVB-S2X demodulator, hardened as one flat block in IHP SG13G2 at 136 MHz. Each
symbol is sliced by a ten-iteration vectoring CORDIC, held until the next
decision, and measured by eight distance lanes, two points each a slot,
against the 16 learned centroids of its context, which eight 256x64 SRAMs
return in one read. A max-log unit emits four 6-bit LLRs, and the centroid of
the decided point moves toward the received point within one cycle.

![routed layout](doc/dmap_layout.png)

The picture is the routed design of run R8 (flow of commit 3de02c4 on the
RTL of commit c4d04b0), drawn by `make layout-picture`: six SRAMs in the west
column, two under the notch, and the corridor between them, which carries the
clock trunk from the north edge.

## Status

The design is **signed off** and released as 1.0 (below). The sign-off run
on the layout of run R8 (flow of commit 3de02c4, RTL of commit c4d04b0) gave
`SIGNOFF PASS dmap: 31 passed; not applicable: frozen, levels, record`, in
modes `func`, `shift` and `capture` at the slow, typical and fast corners
with extracted parasitics, with the locked limits and goals, and its figures
are recorded in `runs/signoff.csv`. `signoff run --release` on that build
gave `SIGNOFF PASS dmap: 32 passed; not applicable: frozen, levels`, and a
clean clone of commit d515ab2 rebuilt every result with one `make signoff`,
the same verdict and every own check passing (`runs/release_1_0.rst`). The
figures below are from R8 (`runs/r8_second_layout.rst`). The design is one
flat level, so flat timing across a hierarchy does not apply.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2 cycles a symbol | 2.000 | sign-off bench, run R8 |
| latency, input register to LLR register | at most 24 cycles | 16 (17 as the bench counts from the port) | sign-off bench, run R8 |
| setup at 136 MHz, slow corner | met | +0.228 ns | sign-off, run R8 |
| hold, every corner and mode | met | +0.062 ns (fast corner) | sign-off, run R8 |
| modes | func, shift, capture | all three at every corner | sign-off, run R8 |
| clock-pin slew, port budgets, skew | within the limits | pass (clock-pin slew 102 ps at the typical corner) | sign-off, run R8 |
| clock tree of `clk`, slow corner | SRAM clocks early against their channel | register clock pins from 1.792 to 2.798 ns (mean 2.178 ns), SRAM input hold +0.069 ns, A_DIN setup +0.567 ns, 162 hold buffers | flow's final report, run R8 |
| slew, capacitance, fanout, port buffers | within the limits | pass | sign-off, run R8 |
| power | | 58.98 mW (typical corner, workload) | sign-off, run R8 |
| static IR drop | 3 % per rail | 0.161 % (VSS), 0.145 % (VDD) | sign-off, run R8 |
| DRC, LVS, antennas | clean | pass (DRC density not run by the deck) | sign-off, run R8 |
| die area | at most 2,843,000 um2 | 2,842,824 um2 | sign-off goals, run R8 |
| starting utilization of the L | 53 % | 53.27 % (53.11 % when the outline was derived) | `make floorplan-check`, run R8 |
| placed cells | about 31,000 | 40,020 at LANES = 8, 504 of them spare and tie cells | `make utilization-final`, run R8 |
| stage window 3.68 to 7.35 ns | every stage | every stage within: 4.58 to 6.48 ns for s01 to s16, 6.77 ns on the SRAM write path | `make stages`, run R8 |
| update and bypass in one cycle | met | read registers +0.512 ns, SRAM A_DIN +0.567 ns | `make update-loop`, run R8 |
| scan shift through every chain | pass | 8 chains, 2947 flops, 146 clones, 28 spare flops off the chains | `make scan-shift`, run R8 |
| no unknown control output after reset | pass | RTL and netlist pass | `make reset-xcheck`, run R8 |
| electromigration | per the technology LEF | worst 48.8 % (Metal1) | `make em-check`, run R8 |
| clone list, fanout above 16 | every datapath register | 45 registers, 146 clones, at most 16 loads a copy, in `views/dmap_clones.tsv` | `make clone-check`, run R8 |
| hand-off SDCs | stand alone | sign-off slack within 0.1 ps in all 18 cases | `make handoff-sdc-check`, run R8 |
| metal-only change | routes incrementally | a spare buffer into one net, 3 nets routed again, 0 violations | `make metal-eco-check`, run R8 |
| mutants | | 29 of 30 and 19 of 20 on the default draw | sign-off, run R8 |

## Release 1.0

Release 1.0 is the layout of run R8 as commit d515ab2 builds it; later
commits change only documents and the view manifest. It contains the RTL and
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

- The `clk` register arrivals spread over 1.006 ns at the slow corner
  (R6: 0.93 ns). 31 clock pins in P2's channel are reached round the end of
  an SRAM from a branch buffer in P1's channel, where the tree builder had
  balanced the straight distance; without them the spread is 0.76 ns. The
  mean insertion fell from 2.80 to 2.18 ns (`runs/r8_second_layout.rst`).
- Two mutants survive on the default draw (an apply-handshake term and a ring
  write decode); the reasons are in `doc/verification.rst`.
- Starting utilization is 53.27 % against the 53 % target, within our
  tolerance; see RTL freeze above.
- The block has 40,020 placed cells against the plan's about 31,000: the
  eight-lane RTL synthesizes to 36,398 cells at the floorplan, and the tree,
  the repairs, the spares and the ECO add the rest (`runs/l1_lanes.rst`).
- The ECO round still buffers about 24 drivers whose slew the global routes
  underestimate (`runs/r8_second_layout.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dmap` |
| `tb/`, `tests/cases/` | the self-checking testbench and the vectors that the model writes |
| `model/` | the bit-exact reference model and the vector generator |
| `constraints/` | SDC for modes `func`, `shift` and `capture` |
| `flow/` | OpenROAD-flow-scripts design configuration and our Tcl hooks |
| `scripts/` | own checks: utilization, floorplan rules, stage report, scan shift, reset, electromigration, update loop, clone list, hand-off SDCs, metal-only change |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, constraints, floorplan, verification, own checks, review table, integration note, release notes |
| `runs/` | the run table and a record of each run that decided something |
| `views/` | the committed text views of the hand-off (LEF, Liberty, SDC, pins, chains, clones, spares, stages) and the MD5 of the others |
| `tests/faults/` | the faults that the sign-off plants to show the project's tests failing |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/dmap.toml` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on that database, and the floorplan rules |
| `make bench` | every run of the testbench on the RTL, the 2^22-beat counter run (`make bench-long`, about 45 s) included |
| `make cases` | regenerate `tests/cases/` from the model |
| `make place`, `make gds` | the flow under `build/flow`, to placement or to GDS, the ECO round included |
| `make eco` | the ECO round on the routed database (`flow/eco.tcl`) |
| `make views` | hand-off views in `build/views`: GDS, LEF of the L, Liberty a corner and a test-mode view, netlist, SPEF a corner, a stand-alone SDC for each mode and corner, pin table, scan chains, clone list, spare list, stage report |
| `make views-commit` | copy the text views into `views/` with the MD5 of the GDS, netlist and SPEF |
| `make signoff` | every result from the RTL: the flow to GDS, the views, `signoff run`, the own checks, the stage report, the floorplan rules, the routed utilization, the clone list, the hand-off SDCs and the metal-only change |
| `make stages` | the stage report |
| `make own-checks` | scan shift, four-state reset, electromigration and update loop |
| `make clone-check` | every `clk` register over 16 loads on the final layout is cloned and listed |
| `make handoff-sdc-check` | each hand-off SDC, read into a bare OpenSTA session with the views, gives the sign-off slack within 5 ps |
| `make metal-eco-check` | a spare buffer wired into one net of the final layout and routed incrementally, every other wire unchanged |
| `make release` | `signoff run --release` on the build that `make signoff` left |

`.ci/run` installs what is missing and calls `make test`.

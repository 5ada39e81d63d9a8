# Ellijay-DMAP

Ellijay-DMAP (`dmap`) is the conditional-mean 16APSK soft demapper of our
DVB-S2X demodulator, hardened as one flat block in IHP SG13G2 at 136 MHz. Each
symbol is sliced by a ten-iteration vectoring CORDIC, held until the next
decision, and measured by eight distance lanes, two points each a slot,
against the 16 learned centroids of its context, which eight 256x64 SRAMs
return in one read. A max-log unit emits four 6-bit LLRs, and the centroid of
the decided point moves toward the received point within one cycle.

![routed layout](doc/dmap_layout.png)

The picture is the routed design of run R1 (RTL and constraints of commit
60b03d5), drawn by `make layout-picture`: six SRAMs in the west column, two
under the notch, and the corridor between them.

## Status

The design is **not signed off**. It has been routed to GDS once (run R1), and
one whole `signoff run` has been made on that GDS. Every miss stands in
`signoff/pending`. The design is one flat level, so flat timing across a
hierarchy does not apply.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2 cycles a symbol | 2.000 | bench `workload`, commit 9d831a0 |
| latency, input register to LLR register | at most 24 cycles | 16 (17 as the bench counts from the port) | bench `workload`, commit 9d831a0 |
| setup at 136 MHz, slow corner | met | -0.403 ns, 9 endpoints | sign-off, run R1 |
| hold, every corner | met | -0.074 ns at fast (20 endpoints, mostly scan inputs), -0.030 ns at typical, -0.007 ns at slow | sign-off, run R1 |
| starting utilization of the L | 53 % | 53.11 % | run R1 |
| placed cells | about 31,000 | 38,575 at LANES = 8 | run R1 |
| stage window 3.68 to 7.35 ns | every stage | every stage within, 4.65 to 7.14 ns | `make stages`, run R1 |
| update and bypass in one cycle | met | read register loop inside s09 (6.38 ns), A_DIN 7.14 ns, both with slack | `make stages`, run R1 |
| clone list, fanout above 16 | every datapath register | 43 registers cloned, list in the flow's reports | run R1 |
| static IR drop | 3 % per rail | 0.15 % (estimate, fed at every TopMetal1 pin) | sign-off, run R1b |
| electromigration | per the technology LEF | not run on the routed layout | |
| DRC | clean | pass, main and extra rules (density not run) | sign-off, run R1 |
| LVS | clean | pass | sign-off, run R1 |

Closed: the specification, interface and review table; the reference model and
its vectors; the full RTL at LANES = 8; the testbench (twelve runs, bit-exact,
100 % of lines and branches, 29 of 30 and 19 of 20 mutants on the default
draw); the constraints of both modes; the flow to GDS with zero global-route
overflow and no detailed-route violation; placement, grid, antennas,
routing, macros, corners, DRC, LVS, the constraint checks and the stage
window.

Open, each with its figure in `signoff/pending`:

- Setup on one decision net that no repair buffered (a weak gate drives
  0.3 pF with a 4 ns slew) and on the drop counter. Run R2, with the RTL fix
  of the counter and a repair step on the global routes, reached global route
  at -0.102 ns setup. Run R3, with the flow as now committed, routed with no
  violation at -0.093 ns setup (four bank 3 read registers), hold met and 3
  clock pins over the slew limit, by the flow's own reports; no sign-off run
  has been made on it yet.
- Clock slew at 34 register clock pins, hold at 20 scan and SRAM inputs, and
  six pins over their capacitance limit.
- The final netlist could not be read back into Yosys, because our clock and
  scan-control buffer scripts named cells like their nets. The scripts are
  fixed (commits 78ab06b and bf23584) but not yet rerun, so `rtl`, `equiv`,
  `structure`, `crossings`, `power`, `ir`, `parasitics` and the final
  gate-level simulation are judged only on a renamed copy of the database
  (run R1b), where `rtl` reports 15 CORDIC angle registers whose next state
  differs from the RTL.
- The project's own scan shift, reset, electromigration and update-loop
  scripts have not been run on the routed layout.
- Two mutants survive on the default draw (an apply-handshake term and a ring
  write decode); the reasons are in `doc/verification.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dmap` |
| `tb/`, `tests/cases/` | the self-checking testbench and the vectors that the model writes |
| `model/` | the bit-exact reference model and the vector generator |
| `constraints/` | SDC for mode `func` and mode `shift` |
| `flow/` | OpenROAD-flow-scripts design configuration and our Tcl hooks |
| `scripts/` | own checks: utilization, floorplan rules, stage report, scan shift, reset, electromigration, update loop |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, constraints, floorplan, verification, own checks, review table |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/dmap.toml` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on that database, and the floorplan rules |
| `make bench` | every run of the testbench on the RTL |
| `make cases` | regenerate `tests/cases/` from the model |
| `make place`, `make gds` | the flow under `build/flow`, to placement or to GDS |
| `make stages` | the stage report |
| `make own-checks` | scan shift, four-state reset, electromigration and update loop |

`.ci/run` installs what is missing and calls `make test`.

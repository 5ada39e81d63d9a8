# Ellijay-DMAP

Ellijay-DMAP (`dmap`) is the conditional-mean 16APSK soft demapper of our
DVB-S2X demodulator, hardened as one flat block in IHP SG13G2 at 136 MHz. Each
symbol is sliced by a ten-iteration vectoring CORDIC, held until the next
decision, and measured by sixteen distance lanes against the 16 learned
centroids of its context, which eight 256x64 SRAMs return in one read. A
max-log unit emits four 6-bit LLRs, and the centroid of the decided point moves
toward the received point in the same cycle budget.

![placed layout](doc/dmap_placed.png)

The picture is the placed design of run P1 (commit ee4a0be), drawn by
`make layout-picture`: six SRAMs in the west column, two under the notch, and
the corridor between them.

## Status

The design is **not signed off**. It has been placed but not yet routed, and
no whole `signoff run` has been made. The figures below come from the commit
named in each row.

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2 cycles a symbol | 2.000 | bench `workload`, commit 1122e57 |
| latency, input register to LLR register | at most 24 cycles | 16 | bench `workload`, commit 1122e57 |
| setup at 136 MHz, slow corner | met | -0.765 ns at placement, ideal clocks | run P1 |
| hold, fast corner | met | not measured after a tree | |
| placed cells | about 31,000 | 47,573 at LANES = 16 | run P1 |
| starting utilization of the L | 53 % | 52.92 % | run P1 |
| stage window 3.68 to 7.35 ns | every stage | not measured on the flow's database | |
| update and bypass in one cycle | met | not measured after placement | |
| clone list, fanout above 16 | every datapath register | 41 registers cloned | run P1 |
| static IR drop | 3 % per rail | not measured | |
| DRC and LVS | clean | not run | |

Closed: the specification, interface and review table; the reference model and
its vectors; the full RTL at LANES = 16; the testbench (twelve runs, bit-exact,
coverage 100 % of lines and 99.5 % of branches, mutants 28 of 30 and 19 of 20);
the constraints of both modes; the flow through placement with its floorplan
and scan checks.

Open: the table read-back path (-0.765 ns at placement), the LANES decision
against the planned cell count, clock trees, routing, GDS and every sign-off
check after placement. Three mutants survive (the SRAM enable hold in scan
mode, one apply-handshake term and one ring write decode) and need better
tests.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dmap` |
| `tb/`, `tests/cases/` | the self-checking testbench and the vectors that the model writes |
| `model/` | the bit-exact reference model and the vector generator |
| `constraints/` | SDC for mode `func` and mode `shift` |
| `flow/` | OpenROAD-flow-scripts design configuration and our Tcl hooks |
| `scripts/` | own checks: utilization, floorplan rules, stage report, scan shift, reset, electromigration, update loop |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, constraints, floorplan, verification, review table |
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
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make stages` | the stage report |
| `make own-checks` | scan shift, four-state reset, electromigration and update loop |

`.ci/run` installs what is missing and calls `make test`.

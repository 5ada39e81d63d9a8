include = "signoff/dmap.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dmap/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dmap/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dmap/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dmap_capture.sdc"]

[timing]
max_delay_ns = 40.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own dmap_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_apply", "u_ring_node.request_init", "u_ring_node.request_snapshot", "u_ring_node.request_table"]
reason = "ring requests pass a two-flop dmap_sync into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_apply", "u_ring_node.acknowledge_init", "u_ring_node.acknowledge_snapshot", "u_ring_node.acknowledge_table", "u_ring_node.fill_busy", "u_ring_node.configured", "u_ring_node.table_request"]
reason = "core acknowledges and status levels pass a two-flop dmap_sync into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_*", "u_ring_node.table_context", "u_ring_node.table_point"]
reason = "the apply holding registers and the table address stay stable while their request is outstanding, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_*", "u_ring_node.table_word"]
reason = "the counter snapshot and the table word take no reset, and the ring copies them only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["g_*", "u_*"]
to = ["scan_out"]
modes = ["func"]
reason = "in functional mode scan_out only shows the last flop of each chain and nothing outside reads it; in shift every chain runs on one clock"

# POWER
[power]
workload = "test=workload"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains by placement; scan_out, tied low in the RTL, is driven by the last flop of its chain"

# HAND-OFF VIEWS
# Text views committed in views/ by make views-commit, equal to those that make views builds.
[[rebuilt]]
committed = "views/dmap.lef"
built = "build/views/dmap.lef"

[[rebuilt]]
committed = "views/dmap_*.lib"
built = "build/views/dmap_*.lib"

[[rebuilt]]
committed = "views/dmap_*.tsv"
built = "build/views/dmap_*.tsv"

[[rebuilt]]
committed = "views/dmap_scan_chains.txt"
built = "build/views/dmap_scan_chains.txt"

[[rebuilt]]
committed = "views/dmap_stages.rst"
built = "build/views/dmap_stages.rst"

[[rebuilt]]
committed = "views/dmap_*.sdc"
built = "build/views/dmap_*.sdc"

# FAULTS
# Each RTL patch breaks one rule of the specification, and a run of the bench must fail.
[[fault]]
patch = "tests/faults/bypass_other_point.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/llr_ties_toward_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_keeps_previous.patch"
fails = "bench"

# Each own check runs on an input damaged in the copy. The copies hold no sign-off output, so the checks read
# the flow's final netlist, database and SPEF instead. The flow's targets run with -o on the stage before them,
# so that make judges the databases as built and remakes none.
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/dmap/base/6_final.v 'u_llr[.]s16_llr[[]3[]]' SCD 0"
command = "make scan-shift CHECKS_NETLIST=build/flow/results/ihp-sg13g2/dmap/base/6_final.v"
says = "scan-shift structure: FAIL, chain"
release = true
needs = ["build/flow/results/ihp-sg13g2/dmap/base/6_final.v"]

[[fault]]
name = "llr_register_without_reset"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/dmap/base/6_final.v 'u_llr[.]s16_llr[[]3[]]' RESET_B 1"
command = "make reset-xcheck CHECKS_NETLIST=build/flow/results/ihp-sg13g2/dmap/base/6_final.v"
says = "reset-xcheck netlist: FAIL, llr_tdata unknown"
release = true
needs = ["build/flow/results/ihp-sg13g2/dmap/base/6_final.v"]

[[fault]]
name = "update_loop_multicycle"
patch = "tests/faults/update_loop_multicycle.patch"
command = "make update-loop"
says = "update-loop SRAM A_DIN: FAIL"
release = true
needs = ["build/flow/results/ihp-sg13g2/dmap/base/6_final.odb"]

[[fault]]
name = "parasitics_tripled"
build = "sed -i -E 's/^[*]C_UNIT [0-9.]+ PF/*C_UNIT 3.36 PF/' build/flow/results/ihp-sg13g2/dmap/base/6_final_slow.spef"
command = "make stages STAGE_DB=build/flow/results/ihp-sg13g2/dmap/base/6_final.odb STAGE_SPEF=build/flow/results/ihp-sg13g2/dmap/base/6_final_slow.spef STAGE_TREE=1"
says = "stages outside the window"
release = true
needs = ["build/flow/results/ihp-sg13g2/dmap/base/6_final.odb", "build/flow/results/ihp-sg13g2/dmap/base/6_final_slow.spef"]

[[fault]]
name = "em_currents_tripled"
build = "python3 tests/faults/scale_currents.py build/checks/em/currents 3"
command = "make em-check EM_CURRENTS=build/checks/em/currents EM_DB=build/flow/results/ihp-sg13g2/dmap/base/6_final.odb"
says = "em-check Metal1: FAIL"
release = true
needs = ["build/checks/em/currents/VDD.current.csv", "build/checks/em/currents/VSS.current.csv", "build/flow/results/ihp-sg13g2/dmap/base/6_final.odb"]

[[fault]]
name = "sram_flipped"
build = "FAULT_DB=build/flow/results/ihp-sg13g2/dmap/base/3_place.odb openroad -no_init -exit -threads 1 tests/faults/flip_sram.tcl"
command = "make -o place floorplan-check"
says = "FAIL sram_orientation"
needs = ["build/flow/results/ihp-sg13g2/dmap/base/3_place.odb", "build/flow/results/ihp-sg13g2/dmap/base/2_1_floorplan.odb"]

[[fault]]
name = "cells_lost_before_floorplan"
build = "FAULT_DB=build/flow/results/ihp-sg13g2/dmap/base/2_1_floorplan.odb openroad -no_init -exit -threads 1 tests/faults/drop_cells.tcl"
command = "make -o floorplan utilization"
says = "utilization: FAIL utilization"
needs = ["build/flow/results/ihp-sg13g2/dmap/base/2_1_floorplan.odb"]

[[fault]]
name = "routed_rows_lost"
build = "FAULT_DB=build/flow/results/ihp-sg13g2/dmap/base/6_final.odb openroad -no_init -exit -threads 1 tests/faults/drop_rows.tcl"
command = "make -o final utilization-final"
says = "utilization: FAIL the database has no floorplan"
release = true
needs = ["build/flow/results/ihp-sg13g2/dmap/base/6_final.odb"]

[[fault]]
name = "clone_row_lost"
build = "sed -i '2d' build/flow/reports/ihp-sg13g2/dmap/base/clone_list.tsv"
command = "make clone-check"
says = "but no row in the clone list"
release = true
needs = ["build/flow/results/ihp-sg13g2/dmap/base/6_final.odb", "build/flow/reports/ihp-sg13g2/dmap/base/clone_list.tsv"]

# Release 1.1: ECO 1, learning freeze, a metal-only change on the final database of release 1.0.
include = "signoff/dmap_eco1.limits.toml"
design = "eco/design_eco1.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dmap/eco1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dmap/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dmap/eco1/6_final.gds"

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


# THE CHANGE
# Spare cells and metal on the final database of release 1.0: the cells, their places and the fill stay, with
# the ports, pins, outline and clock tree. Metal1 to Metal5 and their vias are free; the layers above them, which
# carry only the supply grid, are held as well.
[frozen]
start = "build/flow/results/ihp-sg13g2/dmap/base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 is a metal-only change on release 1.0: spare cells are wired in and their nets routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# HAND-OFF VIEWS OF RELEASE 1.1
# Text views committed in views/eco1 by make eco1-views-commit, equal to those that make eco1-views builds.
[[rebuilt]]
committed = "views/eco1/dmap.lef"
built = "build/eco1/views/dmap.lef"

[[rebuilt]]
committed = "views/eco1/dmap_*.lib"
built = "build/eco1/views/dmap_*.lib"

[[rebuilt]]
committed = "views/eco1/dmap_*.tsv"
built = "build/eco1/views/dmap_*.tsv"

[[rebuilt]]
committed = "views/eco1/dmap_scan_chains.txt"
built = "build/eco1/views/dmap_scan_chains.txt"

[[rebuilt]]
committed = "views/eco1/dmap_stages.rst"
built = "build/eco1/views/dmap_stages.rst"

[[rebuilt]]
committed = "views/eco1/dmap_*.sdc"
built = "build/eco1/views/dmap_*.sdc"

# The stage routes the 70 nets whose pins changed and the 9 neighbours that the router moved; sign-off counts 80
# nets with another wire than in release 1.0.
[[goal]]
figure = "nets_rerouted"
max = 90

# FAULTS
# Each patch breaks one rule of the learning freeze in the patched copy of the RTL, and a run of the bench must
# fail.
[[fault]]
name = "freeze_blocks_fill"
build = "make eco1-sources && patch --no-backup-if-mismatch -s -p1 -d build/eco1/src < tests/faults/eco1/freeze_blocks_fill.patch"
fails = "bench"

[[fault]]
name = "freeze_keeps_bypass"
build = "make eco1-sources && patch --no-backup-if-mismatch -s -p1 -d build/eco1/src < tests/faults/eco1/freeze_keeps_bypass.patch"
fails = "bench"

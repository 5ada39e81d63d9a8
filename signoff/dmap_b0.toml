# Release 1.2: stepping B0, a new layout of the function of release 1.1 in the outline and pins of release 1.0.
include = "signoff/dmap_b0.limits.toml"
design = "b0/design_b0.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dmap/b0/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dmap/b0/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dmap/b0/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CORNERS
# The kit's corners with extraction rules that carry the metal fill: each layer's capacitance scaled by its fill
# factor and by the spread of the kit's other rule sets at the slow and fast corners. scripts/fill_rules.py
# measures the factors on the filled database (build/flow/results/ihp-sg13g2/dmap/b0/fill_rcx/factors.txt), the
# project commits them in signoff/dmap_b0_fill_factors.txt, and make b0-rcx writes the rules from them.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx = "build/b0/rcx/dmap_b0_fill_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rcx = "build/b0/rcx/dmap_b0_fill_typ.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx = "build/b0/rcx/dmap_b0_fill_fast.rules"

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


# FOOTPRINT
# B0 drops into the chip in place of release 1.0 or 1.1: ports, pins, their order and the outline are those of
# the final database of 1.0, and TopVia2 and TopMetal2 stay empty for the chip.
[frozen]
start = "build/flow/results/ihp-sg13g2/dmap/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "stepping B0 is a new layout of the 1.1 function that takes the place of release 1.0 or 1.1 in the chip"

# HAND-OFF VIEWS OF RELEASE 1.2
# Text views committed in views/b0 by make b0-views-commit, equal to those that make b0-views builds.
[[rebuilt]]
committed = "views/b0/dmap.lef"
built = "build/b0/views/dmap.lef"

[[rebuilt]]
committed = "views/b0/dmap_*.lib"
built = "build/b0/views/dmap_*.lib"

[[rebuilt]]
committed = "views/b0/dmap_*.tsv"
built = "build/b0/views/dmap_*.tsv"

[[rebuilt]]
committed = "views/b0/dmap_scan_chains.txt"
built = "build/b0/views/dmap_scan_chains.txt"

[[rebuilt]]
committed = "views/b0/dmap_stages.rst"
built = "build/b0/views/dmap_stages.rst"

[[rebuilt]]
committed = "views/b0/dmap_*.sdc"
built = "build/b0/views/dmap_*.sdc"

[[rebuilt]]
committed = "signoff/dmap_b0_fill_factors.txt"
built = "build/flow/results/ihp-sg13g2/dmap/b0/fill_rcx/factors.txt"

# FAULTS
# The two rules of the learning freeze of release 1.1, each broken in the patched copy of the B0 sources, and a
# run of the bench must fail.
[[fault]]
name = "freeze_blocks_fill"
build = "make b0-sources && patch --no-backup-if-mismatch -s -p1 -d build/b0/src < tests/faults/eco1/freeze_blocks_fill.patch"
fails = "bench"

[[fault]]
name = "freeze_keeps_bypass"
build = "make b0-sources && patch --no-backup-if-mismatch -s -p1 -d build/b0/src < tests/faults/eco1/freeze_keeps_bypass.patch"
fails = "bench"

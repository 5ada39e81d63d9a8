# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_post.tcl

# The tree builder's root wire from the west pin is replaced by a trunk along
# the north strip and down the corridor, one buffer every 250 um.
export CLOCK_TRUNK_STEP   = 250
export CLOCK_TRUNK_BUFFER = sg13g2_buf_8

# Each SRAM clocks this much (ns, slow corner) ahead of its read registers,
# sized from the hold slack at its inputs against the setup slack of the
# update path into A_DIN.
export SRAM_CLOCK_EARLY = 0.3

# The SDC is read again once the tree is built. SDC_FILE is gone by then.
export FUNC_SDC_FILE = constraints/dmap_func.sdc

# TIMING REPAIR
# With 0.05 ns, two scan paths came out 7 ps short at the fast corner once
# routed.
export HOLD_SLACK_MARGIN = 0.08

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl

# A signal driver with more than 0.6 ns of output slew on a path with less
# than 0.2 ns of slack, or with more than 1.5 ns on any path, gets a buf_4
# that takes its whole wire. On run R3, 34 such drivers were left to the ECO.
export SLOW_DRIVER_SLEW   = 0.6
export SLOW_DRIVER_SLACK  = 0.2
export SLOW_DRIVER_LOADED = 1.5
export SLOW_DRIVER_BUFFER = sg13g2_buf_4

# Timing repair on the global routes is done in flow/global_route_post.tcl.
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas are repaired once, after detailed routing. Repair on the global
# routes took 20 minutes of the first run and left the detailed router's
# own round to do anyway.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE AND FILL
# Plain fill only. The kit's decap cells break M1.b next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/final_report_pre.tcl

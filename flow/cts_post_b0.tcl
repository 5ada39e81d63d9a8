set flow_dir [file dirname [info script]]

# CLOCK STRUCTURE
# The corridor trunk feeds the branch buffers of flow/clock_branches.tcl,
# the builder's buffers are sized down for power, and the branches are
# balanced at the trunk.
source $flow_dir/clock_trunk_b0.tcl
source $flow_dir/clock_fanout.tcl
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
source $flow_dir/clock_sizing.tcl
utl::info FLW 967 "Clock gates moved to their trees: [move_clock_gates $::env(CLOCK_GATE_REACH)]."
lassign [size_clock_leaves $::env(CLOCK_LEAF_SIZES) $::env(CLOCK_LEAF_SLEW)] leaves resized
utl::info FLW 963 "Clock leaves: $resized of $leaves resized."
set gate_buffers [size_gate_buffers $::env(CLOCK_GATE_SIZES)]
utl::info FLW 965 "Clock gate outputs: $gate_buffers buffers resized."
set upper [size_clock_upper $::env(CLOCK_UPPER_SIZES) $::env(CLOCK_UPPER_SLEW)]
utl::info FLW 966 "Clock buffers above the leaves: $upper resized."
source $flow_dir/clock_balance.tcl
set balance [open $::env(REPORTS_DIR)/4_cts_balance.txt w]
puts $balance "leaves resized: $resized of $leaves, buffers after clock gates resized: $gate_buffers, above the leaves: $upper"
balance_clock_branches $balance $::env(CLOCK_INSERTION) $::env(CLOCK_BRANCH_SPREAD)
trim_clock_insertion $balance $::env(CLOCK_INSERTION)
close $balance

# With clock_tree_built set, the func SDC propagates the clocks and hangs
# every port delay on the register nearest the mean clock arrival. It is read
# again once the SRAM clocks are in place.
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
source $flow_dir/sram_clock.tcl
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
source $flow_dir/rebuffer_chains.tcl
repair_timing_helper -setup
set removed [remove_rebuffer_chains 3]
utl::info FLW 993 "Removed $removed buffers in rebuffer chains."
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# CAPTURE
source $flow_dir/capture_hold.tcl
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# TIMING AFTER THE TREE
set report [open $::env(REPORTS_DIR)/4_cts_timing.txt w]
puts $report [format "clock tree, setup slow: worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "clock tree, hold fast:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $report [format "clock tree, hold slow:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow]]
source $flow_dir/clock_report.tcl
foreach corner $::env(CORNERS) {
  report_clock_arrivals $report $corner
}
close $report

set paths $::env(REPORTS_DIR)/4_cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $paths
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $paths

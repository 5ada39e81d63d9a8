set flow_dir [file dirname [info script]]

# CLOCK STRUCTURE
source $flow_dir/clock_trunk.tcl
source $flow_dir/clock_fanout.tcl

# With clock_tree_built set, the func SDC propagates the clocks and hangs
# every port delay on the register nearest the mean clock arrival. It is read
# once for the arrivals that place the SRAM clocks, and again once they are
# in place. Reading it twice replaces its clocks and port delays.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
source $flow_dir/sram_clock.tcl
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
# Setup binds at the slow corner and hold at the fast one. The resizer takes
# both corners in one pass. The second setup pass follows the removal of the
# rebuffer chains, without buffering so that none comes back.
source $flow_dir/rebuffer_chains.tcl
repair_timing_helper -setup
set removed [remove_rebuffer_chains 3]
utl::info FLW 993 "Removed $removed buffers in rebuffer chains."
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# CAPTURE
# scan_en is held in func and timed only in capture, where it reaches the
# registers of the long clk tree from the short ring_clk one. Its hold is
# repaired at the root of its tree, with the capture SDC read for the time.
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

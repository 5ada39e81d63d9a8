set flow_dir [file dirname [info script]]
source $flow_dir/rebuffer_chains.tcl
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR ON THE GLOBAL ROUTES
# The flow's own repair at this step is off (SKIP_INCREMENTAL_REPAIR), since
# it leaves its rebuffer chains in place. This one runs as after the tree,
# and after every round the cells are legalized and their nets routed again.
# Slew and load are repaired before and after, with margins twice the
# placement's for the difference between global and detailed routes, and
# without holding sizes to the cell footprint.
proc route_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

repair_design -slew_margin 20 -cap_margin 20
route_changes
repair_timing_helper -setup
utl::info FLW 994 "Removed [remove_rebuffer_chains 3] buffers in rebuffer chains."
route_changes

# SLOW DRIVERS
# A weak driver at the near end of a long route is buffered as a whole,
# since sizing cannot mend it and the later repairs judge it on estimates.
source $flow_dir/slow_drivers.tcl
set slow [buffer_slow_drivers $::env(SLOW_DRIVER_SLEW) $::env(SLOW_DRIVER_SLACK) \
  $::env(SLOW_DRIVER_LOADED) $::env(SLOW_DRIVER_BUFFER) slow_driver]
foreach entry $slow {
  utl::info FLW 972 [format "Slow driver %s: slew %.3f ns, slack %s, buffered." {*}$entry]
}
route_changes

repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold
source $flow_dir/capture_hold.tcl
repair_design -slew_margin 20 -cap_margin 20
source $flow_dir/sram_pin_limits.tcl
route_changes
global_connect
write_guides $::env(RESULTS_DIR)/route.guide

# TIMING AFTER GLOBAL ROUTE
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.txt w]
puts $report [format "global route, setup slow: worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "global route, hold fast:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $report [format "global route, hold slow:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow]]
close $report

set paths $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $paths
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

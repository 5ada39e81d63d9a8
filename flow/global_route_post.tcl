# TIMING AFTER GLOBAL ROUTE
# Parasitics from the global routes, which read about half a nanosecond
# worse than extraction on this kit.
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

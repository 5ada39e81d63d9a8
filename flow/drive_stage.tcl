# DRIVE RULE STAGE
# The drive rule of flow/drive_rule.tcl on the global-route database, in a
# session of its own. Run at the end of the global-route step itself, its
# first edit stopped the estimator (EST-0104). The global routes are laid
# again as the flow lays them, then the rule repairs and routes its changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set flow_dir [file dirname [info script]]
source $flow_dir/global_route_pre.tcl
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# insert_buffer legalizes through the detailed placer, which stops on a
# floating-point exception in a session where it has not run yet.
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
source $flow_dir/drive_rule.tcl
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

set report [open $::env(REPORTS_DIR)/5_1_grt_timing.txt a]
puts $report [format "drive rule, setup slow: worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "drive rule, hold fast:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
close $report

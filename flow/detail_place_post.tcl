# The detailed placement step reads the platform's wire values again.
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR
# Fanout buffering leaves chains of weak buffers behind registers with many
# loads. One setup repair here sizes them and gives the tree and routing
# stages margin to start from.
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement

# SUPPLY PINS
# Cells added since the grid was built (buffers, clones) join VDD and VSS.
global_connect

# TIMING AFTER PLACEMENT
# Setup at the slow corner and hold at the fast one, with placement parasitics
# and ideal clocks.
set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report [format "setup slow: worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold fast:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
close $report
report_checks -path_delay max -corner slow -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::env(REPORTS_DIR)/3_place_timing.rpt

utl::info FLW 951 [format "Worst setup slack at the slow corner %.3f ns, total %.2f ns." \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

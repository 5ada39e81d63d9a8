source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/clock_report.tcl

# ROUTED DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# SUMMARY
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set report [open $::env(REPORTS_DIR)/6_final_timing.txt w]
puts $report [format "extracted, setup slow: worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts $report [format "extracted, hold fast:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $report [format "extracted, hold slow:  worst %.3f ns, total %.3f ns" \
  [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow]]
puts $report "hold buffers: $hold_buffers"

# SRAM CLOCK OFFSET
# The early SRAM clock trades the hold of the SRAM inputs against the setup
# of the update into A_DIN. Both are reported to size SRAM_CLOCK_EARLY.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] \
  -filter "direction == input && is_clock == 0"]
set sram_din [lsearch -all -inline -glob [lmap pin $sram_inputs {get_full_name $pin}] */A_DIN*]
set hold_worst 1e30
set hold_tight 0
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF"} {
    continue
  }
  set hold_worst [expr {min($hold_worst, $slack)}]
  if {$slack < 0.05} {
    incr hold_tight
  }
}
set din_worst 1e30
foreach name $sram_din {
  set slack [get_property [get_pins $name] slack_max]
  if {$slack ne "INF"} {
    set din_worst [expr {min($din_worst, $slack)}]
  }
}
puts $report [format "SRAM inputs, hold over both corners: worst %.3f ns, %d under 0.05 ns; A_DIN setup slow: worst %.3f ns" \
  $hold_worst $hold_tight $din_worst]
foreach corner $::env(CORNERS) {
  report_clock_arrivals $report $corner
}
close $report

# PATHS
set paths $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 >> $paths
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $paths
report_checks -path_delay min -corner slow -group_path_count 10 -format end >> $paths
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $paths

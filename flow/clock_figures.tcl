source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/clock_report.tcl

# ONE CORNER
# Run once a corner, with only that corner's Liberty loaded, as the sign-off
# and the views read them.
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set report [open $::env(REPORTS_DIR)/6_clock_$corner.txt w]
report_clock_arrivals $report $corner
puts $report "hold buffers: $hold_buffers"
close $report

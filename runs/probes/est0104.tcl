# PROBE: EST-0104 IN INSERT_BUFFER ON THE B0 GLOBAL-ROUTE DATABASE
# Read-only measurement for runs/b0_slew_test_set.rst; nothing is written back.
# It loads the B0 database after global routing, runs the detailed placer once
# (insert_buffer legalizes through it), estimates placement parasitics and then,
# as PROBE_CASE says, swaps another driver's cell before it buffers one net of
# the drive rule:
#   none           no swap
#   swap           replace_cell on u_ring_node.hold_scale[1] to sg13g2_sdfrbpq_2
#   swap_back      the same swap, then the old cell again
#   swap_estimate  the swap, then estimate_parasitics -placement once more
# Run from the checkout, one session per case:
#   PROBE_CASE=swap make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config_b0.mk FLOW_VARIANT=b0 \
#     NUM_CORES=1 run RUN_SCRIPT=$PWD/runs/probes/est0104.tcl RUN_LOG_NAME_STEM=probe_est0104_swap
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
detailed_placement
estimate_parasitics -placement

set case $::env(PROBE_CASE)
set driver [get_pins {g_bank[2].u_bank.table_word[3]$_DFF_P_/Q}]
puts "probe: case $case, driver cell [get_property [get_cells -of_objects $driver] ref_name]"
if {$case in {swap swap_back swap_estimate}} {
  set other [get_cells {u_ring_node.hold_scale[1]$_DFFE_PP_}]
  set old_cell [get_property $other ref_name]
  replace_cell $other sg13g2_sdfrbpq_2
  puts "probe: swapped $old_cell to sg13g2_sdfrbpq_2"
  if {$case eq "swap_back"} {
    replace_cell $other $old_cell
    puts "probe: swapped back"
  }
  if {$case eq "swap_estimate"} {
    estimate_parasitics -placement
    puts "probe: placement parasitics estimated again"
  }
} elseif {$case ne "none"} {
  error "probe: unknown PROBE_CASE $case"
}
set box [[sta::sta_to_db_pin $driver] getBBox]
if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $driver]] \
       -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
       -buffer_name probe_buffer -net_name probe_net} message]} {
  puts "probe: insert_buffer FAILED: $message"
} else {
  puts "probe: insert_buffer passed: [get_full_name [get_cells probe_buffer*]]"
}

# ECO ON THE ROUTED DESIGN
# Reads the routed and filled database that detailed routing left
# (5_4_routed.odb), repairs what its extracted timing still misses, and
# routes the nets whose pins changed. Every other net keeps its wire. The
# result is 5_route.odb, from which the finishing steps go on as before.
# Cells that the repair did not touch keep their place: they are locked
# while the new and resized cells are legalized.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_routed.odb
source $::env(LAYER_PARASITICS_FILE)
set flow_dir [file dirname [info script]]
source $flow_dir/eco_steps.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
set changes [open $::env(REPORTS_DIR)/5_4_eco_changes.txt w]

# EXTRACTION
# As in the finishing step: the kit's nominal rules, spread by 12 % of
# capacitance at the slow and fast corners, but in a session of its own
# (eco::extract_apart), so that the wires in this one stay as the router
# wrote them. Only the project's SDC is read, as once the tree is built, and
# after the parasitics, since it hangs the port delays on the register
# nearest the mean clock arrival.
eco::extract_apart $::env(RESULTS_DIR)/5_4_routed.odb $::env(RESULTS_DIR)/5_4_routed
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
eco::summary $report "before"

# DETAILED ROUTE
# With the flow's own arguments and antenna repair, as in its detailed
# routing step.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# EDITS

set before [eco::snapshot $block]
remove_fillers
global_route -start_incremental

# Port buffers, clock pins and slow drivers come first, as they change the
# netlist and the clock arrivals. The flow buffers its ports after the scan
# chains are stitched and the slow drivers on the global routes, so these
# three normally find nothing to do. Then slew and load, setup at the slow
# corner, and hold at both. Setup is repaired by sizing alone. The nets that
# a repair changes are timed on estimates until they are routed, and in a
# trial with every move allowed a pin swap put a second branch of a lane's
# squarer on the slower input of a NOR: the resizer read +0.042 ns and the
# routed result was -0.058 ns.
source $flow_dir/port_buffers.tcl
source $flow_dir/slow_drivers.tcl
set buffered [buffer_ports_meeting_logic $::env(ECO_PORT_BUFFER)]
puts $report "ports meeting logic: [llength $buffered] buffered with $::env(ECO_PORT_BUFFER) [lsort $buffered]"
eco::repair_clock_pin_slew $report $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_BUFFER)
set slow [buffer_slow_drivers $::env(ECO_DRIVER_SLEW) $::env(ECO_DRIVER_SLACK) \
  $::env(ECO_DRIVER_LOADED) $::env(ECO_DRIVER_BUFFER) eco_driver]
foreach entry $slow {
  puts $report [format "slow driver %s: slew %.3f ns, slack %s, buffered" {*}$entry]
}
puts $report "slow drivers: [llength $slow] buffered with $::env(ECO_DRIVER_BUFFER)"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose

# Only new and resized cells are legalized.
set changed [eco::changed_instances $block $before]
eco::legalize $block $before $changed
set nets [eco::changed_nets $block $before]
puts $report "changed: [llength $changed] instances, [llength $nets] nets"
puts $changes "# instances new or resized\n[join [lsort $changed] \n]"
puts $changes "# nets whose pins changed or moved\n[join [lsort [lmap net $nets {$net getName}]] \n]"
flush $changes
global_route -end_incremental

# INCREMENTAL ROUTE
# Only the nets whose pins changed lose their wires. The others keep theirs
# and give up their non-default rule for the route (eco::release_rules).
set wires [eco::wires $block]
eco::destroy_wires $block $nets
set released [eco::release_rules $block $nets]
global_connect
detailed_route {*}$route_arguments
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
eco::restore_rules $released

# RULES BACK ON MOVED NEIGHBOURS
# A net with a non-default rule that the router ripped up as a neighbour was
# laid again without its rule (on the first layout with the north clock pin,
# a trunk net). Such nets lose their wires once more and are routed with the
# rule, while every other net keeps its wire and gives up its rule as before.
set first_rewired [eco::rewired_nets $block $wires]
set moved_rules [lmap entry $released {
  expr {[[lindex $entry 0] getName] in $first_rewired ? [lindex $entry 0] : [continue]}
}]
if {[llength $moved_rules] > 0} {
  puts $report "routed once more with their non-default rule: [llength $moved_rules] nets [lsort [lmap net $moved_rules {$net getName}]]"
  eco::destroy_wires $block $moved_rules
  set released [eco::release_rules $block $moved_rules]
  detailed_route {*}$route_arguments
  eco::restore_rules $released
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
set rewired [eco::rewired_nets $block $wires]
puts $report "detailed route: $violations violations, $antenna_rounds rounds of antenna repair"
puts $report "routed again: [llength $rewired] nets, [llength $nets] of them changed by the edits"
set unruled [lmap entry $released {
  expr {[[lindex $entry 0] getName] in $rewired ? [[lindex $entry 0] getName] : [continue]}
}]
puts $report "routed again without their non-default rule: [llength $unruled] nets [lsort $unruled]"
puts $changes "# nets routed again\n[join [lsort $rewired] \n]"
flush $changes
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {$violations > 0} {
  close $report
  utl::error FLW 996 "The ECO route left $violations violations."
}

# The database is written before the extraction, which drops the routes'
# patches: written after it, run R4 read 7,926 Metal2 minimum-area
# violations in sign-off's routing check.
write_db $::env(RESULTS_DIR)/5_route.odb

eco::extract $::env(RESULTS_DIR)/5_route
eco::summary $report "after"
close $changes

report_checks -path_delay max -corner slow -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_4_eco.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/5_4_eco.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/5_4_eco.rpt
if {![eco::met]} {
  puts $report "the extracted result still misses"
}
close $report

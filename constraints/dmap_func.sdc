# CLOCKS
create_clock -name clk -period 7.352 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# The flow sources this file again once the tree is built, with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Functional operation: no shift, clock gates follow their enables, and the reset synchronizers and SRAM enables are live.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {sym_* llr_*}]
set_load 0.020 [get_ports {rst_n ring_rst_n ring_in_* ring_out_* scan_*}]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# SYMBOL INPUT AND LLR OUTPUT, clk
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.3 [get_ports sym_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports sym_*]
set_output_delay {*}$core_edge -max 2.6 [get_ports llr_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports llr_*]

# SOUTH EDGE, ring_clk
set ring_edge [at_mean_arrival ring_clk]
set south_inputs [get_ports {rst_n ring_rst_n ring_in_* scan_en scan_mode scan_in*}]
set south_outputs [get_ports {ring_out_* scan_out*}]
set_input_delay {*}$ring_edge -max 20.0 $south_inputs
set_input_delay {*}$ring_edge -min 0.0 $south_inputs
set_output_delay {*}$ring_edge -max 20.0 $south_outputs
set_output_delay {*}$ring_edge -min 0.0 $south_outputs

# CROSSINGS BETWEEN clk AND ring_clk
# Every register path between the clocks ends on a two-flop synchronizer, or on data that the destination loads
# only after the synchronized request or acknowledge, at least two of its cycles after that qualifier arrived.
# Bounding each path at one destination period keeps such data one cycle ahead of its qualifier, whatever order
# the source launches them in. scan_out of chains 0 to 6 carries nothing in func and falls under the same bound.
# Hold has no meaning between asynchronous clocks, so it is removed.
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# SOUTH-EDGE INPUTS INTO THE CORE
# rst_n reaches only its reset synchronizer here, and scan_in of chains 0 to 6 only scan inputs that scan_en
# leaves unused. A port's bound includes its input delay, so these get the 20 ns outside share on top of one
# core period.
set core_south_inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_max_delay 27.352 -ignore_clock_latency -from $core_south_inputs -to [get_clocks clk]

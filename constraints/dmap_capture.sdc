# CLOCKS
# Both clocks come from the tester at the test rate, in phase, and are timed together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST MODE
# Scan capture: the reset synchronizers are bypassed and the SRAM enables are held low. scan_en is left free, so
# that its tree is timed at every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {sym_* llr_* rst_n ring_rst_n ring_in_* ring_out_* scan_*}]

source /opt/signoff/sdc.tcl

# CHAINS 0 TO 6 AND THE CORE PORTS, clk
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {sym_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {llr_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# CHAIN 7, THE RING PORTS AND SCAN ENABLE, ring_clk
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_en scan_mode scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# REGISTER PATHS BETWEEN clk AND ring_clk
# The tester pulses one clock domain in each capture cycle, so a register path between the domains is never
# launched and captured in the same cycle, and its hold check would only measure the gap between the two trees.
# Hold is waived on these register paths alone. Setup stays timed at the test period, and scan_en keeps its
# setup and hold checks at the registers of both clocks.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers

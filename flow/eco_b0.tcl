# The ECO round of flow/eco.tcl on stepping B0.
#
# Repairs: the round inserts no buffer for slew, capacitance or fanout. Its
# clock pin buffers and slow driver buffers are off (flow/eco_b0.mk), and its
# repair_design gives way to the steps of flow/eco_steps_b0.tcl: stronger
# clock drivers for slow clock pins, then stronger drivers, or a buffer that
# an SRAM output drives moved closer to its pin, for each net over a slew or
# capacitance limit, after stronger sizes for drivers slower than 1.0's bar. Setup is repaired by sizing as before. After the hold
# repair of the functional mode, the hold and removal checks of the shift
# mode are repaired as well, which the functional SDC does not time.
#
# Trunk: the nets of ECO_B0_PLAIN_NETS are laid again on the default rule
# (eco_b0::route_plain), as sign-off reads spacing markers along them that
# the router does not see.
#
# Decaps: the free row sites hold decap cells placed before detailed
# routing. The round takes out every filler as before, so that its new cells
# find room, and puts the decaps back (flow/decap.tcl) once the cells are
# legal, ahead of its detailed routing, so that the router sees them as in
# the routing step.
set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco_steps_b0.tcl]

rename detailed_route detailed_route_plain
set ::decaps_back 0
proc detailed_route {args} {
  if {!$::decaps_back} {
    source [file join $::flow_dir decap.tcl]
    set ::decaps_back 1
  }
  detailed_route_plain {*}$args
}

rename repair_design repair_design_plain
proc repair_design {args} {
  eco_b0::route_plain $::report $::env(ECO_B0_PLAIN_NETS)
  eco_b0::size_clock_pin_drivers $::report $::env(ECO_B0_CLOCK_SLEW) $::env(ECO_B0_CLOCK_SIZES)
  eco_b0::resize_slow_drivers $::report $::env(ECO_B0_DRIVER_SLEW)
  eco_b0::repair_limits $::report $::env(ECO_B0_MOVE_FRACTION) $::env(ECO_DRIVER_BUFFER)
}

rename repair_timing repair_timing_plain
proc repair_timing {args} {
  repair_timing_plain {*}$args
  if {"-hold" in $args} {
    eco_b0::repair_shift_hold $::report $::env(ECO_B0_SHIFT_PORTS) $::env(ECO_HOLD_MARGIN)
    eco_b0::mark_moved $::report
  }
}

source [file join $::flow_dir eco.tcl]

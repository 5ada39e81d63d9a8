source $::env(PLATFORM_DIR)/setRC.tcl

# WIRE CAPACITANCE
# The platform's values were fitted on small designs. On this block, where
# the long nets run on Metal5 over the SRAMs, they put the routed nets'
# capacitance a third too low, and Metal5 at less than half. The values
# below, in pF per um, are fitted by least squares to the extracted
# capacitance of all 42,000 routed nets of the first routed run. The kit's
# rules are nominal, and sign-off spreads the capacitance by 12 % at the slow
# and fast corners, so the estimates do the same. Resistance stays the
# platform's, read back in ohm per m.
set nominal {Metal2 1.60e-4 Metal3 1.42e-4 Metal4 1.73e-4 Metal5 1.88e-4}
set signal_nominal 1.69e-4
set clock_nominal 1.45e-4

set resistance {}
foreach {layer capacitance} $nominal {
  set ohm_per_m [est::layer_resistance [[ord::get_db_tech] findLayer $layer] [sta::cmd_scene]]
  dict set resistance $layer [expr {$ohm_per_m * 1e-9}]
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer capacitance} $nominal {
    set_layer_rc -layer $layer -corner $corner -resistance [dict get $resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr {$signal_nominal * $scale}]
  set_wire_rc -clock -corner $corner -resistance 2.48603E-03 -capacitance [expr {$clock_nominal * $scale}]
}

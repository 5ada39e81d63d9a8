source [file join [file dirname [info script]] layer_rc.tcl]

# METAL FILL
# B0 is filled after routing, and the fill adds capacitance to every wire.
# The estimates carry the factors of an extraction with and without fill of
# the routed release 1.1 (runs/b0_fill.rst), so that repair before routing
# works against the filled layout.
set fill_factor {Metal2 1.094 Metal3 1.161 Metal4 1.145 Metal5 1.076}
set fill_wire 1.11
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer capacitance} $nominal {
    set_layer_rc -layer $layer -corner $corner -resistance [dict get $resistance $layer] \
      -capacitance [expr {$capacitance * $scale * [dict get $fill_factor $layer]}]
  }
  set_wire_rc -signal -corner $corner -resistance 2.07259E-03 -capacitance [expr {$signal_nominal * $scale * $fill_wire}]
  set_wire_rc -clock -corner $corner -resistance 2.48603E-03 -capacitance [expr {$clock_nominal * $scale * $fill_wire}]
}

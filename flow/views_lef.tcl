read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).full

# L-SHAPED OBSTRUCTION
# The abstract covers the whole bounding box on every layer. The notch
# belongs to the decoder's LLR buffer and TopMetal2 to the chip, so the
# obstruction is redrawn as the outline of the L on Metal1 to TopMetal1.
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  append obstruction "    LAYER $layer ;\n      POLYGON $outline ;\n"
}
append obstruction "  END\n"

set channel [open $::env(VIEW_OUT).full]
set text [read $channel]
close $channel
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
  utl::error FLW 971 "No obstruction section in the abstract of [$block getName]."
}
set channel [open $::env(VIEW_OUT) w]
puts -nonewline $channel $text
close $channel
file delete $::env(VIEW_OUT).full

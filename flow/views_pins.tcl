read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Inner corner of the notch
set points [[$block getDieAreaPolygon] getPoints]
set notch_x [$die xMax]
set notch_y [$die yMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}

proc edge {box} {
  global die notch_x notch_y
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    return "notch floor"
  } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    return "notch wall"
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "views: FAIL port [$bterm getName] has [llength $bpins] pins, one shape expected"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] [edge $box] [[$box getTechLayer] getName] \
    [format "%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format "%.2f" [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}
set rows [lsort -dictionary -index 0 $rows]

set out [open $::env(VIEW_OUT) w]
puts $out "# Signal pins of [$block getName], written by flow/views_pins.tcl from [file tail $::env(VIEW_DB)]."
puts $out "# Location is the centre of the pin shape in um. The notch floor is its horizontal edge, the wall its vertical one."
puts $out "pin\tdirection\tedge\tlayer\tx_um\ty_um"
foreach row $rows {
  puts $out [join $row \t]
}
close $out
set inside [llength [lsearch -all -index 2 $rows inside]]
puts "views: [llength $rows] signal pins, $inside off the outline"
if {$inside > 0} {
  puts "views: FAIL $inside pins are not on an edge of the outline"
  file delete $::env(VIEW_OUT)
  exit 1
}

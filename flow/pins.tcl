set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set notch_x $die_x1
set notch_y $die_y1
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
    set notch_x $x
    set notch_y $y
  }
}

# WEST COLUMN AND CORRIDOR
set core [$block getCoreArea]
set column_top 0
set column_east 0
set corridor_east $die_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] + $dbu} {
    set column_top [expr {max($column_top, [$box yMax] / double($dbu))}]
    set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
  } else {
    set corridor_east [expr {min($corridor_east, [$box xMin] / double($dbu))}]
  }
}
set corridor_west [expr {$column_east + $::env(MACRO_ROWS_HALO_X)}]
set corridor_east [expr {$corridor_east - $::env(MACRO_ROWS_HALO_X)}]

# Pins are 1 um long, drawn inward from the edge, on the track grid.
set pin_length 1.0
set pin_width 0.2
set vertical_layer Metal4
set horizontal_layer Metal3
set x_pitch 0.48
set y_pitch 0.42

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# WEST EDGE
# Symbol input above the west column.
set west_pins [concat [bus sym_tdata 16] sym_tvalid]
# The strip above the column is what is left of the outline's height, so the
# pitch shrinks from eight tracks to fit it.
set west_tracks [expr {min(8, int(($die_y1 - $column_top - 10.0) / ($y_pitch * ([llength $west_pins] - 1))))}]
set west_step [expr {$west_tracks * $y_pitch}]
set west_span [expr {([llength $west_pins] - 1) * $west_step}]
set y [snap [expr {($column_top + $die_y1 - $west_span) / 2}] $y_pitch]
foreach name $west_pins {
  place_pin -pin_name $name -layer $horizontal_layer -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$pin_length / 2}] $y]
  set y [expr {$y + $west_step}]
}

# NORTH EDGE
# The core clock enters alone at the head of the corridor, so that its trunk
# runs straight down the corridor to the root near the centre of the sinks.
# No other pin is on this edge, which leaves the chip room for a spaced or
# shielded route to it.
set clock_x [snap [expr {($corridor_west + $corridor_east) / 2}] $x_pitch]
place_pin -pin_name clk -layer $vertical_layer -pin_size [list [expr {2 * $pin_width}] $pin_length] \
  -location [list $clock_x [expr {$die_y1 - $pin_length / 2}]]

# NOTCH
# LLR output on both inner edges of the notch, close to its inner corner,
# where the decoder's input buffer sits.
set llr_pins [concat [bus llr_tdata 24] llr_tvalid]
set llr_step 12.0
set llr_offset 20.0
set x [snap [expr {$notch_x + $llr_offset}] $x_pitch]
foreach name [lrange $llr_pins 0 11] {
  place_pin -pin_name $name -layer $vertical_layer -pin_size [list $pin_width $pin_length] \
    -location [list $x [expr {$notch_y - $pin_length / 2}]]
  set x [snap [expr {$x + $llr_step}] $x_pitch]
}
set y [snap [expr {$notch_y + $llr_offset}] $y_pitch]
foreach name [lrange $llr_pins 12 end] {
  place_pin -pin_name $name -layer $horizontal_layer -pin_size [list $pin_length $pin_width] \
    -location [list [expr {$notch_x - $pin_length / 2}] $y]
  set y [snap [expr {$y + $llr_step}] $y_pitch]
}

# SOUTH EDGE
# Resets, register ring and scan at the foot of the corridor, the ring clock
# in the middle of the group.
set south_pins [concat rst_n ring_rst_n ring_in_valid [bus ring_in_data 8] \
  ring_clk [bus ring_out_data 8] ring_out_valid \
  scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]
set south_step [expr {10 * $x_pitch}]
set south_span [expr {([llength $south_pins] - 1) * $south_step}]
set x [snap [expr {($corridor_west + $corridor_east - $south_span) / 2}] $x_pitch]
foreach name $south_pins {
  place_pin -pin_name $name -layer $vertical_layer -pin_size [list $pin_width $pin_length] \
    -location [list $x [expr {$pin_length / 2}]]
  set x [expr {$x + $south_step}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "Ports without a pin: $unplaced"
}

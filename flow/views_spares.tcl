read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [format "%.2f" [expr {$value / double($::dbu)}]]
}

# SRAM PAIRS
# The west column from the top is P0 to P2, the pair under the notch is P3.
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {[[$inst getBBox] xMin] == [$core xMin]} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
proc by_height {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
}
if {[llength $west] != 6 || [llength $east] != 2} {
  puts "views: FAIL expected six SRAMs in the west column and two under the notch, found [llength $west] and [llength $east]"
  exit 1
}
set pairs {}
set west [by_height $west]
foreach i {4 2 0} {
  lappend pairs [list [lindex $west $i] [lindex $west $i+1]]
}
lappend pairs [by_height $east]

set channels {}
foreach pair $pairs {
  lassign $pair lower upper
  lappend channels [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]]
}
set column_east [[[lindex $west 0] getBBox] xMax]
set column_top [[[lindex $west end] getBBox] yMax]
set p3_west [[[lindex $pairs 3 0] getBBox] xMin]
set p3_top [[[lindex $pairs 3 1] getBBox] yMax]

# Inner corner of the notch
set notch_y [$core yMax]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getY] > 0 && [$point getY] < [[$block getDieArea] yMax]} {
    set notch_y [expr {min($notch_y, [$point getY])}]
  }
}

# BAY
# Above P3, from its west end to the hard blockage that fills the rest of the
# space under the notch.
set bay_east [$core xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && ![$blockage isSystemReserved] && [$box yMin] >= $p3_top - 20 * $dbu
      && [$box xMin] > $p3_west} {
    set bay_east [expr {min($bay_east, [$box xMin])}]
  }
}

# RING NODE
# The box around the ring_clk registers, at the foot of the corridor.
source [file join [file dirname [info script]] clock_source.tcl]
set ring_box {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[clock_source [[$inst findITerm CLK] getNet]] ne "ring_clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$ring_box eq ""} {
    set ring_box [list $x $y $x $y]
  }
  lassign $ring_box x0 y0 x1 y1
  set ring_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc region {inst} {
  global channels column_east column_top p3_west p3_top bay_east notch_y ring_box
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set pair 0} {$pair < 4} {incr pair} {
    if {[inside $x $y [lindex $channels $pair]]} {
      return "P$pair"
    }
  }
  if {$ring_box ne "" && [inside $x $y $ring_box]} {
    return "ring node"
  }
  if {$x >= $column_east && $x < $p3_west} {
    return "corridor"
  }
  if {$x >= $p3_west && $x < $bay_east && $y >= $p3_top && $y <= $notch_y} {
    return "bay"
  }
  if {$x < $column_east && $y >= $column_top} {
    return "north strip"
  }
  return "other"
}

# SPARE LIST
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set spares [lmap name [lsort -dictionary $names] {$block findInst $name}]

set out [open $::env(VIEW_OUT) w]
puts $out "# Spare cells of [$block getName], written by flow/views_spares.tcl from [file tail $::env(VIEW_DB)]."
puts $out "# Location is the placed origin (lower left) in um, region as in the floorplan note."
set mark_used [expr {[info exists ::env(VIEW_SPARES_USED)] && $::env(VIEW_SPARES_USED) eq "1"}]
if {$mark_used} {
  puts $out "# A used spare names the net that it drives, a free one has '-'."
  puts $out "instance\tmaster\tx_um\ty_um\torientation\tregion\tdrives"
} else {
  puts $out "instance\tmaster\tx_um\ty_um\torientation\tregion"
}
set used 0
set unplaced {}
set counts [dict create]
foreach inst $spares {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  lassign [$inst getLocation] x y
  set where [region $inst]
  dict incr counts $where
  set row [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $where]
  if {$mark_used} {
    set drives -
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set drives [[$iterm getNet] getName]
        incr used
      }
    }
    lappend row $drives
  }
  puts $out [join $row \t]
}
close $out

puts "views: [llength $spares] spare cells[expr {$mark_used ? ", $used used" : ""}][join [lmap {where count} $counts {string cat ", $count in $where"}] {}]"
if {[llength $spares] == 0} {
  puts "views: FAIL no spare cell (instance spare_*) in [file tail $::env(VIEW_DB)]"
  file delete $::env(VIEW_OUT)
  exit 1
}
if {[llength $unplaced] > 0} {
  puts "views: FAIL [llength $unplaced] spare cells are not placed: [lrange $unplaced 0 4]"
  file delete $::env(VIEW_OUT)
  exit 1
}

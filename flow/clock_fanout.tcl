# The builder leaves the top net of some gated trees with 16 loads, over the
# kit's fanout limit of 8. Every load of such a net goes behind a new buffer,
# in groups of 8 along x, so that the branches below it stay level.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lmap pair [lsort -integer -index 0 $loads] {lindex $pair 1}]
  for {set i 0} {$i < [llength $loads]} {incr i 8} {
    set group [lrange $loads $i [expr {$i + 7}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [$net getName] \
      -load_pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clk_split_buffer -net_name clk_split_net
  }
}

# ACROSS AN SRAM
# The builder's clusters ignore the SRAMs, so a few leaf buffers drive
# registers on the far side of a macro, and the routed net runs round its end
# through the corridor. Their clock pins then saw up to 0.54 ns of slew at
# the typical corner, against 0.15 ns allowed. The registers beyond the macro
# get a buffer of their own in their middle, so that the long wire drives a
# single input. Buffers of the tree itself are left alone: one more buffer
# ahead of a whole branch only skews it.
proc across_sram {x0 y0 x1 y1 macros} {
  foreach box $macros {
    if {[$box yMin] > min($y0, $y1) && [$box yMax] < max($y0, $y1)
        && $x0 > [$box xMin] && $x0 < [$box xMax] && $x1 > [$box xMin] && $x1 < [$box xMax]} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {[across_sram $driver_x $driver_y $x $y $macros]} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [$net getName] \
    -load_pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
    -buffer_name clk_far_buffer -net_name clk_far_net
  incr moved [llength $far]
}
utl::info FLW 983 "$moved registers across an SRAM from their clock driver moved behind a buffer of their own."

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
# The builder's clusters ignore the SRAMs, so a few leaf buffers land on the
# far side of a macro from some of their registers or clock gates, and the
# routed net runs round its end. Such clock pins saw up to 0.54 ns of slew at the typical
# corner, against 0.15 ns allowed, and a clock gate 0.35 ns. Each leaf is kept
# on one side: a buffer whose sinks all lie beyond a macro moves to their
# middle, and one with sinks on both sides gets a twin of the same size on its
# own input, which takes the far ones. Either way the registers stay at the depth that
# the builder balanced. A clock gate with registers beyond a macro gets a
# buffer ahead of those.
proc across_sram {x0 y0 x1 y1 macros} {
  foreach box $macros {
    if {[$box yMin] > min($y0, $y1) && [$box yMax] < max($y0, $y1)
        && $x0 > [$box xMin] && $x0 < [$box xMax] && $x1 > [$box xMin] && $x1 < [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set moved 0
set twins 0
set gated 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  set near {}
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {[regexp {^sg13g2_(sdf|s?lgcp)} [[[$iterm getInst] getMaster] getName]]
        && [across_sram $driver_x $driver_y $x $y $macros]} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    } else {
      lappend near $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  set master [$driver_inst getMaster]
  set input_net "NULL"
  if {[string match sg13g2_buf* [$master getName]]} {
    set input_net [[$driver_inst findITerm A] getNet]
  }

  if {$input_net ne "NULL" && [llength $near] == 0} {
    $driver_inst setLocation $far_x $far_y
    incr moved
  } elseif {$input_net ne "NULL" && [llength [$input_net getITerms]] <= 8} {
    set twin [odb::dbInst_create $block $master [$driver_inst getName]_far]
    set twin_net [odb::dbNet_create $block [$net getName]_far]
    $twin_net setSigType CLOCK
    $twin setLocation $far_x $far_y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr twins
  } else {
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [$net getName] -load_pins [pin_names $far] \
      -location [list [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}]] \
      -buffer_name clk_far_buffer -net_name clk_far_net
    incr gated
  }
}
utl::info FLW 983 "Leaves across an SRAM: $moved buffers moved to their registers, $twins split by a twin, $gated clock gate branches buffered."

# SPARE FLOPS
# A spare flop that the tree builder left on the port's net, since it drives
# nothing, joins the nearest leaf with room under the fanout limit.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == $sinks && $sinks < 8} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
set joined 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set flop_clock [[$inst findITerm CLK] getNet]
  if {$flop_clock ne "NULL" && [llength [$flop_clock getBTerms]] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && [llength [$net getITerms]] <= 8} {
      set best $net
      set best_distance $distance
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $best
  incr joined
}
utl::info FLW 984 "Spare flops joined to a leaf of the tree: $joined."

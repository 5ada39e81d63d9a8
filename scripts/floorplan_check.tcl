set failures 0
set results {}

proc result {rule ok detail} {
  global failures results
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  lappend results [format "%-4s %-22s %s" $word $rule $detail]
}

proc give_up {message} {
  puts stderr "floorplan_check: FAIL $message"
  exit 1
}

foreach name {FPC_PLACED_DB FPC_FLOORPLAN_DB FPC_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    give_up "$name is unset or names no file"
  }
}

# FLOW SETTINGS
# Single-line assignments of the design config, as make would read them.
set settings [dict create]
set config [open $::env(FPC_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_AREA CORE_AREA SRAM_CHANNEL CHANNEL_MOUTH NOTCH_BAY MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    give_up "$name is not set in $::env(FPC_CONFIG)"
  }
}

set layers_ok [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}]
result routing_layers $layers_ok \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], required Metal2 to Metal5"

# OUTLINE
# The box is W by H with W = 1.4 H, the notch 0.4 W by 0.45 H, each within a
# row or a site of rounding.
lassign [dict get $settings DIE_AREA] x0 y0 x1 y1 x2 y2 x3 y3 x4 y4 x5 y5
set width [expr {$x1 - $x0}]
set height [expr {$y4 - $y0}]
set notch_width [expr {$x1 - $x3}]
set notch_height [expr {$y4 - $y3}]
set outline_ok [expr {abs($width - 1.4 * $height) < 1.0 && abs($notch_width - 0.4 * $width) < 1.0
                      && abs($notch_height - 0.45 * $height) < 4.0 && $x2 == $x1 && $x4 == $x3 && $y5 == $y4}]
result outline $outline_ok [format "box %.2f by %.2f um, notch %.2f by %.2f um" $width $height $notch_width $notch_height]

# STARTING UTILIZATION
# Measured by the utilization script on the floorplan, before any repair.
set util_status [catch {exec env UTIL_DB=$::env(FPC_FLOORPLAN_DB) UTIL_TARGET=0.53 \
  openroad -no_init -exit [file join [file dirname [info script]] utilization.tcl] 2>@1} util_output]
regexp {utilization\s+([0-9.]+) %} $util_output -> util_value
if {![info exists util_value]} {
  set util_value "unread"
}
result utilization [expr {$util_status == 0}] "$util_value % of the L at the floorplan, target 53 +- 0.5 %"

# PLACED DESIGN
read_db $::env(FPC_PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x [um [$die xMax]]
set notch_y [um [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [um [[$points get $i] getX]]
  set y [um [[$points get $i] getY]]
  if {$x > 0 && $x < [um [$die xMax]] && $y > 0 && $y < [um [$die yMax]]} {
    set notch_x $x
    set notch_y $y
  }
}
result die_is_l [expr {$notch_x < [um [$die xMax]]}] "inner corner of the notch at ($notch_x, $notch_y)"

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
result sram_count [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set west {}
set east {}
set bad_grid {}
set bad_halo {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad_grid [$inst getName]
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y
      || [$halo xMax] < $halo_x || [$halo yMax] < $halo_y} {
    lappend bad_halo [$inst getName]
  }
  if {[$box xMin] == [$core xMin]} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
result sram_grid [expr {[llength $bad_grid] == 0}] "off the manufacturing grid: [llength $bad_grid]"
result sram_halos [expr {[llength $bad_halo] == 0}] \
  "halo of at least [dict get $settings MACRO_ROWS_HALO_X] by [dict get $settings MACRO_ROWS_HALO_Y] um missing on [llength $bad_halo]"

# PAIRS
# Sorted bottom up, consecutive macros of a column form a pair: the lower one
# mirrored with its pins up, the upper one with its pins down, the channel
# between them. The west column holds three pairs, the east side one, under
# the notch and on the south edge.
proc by_height {insts} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
}
set pairs {}
set pair_problems {}
set channel [dict get $settings SRAM_CHANNEL]
set row_height 3.78
foreach column [list [by_height $west] [by_height $east]] {
  for {set i 0} {$i + 1 < [llength $column]} {incr i 2} {
    set lower [lindex $column $i]
    set upper [lindex $column [expr {$i + 1}]]
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      lappend pair_problems "[$lower getName] [$lower getOrient], [$upper getName] [$upper getOrient]"
    }
    if {$gap < $channel || $gap > $channel + $row_height} {
      lappend pair_problems "channel of $gap um above [$lower getName]"
    }
    if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
      lappend pair_problems "[$lower getName] and [$upper getName] not aligned"
    }
    lappend pairs [list $lower $upper]
  }
}
set layout_ok [expr {[llength $west] == 6 && [llength $east] == 2}]
if {$layout_ok} {
  set p3_box [[lindex [by_height $east] 0] getBBox]
  set layout_ok [expr {[$p3_box yMin] == [$core yMin] && [$core xMax] - [$p3_box xMax] < 0.48 * $dbu
                       && [$p3_box xMin] >= round($notch_x * $dbu)
                       && [[[lindex [by_height $east] 1] getBBox] yMax] <= round($notch_y * $dbu)
                       && [[[lindex [by_height $west] 0] getBBox] yMin] == [$core yMin]}]
}
result sram_columns $layout_ok "[llength $west] SRAMs flush west from the south edge, [llength $east] flush east under the notch"
result sram_orientation [expr {[llength $pair_problems] == 0 && [llength $pairs] == 4}] \
  "[llength $pairs] facing pairs, lower MX and upper R0, channel $channel um: [join $pair_problems {; }]"

# CORRIDOR
# From the south to the north edge between the west column and P3, free of
# SRAMs, at least 360 um wide.
set corridor_x0 0
foreach inst $west {
  set corridor_x0 [expr {max($corridor_x0, [[$inst getBBox] xMax])}]
}
set corridor_x1 [$die xMax]
foreach inst $east {
  set corridor_x1 [expr {min($corridor_x1, [[$inst getBBox] xMin])}]
}
set corridor [um [expr {$corridor_x1 - $corridor_x0}]]
result corridor [expr {$corridor >= 360.0}] [format "%.1f um between the west column and P3, at least 360 um" $corridor]

# CHANNEL MOUTHS
# Each channel ends on the corridor under a soft blockage that spans it.
set depth [expr {round([dict get $settings CHANNEL_MOUTH] * $dbu)}]
set covered 0
foreach pair $pairs {
  lassign $pair lower upper
  set y0 [[$lower getBBox] yMax]
  set y1 [[$upper getBBox] yMin]
  if {[[$lower getBBox] xMin] == [$core xMin]} {
    set mouth_x [[$lower getBBox] xMax]
  } else {
    set mouth_x [[$lower getBBox] xMin]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] <= $y0 && [$box yMax] >= $y1
        && [$box xMax] - [$box xMin] >= $depth && [$box xMin] <= $mouth_x && [$box xMax] >= $mouth_x} {
      incr covered
      break
    }
  }
}
result channel_mouths [expr {$covered == 4}] "$covered of 4 channel mouths under a soft blockage"

# KEEP-OUTS
# No standard cell inside an SRAM's halo or a hard placement blockage, and the
# space behind P3 east of the bay is blocked.
set keepouts {}
foreach sram $srams {
  set box [$sram getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set behind_p3 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $east] > 0 && ![$blockage isSystemReserved] && [$box xMax] >= [$core xMax]
      && abs([$box yMax] - round($notch_y * $dbu)) <= 4 * $dbu
      && [$box xMin] - [[[lindex $east 0] getBBox] xMin] <= round([dict get $settings NOTCH_BAY] * $dbu)} {
    set behind_p3 1
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keepouts [expr {[llength $intruders] == 0 && $behind_p3}] \
  "cells inside an SRAM halo or a blockage: [llength $intruders] [lrange $intruders 0 2], space behind P3 blocked: $behind_p3"

# PINS
# West edge above the west column, the core clock on the north edge at the
# head of the corridor, notch edges within 200 um of the inner corner, south
# edge across the corridor. Pins stay on Metal2 to Metal5.
set column_top 0
foreach inst $west {
  set column_top [expr {max($column_top, [um [[$inst getBBox] yMax]])}]
}
set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend wrong_layer "$name ($layer)"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match sym_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && $y > $column_top}]
  } elseif {$name eq "clk"} {
    set ok [expr {[$box yMax] == [$die yMax] && $x > [um $corridor_x0] && $x < [um $corridor_x1]}]
  } elseif {[string match llr_* $name]} {
    set on_floor [expr {abs([um [$box yMax]] - $notch_y) < 0.01 && $x >= $notch_x && $x - $notch_x <= 200}]
    set on_wall [expr {abs([um [$box xMax]] - $notch_x) < 0.01 && $y >= $notch_y && $y - $notch_y <= 200}]
    set ok [expr {$on_floor || $on_wall}]
  } elseif {[regexp {^(ring_|scan_|rst_n$)} $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && $x > [um $corridor_x0] && $x < [um $corridor_x1]}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 3]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "pins off Metal2 to Metal5: [llength $wrong_layer] [lrange $wrong_layer 0 3]"

# SUPPLY LAYERS
# The grid stops at TopMetal1, which carries the supply pins.
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result supply_layers [expr {$top_metal2 == 0 && $supply_pins eq "TopMetal1"}] \
  "TopMetal2 shapes: $top_metal2, supply pins on: $supply_pins"

# SCAN CHAINS
# Follow each chain from scan_in to scan_out through buffers and, on a routed
# database, hold delay cells, from Q to the next SCD. A clone shares the scan
# input of its original and ends no chain.
source [file join [file dirname [info script]] .. flow clock_source.tcl]

proc reached {net} {
  set pins {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lassign [reached [[$inst findITerm X] getNet]] more_pins more_ports
      lappend pins {*}$more_pins
      lappend ports {*}$more_ports
    } else {
      lappend pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return [list $pins $ports]
}

set scan_flops 0
set clones 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr spare_flops
    }
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[string match *_clone* [$inst getName]]} {
      incr clones
    }
  }
}

# A clone shifts what its original shifts: its scan inputs come from the same
# driver, through buffers.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set chain_problems {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> original_name]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"
      || [source_net [[$inst findITerm SCD] getNet]] ne [source_net [[$original findITerm SCD] getNet]]
      || [source_net [[$inst findITerm SCE] getNet]] ne [source_net [[$original findITerm SCE] getNet]]} {
    lappend chain_problems "clone [$inst getName] does not share the scan inputs of its original"
  }
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "chain $chain has no scan_in"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {$length <= $scan_flops} {
    lassign [reached $net] pins ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    }
    set next {}
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SCD" && ![string match *_clone* [[$iterm getInst] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or breaks after $length flops"
      break
    }
    set last [lindex $next 0]
    set source [clock_source [[$last findITerm CLK] getNet]]
    if {$source ne $expected} {
      lappend chain_problems "chain $chain reaches [$last getName] on '$source'"
      break
    }
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {!$ended} {
    if {[llength $chain_problems] == 0 || ![string match "chain $chain *" [lindex $chain_problems end]]} {
      lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    continue
  }
  incr chained $length

  # The last flop must not be a first synchronizer stage: one that samples a
  # register of the other clock, or a constant.
  set driver [[[$last findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set source_inst [$driver getInst]
    set source_master [[$source_inst getMaster] getName]
    if {[string match sg13g2_tie* $source_master]
        || ([string match sg13g2_sdf* $source_master]
            && [clock_source [[$source_inst findITerm CLK] getNet]] ne $expected)} {
      lappend chain_problems "chain $chain ends on a first synchronizer stage [$last getName]"
    }
  }
}
result scan_chains [expr {[llength $chain_problems] == 0 && $chained + $clones == $scan_flops}] \
  "8 chains, 0 to 6 on clk and 7 on ring_clk, $chained flops chained, $clones clones, $scan_flops scan flops, $spare_flops spare flops off the chains: [join $chain_problems {; }]"

# VERDICT
foreach line $results {
  puts $line
}
if {[info exists ::env(FPC_REPORT)]} {
  file mkdir [file dirname $::env(FPC_REPORT)]
  set report [open $::env(FPC_REPORT) w]
  puts $report [join $results \n]
  close $report
}
if {$failures > 0} {
  puts "floorplan_check: FAIL $failures rules"
  exit 1
}
puts "floorplan_check: PASS [llength $results] rules"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE OUTLINE
# The concave vertex of the L is the inner corner of the notch.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set notch_x $core_x1
set notch_y $core_y1
set points [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x == $core_x1} {
  utl::error FLW 901 "The core is not an L: no inner corner found."
}

# SRAM BANKS
# Bank j holds points 2j and 2j+1. The bank number is taken from the
# generate index in the instance name.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 902 "No bank number in SRAM instance [$inst getName]."
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 903 "Expected SRAM banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}

set sram_master [[dict get $banks 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# PAIRS
# Pair k holds banks 2k and 2k+1. The lower macro is mirrored so that its pin
# edge faces up into the channel, and the upper one keeps its pins facing down.
# Every macro corner sits on the site and row grid, so the rows around it are
# cut cleanly.
set channel $::env(SRAM_CHANNEL)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set site_width 0.48
set row_height 3.78

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set west_x $core_x0
set east_x [snap_down [expr {$core_x1 - $sram_width}] $core_x0 $site_width]

set lower_y [dict create]
set upper_y [dict create]
set bottom $core_y0
foreach pair {2 1 0} {
  dict set lower_y $pair $bottom
  dict set upper_y $pair [snap_up [expr {$bottom + $sram_height + $channel}] $core_y0 $row_height]
  set bottom [snap_up [expr {[dict get $upper_y $pair] + $sram_height + 2 * $halo_y}] $core_y0 $row_height]
}
dict set lower_y 3 [dict get $lower_y 2]
dict set upper_y 3 [dict get $upper_y 2]

set column_top [expr {[dict get $upper_y 0] + $sram_height}]
if {$column_top > $core_y1} {
  utl::error FLW 904 "The west column needs [format %.2f $column_top] um, the core ends at $core_y1."
}
if {[dict get $upper_y 3] + $sram_height > $notch_y} {
  utl::error FLW 905 "Pair P3 does not fit under the notch."
}
if {$east_x < $notch_x} {
  utl::error FLW 906 "Pair P3 reaches west of the notch."
}

foreach pair {0 1 2 3} {
  set x [expr {$pair == 3 ? $east_x : $west_x}]
  place_macro -macro_name [[dict get $banks [expr {2 * $pair}]] getName] -exact \
    -location [list $x [dict get $lower_y $pair]] -orientation MX
  place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] -exact \
    -location [list $x [dict get $upper_y $pair]] -orientation R0
}

# HALOS
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach inst [dict values $banks] {
  odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
  $inst setPlacementStatus LOCKED
}

# CHANNEL MOUTHS
# Soft blockages keep the placer out of the last stretch of each channel, where
# all of its nets turn into the corridor.
foreach pair {0 1 2 3} {
  set channel_y0 [expr {[dict get $lower_y $pair] + $sram_height}]
  set channel_y1 [dict get $upper_y $pair]
  if {$pair == 3} {
    set mouth_x0 $east_x
    set mouth_x1 [expr {$east_x + $::env(CHANNEL_MOUTH)}]
  } else {
    set mouth_x0 [expr {$west_x + $sram_width - $::env(CHANNEL_MOUTH)}]
    set mouth_x1 [expr {$west_x + $sram_width}]
  }
  set mouth [odb::dbBlockage_create $block \
    [expr {round($mouth_x0 * $dbu)}] [expr {round($channel_y0 * $dbu)}] \
    [expr {round($mouth_x1 * $dbu)}] [expr {round($channel_y1 * $dbu)}]]
  $mouth setSoft
}

# BEHIND P3
# Above P3 only a bay next to the corridor takes cells, for the max-log and
# LLR units under the notch's inner corner. Cells further east would sit behind
# the upper macro, and the placer, which sees no macro in its wire estimate,
# fills that space with the lanes of P3: their nets then run round the macro's
# end.
set behind_x0 [expr {$east_x + $::env(NOTCH_BAY)}]
set behind_y0 [expr {[dict get $upper_y 3] + $sram_height + $halo_y}]
odb::dbBlockage_create $block \
  [expr {round($behind_x0 * $dbu)}] [expr {round($behind_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($notch_y * $dbu)}]


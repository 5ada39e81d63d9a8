set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# Pair k holds banks 2k and 2k+1, and its channel is the space between their
# facing edges. The mouth is the end of the channel at the corridor.
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"
      && [regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    dict lappend pairs [expr {$bank / 2}] $inst
  }
}
set core_box [$block getCoreArea]
set core_center_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set channels [dict create]
foreach pair [lsort -integer [dict keys $pairs]] {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [dict get $pairs $pair]] lower upper
  set x0 [[$lower getBBox] xMin]
  set x1 [[$lower getBBox] xMax]
  set y0 [[$lower getBBox] yMax]
  set y1 [[$upper getBBox] yMin]
  set mouth_x [expr {$x0 < $core_center_x ? $x1 : $x0}]
  dict set channels $pair [list $x0 $y0 $x1 $y1 $mouth_x [list $lower $upper]]
}

proc channel_of {inst channels} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {pair channel} $channels {
    lassign $channel x0 y0 x1 y1 mouth_x macros
    if {$inst in $macros || ($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} {
      return $pair
    }
  }
  return corridor
}

# BRANCHES
# Every load of the clk port's net goes behind the branch buffer of its
# channel, or of the corridor. The tree builder then builds each branch on its
# own sinks, so no branch of one channel reaches into another round the end of
# an SRAM, and the trunk (flow/clock_trunk_b0.tcl) feeds the branch buffers.
set clock_net [[$block findBTerm clk] getNet]
set loads [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} {
    dict lappend loads [channel_of [$iterm getInst] $channels] $iterm
  }
}

# CORRIDOR BANDS
# The corridor's sinks, about half of the block's, are split from north to
# south into CLOCK_CORRIDOR_BRANCHES bands of equal count, each a branch of
# its own, so that no branch is much deeper than a channel's.
set bands $::env(CLOCK_CORRIDOR_BRANCHES)
if {$bands > 1 && [dict exists $loads corridor]} {
  set sorted [lsort -integer -decreasing -index 0 [lmap iterm [dict get $loads corridor] {
    list [lindex [[$iterm getInst] getLocation] 1] $iterm
  }]]
  dict unset loads corridor
  set size [expr {([llength $sorted] + $bands - 1) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    foreach entry [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] {
      dict lappend loads corridor$band [lindex $entry 1]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
foreach branch [lsort [dict keys $loads]] {
  set sinks [dict get $loads $branch]
  if {[string match corridor* $branch]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr sum_x $inst_x
      incr sum_y $inst_y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
  } else {
    lassign [dict get $channels $branch] x0 y0 x1 y1 mouth_x
    set x $mouth_x
    set y [expr {($y0 + $y1) / 2}]
    set branch p$branch
  }
  set buffer [odb::dbInst_create $block $buffer_master clk_branch_buffer_$branch]
  set net [odb::dbNet_create $block clk_branch_$branch]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 960 [format "Clock branch %s: %d sinks, buffer at (%.1f, %.1f) um." \
    $branch [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect
detailed_placement

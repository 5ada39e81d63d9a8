set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE KIT
# The gate kinds of the datapath, a few drive strengths up, and one scan flop.
# The flop's clock comes from clk, so the tree builder treats it as any
# other sink. Every other input is tied low and every output stays open.
set spare_kit {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_a21oi_2 sg13g2_a22oi_1 sg13g2_xnor2_1 sg13g2_xor2_1 sg13g2_mux2_2
  sg13g2_buf_4 sg13g2_buf_4 sg13g2_sdfrbpq_1
}
set tie_fanout 8

# REGIONS
# The channels of the four SRAM pairs, the corridor, the bay above P3 and the
# foot of the corridor next to the ring node.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {
  set ax [[$a getBBox] xMin]
  set bx [[$b getBBox] xMin]
  expr {$ax != $bx ? $ax - $bx : [[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $macros]

set sites {}
set column_east 0
set p3_west [$core xMax]
set p3_top 0
for {set i 0} {$i + 1 < [llength $macros]} {incr i 2} {
  set lower [[lindex $macros $i] getBBox]
  set upper [[lindex $macros [expr {$i + 1}]] getBBox]
  set channel_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
  foreach fraction {0.125 0.375 0.625 0.875} {
    lappend sites [list channel [expr {round([$lower xMin] + $fraction * ([$lower xMax] - [$lower xMin]))}] $channel_y]
  }
  if {[$lower xMin] == [$core xMin]} {
    set column_east [expr {max($column_east, [$lower xMax])}]
  } else {
    set p3_west [$lower xMin]
    set p3_top [$upper yMax]
  }
}
set halo [[lindex $macros 0] getHalo]
set corridor_west [expr {$column_east + [$halo xMax]}]
set corridor_east [expr {$p3_west - [$halo xMin]}]
set corridor_width [expr {$corridor_east - $corridor_west}]

# Along the corridor, off its centre line, which the clock trunk takes.
set corridor_sites 8
for {set k 0} {$k < $corridor_sites} {incr k} {
  set fraction [expr {$k % 2 ? 0.75 : 0.25}]
  lappend sites [list corridor [expr {round($corridor_west + $fraction * $corridor_width)}] \
    [expr {round([$core yMin] + ($k + 0.5) * ([$core yMax] - [$core yMin]) / $corridor_sites)}]]
}

# The bay ends where the hard blockage behind P3 begins.
set bay_east [$core xMax]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set bay_east [expr {min($bay_east, [[$blockage getBBox] xMin])}]
  }
}
set bay_width [expr {$bay_east - $p3_west}]
set bay_bottom [expr {$p3_top + [$halo yMax]}]
set points [[$block getCoreAreaPolygon] getPoints]
set notch_y [$core yMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$core xMin] && [$point getX] < [$core xMax]
      && [$point getY] > [$core yMin] && [$point getY] < [$core yMax]} {
    set notch_y [$point getY]
  }
}
foreach fraction {0.25 0.75} {
  lappend sites [list bay [expr {round($p3_west + $fraction * $bay_width)}] [expr {($bay_bottom + $notch_y) / 2}]]
}

# The ring node's registers are the only ones on ring_clk.
set ring_net [[$block findBTerm ring_clk] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$ring_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set ring_x [expr {$sum_x / $count}]
set ring_y [expr {$sum_y / $count}]
foreach offset {-40 40} {
  lappend sites [list ring [expr {$ring_x + $offset * $dbu}] $ring_y]
}

# CLUSTERS
# Inputs are tied in groups of eight to a tie cell of the cluster, the kit's
# fanout limit. Gates and ties are made dont_touch once their supply pins
# are connected, so that no repair removes or resizes them. The flop is left
# free, since a dont_touch sink stops the tree builder.
set clock_net [[$block findBTerm clk] getNet]
set tielo [$db findMaster sg13g2_tielo]
set ::spare_untouchables {}
set spares 0
set ties 0
set cluster 0
foreach site $sites {
  lassign $site region x y
  set low_pins {}
  set index 0
  foreach cell $spare_kit {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master spare_${cluster}_${index}_[string range $cell 7 end]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        lappend low_pins $iterm
      }
    }
    if {[$master getName] ne "sg13g2_sdfrbpq_1"} {
      lappend ::spare_untouchables $inst
    }
    incr index
    incr spares
  }
  for {set i 0} {$i < [llength $low_pins]} {incr i $tie_fanout} {
    set tie [odb::dbInst_create $block $tielo spare_${cluster}_tie_[expr {$i / $tie_fanout}]]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${cluster}_low_[expr {$i / $tie_fanout}]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $i [expr {$i + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ::spare_untouchables $tie $net
    incr ties
  }
  incr cluster
}
utl::info FLW 970 "Spare cells: $spares in $cluster clusters, $ties tie cells."

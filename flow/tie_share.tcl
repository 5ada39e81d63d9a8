set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow's tie repair gives every tied pin its own tie cell, most of them
# on the reset pins of flops without a reset. Here the loads of each tie
# value share one cell per group of at most 8, the kit's fanout limit, and a
# group lies within one tile so that its net stays short. A tie net on a port
# is left as it is.
set max_fanout 8
set tile [expr {50 * $dbu}]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $::env(REPORTS_DIR)/tie_cells.txt w]
puts $report "tie master before after"
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set loads {}
  set tie_of [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        dict set tie_of $iterm $inst
      }
    }
  }
  set count_before [llength $ties]

  # GROUPS
  # Runs of up to 8 loads along x within each tile. The pins of an SRAM are
  # taken where they are, on its pin edge.
  set tiles [dict create]
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $x $iterm]
  }
  set groups {}
  foreach members [dict values $tiles] {
    set sorted [lmap pair [lsort -integer -index 0 $members] {lindex $pair 1}]
    for {set i 0} {$i < [llength $sorted]} {incr i $max_fanout} {
      lappend groups [lrange $sorted $i [expr {$i + $max_fanout - 1}]]
    }
  }

  # RECONNECT
  # Each group keeps the tie cell of the load nearest its middle, moved to
  # that middle. Detailed placement legalizes it.
  set kept [dict create]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle_x [expr {$sum_x / [llength $group]}]
    set middle_y [expr {$sum_y / [llength $group]}]
    set nearest ""
    set nearest_distance 1e30
    foreach iterm $group {
      lassign [pin_location $iterm] x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$distance < $nearest_distance && ![dict exists $kept [dict get $tie_of $iterm]]} {
        set nearest [dict get $tie_of $iterm]
        set nearest_distance $distance
      }
    }
    # A tie of two loads can be claimed by the group of its other load.
    if {$nearest eq ""} {
      set nearest [odb::dbInst_create $block [[ord::get_db] findMaster $master] "tie_share_[dict size $kept]"]
      [$nearest findITerm $pin] connect [odb::dbNet_create $block "tie_share_[dict size $kept]_net"]
    }
    dict set kept $nearest 1
    set net [[$nearest findITerm $pin] getNet]
    foreach iterm $group {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $nearest setLocation $middle_x $middle_y
    $nearest setPlacementStatus PLACED
  }
  foreach inst $ties {
    if {![dict exists $kept $inst]} {
      set net [[$inst findITerm $pin] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }

  puts $report "$master $count_before [dict size $kept]"
  utl::info FLW 961 "$master: [llength $loads] tied pins share [dict size $kept] cells, $count_before before."
}
close $report

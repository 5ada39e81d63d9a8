# LEAF SIZING
# Only on clk: the ring clock runs at a fifth of the rate, and its tree keeps
# the builder's sizes and so the insertion of release 1.0.
#
# The tree builder sizes every buffer as its root. A buffer whose net drives
# only clock pins of registers, clock gates and SRAMs takes the smallest size
# that keeps the slew at those pins under CLOCK_LEAF_SLEW (ns, slow corner).
# Most of the tree's power is in these leaves, and a smaller leaf adds little
# delay in front of eight loads at most.
source [file join [file dirname [info script]] clock_source.tcl]

proc size_clock_leaves {sizes slew_limit} {
  set block [ord::get_db_block]
  set resized 0
  set count 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $sizes $master_name] < 0 || [clock_source $net] ne "clk"} {
      continue
    }
    set leaf 1
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master getType] ne "BLOCK"
          && ![regexp {^sg13g2_(s?dfr|s?lgcp|dll)} [$load_master getName]]} {
        set leaf 0
        break
      }
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {!$leaf || [llength $pins] == 0} {
      continue
    }
    incr count
    set sta_inst [get_cells [$inst getName]]
    set chosen $master_name
    foreach size $sizes {
      if {$size eq $master_name} {
        break
      }
      replace_cell $sta_inst $size
      set worst 0
      foreach pin $pins {
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew ne "" && $pin_slew > $worst} {
          set worst $pin_slew
        }
      }
      if {$worst <= $slew_limit} {
        set chosen $size
        break
      }
    }
    replace_cell $sta_inst $chosen
    if {$chosen ne $master_name} {
      incr resized
    }
  }
  return [list $count $resized]
}

# GATE OUTPUTS
# A clock gate drives its tree through the builder's root buffer, which is
# the largest size and loads the gate's weak output. That buffer takes the
# size from SIZES with the earliest clock at its own output (slow corner).
proc size_gate_buffers {sizes} {
  set block [ord::get_db_block]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    set sta_buffer [get_cells [$buffer getName]]
    set output [get_pins [$buffer getName]/X]
    set original [[$buffer getMaster] getName]
    set best $original
    set best_time 1e9
    foreach size $sizes {
      replace_cell $sta_buffer $size
      sta::worst_slack_cmd max
      set times [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
      if {[dict exists $times clk slow] && [dict get $times clk slow] < $best_time} {
        set best $size
        set best_time [dict get $times clk slow]
      }
    }
    replace_cell $sta_buffer $best
    if {$best ne $original} {
      incr resized
    }
  }
  return $resized
}

# UPPER LEVELS
# The other clk buffers, the builder's delay buffers among them, take the
# smallest size that holds CLOCK_UPPER_SLEW at the pins they drive. Two
# passes, since each buffer's load shrinks with the sizes below it.
proc size_clock_upper {sizes slew_limit} {
  set block [ord::get_db_block]
  set resized {}
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[lsearch -exact $sizes $master_name] < 0 || [clock_source $net] ne "clk"
          || [string match clk_trunk_buffer* [$inst getName]] || [string match clk_branch_buffer* [$inst getName]]} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {[llength $pins] == 0} {
        continue
      }
      set sta_inst [get_cells [$inst getName]]
      set chosen [lindex $sizes end]
      foreach size $sizes {
        replace_cell $sta_inst $size
        set worst 0
        foreach pin $pins {
          set pin_slew [get_property $pin slew_max]
          if {$pin_slew ne "" && $pin_slew > $worst} {
            set worst $pin_slew
          }
        }
        if {$worst <= $slew_limit} {
          set chosen $size
          break
        }
      }
      replace_cell $sta_inst $chosen
      if {$chosen ne $master_name} {
        lappend resized [$inst getName]
      }
    }
  }
  return [llength [lsort -unique $resized]]
}

# CLOCK GATES
# A gate stands by its enable logic, which can be far from the registers it
# clocks, and its weak output then drives the wire to its tree (0.13 pF and
# 0.67 ns at the slow corner on a context gate). A gate further than REACH
# (um) from the first buffer of its tree moves next to that buffer, so that
# the wire hangs on the stronger buffer in front of the gate.
proc move_clock_gates {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return $moved
}

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# TRACING
# Scan paths may pass buffers, hold delay cells and inverters of the repair.
proc pass_through {master_name} {
  if {[regexp {^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$} $master_name]} {
    return buffer
  }
  if {[regexp {^sg13g2_(inv|clkinv)_\d+$} $master_name]} {
    return inverter
  }
  return ""
}

# Scan data pins and output ports that a net reaches, each with the number of
# inverters on the way.
proc reached {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [pass_through [[$inst getMaster] getName]]
    if {$kind ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list pin $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

source [file join [file dirname [info script]] clock_source.tcl]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# CLONES
set clones [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr scan_flops
  if {[regexp {^(.*)_clone([0-9]+)$} [$inst getName] -> original number]} {
    dict lappend clones $original [list $number [$inst getName]]
  }
}
dict for {original copies} $clones {
  dict set clones $original [lmap copy [lsort -integer -index 0 $copies] {plain [lindex $copy 1]}]
}

# CHAINS
set problems {}
set chains {}
set chained 0
set cloned 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set inversions 0
  set flops {}
  set scan_out ""
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    set next {}
    foreach item [reached $net $inversions] {
      lassign $item kind object parity
      if {$kind eq "port" && [string match scan_out* $object]} {
        set scan_out $object
      } elseif {$kind eq "pin" && ![string match *_clone* [[$object getInst] getName]]
                && ![string match spare_* [[$object getInst] getName]]} {
        lappend next [list [$object getInst] $parity]
      }
    }
    if {$scan_out ne "" || [llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] inst inversions
    lappend flops [list $inst $inversions]
    set net [[$inst findITerm Q] getNet]
  }
  if {$scan_out eq "" || [llength $flops] == 0} {
    lappend problems "chain $chain breaks, forks or is empty after [llength $flops] flops"
    continue
  }
  if {$scan_out ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at $scan_out"
  }
  set clock [clock_source [[[lindex $flops 0 0] findITerm CLK] getNet]]
  foreach flop $flops {
    set flop_clock [clock_source [[[lindex $flop 0] findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      lappend problems "chain $chain mixes $clock and $flop_clock at [[lindex $flop 0] getName]"
      break
    }
    if {[dict exists $clones [[lindex $flop 0] getName]]} {
      incr cloned [llength [dict get $clones [[lindex $flop 0] getName]]]
    }
  }
  incr chained [llength $flops]
  lappend chains [list $chain $clock $scan_in $scan_out $flops $inversions]
}
if {$chained + $cloned != $scan_flops} {
  lappend problems "$chained flops on the chains and $cloned clones, but $scan_flops scan flops in the block"
}

# DESCRIPTION
set out [open $::env(VIEW_OUT) w]
puts $out "# Scan chains of [$block getName], written by flow/views_scan_chains.tcl from [file tail $::env(VIEW_DB)]"
puts $out "# Shift with scan_mode and scan_en at 1, both clocks pulsed together. Position 0 takes scan_in and the last"
puts $out "# position drives scan_out. Polarity is that of the flop's scan input against scan_in (+ same, - inverted)."
puts $out "# A clone copies the data and scan inputs of its flop, holds the same bit in shift and is on no chain."
puts $out "# Instance names are those of the netlist dmap.v."
puts $out "#"
puts $out "# chain <number> <clock> <scan_in> <scan_out> <length> <scan_out polarity>"
puts $out "# <position> <flop> <polarity> \[<clone> ...\]"
foreach entry $chains {
  lassign $entry chain clock scan_in scan_out flops out_parity
  puts $out ""
  puts $out [format "chain %d %s %s %s %d %s" $chain $clock $scan_in $scan_out [llength $flops] \
    [expr {$out_parity % 2 ? "-" : "+"}]]
  set position 0
  foreach flop $flops {
    lassign $flop inst parity
    set line [format "%d %s %s" $position [plain [$inst getName]] [expr {$parity % 2 ? "-" : "+"}]]
    if {[dict exists $clones [$inst getName]]} {
      append line " " [join [dict get $clones [$inst getName]] " "]
    }
    puts $out $line
    incr position
  }
}
close $out

foreach entry $chains {
  lassign $entry chain clock scan_in scan_out flops
  puts "views: chain $chain on $clock, $scan_in to $scan_out, [llength $flops] flops"
}
puts "views: $chained flops on [llength $chains] chains, $cloned clones, $scan_flops scan flops"
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "views: FAIL $problem"
  }
  file delete $::env(VIEW_OUT)
  exit 1
}

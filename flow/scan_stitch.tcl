set block [ord::get_db_block]

# CLOCK DOMAINS
# A scan flop belongs to the port that its clock traces back to, through
# clock gates and buffers.
source [file join [file dirname [info script]] clock_source.tcl]

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# A first synchronizer stage samples a register of the other clock, or a
# constant in a reset synchronizer. A chain must not end on one.
proc is_first_stage {inst domain_of} {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $domain_of [$source getName]]} {
    return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
  }
  return 0
}

set flops {clk {} ring_clk {}}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$source', not from clk or ring_clk."
  }
  dict lappend flops $source $inst
  dict set domain_of [$inst getName] $source
}

# ORDER BY LOCATION
# Flops are sorted along a Hilbert curve over the die, so that each stretch of
# the curve is a compact group of neighbours.
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set cell_size [expr {max([$die dx], [$die dy]) / 1024.0}]
proc curve_order {insts die cell_size} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - [$die xMin]) / $cell_size)}]
    set row [expr {int(($y - [$die yMin]) / $cell_size)}]
    lappend keyed [list [hilbert_index 10 $column $row] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# CHAINS
# Chains 0 to 6 split the core clock's flops into equal stretches of the curve,
# chain 7 holds the ring clock's flops.
set chains {}
set core_flops [curve_order [dict get $flops clk] $die $cell_size]
set core_count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [curve_order [dict get $flops ring_clk] $die $cell_size]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # Follow the input buffer that the flow put behind the port.
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc distance_to {inst bterm} {
  lassign [$inst getLocation] x y
  set box [$bterm getBBox]
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

set chain_report {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] == 0} {
    utl::error FLW 933 "Scan chain $chain has no flops."
  }

  # Start next to scan_in, and keep a first synchronizer stage off the end.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[distance_to [lindex $members end] $scan_in] < [distance_to [lindex $members 0] $scan_in]} {
    set members [lreverse $members]
  }
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [is_first_stage [lindex $members $end] $domain_of]} {
    incr end -1
  }
  if {$end == 0 && [is_first_stage [lindex $members 0] $domain_of]} {
    utl::error FLW 934 "Scan chain $chain holds only first synchronizer stages."
  }
  set members [concat [lrange $members 0 $end-1] [lrange $members $end+1 end] [list [lindex $members $end]]]

  # Shift path
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # scan_out was tied low in the RTL. The port, or the buffer in front of it,
  # moves from the tie cell to the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set moved $scan_out
  set tie_net [$scan_out getNet]
  set driver [$tie_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set moved [[$driver getInst] findITerm A]
    set tie_net [$moved getNet]
    set driver [$tie_net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 935 "scan_out\[$chain\] is not tied low in the netlist."
  }
  $moved disconnect
  $moved connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }

  set source [dict get $domain_of [[lindex $members 0] getName]]
  lappend chain_report [list $chain $source [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach line $chain_report {
  puts $report [join $line " "]
  utl::info FLW 936 "Scan chain [lindex $line 0]: [lindex $line 2] flops on [lindex $line 1]."
}
close $report

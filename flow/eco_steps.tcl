# Steps of the ECO round in flow/eco.tcl. Hook scripts run inside a procedure,
# so the state they share lives in this namespace.
namespace eval eco {
  variable corner_defined 0
  variable scale {slow 1.12 fast 0.88}
}

# Extracts the routed nets with the kit's nominal rules, writes STEM.spef and
# one copy a corner whose capacitance unit carries the corner's spread, and
# reads each copy for its corner.
proc eco::extract {stem} {
  variable corner_defined
  if {!$corner_defined} {
    define_process_corner -ext_model_index 0 X
    set corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  eco::read_corner_spefs $stem
}

# Setup at the slow corner and hold at both corners are met, and no slew or
# capacitance limit is broken.
proc eco::met {} {
  if {[sta::worst_slack -max -corner slow] < 0} {
    return 0
  }
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -min -corner $corner] < 0} {
      return 0
    }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# One line each for setup, hold, the electrical limits and the clock pins.
proc eco::summary {channel label} {
  puts $channel [format "%s, setup slow: worst %.3f ns, total %.3f ns, %d endpoints" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::endpoint_violation_count max]]
  foreach corner $::env(CORNERS) {
    puts $channel [format "%s, hold %s: worst %.3f ns, total %.3f ns" $label $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts $channel [format "%s, slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set worst [lindex [eco::clock_pin_slews 0] 0]
  puts $channel [format "%s, clock pins: worst slew %.3f ns at %s" $label [lindex $worst 1] [lindex $worst 0]]
  flush $channel
}

# The clock pins (CLK, A_CLK) of registers, clock gates and macros whose
# slew is above LIMIT (ns), worst first, as {pin slew} pairs. The slew is the
# largest over the corners loaded, which is the slow one's. With LIMIT 0
# every clock pin is listed.
proc eco::clock_pin_slews {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */*CLK -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    if {$slew > $limit} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

# Cell, place and status of every instance, and the pins of every signal net.
proc eco::snapshot {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [eco::net_pins $net]
  }
  return [dict create instances $instances nets $nets]
}

proc eco::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Instances that are new or have another cell than before.
proc eco::changed_instances {block before} {
  set changed {}
  set old [dict get $before instances]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || [lindex [dict get $old $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return $changed
}

# Legalizes the changed instances around the others, which are locked for
# the time and then given back their status. A locked instance that moves
# anyway stops the round.
proc eco::legalize {block before changed} {
  set old [dict get $before instances]
  set keep [dict create {*}[concat {*}[lmap name $changed {list $name 1}]]]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $keep $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $locked {
    set was [dict get $old [$inst getName]]
    if {[$inst getLocation] ne [lrange $was 1 2]} {
      utl::error FLW 998 "Locked instance [$inst getName] moved in legalization."
    }
  }
}

# Signal nets that are new, have other pins than before, or reach a changed
# or moved instance.
proc eco::changed_nets {block before} {
  set old_insts [dict get $before instances]
  set old_nets [dict get $before nets]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [eco::net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $old_insts $name] && [lrange [dict get $old_insts $name] 0 3] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc eco::destroy_wires {block nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Extracts DB in an OpenROAD session of its own and reads the SPEF as
# eco::extract does, so that the wires in the caller's session stay as the
# router wrote them. extract_parasitics drops the patches of the database it
# runs on and chains the segments of each net into long paths through its
# vias. The detailed router of this OpenROAD misreads such paths: a turn into
# an extended point (the stubs into the off-grid SRAM pins) becomes a
# diagonal (DRT-1010), and a segment after a via stays on the layer before it.
proc eco::extract_apart {db stem} {
  variable corner_defined
  set script $stem.extract.tcl
  set channel [open $script w]
  puts $channel "read_db $db"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $stem.spef"
  close $channel
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -exit -threads $::env(NUM_CORES) $script >& $stem.extract.log
  if {!$corner_defined} {
    define_process_corner -ext_model_index 0 X
    set corner_defined 1
  }
  eco::read_corner_spefs $stem
}

proc eco::read_corner_spefs {stem} {
  variable scale
  set channel [open $stem.spef r]
  set nominal [read $channel]
  close $channel
  foreach corner $::env(CORNERS) {
    set text $nominal
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scale $corner] PF" text]} {
      utl::error FLW 997 "No capacitance unit line in $stem.spef."
    }
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# The wire of NET as a sorted list of its segments, vias and patches, which
# does not depend on the order in which the router wrote them.
proc eco::wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set last {}
      }
      4 - 5 {
        set point [expr {$opcode == 5 ? [$decoder getPoint_ext] : [$decoder getPoint]}]
        if {$last ne {}} {
          lappend shapes [list [[$decoder getLayer] getName] {*}[lsort [list $last $point]]]
        }
        set last $point
      }
      6 {
        lappend shapes [list via [[$decoder getVia] getName] {*}[lrange $last 0 1]]
      }
      7 {
        lappend shapes [list via [[$decoder getTechVia] getName] {*}[lrange $last 0 1]]
      }
      8 {
        lappend shapes [list patch [[$decoder getLayer] getName] {*}[lrange $last 0 1]]
      }
      12 {
        break
      }
    }
  }
  return [lsort $shapes]
}

proc eco::wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set wires [$net getName] [eco::wire_shapes $net]
    }
  }
  return $wires
}

# Names of the signal nets whose wire differs from the one in WIRES.
proc eco::rewired_nets {block wires} {
  set rewired {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $wires $name] || [dict get $wires $name] ne [eco::wire_shapes $net]} {
      lappend rewired $name
    }
  }
  return $rewired
}

# Takes the non-default rule off every net that keeps its wire, and returns
# the nets and rules to put back after the route. Read back from the
# database, the Via1 pads of the clock nets at their cell pins are held to
# the rule's spacing (0.36 um on Metal1, against the rails), which the router
# does not apply when it lays them: 258 violations on the routed design of
# run R6 that the router then clears by routing the clock nets again. A kept
# net that the router still rips up is routed without its rule.
proc eco::release_rules {block rerouted} {
  set skip [dict create]
  foreach net $rerouted {
    dict set skip [$net getName] 1
  }
  set released {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $skip [$net getName]]} {
      lappend released [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  return $released
}

proc eco::restore_rules {released} {
  foreach entry $released {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}

# Clock pins of registers, clock gates and macros whose slew is above LIMIT
# (ns) sit at the far end of a long leaf wire; a stronger driver
# at the near end does not help them. The pins of one net that are over get
# a clock buffer of their own at their centre. What is left over is reported.
proc eco::repair_clock_pin_slew {channel limit cell} {
  set groups [dict create]
  foreach entry [eco::clock_pin_slews $limit] {
    set pin [get_pins [lindex $entry 0]]
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [lindex $entry 0]
  }
  set index 0
  dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach name $pins {
      set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
      lappend xs [expr {[$box xCenter] / 1000.0}]
      lappend ys [expr {[$box yCenter] / 1000.0}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
    incr index
  }
  set left [llength [eco::clock_pin_slews $limit]]
  puts $channel "clock pins over $limit ns: $index buffers for [dict size $groups] nets, $left pins left over"
}

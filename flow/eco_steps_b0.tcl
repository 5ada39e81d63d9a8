# Steps of the ECO round on stepping B0 (flow/eco_b0.tcl). The round after
# detailed routing must insert no buffer for slew, capacitance or fanout: it
# resizes drivers, moves a buffer that an SRAM output drives closer to its
# pin, and inserts a buffer only where neither serves, which the report
# lists as a miss. Hook scripts run inside a procedure, so the state these
# steps share lives in this namespace.
namespace eval eco_b0 {
  variable sizes {1 2 4 8 16}
}

# Driver pins of the nets that break a slew or capacitance limit at any
# loaded corner, as the timer's own check reads them, each with the limits
# it breaks.
proc eco_b0::violators {} {
  set file [file join $::env(REPORTS_DIR) 5_4_eco_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set kind ""
  set drivers [dict create]
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set driver [eco_b0::driver $name]
    if {$driver eq ""} {
      continue
    }
    if {![dict exists $drivers $driver] || $kind ni [dict get $drivers $driver]} {
      dict lappend drivers $driver $kind
    }
  }
  return $drivers
}

# The output pin that drives the net of pin NAME; empty for a port.
proc eco_b0::driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return [get_full_name $pin]
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_full_name $drivers]
}

# The stronger sizes of the driver's cell, weakest first (FUNCTION_N, N
# above the present size, not in DONT_USE_CELLS).
proc eco_b0::stronger {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> function drive]} {
    return {}
  }
  set stronger {}
  foreach lib_cell [get_lib_cells -quiet */${function}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${function}_(\[0-9\]+)\$" $name -> size] && $size > $drive && $name ni $::env(DONT_USE_CELLS)} {
      lappend stronger [list $size $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $stronger] {lindex $entry 1}]
}

# Slow drivers: each signal driver slower than SLEW (ns, slow corner) takes
# the weakest stronger size of its cell that brings it under SLEW, or the
# strongest there is; none is buffered. Those without a stronger size are
# listed. It keeps the bar of release 1.0's round for slow drivers
# (ECO_DRIVER_LOADED), whose margin covers the drift between the round's
# extraction and sign-off's.
proc eco_b0::resize_slow_drivers {channel slew} {
  set resized 0
  set left {}
  foreach pin [get_pins -hierarchical */* -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set value [get_property $pin slew_max]
    if {$value eq "" || $value eq "INF" || $value <= $slew} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    set stronger [eco_b0::stronger $cell]
    if {$stronger eq {}} {
      lappend left [format "%s (%s) %.3f ns" [get_full_name $pin] $cell $value]
      continue
    }
    foreach candidate $stronger {
      replace_cell $inst $candidate
      if {[get_property $pin slew_max] <= $slew} {
        break
      }
    }
    puts $channel [format "slow driver %s: %.3f ns, %s to %s, %.3f ns" [get_full_name $pin] $value $cell \
      [get_property $inst ref_name] [get_property $pin slew_max]]
    incr resized
  }
  puts $channel "slow drivers over $slew ns: $resized resized, [llength $left] without a stronger size"
  foreach entry $left {
    puts $channel "  slow driver left: $entry"
  }
  flush $channel
}

# Slew and load: each driver that breaks a limit takes the weakest
# stronger size that clears it, re-read by the timer's check. Where no size
# does (an SRAM output, or a cell at its largest size), a single load moves
# along the line to the driver, to FRACTION of its distance: for an SRAM
# output only a buffer. The moved nets are judged by the extraction after
# the round. Any other driver gets BUFFER next to it, which takes the whole
# wire, and counts as a miss.
proc eco_b0::repair_limits {channel fraction buffer} {
  set resized 0
  set moved 0
  set buffered {}
  dict for {driver kinds} [eco_b0::violators] {
    set pin [get_pins $driver]
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock]} {
      if {![eco_b0::move_load $channel $driver $kinds $fraction sg13g2_buf_*]} {
        puts $channel "left $driver ($cell, [join $kinds {, }]): not a single buffer load"
        continue
      }
      incr moved
      continue
    }
    set cleared 0
    foreach candidate [eco_b0::stronger $cell] {
      replace_cell $inst $candidate
      if {![dict exists [eco_b0::violators] $driver]} {
        set cleared 1
        break
      }
    }
    if {$cleared} {
      puts $channel "resized [get_full_name $inst] ([join $kinds {, }]) from $cell to [get_property $inst ref_name]"
      incr resized
      continue
    }
    replace_cell $inst $cell
    if {[eco_b0::move_load $channel $driver $kinds $fraction *]} {
      incr moved
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects $pin]] \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
      -buffer_name eco_limit_buffer -net_name eco_limit_net
    lappend buffered $driver
    puts $channel "buffered $driver ($cell, [join $kinds {, }]) with $buffer: no stronger size clears it (miss)"
  }
  set left [dict size [eco_b0::violators]]
  puts $channel "slew and load: $resized resized, $moved loads moved, [llength $buffered] buffered (misses);\
    $left drivers still over on the parasitics before the round, the moved and new nets among them until they are routed"
  flush $channel
}

# Nets laid again on the default rule: each net whose name matches one of
# PATTERNS loses its non-default rule and its wire, and the round's global
# and detailed routing lay it again. The trunk of the B0 tree
# carries a rule of double width and spacing (flow/clock_trunk_b0.tcl). On
# one trunk net of the routed B0 layout, sign-off's routing check and the
# kit's deck find 66 spacing markers to the nets beside it, where the
# router's own check after detailed routing found none; on the default rule
# the router's check holds the net to the spacing that sign-off reads.
proc eco_b0::route_plain {channel patterns} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    $net setNonDefaultRule NULL
    eco::destroy_wires [ord::get_db_block] [list $net]
    # One of its pins is taken off and put back, so that the incremental
    # global route lays the net again on the default rule too.
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
    puts $channel "laid again on the default rule: $name (rule $rule_name)"
    incr count
  }
  if {$count == 0} {
    utl::error FLW 979 "No net matches ECO_B0_PLAIN_NETS ($patterns)."
  }
  flush $channel
}

# Moves the single load of DRIVER, whose cell matches PATTERN, to FRACTION
# of its distance from the driver's pin. Returns 0 where the net has more
# than one load or the load is no standard cell of that pattern. The round
# of flow/eco.tcl takes as changed only cells that are new or of another
# cell than in its snapshot ::before, taken ahead of the edits. The moved
# cell's entry there is marked as moved, so that the round legalizes it with
# the new cells and routes its nets again.
proc eco_b0::move_load {channel driver kinds fraction pattern} {
  set pin [get_pins $driver]
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] != 1} {
    return 0
  }
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects $loads]]
  set master [$load_inst getMaster]
  if {![$master isCore] || ![string match $pattern [$master getName]]} {
    return 0
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  lassign [$load_inst getLocation] x y
  set new_x [expr {int([$box xCenter] + ($x - [$box xCenter]) * $fraction)}]
  set new_y [expr {int([$box yCenter] + ($y - [$box yCenter]) * $fraction)}]
  $load_inst setLocation $new_x $new_y
  set name [$load_inst getName]
  set was [dict get $::before instances $name]
  dict set ::before instances $name [lreplace $was 0 0 "moved:[lindex $was 0]"]
  puts $channel [format "moved %s (load of %s, %s) from %.2f %.2f to %.2f %.2f um" [$load_inst getName] \
    $driver [join $kinds {, }] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]
  return 1
}

# The resizer legalizes its own new and resized cells as it goes, and may
# push a neighbour aside. Every cell whose place differs from the round's
# snapshot ::before is marked as moved there, as eco_b0::move_load does, so
# that the round legalizes it with the new cells and routes its nets again.
proc eco_b0::mark_moved {channel} {
  set marked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before instances $name]} {
      continue
    }
    set was [dict get $::before instances $name]
    if {[$inst getLocation] ne [lrange $was 1 2] && ![string match moved:* [lindex $was 0]]} {
      dict set ::before instances $name [lreplace $was 0 0 "moved:[lindex $was 0]"]
      lappend marked $name
    }
  }
  puts $channel "moved by the resizer's legalization: [llength $marked] cells [lsort $marked]"
  flush $channel
}

# Clock pins: each net whose register, clock gate or macro clock pins are
# slower than LIMIT (ns, slow corner) gets a stronger driver, one size at a
# time among SIZES, until its pins hold the limit or the driver is at the
# largest size. Pins still over are listed; nothing is inserted.
proc eco_b0::size_clock_pin_drivers {channel limit sizes} {
  set resized 0
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    set nets [dict create]
    foreach entry [eco::clock_pin_slews $limit] {
      dict set nets [get_full_name [get_nets -of_objects [get_pins [lindex $entry 0]]]] 1
    }
    set changed 0
    foreach net [dict keys $nets] {
      set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst [get_cells -of_objects $driver]
      set cell [get_property $inst ref_name]
      set index [lsearch -exact $sizes $cell]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      replace_cell $inst [lindex $sizes [expr {$index + 1}]]
      puts $channel "clock driver [get_full_name $inst] of $net: $cell to [lindex $sizes [expr {$index + 1}]]"
      incr resized
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  set left [eco::clock_pin_slews $limit]
  puts $channel "clock pins over $limit ns at the slow corner: $resized drivers resized, [llength $left] pins left over"
  foreach entry $left {
    puts $channel [format "  clock pin left over: %s %.3f ns" {*}$entry]
  }
  flush $channel
}

# Test modes: the hold and removal checks of the shift mode are repaired as
# well, which the functional SDC leaves untimed. Its SDC cannot be read over
# the functional one, since a port's input delay with a reference pin can be
# neither replaced nor unset, so the shift mode is set up on top of it as
# constraints/dmap_shift.sdc has it: scan_en and scan_mode at 1, and PORTS
# (the reset and the scan inputs of clk) with a minimum input delay of 0 at
# the mean arrival of clk, beside their functional delay on ring_clk. The
# clock periods do not enter a hold or removal check. Only delay is added
# on these paths; setup is held to a margin of 0 while it is. Afterwards the
# enables go back to 0; the added input delays stay, so the round's figures
# after this step also hold the ports to their shift-mode hold.
proc eco_b0::repair_shift_hold {channel ports margin} {
  set enables [get_ports {scan_en scan_mode}]
  set_case_analysis 1 $enables
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 -add_delay [get_ports $ports]
  puts $channel [format "shift, before: hold worst %.3f ns, total %.3f ns" \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  repair_timing_plain -hold -setup_margin 0 -hold_margin $margin -skip_buffer_removal -verbose
  puts $channel [format "shift, after: hold worst %.3f ns, total %.3f ns" \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  set_case_analysis 0 $enables
  flush $channel
}

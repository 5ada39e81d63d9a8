# Signal drivers whose output slew at the slow corner is above SLEW (ns) on a
# path with less than SLACK (ns) of setup slack, or above LOADED (ns) on any
# path, get a buffer next to them that takes the whole wire. Such a driver is
# a weak cell at the near end of a long route, often an xor2_1, for which the
# kit has no stronger size. Returns one {pin slew slack} entry a buffer.
proc buffer_slow_drivers {slew slack loaded cell prefix} {
  set drivers {}
  foreach pin [get_pins -hierarchical */* -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew eq "" || $pin_slew eq "INF" || $pin_slew <= $slew} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slew > $loaded || ($pin_slack ne "INF" && $pin_slack < $slack)} {
      lappend drivers [list [get_full_name $pin] $pin_slew $pin_slack]
    }
  }
  set index 0
  foreach entry $drivers {
    set pin [get_pins [lindex $entry 0]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
      -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
    incr index
  }
  return $drivers
}

# DRIVE RULE ON THE GLOBAL ROUTES
# On a long net behind a weak driver the global-route estimate of wire
# capacitance, and so of slew, came out up to a quarter below the extraction
# of the detailed route, so these drivers are held here to a lower slew than
# the round after detailed routing applies. A signal driver whose estimated
# slew at the slow corner is above DRIVE_RULE_SLEW (ns), or above
# DRIVE_RULE_SLACK_SLEW on a path with less than DRIVE_RULE_SLACK (ns) of
# setup slack, gets the smallest stronger cell of its function that brings
# it under the rule, or else a DRIVE_RULE_BUFFER next to it that takes the
# whole wire. With DRIVE_RULE_REPAIR set to 0 the drivers are only listed.
set slew_limit $::env(DRIVE_RULE_SLEW)
set slack_slew $::env(DRIVE_RULE_SLACK_SLEW)
set slack_limit $::env(DRIVE_RULE_SLACK)
set buffer_cell $::env(DRIVE_RULE_BUFFER)
set repair [expr {[info exists ::env(DRIVE_RULE_REPAIR)] ? $::env(DRIVE_RULE_REPAIR) : 1}]
set dont_use $::env(DONT_USE_CELLS)

proc over_rule {pin slew_limit slack_slew slack_limit} {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    return 0
  }
  set slack [get_property $pin slack_max]
  return [expr {$slew > $slew_limit || ($slew > $slack_slew && $slack ne "INF" && $slack < $slack_limit)}]
}

# FLAGGED DRIVERS
set flagged {}
foreach pin [get_pins -hierarchical */* -filter "direction == output"] {
  if {[get_property $pin is_clock]} {
    continue
  }
  if {[over_rule $pin $slew_limit $slack_slew $slack_limit]} {
    lappend flagged $pin
  }
}

set report [open $::env(REPORTS_DIR)/5_1_grt_drive_rule.txt w]
puts $report "drive rule: slew over $slew_limit ns, or over $slack_slew ns below $slack_limit ns of slack"
foreach pin $flagged {
  set net [get_nets -of_objects $pin]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts $report [format "flagged %s (%s, %d loads): slew %.3f ns, slack %s" [get_full_name $pin] \
    [get_property [get_cells -of_objects $pin] ref_name] $loads [get_property $pin slew_max] \
    [get_property $pin slack_max]]
}
puts $report "flagged: [llength $flagged] drivers"
utl::info FLW 975 "Drive rule: [llength $flagged] drivers flagged."
if {!$repair} {
  close $report
  return
}

# UPSIZE OR BUFFER
# The drivers are flagged on the global routes' parasitics, but each edit
# is judged on placement parasitics scaled by SCALE, the worst ratio of the
# two over the flagged drivers: on B0 a cell swap with the global routes'
# parasitics stopped the estimator (EST-0104). insert_buffer legalizes
# through the detailed placer, which stops on a floating-point exception in
# a session where it has not yet run.
set global_slews [dict create]
foreach pin $flagged {
  dict set global_slews [get_full_name $pin] [get_property $pin slew_max]
}
estimate_parasitics -placement
set scale 1.0
foreach pin $flagged {
  set placed [get_property $pin slew_max]
  if {$placed ne "" && $placed > 0} {
    set scale [expr {max($scale, [dict get $global_slews [get_full_name $pin]] / $placed)}]
  }
}
set slew_limit [expr {$slew_limit / $scale}]
set slack_slew [expr {$slack_slew / $scale}]
puts $report [format "edits judged on placement parasitics, limits divided by %.3f" $scale]
set resized 0
set buffered {}
set left {}
foreach pin $flagged {
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  set stronger {}
  if {[regexp {^(.*)_([0-9]+)$} $cell -> function drive]} {
    foreach lib_cell [get_lib_cells */${function}_*] {
      set name [get_name $lib_cell]
      if {[regexp "^${function}_(\[0-9\]+)\$" $name -> size] && $size > $drive && $name ni $dont_use} {
        lappend stronger [list $size $name]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 -unique $stronger] {
    replace_cell $inst [lindex $candidate 1]
    if {![over_rule $pin $slew_limit $slack_slew $slack_limit]} {
      break
    }
  }
  if {[get_property $inst ref_name] ne $cell} {
    if {![over_rule $pin $slew_limit $slack_slew $slack_limit]} {
      puts $report "resized [get_full_name $inst] from $cell to [get_property $inst ref_name]"
      incr resized
      continue
    }
    replace_cell $inst $cell
  }

  # The buffer cell itself is left as it is: a second one would not help.
  if {$cell eq $buffer_cell} {
    lappend left [get_full_name $pin]
    continue
  }
  # On the B0 database insert_buffer stops with EST-0104 (inconsistent
  # parasitics state) in this session. Such a driver is left to the round
  # after detailed routing, and the report lists it.
  set box [[sta::sta_to_db_pin $pin] getBBox]
  if {[catch {insert_buffer -buffer_cell $buffer_cell -net [get_full_name [get_nets -of_objects $pin]] \
         -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
         -buffer_name drive_rule_buffer -net_name drive_rule_net} message]} {
    puts $report "not buffered [get_full_name $pin]: $message"
    lappend left [get_full_name $pin]
    continue
  }
  lappend buffered [get_full_name $pin]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  puts $report "buffered [get_full_name $pin] with $buffer_cell [get_full_name $buffer]"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# RESIDUE
# Every flagged driver and every new buffer is read again on the new routes.
set slew_limit $::env(DRIVE_RULE_SLEW)
set slack_slew $::env(DRIVE_RULE_SLACK_SLEW)
set residue {}
foreach pin [concat $flagged [get_pins -quiet drive_rule_buffer*/X]] {
  if {[over_rule $pin $slew_limit $slack_slew $slack_limit]} {
    lappend residue [format "%s %.3f" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
puts $report "repaired: $resized resized, [llength $buffered] buffered, [llength $left] left (buffer cells, or not buffered)"
puts $report "still over the rule: [llength $residue] [lsort $residue]"
close $report
utl::info FLW 976 "Drive rule: $resized resized, [llength $buffered] buffered."
if {[llength $residue] > 0} {
  utl::warn FLW 977 "Drive rule: [llength $residue] drivers still over the rule."
}

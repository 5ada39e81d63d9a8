set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set branches {}
foreach inst [$block getInsts] {
  if {[string match clk_branch_buffer_* [$inst getName]]} {
    lappend branches $inst
  }
}

# ROOT
# The tree builder joined the branch buffers to the port by a tree of its
# own. It goes, and the trunk below takes its place.
set queue [list $clock_net]
set removed {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $branches || $inst in $removed} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      utl::error FLW 961 "[$inst getName] ([[$inst getMaster] getName]) lies between the clk port and the branch buffers."
    }
    lappend removed $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
# Edits go through the timer's own commands, which keep the estimated
# parasitics in step with the netlist.
set removed_nets {}
foreach inst $removed {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend removed_nets [[$output getNet] getName]
    }
  }
}
set removed_names [lmap inst $removed {$inst getName}]
foreach branch $branches {
  set input [get_pins [$branch getName]/A]
  disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
  connect_pin [$clock_net getName] $input
}
foreach name $removed_names {
  delete_instance [get_cells $name]
}
foreach name [lsort -unique $removed_nets] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    delete_net $net
  }
}
estimate_parasitics -placement

# TRUNK
# From the north pin straight down the corridor, one buffer a step. The
# first stands at the pin, so that the port's driver sees one input and no
# wire. Each branch buffer hangs on the trunk net that passes its channel's
# mouth.
set step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set pin_box [$clock_port getBBox]
set trunk_x [$pin_box xCenter]
set lowest [tcl::mathfunc::min {*}[lmap branch $branches {lindex [$branch getLocation] 1}]]
set levels {}
for {set y [expr {[$pin_box yCenter] - 10 * $dbu}]} {$y > $lowest - $step} {incr y -$step} {
  lappend levels $y
}

# Each branch buffer hangs on the trunk buffer nearest its mouth, and the
# trunk ends at the last buffer with a branch.
set taps [dict create]
foreach branch $branches {
  set branch_y [lindex [$branch getLocation] 1]
  set nearest 0
  for {set i 1} {$i < [llength $levels]} {incr i} {
    if {abs([lindex $levels $i] - $branch_y) < abs([lindex $levels $nearest] - $branch_y)} {
      set nearest $i
    }
  }
  dict lappend taps $nearest [$branch getName]/A
}
set levels [lrange $levels 0 [tcl::mathfunc::max {*}[dict keys $taps]]]

# Each buffer goes in on the port's net and takes over its loads, so the
# buffers are added from the bottom up. insert_buffer appends a number to
# each name.
set trunk_nets {}
set below ""
for {set i [expr {[llength $levels] - 1}]} {$i >= 0} {incr i -1} {
  set loads [expr {[dict exists $taps $i] ? [dict get $taps $i] : {}}]
  if {$below ne ""} {
    lappend loads [$below getName]/A
  }
  insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [$clock_net getName] -load_pins $loads \
    -location [list [expr {$trunk_x / double($dbu)}] [expr {[lindex $levels $i] / double($dbu)}]] \
    -buffer_name clk_trunk_buffer_${i}_ -net_name clk_trunk_net_${i}_
  foreach iterm [$clock_net getITerms] {
    if {[string match clk_trunk_buffer_${i}_* [[$iterm getInst] getName]]} {
      set below [$iterm getInst]
    }
  }
  lappend trunk_nets [[$below findITerm X] getNet]
}

# SPACING
# The port's net and the trunk are routed at double width and spacing.
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
foreach net [concat [list $clock_net] $trunk_nets] {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}
utl::info FLW 962 "Clock trunk of [llength $levels] buffers for [llength $branches] branches, [llength $removed] buffers of the builder's root removed."

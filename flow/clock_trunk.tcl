set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE ROOT
# The builder splits the clock at the port: the macro tree, which carries the
# clock gates and the SRAMs, starts at a buffer at the centre of its sinks,
# and the register tree behind a chain of delay buffers that runs from the
# pin. One buffer next to the macro tree's first joins them again and is the
# root, and the delay chain is laid between the root and the register tree,
# so that neither branch runs back up the corridor. The chain keeps its
# cells, which give most of its delay.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set firsts [lmap iterm [$clock_net getITerms] {$iterm getInst}]
set chain {}
set anchor ""
foreach inst $firsts {
  if {[string match delaybuf* [$inst getName]]} {
    while {[string match delaybuf* [$inst getName]]} {
      lappend chain $inst
      set next ""
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          set next [$iterm getInst]
        }
      }
      set inst $next
    }
    set chain_end $inst
  } else {
    set anchor $inst
  }
}
if {$anchor eq "" || [llength $firsts] > 2} {
  utl::error FLW 982 "The clk port drives [llength $firsts] cells, not a macro tree and a register chain."
}
lassign [$anchor getLocation] root_x root_y
insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net clk \
  -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
  -buffer_name clk_root_buffer -net_name clk_root_net
set root [lindex [lmap iterm [$clock_net getITerms] {$iterm getInst}] 0]
if {[llength $chain] > 0} {
  lassign [$chain_end getLocation] end_x end_y
  set count [llength $chain]
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {($i + 1.0) / ($count + 1)}]
    [lindex $chain $i] setLocation [expr {round($root_x + $fraction * ($end_x - $root_x))}] \
      [expr {round($root_y + $fraction * ($end_y - $root_y))}]
  }
}

# TRUNK
# From the north pin straight down the corridor to the level of the root,
# then across to it, one buffer a step.
set step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]
set pin_box [$clock_port getBBox]
set trunk_x [$pin_box xCenter]
set points {}
for {set y [expr {[$pin_box yCenter] - $step}]} {$y > $root_y + $step / 2} {incr y -$step} {
  lappend points [list $trunk_x $y]
}
for {set x $trunk_x} {abs($x - $root_x) > $step / 2} {incr x [expr {$root_x < $x ? -$step : $step}]} {
  lappend points [list $x $root_y]
}

# Each buffer goes in on the port's net and takes over its load, so the
# buffers are added from the root back to the pin. insert_buffer appends a
# number to each name, and crashes without one.
for {set i [expr {[llength $points] - 1}]} {$i >= 0} {incr i -1} {
  lassign [lindex $points $i] x y
  insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net clk \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_trunk_buffer_$i -net_name clk_trunk_net_$i
}

# SPACING
# The port's net, the trunk and the root's own net are routed at double
# width and spacing, away from the signals around them.
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
set trunk_nets [list $clock_net [[$root findITerm X] getNet]]
foreach net [$block getNets] {
  if {[string match clk_trunk_net_* [$net getName]]} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}

utl::info FLW 981 [format "Clock trunk of %d buffers to the root %s at (%.1f, %.1f) um, %d delay buffers laid toward the register tree." \
  [llength $points] [$root getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $chain]]

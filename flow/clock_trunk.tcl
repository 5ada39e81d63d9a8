set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORRIDOR
# Between the west column of SRAM pairs and P3.
set core [$block getCoreArea]
set column_east 0
set corridor_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] + $dbu} {
    set column_east [expr {max($column_east, [$box xMax])}]
  } else {
    set corridor_east [expr {min($corridor_east, [$box xMin])}]
  }
}

# TREE ROOT
# The tree builder runs its root wire straight from the west pin to the first
# buffer of the tree, across P0, where nothing can cross the SRAMs upright.
# The buffer stays where the builder balanced the tree from it.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set roots [lmap iterm [$clock_net getITerms] {$iterm getInst}]
if {[llength $roots] != 1} {
  utl::error FLW 982 "The clk port drives [llength $roots] cells, not the root of one tree."
}
set root [lindex $roots 0]
lassign [$root getLocation] root_x root_y

# TRUNK
# From the west pin along the north strip into the corridor, down the
# corridor to the level of the root, and across to it, one buffer a step.
set step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]
set corridor_x [expr {min(max($root_x, $column_east + 50 * $dbu), $corridor_east - 50 * $dbu)}]
set pin_box [$clock_port getBBox]
set strip_y [$pin_box yCenter]
set points {}
for {set x [expr {[$pin_box xCenter] + $step}]} {$x < $corridor_x} {incr x $step} {
  lappend points [list $x $strip_y]
}
for {set y $strip_y} {$y > $root_y + $step / 2} {incr y -$step} {
  lappend points [list $corridor_x $y]
}
for {set x $corridor_x} {abs($x - $root_x) > $step / 2} {incr x [expr {$root_x < $x ? -$step : $step}]} {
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
# The port's net now runs only from the pin to the first trunk buffer. The
# builder gave it its doubled-spacing rule, which breaks Metal3 spacing to
# the west pins one track away, so the rule is taken off.
$clock_net setNonDefaultRule NULL

utl::info FLW 981 [format "Clock trunk of %d buffers to the root %s at (%.1f, %.1f) um." \
  [llength $points] [$root getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

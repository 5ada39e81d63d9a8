# The builder leaves the top net of some gated trees with 16 loads, over the
# kit's fanout limit of 8. Every load of such a net goes behind a new buffer,
# in groups of 8 along x, so that the branches below it stay level.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lmap pair [lsort -integer -index 0 $loads] {lindex $pair 1}]
  for {set i 0} {$i < [llength $loads]} {incr i 8} {
    set group [lrange $loads $i [expr {$i + 7}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [$net getName] \
      -load_pins [lmap iterm $group {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]] \
      -buffer_name clk_split_buffer -net_name clk_split_net
  }
}

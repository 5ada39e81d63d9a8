set block [ord::get_db_block]
set db [ord::get_db]

# scan_en reaches every scan flop and clock gate, and scan_mode every reset
# bypass and SRAM enable. Both are held by case analysis in func, so neither
# the port buffering nor the resizer touches them, and the kit's fanout limit
# of 8 would break in shift. Each gets a buffer tree here, built from the
# loads upwards: groups of at most 8 by location, one buffer in the middle
# of each group, and again for the buffers, up to one buffer at the port.
# The resizer then sizes the buffers for slew and load. split_loads and
# load_location come from clone.tcl.
set max_fanout 8
set buffer_master [$db findMaster sg13g2_buf_4]

foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > 1} {
    set groups [split_loads $loads [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]]
    set inputs {}
    set index 0
    foreach group $groups {
      set name "${port}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [load_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      if {[llength $groups] == 1} {
        set sum_x [expr {[[$bterm getBBox] xCenter] * [llength $group]}]
        set sum_y [expr {[[$bterm getBBox] yCenter] * [llength $group]}]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend inputs [$buffer findITerm A]
      incr index
      incr buffers
    }
    set loads $inputs
    incr level
  }
  utl::info FLW 962 "$port: $buffers buffers in $level levels."
}

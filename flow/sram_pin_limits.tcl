# SRAM INPUT SLEW
# The SRAM inputs allow 0.6 ns of slew. The resizer judges slew against the
# limit of the driver only, so it leaves these pins alone. Every SRAM input
# above 0.5 ns gets a stronger driver of the same function, or, when there is
# none, a buffer next to the pin.
set target 0.5
set dont_use $::env(DONT_USE_CELLS)
set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set resized 0
set buffered 0
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin slew_max] <= $target} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [get_cells -of_objects $driver]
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
    incr resized
    if {[get_property $pin slew_max] <= $target} {
      break
    }
  }
  if {[get_property $pin slew_max] > $target} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list [get_full_name $pin]] \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
      -buffer_name sram_input_buffer -net_name sram_input_net
    incr buffered
  }
}
utl::info FLW 995 "SRAM inputs over $target ns of slew: $resized drivers resized, $buffered buffers."


# SRAM OUTPUT LOAD
# The SRAM outputs allow 0.064 pF, and the macro cannot be sized. A read data
# pin loaded beyond 80 % of that on the global routes gets a buffer next to
# it.
set loaded 0
foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [$net capacitance [sta::cmd_scene] max] <= 0.8 * 0.064e-12} {
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
    -load_pins [lmap load $loads {get_full_name $load}] \
    -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
    -buffer_name sram_output_buffer -net_name sram_output_net
  incr loaded
}
utl::info FLW 996 "SRAM outputs over 80 % of their load limit: $loaded buffers."

# Clock arrivals at the register clock pins and at the SRAM clock pins, at
# one corner, midway between early and late as the sign-off measures them.
# report_clock_skew on this kit reads the spread several times too wide.
proc report_clock_arrivals {channel corner} {
  set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
  set registers [::clock_arrival::latencies [list $sram_master]]
  set everything [::clock_arrival::latencies]
  foreach clock [dict keys $registers] {
    set times {}
    dict for {pin corners} [dict get $registers $clock] {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts $channel [format "%s %s: %d register clock pins, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $clock $corner $count [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    dict for {pin corners} [dict get $everything $clock] {
      if {[[[$pin instance] cell] name] ne $sram_master || ![dict exists $corners $corner]} {
        continue
      }
      set time [expr {[dict get $corners $corner] * 1e9}]
      puts $channel [format "%s %s: %s at %.3f ns, %.3f ns against the mean" \
        $clock $corner [sta::get_full_name $pin] $time [expr {$time - $mean}]]
    }
  }
}

# BRANCH BALANCE AND INSERTION
# Each branch's mean register arrival at the slow corner is brought up to
# CLOCK_INSERTION (ns, the mean of release 1.0), or to within
# CLOCK_BRANCH_SPREAD of the latest branch where that is later, by buffers in
# front of its branch buffer. The chip's tree and port budgets then stay as
# they are. A step of CLOCK_PAD_BUFFER adds about 0.1 ns.
proc clock_branch_of {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return ""
  }
  set net [$db_pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clk_branch_buffer_* [$inst getName]]} {
      return [string range [$inst getName] 18 end]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc clock_branch_means {} {
  estimate_parasitics -placement
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies RM_IHPSG13_1P_256x64_c2_bm_bist] clk] {
    set branch [clock_branch_of $pin]
    if {$branch ne "" && [dict exists $corners slow]} {
      dict lappend sums $branch [expr {[dict get $corners slow] * 1e9}]
    }
  }
  set means [dict create]
  dict for {branch times} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc clock_mean_slow {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies RM_IHPSG13_1P_256x64_c2_bm_bist] clk] {
    lappend times [expr {[dict get $corners slow] * 1e9}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pad_clock_pin {pin_name location prefix} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [get_full_name $net] -load_pins [list $pin_name] \
    -location $location -buffer_name ${prefix}_ -net_name ${prefix}_net_
}

proc balance_clock_branches {report target spread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set means [clock_branch_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set goal [expr {max($target, $latest - $spread)}]
  dict for {branch mean} $means {
    puts $report [format "branch %s: mean %.3f ns, %.3f ns before the goal of %.3f ns" $branch $mean [expr {$goal - $mean}] $goal]
  }
  for {set round 0} {$round < 12} {incr round} {
    set padded 0
    dict for {branch mean} $means {
      if {$goal - $mean > 0.06} {
        set buffer [$block findInst clk_branch_buffer_$branch]
        if {$buffer eq "NULL"} {
          utl::error FLW 964 "No branch buffer clk_branch_buffer_$branch."
        }
        lassign [$buffer getLocation] x y
        pad_clock_pin clk_branch_buffer_$branch/A [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] clk_branch_pad_$branch
        incr padded
      }
    }
    if {$padded == 0} {
      break
    }
    detailed_placement
    set means [clock_branch_means]
  }
  dict for {branch mean} $means {
    puts $report [format "branch %s balanced: mean %.3f ns" $branch $mean]
  }
}

proc trim_clock_insertion {report target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[$block findBTerm clk] getBBox]
  set location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {([$port_box yCenter] - 20 * $dbu) / double($dbu)}]]
  set mean [clock_mean_slow]
  for {set pads 0} {$pads < 10 && $target - $mean > 0.05} {incr pads} {
    set loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [[[$block findBTerm clk] getNet] getName] -load_pins $loads \
      -location $location -buffer_name clk_insertion_pad_ -net_name clk_insertion_net_
    detailed_placement
    estimate_parasitics -placement
    set mean [clock_mean_slow]
  }
  puts $report [format "clk insertion at the slow corner: mean %.3f ns against %.3f ns, %d buffers after the port" $mean $target $pads]
}

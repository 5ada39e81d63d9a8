set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each SRAM is clocked SRAM_CLOCK_EARLY ns (slow corner) ahead of the mean
# clock of its bank's read registers. The SRAM inputs need a hold time of
# about 0.4 ns at the fast corner and 1 ns at the slow one, and the early
# clock pays for it on every input at once. It also gives the read path that
# much more time and takes it from the update path into A_DIN.
set early $::env(SRAM_CLOCK_EARLY)
set max_fanout 8
set step_buffer sg13g2_buf_2

proc arrival_ns {pin_name} {
  sta::worst_slack_cmd max
  set pin [lindex [get_pins $pin_name] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    utl::error FLW 992 "No clk arrival at $pin_name."
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# READ REGISTERS
set reference [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies RM_IHPSG13_1P_256x64_c2_bm_bist] clk] {
  if {[regexp {^g_bank\[([0-9]+)\]\.u_bank\.s09_read_point} [sta::get_full_name [$pin instance]] -> bank]} {
    dict lappend reference $bank [expr {[dict get $corners slow] * 1e9}]
  }
}

# MOVE UP THE TREE
# The tree builder balanced each SRAM with the registers. Its clock pin is
# moved up its own branch to the first net that is early enough and has room
# under the fanout limit, and the buffers left without a load are removed.
# Small buffers in front of the pin then bring it to the target.
set report [open $::env(REPORTS_DIR)/4_cts_sram_clock.txt w]
puts $report "bank reference_ns target_ns balanced_ns arrival_ns levels_up buffers"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set times [dict get $reference $bank]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set target [expr {$mean - $early}]
  set pin_name [$inst getName]/A_CLK
  set iterm [$inst findITerm A_CLK]
  set box [$iterm getBBox]
  set pin_location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set balanced [arrival_ns $pin_name]

  set net [$iterm getNet]
  set levels 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {$levels > 0 && [loads $net] < $max_fanout
        && [arrival_ns [[$driver getInst] getName]/X] <= $target} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr levels
  }
  if {$levels > 0} {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    while {[loads $old_net] == 0} {
      set buffer [[$old_net getFirstOutput] getInst]
      set upper [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $upper
    }
    estimate_parasitics -placement
  }

  set arrival [arrival_ns $pin_name]
  set buffers 0
  while {$target - $arrival > 0.1 && $buffers < 6} {
    insert_buffer -buffer_cell $step_buffer -net [[$iterm getNet] getName] -load_pins [list $pin_name] \
      -location $pin_location -buffer_name sram_clock_buffer_$bank -net_name sram_clock_net_$bank
    estimate_parasitics -placement
    set arrival [arrival_ns $pin_name]
    incr buffers
  }
  puts $report [format "%d %.3f %.3f %.3f %.3f %d %d" $bank $mean $target $balanced $arrival $levels $buffers]
}
close $report

set ::pass_through {^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$}

# REGISTER LOADS
# Through buffers and hold delay cells to the next register or gate input,
# as flow/clone.tcl counts them on the placed design. An inverter is logic
# and counts as one load. A buffer in front of a port is one load, and scan inputs are not counted. A net that
# reaches a reset, clock or clock gate enable pin belongs to no datapath
# register and returns -1.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B CLK GATE}} {
      return -1
    }
    if {$pin eq "SCD"} {
      continue
    }
    set out_net NULL
    if {[regexp $::pass_through [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set out_net [$output getNet]
        }
      }
    }
    if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 0} {
      set more [load_count $out_net]
      if {$more < 0} {
        return -1
      }
      incr count $more
    } else {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

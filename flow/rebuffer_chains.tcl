# repair_timing can string dozens of rebuffer cells one behind the other on a
# side path, each with a single load, and then fail on that path. Every such
# chain of at least min_length cells is taken out again. remove_buffers gets
# the names one by one, because with an empty list it strips every buffer of
# the design, the clock tree too.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set loads {}
      foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    if {[llength $chain] >= $min_length} {
      lappend chained {*}[lmap buffer $chain {$buffer getName}]
    }
  }
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

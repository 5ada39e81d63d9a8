set block [ord::get_db_block]
set max_loads 16

# The sinks of a register, seen through the buffers that timing-driven global
# placement has already put on its net. The next flop's scan input stays with
# the original, and a net into reset or clock pins is left to the tree
# builders. Buffers in front of ports count as sinks.
proc fanout_tree {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B CLK GATE}} {
      return {{} {}}
    }
    set out_net NULL
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm X] getNet]
    }
    if {$out_net ne "NULL" && [llength [$out_net getBTerms]] == 0} {
      lassign [fanout_tree $out_net] tree_sinks tree_buffers
      if {[llength $tree_sinks] == 0 && [llength [$out_net getITerms]] > 1} {
        return {{} {}}
      }
      lappend buffers $inst {*}$tree_buffers
      lappend sinks {*}$tree_sinks
    } elseif {$pin ne "SCD"} {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

proc load_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the loads into a given number of groups of near-equal size, by cutting
# across the longer side of their bounding box each time.
proc split_loads {loads groups} {
  if {$groups == 1} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [load_location $iterm] 0}]
  set ys [lmap iterm $loads {lindex [load_location $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [load_location $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set first_groups [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first_groups / $groups}]
  return [concat \
    [split_loads [lrange $sorted 0 $cut-1] $first_groups] \
    [split_loads [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc worst_slack {names} {
  set worst 1e30
  foreach name $names {
    set slack [get_property [get_pins "$name/Q"] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES AND CLONES
# Core clock registers only. Ring registers feed the core across a crossing,
# whose registers must stay as the RTL has them. clock_source is the one of
# scan_stitch.tcl, which runs first.
#
# The buffers go first, and every sink hangs on the register again. Each group
# of sinks then gets its own copy of the register, placed at the middle of the
# group, and the group nearest to the original stays with it. A clone copies
# the scan inputs as well, so it shifts the same data as the original.
# Resizing buffers the new nets again where they still need it.
#
# A clone also loads the registers that feed its original, so the search is
# repeated until no register is over the limit.
set cloned [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [clock_source [[$inst findITerm CLK] getNet]] ne "clk"} {
      continue
    }
    lassign [fanout_tree $net] loads buffers
    if {[llength $loads] > $max_loads} {
      lappend candidates [list $inst $net $loads $buffers [worst_slack [list [$inst getName]]]]
    }
  }
  if {[llength $candidates] == 0} {
    break
  }

  foreach candidate $candidates {
    lassign $candidate inst net loads buffers slack_before
    set name [$inst getName]
    foreach buffer $buffers {
      set buffer_net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$buffer_net getITerms]] == 0} {
        odb::dbNet_destroy $buffer_net
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    set groups [split_loads $loads [expr {([llength $loads] + $max_loads - 1) / $max_loads}]]
    lassign [$inst getLocation] inst_x inst_y

    set nearest 0
    set nearest_distance 1e30
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [load_location [lindex [lindex $groups $i] 0]] x y
      set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
      if {$distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
    }

    set copy 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $nearest} {
        continue
      }
      incr copy
      while {[$block findInst "${name}_clone$copy"] ne "NULL"} {
        incr copy
      }
      set clone [odb::dbInst_create $block [$inst getMaster] "${name}_clone$copy"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK")} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set clone_net [odb::dbNet_create $block "${name}_clone${copy}_q"]
      [$clone findITerm Q] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach iterm [lindex $groups $i] {
        $iterm disconnect
        $iterm connect $clone_net
        lassign [load_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $clone setLocation [expr {$sum_x / [llength [lindex $groups $i]]}] [expr {$sum_y / [llength [lindex $groups $i]]}]
      $clone setPlacementStatus PLACED
    }
    if {![dict exists $cloned $name]} {
      dict set cloned $name [list [llength $loads] $slack_before]
    }
  }
  utl::info FLW 942 "Cloning pass $pass: [llength $candidates] registers over $max_loads loads."
}

# CLONE LIST
# A register cloned in a later pass keeps its first fanout and slack, and
# its row gives the loads of every copy at the end.
estimate_parasitics -placement
set clone_list [open $::env(REPORTS_DIR)/clone_list.tsv w]
puts $clone_list "register\tfanout_before\tfanout_after\tslack_before_ns\tslack_after_ns"
dict for {name entry} $cloned {
  lassign $entry fanout_before slack_before
  set names [list $name]
  for {set copy 1} {[$block findInst "${name}_clone$copy"] ne "NULL"} {incr copy} {
    lappend names "${name}_clone$copy"
  }
  set fanout_after [lmap copy_name $names {llength [lindex [fanout_tree [[[$block findInst $copy_name] findITerm Q] getNet]] 0]}]
  puts $clone_list [format "%s\t%d\t%s\t%.3f\t%.3f" $name $fanout_before [join $fanout_after ,] \
    $slack_before [worst_slack $names]]
}
close $clone_list
utl::info FLW 941 "Cloned [dict size $cloned] registers with more than $max_loads loads."

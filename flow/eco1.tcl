# ECO 1: LEARNING FREEZE ON THE LAYOUT OF RELEASE 1.0
# Spare cells and metal only. The spares are found by query near the logic they
# join, their tie inputs are released, and only the nets whose pins changed are
# routed again. Nets with a non-default rule (the clock tree) must keep their
# wires: the stage fails if the router moves one. The result is 6_1_fill.odb of
# the flow variant eco1, from which the finishing steps of the flow go on.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_BASE_DB)
source $::env(LAYER_PARASITICS_FILE)
set flow_dir [file dirname [info script]]
source $flow_dir/eco_steps.tcl
source $flow_dir/register_loads.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/eco1.txt w]
set spare_table [open $::env(REPORTS_DIR)/eco1_spares.tsv w]
set max_register_loads 16
set max_net_fanout 8

proc fail {message} {
  puts $::report "FAIL $message"
  close $::report
  utl::error FLW 990 "ECO 1: $message"
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Instance by its plain name, as the RTL writes it.
proc find_register {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  return {}
}

# BEFORE
# Timing of release 1.0 from its own extracted parasitics.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_BASE_RESULTS)/6_final_$corner.spef
}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
eco::summary $report "before"
set before [eco::snapshot $block]

# SPARE CLUSTERS
# spare_CLUSTER_INDEX_CELL with tie cells spare_CLUSTER_tie_N. A spare is free
# while its output drives nothing.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+_(\w+)$} [$inst getName] -> cluster cell]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output ne {} && [$output getNet] eq "NULL"} {
      dict lappend clusters $cluster [list $cell $inst]
    }
  }
}
if {[dict size $clusters] == 0} {
  fail "no free spare cell in [file tail $::env(ECO1_BASE_DB)]"
}

proc cluster_centre {cluster} {
  return [mean_point [lmap entry [dict get $::clusters $cluster] {centre [lindex $entry 1]}]]
}

# Takes COUNT free spares of CELL from CLUSTER, or returns {} if it has fewer.
proc take_spares {cluster cell count} {
  set taken {}
  set left {}
  foreach entry [dict get $::clusters $cluster] {
    if {[lindex $entry 0] eq $cell && [llength $taken] < $count} {
      lappend taken [lindex $entry 1]
    } else {
      lappend left $entry
    }
  }
  if {[llength $taken] < $count} {
    return {}
  }
  dict set ::clusters $cluster $left
  return $taken
}

proc cluster_has {cluster needs} {
  foreach {cell count} $needs {
    set free [llength [lmap entry [dict get $::clusters $cluster] {
      expr {[lindex $entry 0] eq $cell ? 1 : [continue]}
    }]]
    if {$free < $count} {
      return 0
    }
  }
  return 1
}

# BANK MATCH NETS
# The inverted match of a bank's writeback decision, (decision[3:1] != bank),
# feeds the bank's write request and both bypass selects, and nothing else.
# It is found from the SRAM's A_WEN pin through buffers to the write gate.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"
      || ![regexp {^g_bank\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> bank]} {
    continue
  }
  set gate [driver [[$inst findITerm A_WEN] getNet]]
  while {$gate ne {} && [string match sg13g2_buf_* [[[$gate getInst] getMaster] getName]]} {
    set gate [driver [[[$gate getInst] findITerm A] getNet]]
  }
  if {$gate eq {} || ![string match sg13g2_o21ai_* [[[$gate getInst] getMaster] getName]]} {
    fail "bank $bank: A_WEN is not driven through buffers by an o21ai write gate"
  }
  set mismatch [[[$gate getInst] findITerm A2] getNet]
  set loads [sinks $mismatch]
  foreach iterm $loads {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_nor3_* $cell] && ![string match sg13g2_o21ai_* $cell]} {
      fail "bank $bank: match net [$mismatch getName] reaches [pin_name $iterm] ($cell), not a write or bypass gate"
    }
  }
  set points [lmap iterm [concat [driver $mismatch] $loads] {centre [$iterm getInst]}]
  dict set banks $bank [dict create net $mismatch loads $loads centre [mean_point $points] sram [$inst getName]]
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "found the match nets of banks [lsort [dict keys $banks]], not of all eight"
}

# SPARES FOR THE BANKS
# Each bank takes two NOR2 and an inverter from one cluster: freeze is
# NOR(shift[2], shift[1]), the match becomes NOR(mismatch, freeze), and its
# inverse drives the loads of the old mismatch net. Pairs of bank and cluster
# are taken nearest first.
set bank_needs {nor2_2 2 inv_2 1}
set pairs {}
dict for {bank info} $banks {
  foreach cluster [dict keys $clusters] {
    if {[cluster_has $cluster $bank_needs]} {
      lappend pairs [list [distance [dict get $info centre] [cluster_centre $cluster]] $bank $cluster]
    }
  }
}
set placed [dict create]
set used_clusters [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair reach bank cluster
  if {[dict exists $placed $bank] || [dict exists $used_clusters $cluster]} {
    continue
  }
  dict set placed $bank $cluster
  dict set used_clusters $cluster $bank
}
foreach bank [dict keys $banks] {
  if {![dict exists $placed $bank]} {
    fail "bank $bank: no spare cluster left with two NOR2 and an inverter"
  }
}

# FREEZE TAPS
# Bits 2 and 1 of a bank copy of SHIFT, from a copy of this bank or of the
# other bank of its channel (0 and 1, 2 and 3, 4 and 5, 6 and 7), which loads
# the same value at the same lookup. Only a copy with room for one more load
# is taken, the nearest to the cluster. The RTL of release 1.1 names the same
# source bank for each bit (FREEZE_BIT1_BANK and FREEZE_BIT2_BANK in dmap.sv).
set copies [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [regexp {^g_bank\[(\d)\]\.u_bank\.s09_bank_shift\[([12])\]\$_DFF_P_(_clone\d+)?$} \
        [string map {\\ {}} [$inst getName]] -> bank bit]} {
    dict lappend copies "$bank $bit" $inst
  }
}

set rtl_table [dict create]
set channel [open $::env(ECO1_RTL_TOP)]
set text [read $channel]
close $channel
foreach bit {1 2} {
  if {![regexp "FREEZE_BIT${bit}_BANK = .(\[^;\]+).;" $text -> list]} {
    fail "no FREEZE_BIT${bit}_BANK table in $::env(ECO1_RTL_TOP)"
  }
  set banks_down [lmap field [split $list ,] {regsub {^\s*3'd} [string trim $field] {}}]
  dict set rtl_table $bit [lreverse $banks_down]
}

set extra_loads [dict create]
set taps [dict create]
foreach bank [lsort [dict keys $banks]] {
  set cluster [dict get $placed $bank]
  set target [cluster_centre $cluster]
  foreach bit {2 1} {
    set best {}
    foreach source [list $bank [expr {$bank ^ 1}]] {
      foreach inst [dict get $copies "$source $bit"] {
        set loads [expr {[load_count [[$inst findITerm Q] getNet]] \
          + ([dict exists $extra_loads [$inst getName]] ? [dict get $extra_loads [$inst getName]] : 0)}]
        if {$loads >= $max_register_loads} {
          continue
        }
        set reach [distance [centre $inst] $target]
        if {$best eq {} || $reach < [lindex $best 0]} {
          set best [list $reach $inst $source $loads]
        }
      }
    }
    if {$best eq {}} {
      fail "bank $bank: no copy of shift\[$bit\] in its channel has room for another load"
    }
    lassign $best reach inst source loads
    dict incr extra_loads [$inst getName]
    dict set taps $bank $bit [list $inst $source]
    set expected [lindex [dict get $rtl_table $bit] $bank]
    if {$source != $expected} {
      lappend mismatches "bank $bank shift\[$bit\] from bank $source (RTL: $expected)"
    }
  }
}
if {[info exists mismatches]} {
  fail "the taps differ from the RTL of release 1.1: [join $mismatches {, }]"
}

# EDITS
global_route -start_incremental
puts $spare_table "instance\tmaster\tx_um\ty_um\tdrives\tinputs"

# The flow makes spares and their tie nets dont_touch, so that no repair takes
# them. A spare that is used gives up its ties.
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

proc wire_spare {inst inputs output} {
  release_spare $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm [dict get {sg13g2_nor2_2 Y sg13g2_inv_2 Y sg13g2_a21oi_2 Y} [[$inst getMaster] getName]]] connect $output
  lassign [$inst getLocation] x y
  puts $::spare_table [join [list [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$output getName] \
    [join [lmap {pin net} $inputs {string cat $pin=[$net getName]}] " "]] \t]
}

foreach bank [lsort [dict keys $banks]] {
  set info [dict get $banks $bank]
  set cluster [dict get $placed $bank]
  lassign [take_spares $cluster nor2_2 2] freeze_gate match_gate
  set inverter [take_spares $cluster inv_2 1]
  set bit2 [[[lindex [dict get $taps $bank 2] 0] findITerm Q] getNet]
  set bit1 [[[lindex [dict get $taps $bank 1] 0] findITerm Q] getNet]
  set freeze [odb::dbNet_create $block eco1_freeze_bank$bank]
  set match [odb::dbNet_create $block eco1_match_bank$bank]
  set mismatch [odb::dbNet_create $block eco1_mismatch_bank$bank]

  foreach iterm [dict get $info loads] {
    $iterm disconnect
    $iterm connect $mismatch
  }
  wire_spare $freeze_gate [list A $bit2 B $bit1] $freeze
  wire_spare $match_gate [list A [dict get $info net] B $freeze] $match
  wire_spare $inverter [list A $match] $mismatch
  puts $report [format "bank %d: spares of cluster %s, shift\[2\] from %s, shift\[1\] from %s, %d loads moved from %s" \
    $bank $cluster [[lindex [dict get $taps $bank 2] 0] getName] [[lindex [dict get $taps $bank 1] 0] getName] \
    [llength [dict get $info loads]] [[dict get $info net] getName]]
}

# SHIFT WRITE
# Bit 1 of the ring copy of SHIFT loads d[1] | ~d[2] on a write, so that 0 and
# 1 both stored 2. It is to load d[1] | (~d[2] & d[0]), so that only 1 stores
# 2. The AOI22 in front of the register takes we & d[2] on its second pair;
# that term becomes we & ~(~d[2] & d[0]), an AOI21 of ~d[2], d[0] and ~we.
set register [find_register {u_ring_node.ring_shift[1]$_DFFE_PN0P_}]
if {$register eq {}} {
  fail "no register u_ring_node.ring_shift\[1\]"
}
set next [[driver [[$register findITerm D] getNet]] getInst]
if {![string match sg13g2_a22oi_* [[$next getMaster] getName]]} {
  fail "ring_shift\[1\] is not loaded through an a22oi"
}
set term [[$next findITerm B2] getNet]
set term_gate [[driver $term] getInst]
set not_written [[$next findITerm A2] getNet]
if {![string match sg13g2_nor2_* [[$term_gate getMaster] getName]]
    || [[$term_gate findITerm B] getNet] ne $not_written} {
  fail "the write term of ring_shift\[1\] is not NOR(~d\[2\], ~we)"
}
set not_d2 [[$term_gate findITerm A] getNet]
proc port_buffer_output {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [sinks $net] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  fail "no input buffer on $port"
}
set d0 [port_buffer_output {ring_in_data[0]}]
set d2 [port_buffer_output {ring_in_data[2]}]
set inverter [[driver $not_d2] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $d2} {
  fail "[$not_d2 getName] is not the inverse of ring_in_data\[2\]"
}
set target [centre $next]
set best {}
foreach cluster [dict keys $clusters] {
  if {[cluster_has $cluster {a21oi_2 1}]} {
    set reach [distance [cluster_centre $cluster] $target]
    if {$best eq {} || $reach < [lindex $best 0]} {
      set best [list $reach $cluster]
    }
  }
}
if {$best eq {}} {
  fail "no free a21oi spare"
}
set cluster [lindex $best 1]
set write_gate [take_spares $cluster a21oi_2 1]
set write_term [odb::dbNet_create $block eco1_shift_write]
[$next findITerm B2] disconnect
[$next findITerm B2] connect $write_term
wire_spare $write_gate [list A1 $not_d2 A2 $d0 B1 $not_written] $write_term
puts $report "ring_shift\[1\]: spare [$write_gate getName] of cluster $cluster drives [$next getName]/B2, which took [$term getName]"
close $spare_table

global_connect
set changed_instances [eco::changed_instances $block $before]
if {[llength $changed_instances] > 0} {
  fail "instances added or resized: [lrange $changed_instances 0 9]"
}
set nets [eco::changed_nets $block $before]
global_route -end_incremental

# FANOUT
# No register copy over 16 loads, and no changed net over the kit's fanout.
dict for {name count} $extra_loads {
  set inst [$block findInst $name]
  set loads [load_count [[$inst findITerm Q] getNet]]
  puts $report "tapped copy $name: $loads loads"
  if {$loads > $max_register_loads} {
    fail "$name drives $loads loads after the change"
  }
}
foreach net $nets {
  if {[llength [sinks $net]] > $max_net_fanout} {
    fail "[$net getName] has [llength [sinks $net]] loads after the change, the kit allows $max_net_fanout"
  }
}

# INCREMENTAL ROUTE
# Only the changed nets lose their wires. Every other net keeps its wire and,
# for the route, gives up its non-default rule (eco::release_rules), as in the
# ECO round of the flow. A net with a rule that the router still moves stops
# the stage, and so does an antenna violation, since a diode is a new cell.
set wires [eco::wires $block]
set changed_names [lmap net $nets {$net getName}]
foreach net $nets {
  if {[$net getNonDefaultRule] ne "NULL"} {
    fail "the change reaches [$net getName], which has a non-default rule"
  }
}
eco::destroy_wires $block $nets
set held [eco::release_rules $block $nets]
puts $report "kept out of the change: [llength $held] nets with a non-default rule"
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1 -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(ECO1_ROUTE_ITERATIONS)
set violations [detailed_route_num_drvs]
eco::restore_rules $held
global_connect
set antenna_log $::env(REPORTS_DIR)/eco1_antennas.log
set antenna_violations [check_antennas -report_file $antenna_log]

set rewired [eco::rewired_nets $block $wires]
set neighbours [lmap name $rewired {expr {$name in $changed_names ? [continue] : $name}}]
set moved_held [lmap entry $held {
  expr {[[lindex $entry 0] getName] in $rewired ? [[lindex $entry 0] getName] : [continue]}
}]
set unrouted [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
set after_instances [eco::snapshot $block]
set moved {}
dict for {name was} [dict get $before instances] {
  if {![dict exists $after_instances instances $name]} {
    lappend moved "$name removed"
  } elseif {[lrange [dict get $after_instances instances $name] 0 3] ne [lrange $was 0 3]} {
    lappend moved "$name changed"
  }
}
if {[dict size [dict get $after_instances instances]] != [dict size [dict get $before instances]]} {
  lappend moved "instance count [dict size [dict get $before instances]] -> [dict size [dict get $after_instances instances]]"
}

set changes [open $::env(REPORTS_DIR)/eco1_nets.txt w]
puts $changes "# nets whose pins changed\n[join [lsort $changed_names] \n]"
puts $changes "# other nets that the router moved\n[join [lsort $neighbours] \n]"
close $changes
puts $report "changed nets: [llength $nets] ([lsort $changed_names])"
puts $report "routed again: [llength $rewired] nets, [llength $neighbours] of them neighbours ([lsort $neighbours])"
puts $report "detailed route: $violations violations; antennas: $antenna_violations violations"
puts $report "held nets moved: [llength $moved_held]; changed nets left without a wire: [llength $unrouted]"
puts $report "instances added, removed, moved or resized: [llength $moved]"
flush $report
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/eco1_failed.odb
  fail "the route left $violations violations, see $::env(REPORTS_DIR)/eco1_drc.rpt and eco1_failed.odb"
}
if {$antenna_violations > 0} {
  fail "$antenna_violations antenna violations, see $antenna_log; no diode may be added"
}
if {[llength $moved_held] > 0 || [llength $unrouted] > 0 || [llength $moved] > 0} {
  fail "held nets moved: $moved_held; unrouted: $unrouted; instances: [lrange $moved 0 9]"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# CLONE LIST
# The list of release 1.0 with the loads of each copy counted again.
set channel [open $::env(ECO1_BASE_REPORTS)/clone_list.tsv]
set rows [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $::env(REPORTS_DIR)/clone_list.tsv w]
puts $channel [lindex $rows 0]
foreach row [lrange $rows 1 end] {
  set fields [split $row \t]
  set name [lindex $fields 0]
  set counts [list [load_count [[[$block findInst $name] findITerm Q] getNet]]]
  for {set copy 1} {$copy < [llength [split [lindex $fields 2] ,]]} {incr copy} {
    lappend counts [load_count [[[$block findInst ${name}_clone$copy] findITerm Q] getNet]]
  }
  puts $channel [join [lreplace $fields 2 2 [join $counts ,]] \t]
}
close $channel

# AFTER
# Extracted in a session of its own, as in the ECO round of the flow.
eco::extract_apart $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/eco1_routed
eco::summary $report "after"
foreach name [concat $changed_names $neighbours] {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  if {[llength $pins] == 0} {
    continue
  }
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne {}} {
    puts $report [format "setup slack at the loads of %s: %.3f ns" $name $worst]
  }
}
report_checks -path_delay max -corner slow -through [get_nets eco1_*] -format end -group_path_count 20 \
  > $::env(REPORTS_DIR)/eco1_paths.rpt
close $report

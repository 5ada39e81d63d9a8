proc fail {message} {
  puts "metal-eco-check: FAIL, $message"
  exit 1
}

foreach name {ECO_CHECK_DB ECO_CHECK_OUT ECO_CHECK_LAYERS ECO_CHECK_SEED ECO_CHECK_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $::env(ECO_CHECK_DB)]} { fail "no database at $::env(ECO_CHECK_DB)" }
set out $::env(ECO_CHECK_OUT)
file mkdir $out

source [file join [file dirname [info script]] .. flow eco_steps.tcl]
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_CHECK_LAYERS)
set before [eco::snapshot $block]

# SPARE BUFFER
# The first spare buffer by name. A database without spares gets one near the
# load that it will drive (place_spare).
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend spares [$inst getName]
  }
}
set spare [expr {[llength $spares] ? [$block findInst [lindex [lsort $spares] 0]] : {}}]

# NET
# The load pin of a plain signal net (one driver, a cell input, no spare and
# no tie net of the spares) nearest the spare, or without a spare, nearest
# the middle of the core. ECO_CHECK_NET
# names the net instead.
proc signal_loads {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]] || [$net getWire] eq "NULL" || [$net isDoNotTouch]} {
    return {}
  }
  set drivers 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isCore] || [string match spare_* [[$iterm getInst] getName]]} {
      return {}
    }
    switch [$iterm getIoType] {
      OUTPUT { incr drivers }
      INPUT { lappend loads $iterm }
      default { return {} }
    }
  }
  return [expr {$drivers == 1 ? $loads : {}}]
}

if {$spare ne {}} {
  lassign [$spare getLocation] target_x target_y
} else {
  set core [$block getCoreArea]
  set target_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set target_y [expr {([$core yMin] + [$core yMax]) / 2}]
}
set load {}
set best {}
foreach net [$block getNets] {
  if {[info exists ::env(ECO_CHECK_NET)] && $::env(ECO_CHECK_NET) ne "" && [$net getName] ne $::env(ECO_CHECK_NET)} {
    continue
  }
  foreach iterm [signal_loads $net] {
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - $target_x) + abs([$box yCenter] - $target_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set load $iterm
    }
  }
}
if {$load eq {}} { fail "no signal net to take the spare buffer" }
set net [$load getNet]
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"

# A spare of a layout has room above its pins. The one made for a database
# without spares takes the place of a fill cell at least as wide, the nearest
# to LOAD whose site no Metal2 wire or Via1 of another net crosses above the
# new pins, so that no neighbour has to make way for it.
proc place_spare {block load cell name} {
  set master [[ord::get_db] findMaster $cell]
  set box [$load getBBox]
  set load_x [$box xCenter]
  set load_y [$box yCenter]
  set reach 60000
  set sites {}
  foreach inst [$block getInsts] {
    set fill [$inst getMaster]
    if {[$fill getType] ne "CORE_SPACER" || [$fill getWidth] < [$master getWidth]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
    if {$distance < $reach} {
      lappend sites [list $distance $x $y [$inst getOrient]]
    }
  }
  set shapes {}
  dict for {net_name net_shapes} [eco::wires $block] {
    foreach shape $net_shapes {
      lassign $shape layer first second third
      if {$layer eq "Metal2"} {
        lappend shapes [list {*}[lrange $first 0 1] {*}[lrange $second 0 1]]
      } elseif {$layer eq "via" && [string match Via1* $first]} {
        lappend shapes [list $second $third $second $third]
      }
    }
  }
  set shapes [lmap shape $shapes {
    lassign $shape x0 y0 x1 y1
    expr {max($x0, $x1) > $load_x - $reach && min($x0, $x1) < $load_x + $reach
      && max($y0, $y1) > $load_y - $reach && min($y0, $y1) < $load_y + $reach ? $shape : [continue]}
  }]
  remove_fillers
  set spare [odb::dbInst_create $block $master $name]
  foreach site [lsort -integer -index 0 $sites] {
    lassign $site distance x y orient
    $spare setOrient $orient
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    set clear 1
    foreach iterm [$spare getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x0 [expr {[$pin xMin] - 400}]
      set y0 [expr {[$pin yMin] - 400}]
      set x1 [expr {[$pin xMax] + 400}]
      set y1 [expr {[$pin yMax] + 400}]
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {min($sx0, $sx1) <= $x1 && max($sx0, $sx1) >= $x0 && min($sy0, $sy1) <= $y1 && max($sy0, $sy1) >= $y0} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      return $spare
    }
  }
  odb::dbInst_destroy $spare
  return {}
}

# EDIT
# The spare's input joins the net and its output takes over the one load.
global_route -start_incremental
if {$spare eq {}} {
  set spare [place_spare $block $load sg13g2_buf_1 spare_metal_eco_check]
  if {$spare eq {}} { fail "no fill cell near $load_name has room for a spare buffer" }
  eco::legalize $block $before [list [$spare getName]]
  set origin "created for the check"
} else {
  set origin "spare of the layout"
}

# The flow makes the spare gates and their tie nets dont_touch, so that no
# repair takes them. A change that uses one releases it first.
$spare setDoNotTouch 0
set input [$spare findITerm A]
set output [$spare findITerm X]
foreach iterm [list $input $output] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
}
set eco_net [odb::dbNet_create $block metal_eco_check_net]
$load disconnect
$input connect $net
$output connect $eco_net
$load connect $eco_net
global_connect
set nets [eco::changed_nets $block $before]
global_route -end_incremental

# INCREMENTAL ROUTE
set wires [eco::wires $block]
eco::destroy_wires $block $nets
set released [eco::release_rules $block $nets]
detailed_route -output_drc $out/metal_eco_drc.rpt -verbose 1 -or_seed $::env(ECO_CHECK_SEED) \
  -droute_end_iter $::env(ECO_CHECK_ITERATIONS)
eco::restore_rules $released
set violations [detailed_route_num_drvs]
write_db $out/metal_eco.odb

# RESULT
set changed [lmap changed_net $nets {$changed_net getName}]
set rewired [eco::rewired_nets $block $wires]
set untouched [lmap name $rewired {expr {$name in $changed ? [continue] : $name}}]
set unrouted [lmap name $changed {expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}}]
set report [open $out/metal_eco.txt w]
puts $report "database: $::env(ECO_CHECK_DB)"
puts $report "spare: [$spare getName] ([[$spare getMaster] getName], $origin) at\
  [lmap coordinate [$spare getLocation] {format %.2f [expr {$coordinate / double([$block getDbUnitsPerMicron])}]}] um"
puts $report "net: [$net getName], load $load_name moved behind the spare"
puts $report "changed nets: [lsort $changed]"
puts $report "nets routed again: [lsort $rewired]"
puts $report "other nets with a new wire: [lsort $untouched]"
puts $report "changed nets left without a wire: [lsort $unrouted]"
puts $report "detailed route: $violations violations"
close $report

set detail "[$spare getName] into [$net getName], [llength $rewired] of [dict size $wires] nets routed again,\
  $violations violations"
if {$violations > 0} {
  fail "$detail, see $out/metal_eco_drc.rpt"
}
if {[llength $untouched] > 0} {
  fail "$detail, [llength $untouched] nets outside the change have a new wire ([lrange [lsort $untouched] 0 4])"
}
if {[llength $unrouted] > 0} {
  fail "$detail, changed nets without a wire: [lsort $unrouted]"
}
puts "metal-eco-check: pass, $detail, every other wire unchanged"
exit 0

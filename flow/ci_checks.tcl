set failures {}

proc fail {check message} {
  global failures
  lappend failures "$check: $message"
  puts "FAIL $check: $message"
}

foreach name {CI_DB CI_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ci_checks: FAIL $name is unset or names no file"
    exit 1
  }
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every pattern in every object query of the SDC must find something. The
# queries are wrapped while the file is read, and each pattern of a list is
# tried on its own.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::ci_original_$query
  proc $query {args} [string map [list QUERY $query] {
    set patterns [lindex $args end]
    if {[llength $args] > 0 && ![string match -* $patterns] && "-of_objects" ni $args} {
      foreach pattern $patterns {
        if {[llength [::ci_original_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    }
    return [::ci_original_QUERY {*}$args]
  }]
}
read_sdc $::env(CI_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::ci_original_$query $query
}
foreach query $::empty_queries {
  fail constraints "matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# check_setup's own checks, with each offending object listed.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set checks [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach check $checks {
  fail timing_setup "[lindex $check 0] [lrange $check 1 5]"
}

# MACROS
# Placed and locked, on the manufacturing grid, inside the L, and clear of
# each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set die_polygon [$block getDieAreaPolygon]
set core [$block getCoreArea]
set notch_x [$core xMax]
set notch_y [$core yMax]
set points [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [[$points get $i] getX]
  set y [[$points get $i] getY]
  if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "$name at ([$box xMin], [$box yMin]) dbu is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    fail macros "$name lies outside the core of the L"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 8} {
  fail macros "[llength $macros] macros, expected 8"
}

# SUPPLY PINS
# Every supply pin of every instance is on VDD or VSS, and both grids hold
# together. Cells are not yet legal here, so only fixed instances are taken
# into the grid check.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $expected} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail supply "$net grid: $message"
  }
}

if {[llength $failures] > 0} {
  puts "ci_checks: FAIL [llength $failures] findings"
  exit 1
}
puts "ci_checks: PASS constraints, endpoints, macros and supply pins of $::env(CI_DB)"

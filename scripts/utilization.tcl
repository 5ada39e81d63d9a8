
proc fail {message} {
  puts stderr "utilization: FAIL $message"
  exit 1
}

foreach name {UTIL_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(UTIL_DB)]} {
  fail "no database $::env(UTIL_DB)"
}

if {[info exists ::env(UTIL_LEFS)]} {
  foreach lef $::env(UTIL_LEFS) {
    read_lef $lef
  }
}
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SCAN AREA
# A flop counts at the area of its scan twin, since every flop is swapped.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc master_area {master} {
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

# CELLS
set cells 0
set buffers 0
set flops 0
set macros 0
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    incr macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} $name]} {
    continue
  }
  incr cells
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_buf_} $name]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  }
}
set to_um2 [expr {1.0 / ($dbu * $dbu)}]
set cell_area [expr {$cell_area * $to_um2}]
set buffer_area [expr {$buffer_area * $to_um2}]
set macro_area [expr {$macro_area * $to_um2}]

# CORE OF THE L
proc polygon_area {coordinates} {
  set count [expr {[llength $coordinates] / 2}]
  set sum 0.0
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set sum [expr {$sum + [lindex $coordinates [expr {2 * $i}]] * [lindex $coordinates [expr {2 * $j + 1}]]
                   - [lindex $coordinates [expr {2 * $j}]] * [lindex $coordinates [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($sum) / 2}]
}

set core_source database
set coordinates {}
if {[llength [$block getRows]] > 0} {
  set points [[$block getCoreAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend coordinates [expr {[[$points get $i] getX] / double($dbu)}] [expr {[[$points get $i] getY] / double($dbu)}]
  }
  if {[lrange $coordinates 0 1] eq [lrange $coordinates end-1 end]} {
    set coordinates [lrange $coordinates 0 end-2]
  }
} elseif {[info exists ::env(CORE_AREA)]} {
  set core_source CORE_AREA
  set coordinates $::env(CORE_AREA)
} else {
  fail "the database has no floorplan and CORE_AREA is not set"
}
set core_area [polygon_area $coordinates]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set lines {}
lappend lines [format "database              %s" $::env(UTIL_DB)]
lappend lines [format "standard cells        %d (buffers %d, flops %d)" $cells $buffers $flops]
lappend lines [format "cell area             %.0f um2 (flops as scan flops, buffers %.0f um2)" $cell_area $buffer_area]
lappend lines [format "macros                %d, %.0f um2" $macros $macro_area]
lappend lines [format "core area of the L    %.0f um2 (from the %s)" $core_area $core_source]
lappend lines [format "utilization           %.2f %%" [expr {100 * $utilization}]]

# OUTLINE FOR THE TARGET
# W = 1.4 H, the notch is 0.4 W by 0.45 H, and the core is the die less 10
# sites east and west and one row north and south. Solving
# (1.4 H - 9.6) (H - 7.56) - 0.252 H^2 = area for H, the height is then rounded
# to whole rows, and the width and the notch to the nearest site or row.
if {[info exists ::env(UTIL_TARGET)] && $::env(UTIL_TARGET) ne ""} {
  set target $::env(UTIL_TARGET)
  set needed [expr {($cell_area + $macro_area) / $target}]
  set a 1.148
  set b [expr {-(1.4 * 7.56 + 9.6)}]
  set c [expr {9.6 * 7.56 - $needed}]
  set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set row 3.78
  set site 0.48
  set die_h [expr {$row * round($height / $row)}]
  set die_w [expr {$site * round(1.4 * $die_h / $site)}]
  set notch_x [expr {$site * round(0.6 * $die_w / $site)}]
  set notch_y [expr {$row * round(0.55 * $die_h / $row)}]
  set die [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h]
  set core [list 4.8 3.78 [expr {$die_w - 4.8}] 3.78 [expr {$die_w - 4.8}] [expr {$notch_y - 3.78}] \
    [expr {$notch_x - 4.8}] [expr {$notch_y - 3.78}] [expr {$notch_x - 4.8}] [expr {$die_h - 3.78}] 4.8 [expr {$die_h - 3.78}]]
  set rounded [expr {($cell_area + $macro_area) / [polygon_area $core]}]
  lappend lines [format "box for %.1f %%         %.2f by %.2f um (exact H %.1f um, %.2f %% once rounded)" \
    [expr {100 * $target}] $die_w $die_h $height [expr {100 * $rounded}]]
  lappend lines "DIE_AREA  = [lmap value $die {format %.2f $value}]"
  lappend lines "CORE_AREA = [lmap value $core {format %.2f $value}]"
}

foreach line $lines {
  puts $line
}
if {[info exists ::env(UTIL_REPORT)] && $::env(UTIL_REPORT) ne ""} {
  file mkdir [file dirname $::env(UTIL_REPORT)]
  set report [open $::env(UTIL_REPORT) w]
  puts $report [join $lines \n]
  close $report
}

if {[info exists ::env(UTIL_TARGET)] && $::env(UTIL_TARGET) ne ""} {
  set tolerance [expr {[info exists ::env(UTIL_TOLERANCE)] ? $::env(UTIL_TOLERANCE) : 0.5}]
  set miss [expr {100 * ($utilization - $::env(UTIL_TARGET))}]
  if {abs($miss) > $tolerance} {
    fail [format "utilization %.2f %% is %.2f points from the target %.1f %%" \
      [expr {100 * $utilization}] $miss [expr {100 * $::env(UTIL_TARGET)}]]
  }
  puts [format "utilization: PASS %.2f %% within %.1f points of %.1f %%" \
    [expr {100 * $utilization}] $tolerance [expr {100 * $::env(UTIL_TARGET)}]]
}

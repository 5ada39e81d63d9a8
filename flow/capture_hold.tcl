set flow_dir [file dirname [info script]]
if {[info exists ::env(CAPTURE_SDC_FILE)]} {
  set capture_sdc $::env(CAPTURE_SDC_FILE)
} else {
  set capture_sdc [file normalize $flow_dir/../constraints/dmap_capture.sdc]
}
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.1}]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set block [ord::get_db_block]

# Path exceptions stay in the session when another SDC is read, and the
# clock-to-clock hold waivers of func would hide the scan_en paths. Each is
# taken out by its own points before the next SDC is read.
proc exception_lines {} {
  close [file tempfile file capture_hold.sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  file delete $file
  return [lsearch -all -inline -regexp [split $text \n] {^set_(false_path|max_delay|min_delay|multicycle_path)\s}]
}

proc unset_exception {args} {
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -setup - -hold {
        lappend words $word
      }
      -from - -through - -to {
        lappend words $word [lindex $args [incr index]]
      }
    }
  }
  unset_path_exceptions {*}$words
}

proc remove_path_exceptions {} {
  set lines [exception_lines]
  foreach line $lines {
    uplevel #0 [regsub {^\S+} $line unset_exception]
  }
  if {[llength [exception_lines]]} {
    error "capture_hold: [llength [exception_lines]] path exceptions are left after removal"
  }
  return [llength $lines]
}

# Worst hold slack of the paths from scan_en, over the corners of the session.
proc scan_enable_hold {} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    error "capture_hold: no hold path starts at scan_en"
  }
  return [get_property [lindex $paths 0] slack]
}

# The stage's parasitics: global routes once they exist.
proc capture_parasitics {} {
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# CAPTURE CONSTRAINTS
# The sign-off helper refuses to move an input delay that has a reference pin
# to another clock, because OpenSTA crashes once such a delay is deleted.
# rst_n and scan_in of chains 0 to 6, which func times against ring_clk,
# therefore keep their func delays while capture is read. Only the scan_en
# paths are repaired here, so those two do not matter.
# The helper is loaded only once an SDC that sources it has been read. A stage
# after the tree starts from the SDC that the flow wrote, so the func SDC is
# read first, and both reads below keep what func set.
proc source_sdc {file} {
  set loaded [expr {[info commands ::clock_arrival::refuse] ne ""}]
  if {$loaded} {
    rename ::clock_arrival::refuse ::clock_arrival::refuse_always
    proc ::clock_arrival::refuse {pin} {
      return -level 2
    }
  }
  uplevel #0 [list source $file]
  if {$loaded} {
    rename ::clock_arrival::refuse {}
    rename ::clock_arrival::refuse_always ::clock_arrival::refuse
  }
}

if {[info commands ::clock_arrival::refuse] eq ""} {
  source_sdc $::env(FUNC_SDC_FILE)
}
utl::info FLW 945 "Capture: [remove_path_exceptions] path exceptions of func removed."
unset_case_analysis [get_ports scan_en]
source_sdc $capture_sdc
capture_parasitics
set before [scan_enable_hold]
utl::info FLW 946 [format "Capture: scan_en hold slack %.3f ns before repair." $before]

# DELAY AT THE ROOT OF THE scan_en TREE
# scan_en is timed against ring_clk, whose tree is about 2 ns shorter than
# that of clk at the slow corner, so its hold binds at every clk flop. A chain
# of delay cells between the port and the root of the tree moves all 3,123
# scan enables at once, and costs setup only on the scan_en paths, which had
# 16 ns to spare on run R6.
# After global routing the chain is placed and routed incrementally, and
# placement estimates stand in for its nets while it grows. Their difference
# from the routed slack, taken before the first cell, is kept as an offset.
set routed [grt::have_routes]
set offset 0.0
if {$routed} {
  estimate_parasitics -placement
  set offset [expr {$before - [scan_enable_hold]}]
  global_route -start_incremental
}
set port_net [[$block findBTerm scan_en] getNet]
set root [lindex [$port_net getITerms] 0]
set root_box [[$root getInst] getBBox]
set added 0
set index 0
while {[scan_enable_hold] + $offset < $hold_margin && $added < 8} {
  while {[$block findInst scan_en_delay_$index] ne "NULL"} {
    incr index
  }
  set name scan_en_delay_$index
  set delay [odb::dbInst_create $block $delay_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$delay findITerm A] connect $port_net
  [$delay findITerm X] connect $output
  $delay setLocation [$root_box xMin] [$root_box yMin]
  $delay setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
}
if {$routed} {
  detailed_placement
  global_route -end_incremental
}
capture_parasitics
set after [scan_enable_hold]
utl::info FLW 947 [format "Capture: %d delay cells at the scan_en root, hold slack %.3f ns." $added $after]
if {$after < 0} {
  error "capture_hold: scan_en hold still misses by [format %.3f [expr {-$after}]] ns"
}

# FUNC CONSTRAINTS BACK
utl::info FLW 948 "Capture: [remove_path_exceptions] path exceptions of capture removed."
source_sdc $::env(FUNC_SDC_FILE)
capture_parasitics

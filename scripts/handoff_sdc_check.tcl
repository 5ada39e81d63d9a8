# sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
# Fails where a hand-off SDC, read alone with the hand-off netlist, SPEF and
# Liberty, gives a worst slack more than HANDOFF_TOLERANCE_NS from sign-off's.
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/views"}]
set libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# ONE MODE AND CORNER
if {[info exists ::env(HANDOFF_CASE)]} {
  lassign [split $::env(HANDOFF_CASE) /] mode corner
  read_liberty $libraries/sg13g2_stdcell_[dict get $corners $corner].lib
  read_liberty [lindex [glob $libraries/RM_IHPSG13_1P_256x64_c2_bm_bist_${corner}_*.lib] 0]
  read_verilog $views/dmap.v
  link_design dmap
  read_spef $views/dmap_$corner.spef
  read_sdc $views/dmap_${mode}_$corner.sdc
  puts [format "SLACK %.6f %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  exit 0
}

# SIGN-OFF FIGURES
set report [expr {[info exists ::env(HANDOFF_REPORT)] ? $::env(HANDOFF_REPORT) : "build/signoff/dmap/report.json"}]
set tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE_NS)] ? $::env(HANDOFF_TOLERANCE_NS) : 0.005}]
set channel [open $report]
set json [read $channel]
close $channel
set modes [expr {[info exists ::env(HANDOFF_MODES)] ? $::env(HANDOFF_MODES) : "func shift capture"}]

# EVERY MODE AND CORNER
set failed 0
puts [format "%-8s %-5s %-6s %10s %10s %8s" mode corner check hand-off sign-off diff]
foreach mode $modes {
  foreach corner {slow typ fast} {
    set ::env(HANDOFF_CASE) $mode/$corner
    if {[catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output]
        || ![regexp {SLACK (\S+) (\S+)} $output -> setup hold]} {
      puts "$mode $corner: the session failed"
      puts $output
      set failed 1
      continue
    }
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_[dict get $corners $corner]_ns
      if {![regexp "\"$key\": (\[-0-9.eE\]+)" $json -> expected]} {
        puts "$mode $corner $check: $key is missing from $report"
        set failed 1
        continue
      }
      set difference [expr {[set $check] - $expected}]
      set verdict [expr {abs($difference) <= $tolerance ? "" : "FAIL"}]
      if {$verdict ne ""} {
        set failed 1
      }
      puts [format "%-8s %-5s %-6s %10.4f %10.4f %8.4f %s" $mode $corner $check [set $check] $expected $difference $verdict]
    }
  }
}
unset ::env(HANDOFF_CASE)

if {$failed} {
  puts "HAND-OFF SDC CHECK FAIL: tolerance $tolerance ns"
  exit 1
}
puts "HAND-OFF SDC CHECK PASS: tolerance $tolerance ns"

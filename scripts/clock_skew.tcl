proc fail {message} {
    puts "clock-skew $::corner: FAIL, $message"
    exit 1
}

proc nanoseconds {seconds} {
    return [expr {$seconds * 1e9}]
}

set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "?"}]
foreach name {SKEW_CORNER SKEW_DB SKEW_SPEF SKEW_LIBS SKEW_SDC SKEW_REPORT SKEW_INSERTION SKEW_TOLERANCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : ""}]
set spread_reference [expr {[info exists ::env(SKEW_SPREAD_REFERENCE)] ? $::env(SKEW_SPREAD_REFERENCE) : ""}]
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set listed 10

# DESIGN AT ONE CORNER
# Only this corner is loaded, because OpenSTA mixes the corners once several are read.
if {[file rootname [file tail $::env(SKEW_SPEF)]] ne $corner} { fail "$::env(SKEW_SPEF) is not the SPEF of $corner" }
foreach lib $::env(SKEW_LIBS) {
    if {![file exists $lib]} { fail "missing Liberty $lib" }
    read_liberty $lib
}
if {![string match *$corner* [lindex $::env(SKEW_LIBS) 0]]} { fail "[lindex $::env(SKEW_LIBS) 0] is not the standard-cell Liberty of $corner" }
if {![file exists $::env(SKEW_DB)]} { fail "no database at $::env(SKEW_DB)" }
read_db $::env(SKEW_DB)

if {![file exists $::env(SKEW_SPEF)]} { fail "no parasitics at $::env(SKEW_SPEF)" }
if {[catch {exec grep -m1 DIVIDER $::env(SKEW_SPEF)} divider]} { fail "no DIVIDER line in $::env(SKEW_SPEF)" }
sta::set_path_divider [lindex $divider 1]
read_spef $::env(SKEW_SPEF)
sta::set_path_divider /

# A clock net without parasitics would move the arrivals without notice. Drivers whose net has no load
# (dummy loads, open SRAM outputs) carry no wire and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
if {$partial} { fail "$partial drivers are partly without parasitics" }
set loaded_unannotated 0
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    if {!$listing || [string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} { fail "unannotated driver [string trim $line] is not in the design" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded_unannotated }
}
if {$loaded_unannotated} { fail "$loaded_unannotated loaded drivers have no parasitics" }

# Constraints as sign-off reads them, with the tree built and the clocks propagated.
set ::clock_tree_built 1
if {![file exists $::env(SKEW_SDC)]} { fail "no constraints at $::env(SKEW_SDC)" }
source $::env(SKEW_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# CLOCK ARRIVALS
# Every register and SRAM clock pin, at its active edge, midway between early and late as the port budgets
# count it. A path's skew is then its capture pin's arrival less its launch pin's, free of the OCV derate that
# sign-off applies on top.
set arrival [dict create]
set clock_of [dict create]
set clock_pin_of [dict create]
set sram_pins [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        if {[dict size $corners] != 1} { fail "[sta::get_full_name $pin] has [dict size $corners] corners loaded" }
        set name [sta::get_full_name $pin]
        dict set arrival $name [nanoseconds [lindex $corners 1]]
        dict set clock_of $name $clock
        dict set clock_pin_of [sta::get_full_name [$pin instance]] $name
        if {[[[$pin instance] cell] name] eq $sram_master} { dict set sram_pins $name 1 }
    }
}
if {![dict size $arrival]} { fail "no register clock pin has a propagated clock" }

set report [open $::env(SKEW_REPORT) w]
puts $report "Clock skew and insertion, mode func, corner $corner"
puts $report "database $::env(SKEW_DB)"
puts $report "parasitics $::env(SKEW_SPEF)"
puts $report "Liberty $::env(SKEW_LIBS)"
puts $report ""

# FLOORPLAN REGIONS
# The channel of each SRAM pair, the rest of the west column, the corridor, the bay above P3 and the rest east.
set block [ord::get_db_block]
set boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { fail "SRAM [$inst getName] has no bank index" }
    set box [$inst getBBox]
    dict set boxes [expr {$bank / 2}] [expr {$bank % 2}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $boxes] != 4} { fail "found [dict size $boxes] SRAM pairs, not 4" }
set west_edge 0
foreach pair {0 1 2} { set west_edge [expr {max($west_edge, [lindex [dict get $boxes $pair 0] 2])}] }
set east_edge [lindex [dict get $boxes 3 0] 0]
set bay_floor [lindex [dict get $boxes 3 1] 3]

proc region {instance} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance]] }
    if {$inst eq "NULL"} { fail "no instance $instance in the database" }
    if {[[$inst getMaster] getName] eq $::sram_master} { return "its SRAM" }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {pair macros} $::boxes {
        lassign [dict get $macros 0] low_x0 low_y0 low_x1 low_y1
        lassign [dict get $macros 1] high_x0 high_y0 high_x1 high_y1
        if {$x >= min($low_x0, $high_x0) && $x <= max($low_x1, $high_x1) && $y >= $low_y1 && $y <= $high_y0} { return "P$pair channel" }
    }
    if {$x <= $::west_edge} { return "west column outside a channel" }
    if {$x < $::east_edge} { return corridor }
    if {$y > $::bay_floor} { return bay }
    return "east of the corridor"
}

proc unit {pin} {
    set pin [string map {\\ {}} $pin]
    if {[regexp {^(g_\w+\[\d+\])\.} $pin -> name] || [regexp {^([^.]+)\.} $pin -> name]} { return $name }
    return top
}

proc group {pin} {
    return "[unit $pin] in [region [file dirname $pin]]"
}

# INSERTION AND SPREAD
set failed 0
set references $::env(SKEW_INSERTION)
foreach clock [lsort [dict keys $references]] {
    set times {}
    dict for {pin clock_name} $clock_of {
        if {$clock_name eq $clock && ![dict exists $sram_pins $pin]} { lappend times [dict get $arrival $pin] }
    }
    if {![llength $times]} { fail "$clock reaches no register" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set reference [dict get $references $clock]
    set offset [expr {$mean - $reference}]
    set verdict [expr {abs($offset) <= $::env(SKEW_TOLERANCE) ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    set line [format "clock-skew %s insertion %s: %s, mean %.3f ns over %d register clock pins, %+.3f ns against %.3f ns (within %g)" \
        $corner $clock $verdict $mean [llength $times] $offset $reference $::env(SKEW_TOLERANCE)]
    puts $line
    puts $report $line
    set beside [expr {$clock eq "clk" && $spread_reference ne "" ? [format ", release 1.0 %.3f ns" $spread_reference] : ""}]
    set line [format "clock-skew %s spread %s: %.3f ns, arrival %.3f to %.3f ns%s" $corner $clock [expr {$high - $low}] $low $high $beside]
    puts $line
    puts $report $line

    # Arrival by region, and by unit within a region in the report alone
    set by_region [dict create]
    set by_group [dict create]
    dict for {pin clock_name} $clock_of {
        if {$clock_name ne $clock || [dict exists $sram_pins $pin]} continue
        dict lappend by_region [region [file dirname $pin]] [dict get $arrival $pin]
        dict lappend by_group [group $pin] [dict get $arrival $pin]
    }
    foreach {table channels} [list $by_region [list stdout $report] $by_group [list $report]] {
        foreach name [lsort [dict keys $table]] {
            set times [dict get $table $name]
            set line [format "clock-skew %s arrival %s, %s: %d register clock pins, %.3f to %.3f ns, mean %.3f ns" $corner $clock \
                $name [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
            foreach channel $channels { puts $channel $line }
        }
    }
}

# TIMED ENDPOINTS
# One path to every endpoint of every path group, read out before the next search frees it.
set endpoints [dict create]
set ports_ending 0
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} { incr ports_ending; continue }
    set start [get_property $end startpoint]
    dict lappend endpoints [sta::get_full_name $pin] [list [$end check_role] [sta::get_full_name $start]]
}
if {![dict size $endpoints]} { fail "no timed endpoint" }

# REGISTER PAIRS
# Every startpoint in the fan-in cone of every endpoint, over the arcs that the case analysis leaves enabled.
set pairs [dict create]
set counts [dict create core 0 sram 0 gate 0 crossing 0 port 0]
set gates [dict create]
foreach endpoint [dict keys $endpoints] {
    set pin [get_pins $endpoint]
    set instance [sta::get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance]} {
        set capture [dict get $clock_pin_of $instance]
        set kind [expr {[dict exists $sram_pins $capture] ? "sram" : "core"}]
    } elseif {[string match *lgcp* [[[$pin instance] cell] name]]} {
        set capture $instance/CLK
        if {![dict exists $gates $capture]} {
            set rising [::clock_arrival::at_vertex [lindex [[get_pins $capture] vertices] 0] rise]
            if {[dict size $rising] != 1} { fail "clock gate pin $capture has no single clock" }
            dict set gates $capture 1
            dict set arrival $capture [nanoseconds [lindex [dict get $rising [lindex $rising 0]] 1]]
            dict set clock_of $capture [lindex $rising 0]
        }
        set kind gate
    } else {
        fail "endpoint $endpoint is on neither a register, an SRAM nor a clock gate"
    }
    set starts [dict create]
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        if {[$start is_top_level_port]} { dict incr counts port; continue }
        set launch [sta::get_full_name $start]
        if {![dict exists $arrival $launch]} { fail "startpoint $launch of $endpoint has no clock arrival" }
        dict set starts $launch 1
    }
    foreach path [dict get $endpoints $endpoint] {
        lassign $path role worst_start
        if {[dict exists $arrival $worst_start] && ![dict exists $starts $worst_start]} {
            fail "the fan-in of $endpoint misses $worst_start, the start of its worst path"
        }
    }
    foreach launch [dict keys $starts] {
        set key [list $launch $capture]
        if {[dict exists $pairs $key]} continue
        if {[dict get $clock_of $launch] ne [dict get $clock_of $capture]} {
            set pair_kind crossing
        } elseif {$kind eq "core" && [dict exists $sram_pins $launch]} {
            set pair_kind sram
        } else {
            set pair_kind $kind
        }
        dict incr counts $pair_kind
        dict set pairs $key [list $pair_kind [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}] $endpoint]
    }
}
set line [format "clock-skew %s coverage: %d endpoints, %d register pairs held to the bar, %d with an SRAM, %d into clock gates, %d between clk and ring_clk left out, %d port startpoints and %d port endpoints left out" \
    $corner [dict size $endpoints] [dict get $counts core] [dict get $counts sram] [dict get $counts gate] \
    [dict get $counts crossing] [dict get $counts port] $ports_ending]
puts $line
puts $report $line

# WORST PAIRS
# Each listed pair is searched again from its launch pin, so that only pairs with a timed path are listed and
# judged. At most this many searches are made before the verdict counts as undecided.
set searches_left 400
proc confirm {launch endpoint} {
    incr ::searches_left -1
    set found [sta::find_timing_paths -from [get_pins $launch] -to [get_pins $endpoint] -path_delay max -group_path_count 1]
    if {![llength $found]} { return "" }
    set end [lindex $found 0]
    return [format "%s slack %.3f" [$end check_role] [nanoseconds [$end slack]]]
}

set over [dict create]
foreach kind {core sram gate} {
    set ranked {}
    dict for {key value} $pairs {
        lassign $value pair_kind skew endpoint
        if {$pair_kind eq $kind} { lappend ranked [list [expr {abs($skew)}] $skew {*}$key $endpoint] }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set bar [expr {$kind eq "core" && $limit ne ""}]
    set shown 0
    set untimed 0
    set worst_timed ""
    foreach entry $ranked {
        lassign $entry size skew launch capture endpoint
        set beyond [expr {$bar && $size > $limit}]
        if {$shown >= $listed && !($beyond && $worst_timed eq "")} break
        if {$searches_left <= 0} {
            if {$beyond && $worst_timed eq ""} { fail "the timed paths of [llength $ranked] $kind pairs could not be confirmed within the search budget" }
            break
        }
        set slack [confirm $launch $endpoint]
        if {$slack eq ""} { incr untimed; continue }
        if {$worst_timed eq ""} { set worst_timed $skew }
        if {$shown < $listed} {
            incr shown
            set line [format "clock-skew %s %s %2d: %+.3f ns, launch %s (%s, %.3f ns), capture %s (%s, %.3f ns), endpoint %s, %s ns" \
                $corner $kind $shown $skew $launch [group $launch] [dict get $arrival $launch] \
                $capture [group $capture] [dict get $arrival $capture] $endpoint $slack]
            puts $line
            puts $report $line
        }
    }
    if {$untimed} {
        set line "clock-skew $corner $kind: $untimed pairs of the fan-in had no timed path and are not listed"
        puts $line
        puts $report $line
    }
    if {$kind eq "core"} {
        set count 0
        foreach entry $ranked {
            lassign $entry size skew launch capture
            if {$limit eq "" || $size <= $limit} break
            incr count
            set groups "[group $capture] from [group $launch]"
            if {![dict exists $over $groups]} { dict set over $groups [list 0 $skew] }
            dict set over $groups [list [expr {[lindex [dict get $over $groups] 0] + 1}] [lindex [dict get $over $groups] 1]]
        }
        if {$bar} {
            if {$worst_timed eq ""} { fail "no timed register pair to judge" }
            set verdict [expr {abs($worst_timed) <= $limit ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} { set failed 1 }
            set line [format "clock-skew %s skew: %s, worst %+.3f ns against %.3f ns, %d register pairs beyond" \
                $corner $verdict $worst_timed $limit $count]
        } else {
            set line [format "clock-skew %s skew: worst %+.3f ns, no bar at this corner" $corner [lindex $ranked 0 1]]
        }
        puts $line
        puts $report $line
    }
}

# GROUPS BEYOND THE BAR
# Capture group first, counted over every register pair of the fan-in beyond the bar.
set ranked_groups {}
dict for {groups figures} $over { lappend ranked_groups [list {*}$figures $groups] }
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked_groups] 0 14] {
    set line [format "clock-skew %s beyond: %5d pairs, worst %+.3f ns, capture %s" $corner {*}$entry]
    puts $line
    puts $report $line
}
close $report

if {$failed} { exit 1 }

proc fail {message} {
    puts stderr "stage_report: $message"
    exit 1
}

proc nanoseconds {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc worst_path {starts ends} {
    set worst ""
    set paths [find_timing_paths -from $starts -to $ends -path_delay max \
                   -group_path_count [llength $ends] -endpoint_path_count 1]
    foreach path $paths {
        if {[$path check_role] ne "setup"} continue
        set delay [nanoseconds [$path data_arrival_time]]
        if {$worst eq "" || $delay > [lindex $worst 0]} {
            set start [[[$path path] start_path] pin]
            set worst [list $delay [nanoseconds [$path slack]] $start [$path pin] [nanoseconds [$path margin]]]
        }
    }
    return $worst
}

proc line {row widths} {
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    return [string trimright [join $cells "  "]]
}

foreach name {STAGE_DB STAGE_SDC STAGE_LIBS STAGE_RTL STAGE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set tree_built [expr {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)}]

# EXPECTED STAGES
# Every stage that the RTL assigns a register to must show up in the database with a path.
set expected {}
foreach file $::env(STAGE_RTL) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match stage} [regexp -all -inline {\ms([0-9]{2})_\w+(?:\[[^\]]*\])*\s*<=} $text] {
        dict set expected $stage 1
    }
}
if {![dict size $expected]} { fail "no s<NN>_ register is assigned in $::env(STAGE_RTL)" }

# DESIGN AND PARASITICS
foreach lib $::env(STAGE_LIBS) {
    if {![file exists $lib]} { fail "missing Liberty $lib" }
    read_liberty $lib
}
if {![file exists $::env(STAGE_DB)]} { fail "missing database $::env(STAGE_DB)" }
read_db $::env(STAGE_DB)

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fail "$unplaced instances of $::env(STAGE_DB) are not placed" }

# The SDC is read without clock_tree_built, so the clocks stay ideal and every arrival counts from the launch edge.
read_sdc $::env(STAGE_SDC)

if {$spef ne ""} {
    if {![file exists $spef]} { fail "missing parasitics $spef" }
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CLOCK PIN SLEW
# Ideal clocks would launch every register with a sharp edge. Once the tree is built, give each clock the mean
# slew that its tree delivers to the register clock pins, so that clock-to-output delays stay true.
if {$tree_built} {
    set_propagated_clock [all_clocks]
    foreach clock [all_clocks] {
        set total 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set vertex [lindex [$pin vertices] 0]
            set total [expr {$total + [$vertex slew rise max]}]
            incr count
        }
        set slews([get_name $clock]) [expr {$count ? $total / $count : 0.0}]
    }
    unset_propagated_clock [all_clocks]
    foreach {name slew} [array get slews] {
        set_clock_transition [nanoseconds $slew] [get_clocks $name]
    }
    set edges "ideal clocks with the tree's mean clock-pin slew ([format %.3f [nanoseconds $slews(clk)]] ns on clk)"
} else {
    set edges "ideal clocks with sharp edges"
}

# WINDOW
set period [get_property [get_clocks clk] period]
set lowest [expr {$period / 2.0}]
set highest $period

# REGISTERS BY STAGE
# The SRAMs latch the context address and the write of the update, so their inputs end a stage of their own.
set stages {}
foreach inst [all_registers -clock clk -cells] {
    set name [get_full_name $inst]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        dict lappend stages SRAM $inst
    } elseif {[regexp {(?:^|[./])s([0-9]{2})_[^./]*$} $name -> stage]} {
        dict lappend stages $stage $inst
    }
}

# WORST PATH OF EACH STAGE
# Scan inputs, clocks and asynchronous pins are left out, so each endpoint is a functional data pin. The input
# register has no register behind it. Its path comes from the symbol port, counts the input delay and is held
# to the port budget rather than to the window.
set starts [all_registers -clock clk -clock_pins]
set rows {}
set measured {}
set failures 0
foreach stage [lsort [dict keys [dict merge $expected $stages]]] {
    set label [expr {$stage eq "SRAM" ? "SRAM write" : "s$stage"}]
    if {![dict exists $stages $stage]} {
        lappend rows [list $label - - - - - - "no register in the database"]
        incr failures
        continue
    }
    set ends {}
    foreach inst [dict get $stages $stage] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {SCD SCE RESET_B SET_B}} continue
            if {[sta::is_clock $pin]} continue
            lappend ends $pin
        }
    }
    set worst [expr {[llength $ends] ? [worst_path $starts $ends] : ""}]
    set verdict ""
    # The input register takes its data from the symbol port, so its stage is the port budget. The only
    # register path into it is the hold enable, which is control and is not judged against the window.
    if {$stage eq "00" && [llength $ends]} {
        set worst [worst_path [all_inputs] $ends]
        set verdict "from a port, not judged"
    }
    if {$worst eq "" && [llength $ends]} {
        set worst [worst_path [all_inputs] $ends]
        set verdict "from a port, not judged"
    }
    if {$worst eq ""} {
        lappend rows [list $label - - - - - - "no register-to-register path"]
        incr failures
        continue
    }
    lassign $worst delay slack start_pin end_pin margin

    # The write data into A_DIN is the longest SRAM input. Should another input ever be longer, the row is
    # named after that pin instead.
    if {$stage eq "SRAM" && ![string match A_DIN* [get_property $end_pin lib_pin_name]]} {
        set label "SRAM [get_property $end_pin lib_pin_name]"
    }
    if {$verdict eq "" && $delay < $lowest} {
        set verdict "under half the period"
        incr failures
    } elseif {$verdict eq "" && $delay > $highest} {
        set verdict "over the period"
        incr failures
    } elseif {$verdict eq ""} {
        set verdict "within"
    }
    lappend rows [list $label [format %.3f $delay] [format %.3f $slack] setup skew \
                      [get_full_name $start_pin] [get_full_name $end_pin] $verdict]
    dict set measured [expr {[llength $rows] - 1}] [list $start_pin $end_pin $margin]
}

# SETUP TIME AND SKEW
# Each worst path is timed again on the propagated tree, so that its setup time sees the true clock slew at the
# capture pin. OpenSTA's skew of a check counts the setup uncertainty in. The uncertainty is cleared for this pass,
# which leaves capture minus launch clock-pin arrival with the common path pessimism removed.
if {$tree_built} {
    foreach clock [all_clocks] { unset_clock_transition $clock }
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_propagated_clock [all_clocks]
}
set gaps 0
dict for {index measure} $measured {
    lassign $measure start_pin end_pin setup
    set skew ideal
    if {$tree_built} {
        set setup missing
        set skew missing
        set paths {}
        catch { set paths [find_timing_paths -through $start_pin -to $end_pin -path_delay max] }
        set path [lindex $paths 0]
        if {$path ne "" && [$path is_check] && [$path check_role] eq "setup"} {
            set margin [$path margin]
            set offset [expr {-[$path clk_skew]}]
            if {[string is double -strict $margin] && abs($margin) < 1e-6} { set setup [nanoseconds $margin] }
            if {[string is double -strict $offset] && abs($offset) < 1e-6} { set skew [nanoseconds $offset] }
        }
    }
    set row [lindex $rows $index]
    foreach column {3 4} value [list $setup $skew] {
        if {$value eq "missing"} {
            incr gaps
        } elseif {$value ne "ideal"} {
            set value [format %.3f $value]
        }
        lset row $column $value
    }
    lset rows $index $row
}

# TABLE
set heading [list stage "delay (ns)" "slack (ns)" "setup (ns)" "skew (ns)" start end result]
set widths {}
foreach column {0 1 2 3 4 5 6 7} {
    set width [string length [lindex $heading $column]]
    foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
    lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]

set table {}
lappend table "Database [file tail $::env(STAGE_DB)], parasitics $parasitics, slow corner, $edges."
lappend table "Window [format %.3f $lowest] to [format %.3f $highest] ns of data delay from the launching clock pin."
if {$tree_built} {
    lappend table "Setup time and skew of the same paths on the propagated tree. The skew is the capture minus the launch clock-pin arrival"
    lappend table "as the setup check takes them, with the common path pessimism removed. A path from a port is launched by the clock edge at the port."
} else {
    lappend table "Setup time of the same paths. The database has no clock tree, so the skew is not measured."
}
lappend table ""
lappend table $rule
lappend table [line $heading $widths]
lappend table $rule
foreach row $rows { lappend table [line $row $widths] }
lappend table $rule
set table [join $table "\n"]

file mkdir [file dirname $::env(STAGE_OUT)]
set handle [open $::env(STAGE_OUT) w]
puts $handle $table
close $handle
puts $table

set verdicts {}
if {$failures} { lappend verdicts "$failures of [llength $rows] stages outside the window or without a path" }
if {$gaps} { lappend verdicts "$gaps setup or skew values missing" }
if {[llength $verdicts]} { fail [join $verdicts ", "] }
puts "stage_report: every judged stage lies within the window"

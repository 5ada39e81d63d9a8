foreach name {EM_DB EM_SHAPES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "em-check: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(EM_DB)]} {
    puts "em-check: FAIL, no database at $::env(EM_DB)"
    exit 1
}
read_db $::env(EM_DB)
set block [ord::get_db_block]
set out [open $::env(EM_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"

proc rect {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SUPPLY METAL
# Every shape that the grid analysis builds its network from: special wires and vias, the block's own pins,
# and the supply pins of the cells and macros.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    puts $out "net $name"

    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out "shape $name [[$box getTechLayer] getName] [rect $box]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach cut [$via getBoxes] {
                set layer [$cut getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
                lappend cuts [expr {$x + ([$cut xMin] + [$cut xMax]) / 2}],[expr {$y + ([$cut yMin] + [$cut yMax]) / 2}]
                set cut_layer [$layer getName]
            }
            if {![llength $cuts]} {
                puts "em-check: FAIL, via [$via getName] of $name at $x $y has no cut"
                exit 1
            }
            puts $out "via $name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $x $y [join $cuts { }]"
            foreach enclosure [$via getBoxes] {
                set layer [$enclosure getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                puts $out "shape $name [$layer getName] [expr {$x + [$enclosure xMin]}] [expr {$y + [$enclosure yMin]}]\
                    [expr {$x + [$enclosure xMax]}] [expr {$y + [$enclosure yMax]}]"
            }
        }
    }

    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out "shape $name [[$box getTechLayer] getName] [rect $box]"
            }
        }
    }

    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getType] ne "ROUTING"} continue
            puts $out "shape $name [$layer getName] [rect $box]"
        }
    }
}
close $out

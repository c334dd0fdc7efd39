set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $::env(OUTPUT) w]

proc um {value} {
    return [format %.2f [expr {$value / $::units}]]
}

proc box_um {box} {
    return "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
}

# OUTLINE
puts $report "die [um [$die dx]] x [um [$die dy]] um"
puts $report "core [box_um $core]"
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq "Metal1"} {
        puts $report "keep-out [um [$box getDX]] x [um [$box getDY]] um, [box_um $box]"
    }
}

# PINS
# Grouped by edge, layer and bus, with the span along the edge
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    regsub {\[\d+\]$} [$bterm getName] {} port
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set edge north
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            dict lappend groups [list $edge [[$box getTechLayer] getName] $port] $position
        }
    }
}
foreach key [lsort [dict keys $groups]] {
    set positions [lsort -integer [dict get $groups $key]]
    puts $report [format "pins %-6s %-7s %-12s %3d from %8s to %8s um" {*}$key [llength $positions] \
        [um [lindex $positions 0]] [um [lindex $positions end]]]
}

# SUPPLY STRAPS
# Metal5 pieces shorter than 100 um are joins to the rails, not straps
foreach net {VDD VSS} {
    foreach layer {TopMetal1 Metal5} {
        set centres {}
        set widths {}
        set extents {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {$layer eq "TopMetal1"} {
                    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend widths [um [$box getDX]]
                    lappend extents "[um [$box yMin]]-[um [$box yMax]]"
                } elseif {[$box getDX] > 100 * $::units} {
                    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                    lappend widths [um [$box getDY]]
                }
            }
        }
        set centres [lsort -integer -unique $centres]
        set pitches [lsort -unique [lmap first [lrange $centres 0 end-1] second [lrange $centres 1 end] {um [expr {$second - $first}]}]]
        puts $report "straps $net $layer: [llength $centres] at [um [lindex $centres 0]] to [um [lindex $centres end]] um,\
            widths [lsort -unique $widths] um, pitches $pitches um"
        if {$layer eq "TopMetal1"} {
            puts $report "straps $net $layer spans: [lsort -unique $extents] um"
        }
    }
}

# SRAMS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $report "sram [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_um [$inst getBBox]]"
    }
}
close $report

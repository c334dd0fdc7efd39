set results $::env(VIEW_RESULTS)
set output $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)

read_db $results/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]

proc um {value} {
    return [format %.3f [expr {$value / double($::units)}]]
}

# NETLISTS
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill $output/$name.v
write_verilog -include_pwr_gnd -remove_cells $fill $output/${name}_power.v

# ABSTRACT
# Clock pins are marked USE CLOCK for the chip's tree builder. The change
# stays in this session and is never written to the database.
foreach port {clk_smp clk_mgmt} {
    [$block findBTerm $port] setSigType CLOCK
}
write_abstract_lef $output/$name.raw.lef

# KEEP-OUT
# The database blocks the corner on every layer to keep the block's own
# cells and wires out. In the abstract the corner must stay open instead,
# because the chip places the fuse bank and routes to it there.
set die [$block getDieArea]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $keepout]} {
    error "no obstruction at the north-east corner of the die"
}
lassign $keepout keepout_left keepout_bottom

# Outline less the keep-out, as two rectangles
set outline [list \
    [list [$die xMin] [$die yMin] [$die xMax] $keepout_bottom] \
    [list [$die xMin] $keepout_bottom $keepout_left [$die yMax]]]

# Pieces of a rectangle that lie outside a box
proc subtract {rect box} {
    lassign $rect left bottom right top
    lassign $box box_left box_bottom box_right box_top
    if {$box_left >= $right || $box_right <= $left || $box_bottom >= $top || $box_top <= $bottom} {
        return [list $rect]
    }
    set pieces {}
    if {$box_bottom > $bottom} {
        lappend pieces [list $left $bottom $right $box_bottom]
    }
    if {$box_top < $top} {
        lappend pieces [list $left $box_top $right $top]
    }
    set middle_bottom [expr {max($bottom, $box_bottom)}]
    set middle_top [expr {min($top, $box_top)}]
    if {$box_left > $left} {
        lappend pieces [list $left $middle_bottom $box_left $middle_top]
    }
    if {$box_right < $right} {
        lappend pieces [list $box_right $middle_bottom $right $middle_top]
    }
    return $pieces
}

# Pin shapes of every port, signal and supply, by layer
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach net {VDD VSS} {
    if {![llength [[$block findBTerm $net] getBPins]]} {
        error "$net has no pin"
    }
}

# OBSTRUCTIONS
# Metal1 to TopMetal1 are the block's over its whole outline. Each layer is
# covered except the keep-out and a cut around every pin on that layer, one
# minimum spacing wide, so that the chip can reach the pins. The OVERLAP
# shape gives placers the true outline.
set obstructions "  OBS\n"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set rects $outline
    if {[dict exists $pin_boxes $layer_name]} {
        foreach box [dict get $pin_boxes $layer_name] {
            lassign $box left bottom right top
            set cut [list [expr {$left - $spacing}] [expr {$bottom - $spacing}] [expr {$right + $spacing}] [expr {$top + $spacing}]]
            set pieces {}
            foreach rect $rects {
                lappend pieces {*}[subtract $rect $cut]
            }
            set rects $pieces
        }
    }
    append obstructions "    LAYER $layer_name ;\n"
    foreach rect $rects {
        append obstructions "      RECT [join [lmap value $rect {um $value}]] ;\n"
    }
}
set corners [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] $keepout_bottom \
    $keepout_left $keepout_bottom $keepout_left [$die yMax] [$die xMin] [$die yMax]]
append obstructions "    LAYER OVERLAP ;\n      POLYGON [join [lmap value $corners {um $value}]] ;\n  END\n"

# The abstract's own obstructions follow the routed shapes and cover the
# keep-out, so they are replaced as a whole.
set file [open $output/$name.raw.lef]
set text [read $file]
close $file
if {![regexp -indices "\n  OBS\n.*?\n  END\n" $text section]} {
    error "no obstruction section in the abstract"
}
set text [string replace $text [expr {[lindex $section 0] + 1}] [lindex $section 1] $obstructions]

# ANTENNA AREAS
# The abstract carries no antenna data, so the chip's checker would see the
# wires to the block's inputs end on nothing. Each pin gets the gate and
# diffusion areas of the cell pins on its net, from the kit's LEF.
set areas {}
foreach lef [concat $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)] {
    set file [open $lef]
    foreach line [split [read $file] \n] {
        if {[regexp {^MACRO (\S+)} $line -> macro] || [regexp {^  PIN (\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind value]} {
            set known [expr {[dict exists $areas $macro $pin $kind] ? [dict get $areas $macro $pin $kind] : 0.0}]
            dict set areas $macro $pin $kind [expr {max($known, $value)}]
        }
    }
    close $file
}
set protected 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set sums {GATE 0.0 DIFF 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
        set macro [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        foreach kind {GATE DIFF} {
            if {[dict exists $areas $macro $pin $kind]} {
                dict set sums $kind [expr {[dict get $sums $kind] + [dict get $areas $macro $pin $kind]}]
            }
        }
    }
    set lines ""
    foreach kind {GATE DIFF} {
        if {[dict get $sums $kind] > 0} {
            append lines [format "    ANTENNA%sAREA %.4f ;\n" $kind [dict get $sums $kind]]
        }
    }
    set header "\n  PIN [$bterm getName]\n"
    set start [string first $header $text]
    set use [string first "    USE " $text $start]
    if {$start < 0 || $use < 0} {
        error "no pin [$bterm getName] in the abstract"
    }
    set end [string first \n $text $use]
    set text [string range $text 0 $end]$lines[string range $text $end+1 end]
    if {$lines ne ""} {
        incr protected
    }
}
puts "Antenna areas on $protected of [llength [$block getBTerms]] pins"

set file [open $output/$name.lef w]
puts -nonewline $file $text
close $file
file delete $output/$name.raw.lef
puts "Keep-out [um [expr {[$die xMax] - $keepout_left}]] x [um [expr {[$die yMax] - $keepout_bottom}]] um, left open"

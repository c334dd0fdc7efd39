# Extraction rewrites the wires it reads, and the detailed router then stops
# on non-orthogonal segments (DRT-1010). It runs in a session of its own.
exec openroad -exit -no_init -threads $::env(NUM_CORES) flow/extract.tcl >@stdout 2>@stderr

source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_RESULTS)/6_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DATABASE
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_route.$corner.spef
}

# ROUTING RESOURCES
# As in the routing stage, which the incremental global route must repeat.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CELLS AND NETS BEFORE THE REPAIR
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# TIMING REPAIR
global_route -start_incremental

# CLOCK LEAVES AFTER ROUTING
# The clock tree stage sizes each leaf with placement parasitics. In run 020
# two leaves of the up capture read gate, whose registers lie on both sides
# of an SRAM pair, drove 0.262 ns at the slow corner once routed (161 ps at
# the typical corner, against 150). A leaf whose register clock pins see more
# than 0.21 ns at the slow corner with the routed parasitics, about 135 ps at
# the typical corner, takes the next larger buffer.
set leaf_upsizes 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    set size [regsub {^sg13g2_buf_} [[$buffer getMaster] getName] {}]
    if {$size ni {2 4}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
            set pins {}
            break
        }
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach next {4 8} {
        if {![llength $pins] || $next <= $size} {
            continue
        }
        set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$worst <= 0.21} {
            break
        }
        replace_cell [$buffer getName] sg13g2_buf_$next
        incr leaf_upsizes
    }
}
puts "Clock leaves upsized after routing: $leaf_upsizes"

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03

# LEGALIZATION
# Only new and resized cells may move. The others are locked for the
# detailed placer and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
# A net is rerouted when its pins changed or one of its cells moved or
# changed size. The incremental global route has removed the wires of the
# nets it marked, and this removes any that it missed.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
set wires_destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_destroyed
    }
}
puts "Nets rerouted: [dict size $touched], wires removed: $wires_destroyed"
global_route -end_incremental -congestion_report_file $reports/6_repair_congestion.rpt

# FILL
# As in the routing stage, fill goes in ahead of detailed routing.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# DETAILED ROUTE
set drc_report $reports/6_repair_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 20
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/6_repair_antennas.rpt
set antennas [ant::antenna_violation_count]
check_placement -verbose
write_db $results/6_repair.odb

set report [open $reports/6_repair.rpt w]
puts $report "Repair: [dict size $touched] nets rerouted"
puts $report "Detailed route: $violations violations, $antennas antenna violations"
close $report

# Extraction rewrites the wires it reads, and the detailed router then stops
# on non-orthogonal segments (DRT-1010). It runs in a session of its own.
exec openroad -exit -no_init -threads $::env(NUM_CORES) flow/extract.tcl >@stdout 2>@stderr

source flow/load.tcl
source flow/spares.tcl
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
# Master, place and orientation of every cell, and the pins of every net,
# so that the route below can tell what the repair changed.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
proc take_snapshot {} {
    global block cells_before pins_before
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [net_pins $net]
        }
    }
}
remove_fillers
take_snapshot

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

# LOAD ON THE ROUTED WIRES
# The routing stage repairs load with a 20% margin on global-route
# estimates. In run 027 a reset buffer that served both copies of three
# bridge registers, 950 um apart, extracted at 320 fF against 300. Load and
# slew are repaired again here on the routed parasitics.
# The nets that this makes have no extracted parasitics, and the timer took
# them as bare pins: in run 028 a new 1x buffer in the scan enable tree
# drove 0.18 pF once routed, 0.69 ns over the tree's bound. They are
# estimated from placement, under the extracted figures of the rest.
if {[catch {repair_design -slew_margin 5 -cap_margin 5} message]} {
    puts "Load repair on the routed wires stopped: $message"
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_route.$corner.spef
}

repair_timing -setup -setup_margin 0.05 -repair_tns 100

# GATE ENABLE DRIVERS
# Each gate enable is held to the slack that release 1.1 left, whose least
# was +0.306 ns. In run 020 the downstream correlator's enable came from a
# 1x nand4, the only size there is, on 50 fF of wire, with 0.93 ns of slew at
# the gate and so a long setup time. An enable driver whose gate pin sees
# more than 0.5 ns at the slow corner gets a 4x buffer beside it.
set dbu [$block getDefUnits]
set enable_buffers 0
foreach pin [get_pins -hierarchical *u_cell/GATE] {
    if {[get_property $pin slew_max] <= 0.5} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    incr enable_buffers
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name enable_buffer_$enable_buffers -net_name enable_net_$enable_buffers \
        -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "Gate enables buffered: $enable_buffers"

# MARGINS OF THE REPAIR
# Two groups of paths keep more slack than the common 0.05 ns margin: the
# gate enables (+0.306 ns, above) and the select and swap paths that the
# second late change patches (+0.683 ns in release 1.1). For this session
# only, their capture pins take more setup uncertainty, which on a pin
# replaces the clock's 0.2 ns. The flow constraints stay as they are,
# because at global route these paths read 0.6 ns worse than routed. The
# pass only sizes cells, since rebuffering under the incremental route
# stopped with RSZ-0074 (run 023).
set_clock_uncertainty -setup 0.5 [get_pins -hierarchical *u_cell/CLK]
set_clock_uncertainty -setup 0.85 [get_pins {*.u_coef.select_reg*/CLK u_regs.*swap_*/CLK}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

repair_timing -hold -hold_margin 0.03

# CLOCK BUFFERS WITH REGISTER LOADS
# An 8x buffer of the tree that drives register clock pins beside other
# buffers is no leaf for the step above. In run 022 one such net, which
# crosses the up correlator's products, gave 150.6 ps at the typical corner
# against 150. It takes the 16x buffer where its register pins see more than
# 0.21 ns at the slow corner. Every net is timed before any buffer changes,
# and this comes after the timing repair, because a 16x buffer resized under
# the incremental route stopped repair_timing with RSZ-0074 (run 022).
set strong_buffers {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_8"} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
                && [$master findMTerm GCLK] eq "NULL"} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $pins] && [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]] > 0.21} {
        lappend strong_buffers [[$driver getInst] getName]
    }
}
foreach name $strong_buffers {
    replace_cell $name sg13g2_buf_16
}
puts "Clock buffers with register loads upsized to 16x: [llength $strong_buffers]"

# ROUTE OF THE CHANGES
# Legalization, wires of the changed nets, fill and detailed route, with
# antenna rounds. It runs after the repair and again after each hold round
# below.
proc route_changes {} {
    global block cells_before pins_before reports touched
    spare_restore $block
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
}
route_changes

set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/6_repair_antennas.rpt
set antennas [ant::antenna_violation_count]
check_placement -verbose
write_db $results/6_repair.odb

set report [open $reports/6_repair.rpt w]
puts $report "Repair: [dict size $touched] nets rerouted"
puts $report "Detailed route: $violations violations, $antennas antenna violations"

# HOLD ON THE ROUTED CHANGES
# The hold repair above times the nets that it changes from global-route
# estimates. In run 025 the path from u_dn.u_capture.write_word[38] to its
# SRAM data input read +0.047 ns at the fast corner on the routed database
# and -0.001 ns after this stage, its register output net 22 fF lighter once
# rerouted. The stage's result is extracted as in the final stage, and while
# a hold slack at either corner is below 0.03 ns, at most twice, the hold
# repair runs again on those parasitics with a margin of 0.05 ns and its
# changes are routed. Release 1.2 ended at +0.025 ns, and run 027 at +0.017
# ns with a bound of 0.01 ns. The
# extracted SPEF is read over placement estimates, as in the late-change
# repair, since a tree of global routes stops on nets that took an antenna
# diode (RSZ-0074).
set ::env(EXTRACT_STAGE) 6_repair
for {set round 1} {1} {incr round} {
    exec openroad -exit -no_init -threads $::env(NUM_CORES) flow/extract.tcl >@stdout 2>@stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_repair.$corner.spef
    }
    set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
    puts $report [format "Routed hold WNS %.3f ns (both corners), setup WNS %.3f ns at the slow corner with the repair's margins" \
        $hold [sta::worst_slack -corner slow -max]]
    if {$hold >= 0.03 || $round > 2} {
        break
    }
    remove_fillers
    take_snapshot
    global_route -start_incremental
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_repair.$corner.spef
    }
    if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
        puts $report "Hold round $round stopped: $message"
    }
    route_changes
    set violations [drt::detailed_route_num_drvs]
    check_antennas -report_file $reports/6_repair_antennas.rpt
    set antennas [ant::antenna_violation_count]
    check_placement -verbose
    write_db $results/6_repair.odb
    puts $report "Hold round $round: [dict size $touched] nets rerouted"
    puts $report "Detailed route: $violations violations, $antennas antenna violations"
}
foreach corner {slow fast} {
    file delete $results/6_repair.$corner.spef
}
close $report

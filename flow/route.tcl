source flow/load.tcl
source flow/spares.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_RESULTS)/5_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING RESOURCES
# Signals route on Metal2 to Metal5. The share of tracks that global routing
# leaves unused is largest on Metal2 and Metal3, because a crowded Metal2
# slows the detailed router most. The tracks at 0.48 and 0.42 um come from
# the floorplan.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# SRAM PINS
# The nets of SRAM pins that face a channel detour round the macro's end in
# detailed routing, and extract at about twice the capacitance that global
# routing gives them: 1.06 ns of slew where the SRAM allows 0.6 ns, and
# 80 fF on read data pins that may drive 60 fF. Every SRAM signal net with
# more than 30 fF of estimated wire gets a buffer beside the SRAM pin, so
# that a standard cell takes the long wire instead. This is done ahead of
# global routing, because inserting a single-load buffer on a globally
# routed net stops OpenROAD with a floating-point exception.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_pin_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sta_net [get_nets [$net getName]]
        if {[$sta_net capacitance [sta::cmd_scene] max] < 30e-15} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal]} {
            set loads [get_pins -of_objects $sta_net -filter "direction == input"]
        } else {
            set loads $pin
        }
        lassign [$iterm getAvgXY] found x y
        set side [expr {2 * $y < [$box yMin] + [$box yMax] ? -5.0 : 5.0}]
        incr sram_pin_buffers
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -load_pins $loads \
            -buffer_name sram_pin_$sram_pin_buffers -net_name sram_net_$sram_pin_buffers \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side}]]
    }
}
puts "Buffers beside SRAM pins: $sram_pin_buffers"
detailed_placement

# GLOBAL ROUTE
# Congestion is allowed here only so that it can be reported before the
# stage stops on it.
set congestion $::env(FLOW_REPORTS)/6_congestion.rpt
set report_file $::env(FLOW_REPORTS)/6_route.rpt
close [open $report_file w]

proc report_global_route {label congestion report_file} {
    set overflow 0
    if {[file exists $congestion]} {
        set file [open $congestion]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr overflow
            }
        }
        close $file
    }
    estimate_parasitics -global_routing
    set report [open $report_file a]
    puts $report "Global route, $label: $overflow congested gcells"
    puts $report [format "Global route, %s: setup WNS %.3f ns, TNS %.1f ns at the slow corner" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
    puts $report [format "Global route, %s: hold WNS %.3f ns, TNS %.1f ns at the fast corner" $label \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
    puts $report [format "Global route, %s: slew and capacitance violations %d, %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $report
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_file
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report_file
    if {$overflow} {
        write_db $::env(FLOW_RESULTS)/6_route_congested.odb
        error "global route leaves $overflow congested gcells, listed in $congestion"
    }
}

file delete $congestion
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose
report_global_route "first pass" $congestion $report_file

# REPAIR AT GLOBAL ROUTE
# Routed wires are longer than the placement estimates. Slew and load are
# repaired first, then setup and hold, each followed by legalization and
# rerouting of the nets that moved. Slew keeps a 10% margin and load a 20%
# margin, because the extraction reads more than global routing and the
# antenna diodes that come later count as load: a 1 mm scan link of run 010
# passed here and loaded its flop with 313.5 fF against 300 once extracted,
# and with the 10% margin a buffer of run 019 with 12 diodes drove 311.8 fF.
repair_design -slew_margin 10 -cap_margin 20
spare_restore $block
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
spare_restore $block
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
report_global_route "after repair" $congestion $report_file

# ANTENNAS
# The SRAM views carry antenna areas, so their pins are repaired like any other.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# DECAP
# Decap goes in once, here, and is LOCKED. The kit's decap masters are
# spacer cells, which every later fill removal deletes unless locked, and
# decap placed again beside routed wires breaks M1.b. Every gap first takes
# the largest cells that fit, then only the 8-site decap within reach of a
# clock buffer or an FIR product register stays, since those switch every
# cycle. Gaps within reach of the registers where the late changes land
# keep their room for the changes' cells, as do the small gaps everywhere
# for the repair stage's hold buffers.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1} -prefix DECAP_

set bin [expr {50 * $dbu}]
proc bin_points {insts radius} {
    global bin
    set bins [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
    }
    return [list $bins $radius]
}
proc near {points x y} {
    global bin
    lassign $points bins radius
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach point [dict get $bins $key] {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $radius} {
                    return 1
                }
            }
        }
    }
    return 0
}

set switching {}
set changing {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend switching $inst
        }
    } elseif {[$master isSequential] && [string match *.u_fir.*product* $name]} {
        lappend switching $inst
    }
    if {[$master isSequential] && ([string match u_*.u_sub.* $name] || [string match u_*.u_update.* $name]
            || [string match u_regs.g_direction* $name] || [string match u_*.u_capture.sat_* $name])} {
        lappend changing $inst
    }
}
set switching [bin_points $switching [expr {15 * $dbu}]]
set changing [bin_points $changing [expr {30 * $dbu}]]

set decap_kept 0
foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] getName] eq "sg13g2_decap_8" && [near $switching $x $y] && ![near $changing $x $y]} {
        $inst setPlacementStatus LOCKED
        incr decap_kept
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "Decap cells kept: $decap_kept"
if {!$decap_kept} {
    error "no decap cell placed"
}

# FILL
# Plain fill in the rest. Fill placed before detailed routing routes clean.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# DETAILED ROUTE
# The thread count comes from NUM_CORES, set as the stage loads.
set drc_report $::env(FLOW_REPORTS)/6_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Nets that break an antenna rule after detailed routing get diodes, which
# need free sites, and are routed again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 20
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(FLOW_REPORTS)/6_route_antennas.rpt
set antennas [ant::antenna_violation_count]
check_placement -verbose
write_db $::env(FLOW_RESULTS)/6_route.odb

set report [open $report_file a]
puts $report "Detailed route: $violations violations, $antennas antenna violations"
close $report

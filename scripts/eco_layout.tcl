source flow/spares.tcl
# The ECO's layout steps, once the start database is loaded and its flow
# SPEF read. The patch is placed and routed first. Its timing is then
# repaired on parasitics extracted from that route, as in the flow's repair
# stage, and what the repair changed is routed again.
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $results/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports
set report [open $reports/eco.rpt w]
proc note {report line} {
    puts $line
    puts $report $line
}
set_dont_use $::env(DONT_USE_CELLS)

# SLACK BEFORE
foreach corner {slow fast} {
    note $report [format "Slack before: setup WNS %.3f ns, hold WNS %.3f ns at the %s corner" \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] $corner]
}

# ROUTING RESOURCES
# As in the routing stage, which the incremental global route must repeat.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CELLS AND NETS
# Master, place and orientation of every cell, and the pins of every net,
# so that a later state can be compared with this one.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return [list $cells $pins]
}

proc cell_changes {block cells_before} {
    set added 0
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $cells_before $name]} {
            incr added
            continue
        }
        lassign [dict get $cells_before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        }
    }
    set removed 0
    dict for {name entry} $cells_before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    return "added $added, removed $removed, resized $resized, moved $moved"
}

# INCREMENTAL ROUTE
# Only new and resized cells may move: the others are locked for the
# detailed placer and placed again afterwards. A net is then rerouted when
# its pins changed or one of its cells moved or changed size. The
# incremental global route has removed the wires of the nets it marked, and
# this removes any that it missed. Fill goes in ahead of detailed routing,
# plain fill only, as in the routing stage.
proc route_changes {block before report reports} {
    lassign $before cells_before pins_before
    spare_restore $block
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
    note $report "Nets rerouted: [dict size $touched], wires removed: $wires_destroyed"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fillers
    global_connect
    set drc_report $reports/eco_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

    # Rerouted nets that break an antenna rule get diodes and are routed again
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 20
        filler_placement $fillers
        global_connect
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    }
    set violations [drt::detailed_route_num_drvs]
    check_antennas -report_file $reports/eco_antennas.rpt
    note $report "Detailed route: $violations violations, [ant::antenna_violation_count] antenna violations"
    check_placement -verbose
}

# PARASITICS
# As in the final stage: one extraction with the platform's rules, the slow
# corner at 12% more capacitance and the fast corner at 12% less. The
# extraction runs in a session of its own, because it rewrites the wires it
# reads and the detailed router then stops on them (DRT-1010).
proc extract {database spef platform} {
    exec openroad -exit -no_init -threads $::env(NUM_CORES) << "
        read_db $database
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef.spef
    " >@stdout 2>@stderr
    set file [open $spef.spef]
    set nominal [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [open $spef.$corner.spef w]
        puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
        close $file
        read_spef -corner $corner $spef.$corner.spef
    }
    file delete $spef.spef
}

proc patch_slack {report label} {
    set pins [get_pins -of_objects [get_cells $::eco_cells] -filter "direction == output"]
    set worst {}
    foreach {check kind} {max setup min hold} {
        set slack 1e30
        foreach path [find_timing_paths -through $pins -path_delay $check -group_path_count 1] {
            set slack [get_property $path slack]
            note $report [format "Patch paths %s: worst %s slack %.3f ns at %s" $label $kind \
                $slack [get_full_name [get_property $path endpoint]]]
        }
        lappend worst $slack
    }
    return $worst
}

# PATCH
set setup_start [expr {min([sta::worst_slack -corner slow -max], [sta::worst_slack -corner fast -max])}]
remove_fillers
set start [snapshot $block]
global_route -start_incremental
source scripts/eco_patch.tcl
note $report "Patch cells added: [llength $::eco_cells]"
route_changes $block $start $report $reports
note $report "Cells after routing the patch: [cell_changes $block [lindex $start 0]]"
write_db $results/6_patch.odb
extract $results/6_patch.odb $results/6_patch $platform
set worst [patch_slack $report "after routing the patch"]

# TIMING REPAIR OF THE PATCH
# A setup margin below the start's setup slack, and no hold margin, repair
# the paths through the patch and any other path that the reroute of a
# touched net made negative. Rerouting changes the repaired nets again, so
# the repair is repeated on a new extraction, at most three times.
proc needs_repair {worst} {
    expr {[lindex $worst 0] < 0 || [lindex $worst 1] < 0 || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}
}

set margin [expr {max(0.0, min(0.05, $setup_start - 0.02))}]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [needs_repair $worst]} {incr round} {
    remove_fillers
    set patched [snapshot $block]
    global_route -start_incremental

    # The repair estimates the nets that it changes from placement. Its own
    # tree from global routes stops on nets that took an antenna diode after
    # global routing (RSZ-0074). The extracted SPEF is read again over the
    # estimates, and a repair that stops anyway leaves what it did so far.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_patch.$corner.spef
    }
    # Sizing goes first and alone, because rebuffering on a patch net whose
    # global route is incomplete stops the repair (RSZ-0074). In run 029
    # that stop left revision 1 at -0.205 ns after three rounds.
    if {[catch {repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning} message]} {
        note $report "Repair round $round stopped in setup sizing: $message"
    }
    if {[catch {repair_timing -setup -setup_margin $margin} message]} {
        note $report "Repair round $round stopped in setup repair: $message"
    }
    if {[catch {repair_timing -hold -hold_margin 0} message]} {
        note $report "Repair round $round stopped in hold repair: $message"
    }
    note $report "Repair round $round, setup margin $margin ns: [cell_changes $block [lindex $patched 0]]"
    if {[snapshot $block] eq $patched} {
        global_route -end_incremental
        filler_placement $fillers
        global_connect
        break
    }
    route_changes $block $patched $report $reports
    write_db $results/6_patch.odb
    extract $results/6_patch.odb $results/6_patch $platform
    set worst [patch_slack $report "after repair round $round"]
}
note $report "Cells after the repair: [cell_changes $block [lindex $start 0]]"

# DATABASE, DEF, NETLIST AND SDC
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc
file delete $results/6_patch.odb $results/6_patch.slow.spef $results/6_patch.fast.spef

# GDS
# As in the final stage: the technology file is written for the DEF's
# folder, so that KLayout finds the LEF views and keeps the signal vias.
set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/sg13g2.lyt --output $results/klayout.lyt \
    --lef-files {*}$lefs --reference-dir $results --map-files $platform/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$results/6_final.def \
    -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd layer_map= \
    -rd tech_file=$results/klayout.lyt -rd out_file=$results/6_final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py > $reports/eco_gds.log 2>@1

# SLACK AFTER
extract $results/6_final.odb $results/6_final $platform
foreach corner {slow fast} {
    note $report [format "Slack after: setup WNS %.3f ns, hold WNS %.3f ns at the %s corner" \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] $corner]
}
patch_slack $report "after"
note $report [format "Slew and capacitance violations: %d, %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
set patch_pins [get_pins -of_objects [get_cells $::eco_cells] -filter "direction == output"]
report_checks -path_delay max -through $patch_pins -group_path_count 5 -format end >> $reports/eco.rpt
report_checks -path_delay min -through $patch_pins -group_path_count 5 -format end >> $reports/eco.rpt
report_checks -path_delay max -through $patch_pins >> $reports/eco.rpt

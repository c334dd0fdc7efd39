source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START)/6_final.$corner.spef
}

# The guard count goes onto spare cells by moving pins between nets, so the
# change is in metal and vias only. No cell is added, removed, resized or
# moved, fill and decap stay, antennas are fixed by routing alone, and
# timing gets no repair.
set block [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $results/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports
set report [open $reports/eco.rpt w]
proc note {line} {
    puts $line
    puts $::report $line
}

# GUARD PATHS
# The skip decision reaches the GUARD flops and, after the change, the count
# flops through the select pins of the count muxes.
proc guard_slack {label endpoints throughs} {
    foreach {check kind} {max setup min hold} {
        foreach path [find_timing_paths -to $endpoints -path_delay $check -group_path_count 1] {
            note [format "Guard paths %s: worst %s slack %.3f ns at %s" $label $kind \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        if {![llength $throughs]} {
            continue
        }
        foreach path [find_timing_paths -through $throughs -to $endpoints -path_delay $check -group_path_count 1] {
            note [format "Guard paths %s, through the count selects: worst %s slack %.3f ns at %s" $label $kind \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}

set guard_pins {}
foreach inst [$block getInsts] {
    if {[string match u_regs.g_direction*.guard* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        lappend guard_pins [get_pins [$inst getName]/D]
    }
}
if {[llength $guard_pins] != 2} {
    error "expected the two GUARD flops, found [llength $guard_pins]"
}

# SLACK BEFORE
foreach corner {slow fast} {
    note [format "Slack before: setup WNS %.3f ns, hold WNS %.3f ns at the %s corner" \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] $corner]
}
note [format "Slew and capacitance violations before: %d, %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
guard_slack "before" $guard_pins {}

# ROUTING RESOURCES
# As in the routing stage, which the incremental global route must repeat.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CELLS AND NETS BEFORE
proc cell_states {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc spare_pins {block} {
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {[odb::dbStringProperty_find $inst spare_region] eq "NULL" || [string match *_tie* [$inst getName]]} {
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend connections [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set pins [$inst getName] $connections
    }
    return $pins
}

# Every cell, fill and decap included, must keep its start master, place,
# orientation and placement status
proc check_cells {block cells_before label} {
    set cells_after [cell_states $block]
    set changes {}
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend changes "$name removed"
        } elseif {[dict get $cells_after $name] ne $state} {
            lappend changes "$name changed from {$state} to {[dict get $cells_after $name]}"
        }
    }
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend changes "$name added ([lindex $state 0])"
        }
    }
    note "Cells added, removed, resized or moved $label: [llength $changes]"
    if {[llength $changes]} {
        foreach change [lrange $changes 0 19] {
            note "  $change"
        }
        close $::report
        error "the metal-only change altered [llength $changes] cells"
    }
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]
set spares_before [spare_pins $block]
global_route -start_incremental

# NETLIST OF THE START DATABASE
# As for the all-layer changes: ports and cells with the database's names,
# the latest arrival at every cell output and the required time at every
# flop input.
set dump_file $results/eco_start.txt
set dump [open $dump_file w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        puts $dump "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]
        }
    }
    puts $dump "cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [join $pins]"
}

proc dump_time {dump kind pin time} {
    if {![catch {expr $time} value] && abs($value) < 1e6} {
        set name [get_full_name $pin]
        set split [string last / $name]
        puts $dump "$kind [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end] $value"
    }
}

foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    dump_time $dump arrival $pin "max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])"
}
foreach pin [all_registers -data_pins] {
    set rise "[get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise]"
    set fall "[get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall]"
    dump_time $dump required $pin "min($rise, $fall)"
}
close $dump

# SPARE CELLS
# Every spare with its region, clock, place and pins, open pins included
set spare_file $results/eco_spares.txt
set dump [open $spare_file w]
puts $dump "units [$block getDefUnits]"
set spare_flags {}
foreach inst [$block getInsts] {
    set region [odb::dbStringProperty_find $inst spare_region]
    if {$region eq "NULL"} {
        continue
    }
    set clock [odb::dbStringProperty_find $inst spare_clock]
    set clock [expr {$clock eq "NULL" ? "-" : [$clock getValue]}]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName]:[$iterm getIoType]:[expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend spare_flags $net
        }
    }
    if {[$inst isDoNotTouch]} {
        lappend spare_flags $inst
    }
    puts $dump "spare [$inst getName] [[$inst getMaster] getName] [$region getValue] $clock [join [$inst getLocation]] [join $pins]"
}
close $dump

# PATCH
set patch_file $results/eco_patch.tcl
puts [exec python3 scripts/eco_spare_patch.py $dump_file $::env(ECO_NETLIST) $spare_file $patch_file \
    --prefix eco3 --inserted {scan_out.*} 2>@1]

proc eco_spare_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst pin net} {
    set block [ord::get_db_block]
    if {[$block findNet $net] eq "NULL"} {
        error "pin $inst/$pin: net $net does not exist"
    }
    set load [get_pins $inst/$pin]
    set old [[[$block findInst $inst] findITerm $pin] getNet]
    if {$old ne "NULL"} {
        disconnect_pin [get_nets [$old getName]] $load
    }
    connect_pin [get_nets $net] $load
}

proc eco_connect_port {port net} {
    set load [get_ports $port]
    disconnect_pin [get_nets -of_objects $load] $load
    connect_pin [get_nets $net] $load
}

# The database refuses any connection on a dont_touch cell or net, so the
# spares and their tie nets give up the flag while the patch is applied.
foreach object $spare_flags {
    $object setDoNotTouch 0
}
source $patch_file
foreach object $spare_flags {
    $object setDoNotTouch 1
}
check_cells $block $cells_before "by the patch"

# SPARES USED
# A spare is used when any of its pins changed its net
set spares_after [spare_pins $block]
set used {}
set used_masters [dict create]
dict for {name connections} $spares_after {
    if {[dict get $spares_before $name] ne $connections} {
        set inst [$block findInst $name]
        lappend used $name
        dict incr used_masters [[$inst getMaster] getName]
        note "Spare used: $name [[$inst getMaster] getName] at ([join [$inst getLocation]])"
    }
}
note "Spares used: [llength $used] ([join [lmap {master count} $used_masters {list $master $count}] {, }])"

set pins_after [net_pins $block]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}

# ROUTE
# Only the nets whose pins changed lose their wires and are routed again.
set wires_destroyed 0
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_destroyed
    }
}
note "Nets rerouted: [llength $touched], wires removed: $wires_destroyed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ANTENNAS
# A diode would be a new cell in the base layers, so a rerouted net that
# breaks an antenna rule is routed again with jumpers to a higher layer.
# The jumper repair judges the global route, which reads below the
# detailed route's ratio, so its margin grows with each round. A net
# whose wire is only destroyed keeps its old global route and guides, and
# the jumper never reaches the detailed router, so each load pin is taken
# off the net and put back to have the net routed again.
foreach {round margin} {1 30 2 60 3 90} {
    if {![check_antennas]} {
        break
    }
    set violating {}
    foreach name $touched {
        set net [$block findNet $name]
        if {[check_antennas -net $name]} {
            lappend violating $net
        }
    }
    note "Antenna round $round, jumper margin $margin%: [llength $violating] rerouted nets in violation"
    if {![llength $violating]} {
        break
    }
    global_route -start_incremental
    foreach net $violating {
        odb::dbWire_destroy [$net getWire]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set flags [list [$inst isDoNotTouch] [$net isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch [lindex $flags 0]
            $net setDoNotTouch [lindex $flags 1]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin $margin
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/eco_antennas.rpt
note "Detailed route: $violations violations, [ant::antenna_violation_count] antenna violations"

# BASE LAYERS KEPT
check_cells $block $cells_before "after routing"

# DATABASE, DEF, NETLIST AND SDC
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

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

# PARASITICS
# The flow's extraction, in a session of its own, of the final database
exec env FLOW_RESULTS=$results EXTRACT_STAGE=6_final openroad -exit -no_init -threads $::env(NUM_CORES) \
    flow/extract.tcl >@stdout 2>@stderr
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.$corner.spef
}

# SLACK AFTER
foreach corner {slow fast} {
    note [format "Slack after: setup WNS %.3f ns, hold WNS %.3f ns at the %s corner" \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] $corner]
}
set count_pins {}
set select_pins {}
foreach name $used {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} {
        lappend count_pins [get_pins $name/D]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
        lappend select_pins [get_pins $name/S]
    }
}
guard_slack "after" [concat $guard_pins $count_pins] $select_pins
note [format "Slew and capacitance violations after: %d, %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
set patch_pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -path_delay max -through $patch_pins -group_path_count 5 -format end >> $reports/eco.rpt
report_checks -path_delay min -through $patch_pins -group_path_count 5 -format end >> $reports/eco.rpt
report_checks -path_delay max -to [concat $guard_pins $count_pins] >> $reports/eco.rpt

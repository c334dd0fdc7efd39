source flow/load.tcl
load_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]

# NETLIST CLEANUP
# ABC leaves about one buffer per logic cell. They go here, and
# repair_design buffers again once the cells are placed.
# The carry-in tie cells of the subtract stages stay whole and keep their
# names, because the rounding change rewires exactly those nets.
set_dont_touch [get_cells -hierarchical *.u_carry.u_tie]

if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# REGISTERS THAT SERVE BOTH DIRECTIONS
# A register whose fanout ends in both cancellers drives wires across the
# die. Flat synthesis merges equal registers of the two directions (the AGC
# gain register), and the bridge's copy registers serve all eight SRAMs. Such
# a register gets a copy for each canceller that it is not part of, and each
# copy takes every load whose fanout ends only in its canceller. An inverter
# or buffer that serves both is copied along with it. The copy of a merged
# register takes its RTL name in the other direction, and any other copy is
# named for its direction. Placement moves each copy to its loads.
proc side_of {name} {
    if {[regexp {^(u_dn\.|dn_)} $name]} {
        return dn
    }
    if {[regexp {^(u_up\.|up_)} $name]} {
        return up
    }
    return shared
}

proc is_end {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dlh|dll|s?lgcp)} [$master getName]]}]
}

# Fanout ends of one load pin, as a dict of end name to side. Reset pins
# are left out, so that no reset tree counts.
proc load_ends {iterm} {
    set ends [dict create]
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        return $ends
    }
    set seen [dict create]
    set queue [list [$iterm getInst]]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[is_end $current]} {
            dict set ends [$current getName] [side_of [$current getName]]
            continue
        }
        foreach pin [$current getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                dict set ends [$bterm getName] [side_of [$bterm getName]]
            }
            foreach sink [$net getITerms] {
                set next [$sink getInst]
                if {[$sink isInputSignal] && ![dict exists $seen $next]
                        && [[$sink getMTerm] getName] ni {RESET_B SET_B}} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return $ends
}

proc sides {ends} {
    return [lsort -unique [dict values $ends]]
}

# Moves each load of net whose fanout ends only on side to target. A shared
# inverter or buffer gets a copy for that side, which takes its share.
proc split_loads {net target side} {
    global block duplicate_cells
    set moved 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set load_sides [sides [load_ends $load]]
        if {$load_sides eq [list $side]} {
            $load disconnect
            $load connect $target
            incr moved
            continue
        }
        set shared [$load getInst]
        if {$side ni $load_sides || ![regexp {^sg13g2_(inv|buf)_} [[$shared getMaster] getName]]} {
            continue
        }
        incr duplicate_cells
        set copy [odb::dbInst_create $block [$shared getMaster] "u_$side.duplicate_cell_$duplicate_cells"]
        set output [odb::dbNet_create $block "u_$side.duplicate_net_$duplicate_cells"]
        foreach pin [$shared getITerms] {
            set pin_net [$pin getNet]
            set copy_pin [$copy findITerm [[$pin getMTerm] getName]]
            if {[$pin isInputSignal]} {
                $copy_pin connect $target
            } elseif {[$pin isOutputSignal]} {
                $copy_pin connect $output
                incr moved [split_loads $pin_net $output $side]
            } elseif {$pin_net ne "NULL"} {
                $copy_pin connect $pin_net
            }
        }
    }
    return $moved
}

set duplicate_cells 0
set duplicated {}
set duplicate_loads 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
            || [regexp {(^|\.)stage\d} $name]} {
        continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set ends [dict create]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            set ends [dict merge $ends [load_ends $load]]
        }
    }
    set count [dict create dn 0 up 0 shared 0]
    foreach end_side [dict values $ends] {
        dict incr count $end_side
    }
    if {[dict get $count dn] < 2 || [dict get $count up] < 2} {
        continue
    }
    foreach side {dn up} {
        if {[side_of $name] eq $side} {
            continue
        }
        set mirror [regsub {^u_(dn|up)\.} $name "u_$side."]
        if {$mirror eq $name || [$block findInst $mirror] ne "NULL"} {
            set mirror [regsub {^([^\\\[$]+)} $name "\\1_$side"]
        }
        set copy [odb::dbInst_create $block [$inst getMaster] $mirror]
        set copy_net [odb::dbNet_create $block "[regsub {\$.*} $mirror {}]_q"]
        if {$copy eq "NULL" || $copy_net eq "NULL"} {
            error "cannot make the copy $mirror of $name"
        }
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            set copy_pin [$copy findITerm [[$pin getMTerm] getName]]
            if {$pin_net eq "NULL"} {
                continue
            }
            if {[$pin isOutputSignal]} {
                $copy_pin connect $copy_net
            } else {
                $copy_pin connect $pin_net
            }
        }
        set moved [split_loads $net $copy_net $side]

        # A copy that takes no load would only clock a flop in a chain
        if {!$moved && [llength [$copy_net getITerms]] == 1} {
            puts "Copy $mirror of $name takes no load and is not made"
            odb::dbInst_destroy $copy
            odb::dbNet_destroy $copy_net
            continue
        }
        incr duplicate_loads $moved
        lappend duplicated $mirror $name
    }
    # A shared register whose loads all went to its copies goes
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        puts "Register $name left without loads is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
puts "Registers copied for the other direction: [expr {[llength $duplicated] / 2}], with $duplicate_cells inverters and buffers and $duplicate_loads loads"
foreach {name original} $duplicated {
    puts "  $name"
}
if {![llength [lsearch -all -regexp [dict keys $duplicated] {^u_dn\.u_coef\.gain_reg}]]} {
    error "the merged AGC gain register was not copied for the downstream canceller"
}

# OUTLINE
# The first routed run measured 642,042 um2 of cells after the clock tree and
# all repairs, which filled 45.96% of the 2,110 x 1,320 um outline, too close
# to the 46% limit for two late changes of up to 250 cells each. The outline
# is sized for just under 45%: cells and SRAMs over the core less the keep-out, with the
# die 1.6 times as wide as tall, the keep-out a quarter of its width by a
# third of its height and the core margin outside the core.
set cell_area 642042.0        ;# routed, run 005
set sram_area 481354.0        ;# eight SRAMs
set target_utilization 0.45
set die_width 2134.0
set die_height 1334.0
set core_margin $::env(CORE_MARGIN)

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# KEEP-OUT
# The converters' trim fuse bank sits in the north-east corner.
# The keep-out edges are rounded outwards to whole microns. A third of 1,334
# um is off the 5 nm drawing grid, and the TopMetal1 straps that stop at it
# failed the grid rule.
set keepout_left [expr {floor($die_width * 3 / 4)}]
set keepout_bottom [expr {floor($die_height * 2 / 3)}]
set keepout_area [expr {($core_right - $keepout_left) * ($core_top - $keepout_bottom)}]
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $keepout_area}]
set planned_utilization [expr {($cell_area + $sram_area) / $free_area}]
puts [format "Planned utilization %.1f%% of %.0f um2" [expr {100 * $planned_utilization}] $free_area]
if {$planned_utilization > $target_utilization} {
    error "outline too small for [expr {100 * $target_utilization}]% utilization"
}

set keepout [list [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows stop at the keep-out, so that no rail is drawn inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} {
        continue
    }
    set site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {([lindex $keepout 0] - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# TRACKS
# The platform's tracks miss the cells' pin grid. Tracks at 0.48 um in x and
# 0.42 um in y on Metal1 to Metal5 match the site width and row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMS
proc find_macro {path master} {
    set pattern "^[string map {/ {[./]}} $path]\[./\]"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

set capture_master RM_IHPSG13_1P_256x48_c2_bm_bist
set coef_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_height [expr {[[[ord::get_db] findMaster $coef_master] getHeight] / double($dbu)}]
set coef_width [expr {[[[ord::get_db] findMaster $coef_master] getWidth] / double($dbu)}]
set capture_width [expr {[[[ord::get_db] findMaster $capture_master] getWidth] / double($dbu)}]

# Each pair is stacked with a channel between its macros. The gap between the
# coefficient pair and the capture pair holds the correlator and update engine.
set channel 80.0
set pair_gap 200.0
set halo 40.0
set register_band 30.0        ;# beside a pin edge that faces a channel

# dn along the north edge, pins facing south
set dn_upper [expr {$core_top - $macro_height}]
set dn_lower [expr {$dn_upper - $channel - $macro_height}]
set dn_coef_left $core_left
set dn_capture_left [expr {$dn_coef_left + $coef_width + $pair_gap}]

# up along the south edge, mirrored so that its pins face north
set up_lower $core_bottom
set up_upper [expr {$up_lower + $macro_height + $channel}]
set up_coef_left [expr {$core_right - $coef_width}]
set up_capture_left [expr {$up_coef_left - $pair_gap - $capture_width}]

set placements [list \
    u_dn/u_coef/u_ram0    $coef_master    $dn_coef_left    $dn_upper R0 \
    u_dn/u_coef/u_ram1    $coef_master    $dn_coef_left    $dn_lower R0 \
    u_dn/u_capture/u_ram0 $capture_master $dn_capture_left $dn_upper R0 \
    u_dn/u_capture/u_ram1 $capture_master $dn_capture_left $dn_lower R0 \
    u_up/u_coef/u_ram0    $coef_master    $up_coef_left    $up_lower MX \
    u_up/u_coef/u_ram1    $coef_master    $up_coef_left    $up_upper MX \
    u_up/u_capture/u_ram0 $capture_master $up_capture_left $up_lower MX \
    u_up/u_capture/u_ram1 $capture_master $up_capture_left $up_upper MX]

foreach {path master x y orient} $placements {
    set inst [find_macro $path $master]
    set x [expr {$core_left + floor(($x - $core_left) / 0.48) * 0.48}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# HALOS AND CHANNELS
# Each pair gets a hard halo at both ends. Its channel is soft-blocked, so
# that global placement keeps logic out of it, except for a band beside the
# pin edge that faces the channel, where that macro's registers sit.
proc block_area {left bottom right top soft} {
    global block dbu core_left core_bottom core_right core_top
    set left [expr {max($left, $core_left)}]
    set right [expr {min($right, $core_right)}]
    set bottom [expr {max($bottom, $core_bottom)}]
    set top [expr {min($top, $core_top)}]
    if {$right <= $left || $top <= $bottom} {
        return
    }
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

foreach {path master x y orient} $placements {
    if {![string match *u_ram0 $path]} {
        continue
    }
    set first [find_macro $path $master]
    set second [find_macro [string map {u_ram0 u_ram1} $path] $master]
    set lower_box [expr {[[$first getBBox] yMin] < [[$second getBBox] yMin] ? [$first getBBox] : [$second getBBox]}]
    set upper_box [expr {[[$first getBBox] yMin] < [[$second getBBox] yMin] ? [$second getBBox] : [$first getBBox]}]
    set left [expr {[$lower_box xMin] / double($dbu)}]
    set right [expr {[$lower_box xMax] / double($dbu)}]
    set bottom [expr {[$lower_box yMin] / double($dbu)}]
    set top [expr {[$upper_box yMax] / double($dbu)}]
    set channel_bottom [expr {[$lower_box yMax] / double($dbu)}]
    set channel_top [expr {[$upper_box yMin] / double($dbu)}]

    block_area [expr {$left - $halo}] $bottom $left $top 0
    block_area $right $bottom [expr {$right + $halo}] $top 0
    if {$orient eq "R0"} {
        block_area $left $channel_bottom $right [expr {$channel_top - $register_band}] 1
    } else {
        block_area $left [expr {$channel_bottom + $register_band}] $right $channel_top 1
    }
}

# A row's n-well must keep 1.8 um from an SRAM's own n-well (rule NW.b1),
# so no cell sits within one row height above or below a macro.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach {path master x y orient} $placements {
    set box [[find_macro $path $master] getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    block_area $left [expr {$bottom - $row_height}] $right $bottom 0
    block_area $left $top $right [expr {$top + $row_height}] 0
}

# ROWS
# IHP needs no taps, so only the rows under the SRAMs go.
cut_rows

# PINS
# Downstream converter ports on the west edge and upstream ones on the east,
# both at mid-height beside their FIR and subtract stages. The rest go on
# the south edge, west of the upstream SRAMs.
set converter_low [expr {$die_height / 2 - 200}]
set converter_high [expr {$die_height / 2 + 180}]
set south_high [expr {$up_capture_left - $halo}]

foreach bus {dn_adc_data dn_dac_data} {
    set_io_pin_constraint -region left:$converter_low-$converter_high -group -order \
        -pin_names [lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
}
foreach bus {up_adc_data up_dac_data} {
    set_io_pin_constraint -region right:$converter_low-$converter_high -group -order \
        -pin_names [lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
}

set south_ports {}
foreach port [get_ports *] {
    if {![string match dn_* [get_name $port]] && ![string match up_* [get_name $port]]} {
        lappend south_ports [get_name $port]
    }
}
set_io_pin_constraint -region bottom:[expr {2 * $halo}]-$south_high -pin_names $south_ports

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# TIE CELLS
# One tie cell per constant load, placed beside it later.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# global_connect skips cells marked dont_touch, so the carry-in ties are
# released once the buffer removal and the tie repair are done.
unset_dont_touch [get_cells -hierarchical *.u_carry.u_tie]

# SCAN FLOPS
# scan_replace crashes on IHP once the power grid exists, so the flops are
# swapped here. The chains are stitched after global placement.
source flow/scan.tcl
replace_scan_flops

# The placement stage finds the copied registers by this mark
foreach {name original} $duplicated {
    odb::dbStringProperty_create [$block findInst $name] duplicate_of $original
}

write_db $::env(FLOW_RESULTS)/2_floorplan.odb

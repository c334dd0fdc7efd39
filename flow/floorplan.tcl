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

# GAIN REGISTERS
# Both directions register agc_gain, and flat synthesis merges the two
# registers into the upstream one. Its loads then span the die, and it
# started the ten worst setup paths of the first routed runs. The downstream
# register is made again under its RTL name and takes every load whose
# fanout ends only in downstream registers, SRAMs or ports.
proc fanout_ends {inst} {
    set ends {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set master [$current getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?df|dlh|dll|s?lgcp)} [$master getName]]} {
            lappend ends [$current getName]
            continue
        }
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
            foreach sink [$net getITerms] {
                set next [$sink getInst]
                if {[$sink isInputSignal] && ![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return $ends
}

# Moves each load of a net whose fanout ends only downstream
proc move_downstream_loads {net own} {
    set moved 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set ends [fanout_ends [$load getInst]]
        set downstream [lmap end $ends {regexp {^(u_dn\.|dn_)} $end}]
        if {[llength $ends] && [lsearch $downstream 0] < 0} {
            $load disconnect
            $load connect $own
            incr moved
        }
    }
    return $moved
}

set gain_copies 0
set gain_loads 0
set gain_inverters 0
foreach inst [$block getInsts] {
    if {![regexp {^u_up(\.u_coef\.gain_reg\\?\[(\d+)\\?\].*)$} [$inst getName] -> suffix bit]} {
        continue
    }
    set name "u_dn$suffix"
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set own [odb::dbNet_create $block "u_dn.u_coef.gain_reg_q_$bit"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        if {![$iterm isOutputSignal]} {
            $pin connect $net
            continue
        }
        $pin connect $own
        incr gain_loads [move_downstream_loads $net $own]

        # An inverter that serves both directions is copied for the downstream one
        foreach load [$net getITerms] {
            set shared_inst [$load getInst]
            if {![$load isInputSignal] || ![string match sg13g2_inv_* [[$shared_inst getMaster] getName]]
                || ![regexp {(^|\s)(u_dn\.|dn_)} [fanout_ends $shared_inst]]} {
                continue
            }
            incr gain_inverters
            set inverter [odb::dbInst_create $block [$shared_inst getMaster] "u_dn.u_coef.gain_inv_$gain_inverters"]
            set inverted [odb::dbNet_create $block "u_dn.u_coef.gain_inv_y_$gain_inverters"]
            foreach pin [$shared_inst getITerms] {
                set pin_net [$pin getNet]
                set copy_pin [$inverter findITerm [[$pin getMTerm] getName]]
                if {[$pin isInputSignal]} {
                    $copy_pin connect $own
                } elseif {[$pin isOutputSignal]} {
                    $copy_pin connect $inverted
                    incr gain_loads [move_downstream_loads $pin_net $inverted]
                } elseif {$pin_net ne "NULL"} {
                    $copy_pin connect $pin_net
                }
            }
        }
    }
    incr gain_copies
}
puts "Downstream gain registers made again: $gain_copies, with $gain_inverters inverters and $gain_loads loads"
if {$gain_copies != 4 || $gain_loads < $gain_copies} {
    error "expected 4 merged gain register bits with their downstream loads"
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

write_db $::env(FLOW_RESULTS)/2_floorplan.odb

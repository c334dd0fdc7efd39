# SPARE CLUSTERS
# One cluster, by name within the cluster and master. The flops are the
# master that scan insertion uses, so that they take their places in the
# chains like any other register.
set ::spare_cluster {
    flop0  sg13g2_sdfrbpq_1
    flop1  sg13g2_sdfrbpq_1
    nand0  sg13g2_nand2_1
    nand1  sg13g2_nand2_1
    nor0   sg13g2_nor2_1
    nor1   sg13g2_nor2_1
    inv0   sg13g2_inv_2
    inv1   sg13g2_inv_2
    a21oi  sg13g2_a21oi_1
    o21ai  sg13g2_o21ai_1
    mux    sg13g2_mux2_1
    xor    sg13g2_xor2_1
    xnor   sg13g2_xnor2_1
    buf    sg13g2_buf_4
}

# REGIONS OF THE LATE CHANGES
# Region, clock of its spare flops, the registers that it serves, its
# clusters, and the radius in microns within which they must stand from the
# registers' centre. The register file clusters carry the eight mux2 that
# the guard count needs, one for each count bit.
set ::spare_regions {
    regs      clk_smp  {u_regs.g_direction*.guard* u_regs.g_direction*.updated*} 8 150
    dn_update clk_smp  {u_dn.u_update.*}                                         3 150
    up_update clk_smp  {u_up.u_update.*}                                         3 150
    dn_sub    clk_smp  {u_dn.u_sub.*}                                            3 150
    up_sub    clk_smp  {u_up.u_sub.*}                                            3 150
    packet    clk_mgmt {u_packet.*}                                              2 150
}

# Area budget of every spare cell, ties included, in um2
set ::spare_area_budget 12000.0

# Pitch of the grid over the standard-cell area, in microns, before the
# budget widens it
set ::spare_grid_pitch 250.0

set ::spare_tie_fanout 8

# Registers of a region, by instance name pattern. Spares are not counted.
proc spare_region_registers {block patterns} {
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        if {[odb::dbStringProperty_find $inst spare_region] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend registers $inst
                break
            }
        }
    }
    return $registers
}

proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc spare_is_spare {inst} {
    return [expr {[odb::dbStringProperty_find $inst spare_region] ne "NULL"}]
}

# Cells of one cluster, packed into short rows from the lower left corner
# at x, y (microns), with one tie cell for every eight tied pins. Every cell
# carries its region, and each flop its clock, as properties. The flops take
# the clock port's net, so that the tree builder makes them sinks, and the
# scan enable. Their scan input is left to the chain stitching.
proc spare_cluster {block region clock index x y} {
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set prefix spare_${region}_${index}
    set row_width [expr {28 * $dbu}]
    set row_height [expr {int(3.78 * $dbu)}]

    set cells {}
    foreach {name master} $::spare_cluster {
        lappend cells $name $master
    }
    set low_pins {}
    set high_pins {}
    set made {}
    foreach {name master} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        lappend made $inst
        odb::dbStringProperty_create $inst spare_region $region
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[[$inst getMaster] isSequential]} {
                    $iterm connect [odb::dbNet_create $block ${prefix}_${name}_q]
                }
                continue
            }
            switch -- $pin {
                CLK     {$iterm connect [[$block findBTerm $clock] getNet]}
                SCE     {$iterm connect [[$block findBTerm scan_en] getNet]}
                SCD     {}
                RESET_B {lappend high_pins $iterm}
                default {lappend low_pins $iterm}
            }
        }
        if {[[$inst getMaster] isSequential]} {
            odb::dbStringProperty_create $inst spare_clock $clock
        }
    }

    # TIES
    set ties 0
    foreach {master output pins} [list sg13g2_tielo L_LO $low_pins sg13g2_tiehi L_HI $high_pins] {
        for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
            set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie$ties]
            odb::dbStringProperty_create $tie spare_region $region
            set net [odb::dbNet_create $block ${prefix}_tie${ties}_net]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend made $tie
            incr ties
        }
    }

    # PLACES
    set left [expr {int($x * $dbu)}]
    set bottom [expr {int($y * $dbu)}]
    set offset 0
    set row 0
    foreach inst $made {
        set width [[$inst getMaster] getWidth]
        if {$offset + $width > $row_width} {
            set offset 0
            incr row
        }
        $inst setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset $width
    }
    return $made
}

# Whether a point (microns) lies in a row and clear of every macro and
# blockage by the margin
proc spare_point_free {block x y margin} {
    set dbu [$block getDefUnits]
    set px [expr {int($x * $dbu)}]
    set py [expr {int($y * $dbu)}]
    set pad [expr {int($margin * $dbu)}]
    set in_row 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] - 30 * $dbu && $py >= [$box yMin] && $py <= [$box yMax]} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
        if {$px > [$box xMin] - $pad && $px < [$box xMax] + $pad && $py > [$box yMin] - $pad && $py < [$box yMax] + $pad} {
            return 0
        }
    }
    return 1
}

# INSERTION
# Regions first, each cluster on a ring round its registers' centre, then a
# grid over the standard-cell area whose pitch widens until the budget
# holds. Grid points near a region cluster are left out.
proc spare_insert {block} {
    set dbu [$block getDefUnits]
    set made {}
    set centres {}
    foreach {region clock patterns clusters radius} $::spare_regions {
        set registers [spare_region_registers $block $patterns]
        if {![llength $registers]} {
            error "spare region $region: no register matches $patterns"
        }
        lassign [spare_centre $registers] cx cy
        set cx [expr {$cx / double($dbu)}]
        set cy [expr {$cy / double($dbu)}]
        set ring [expr {$clusters > 4 ? 45.0 : 30.0}]
        for {set index 0} {$index < $clusters} {incr index} {
            set angle [expr {2 * acos(-1) * $index / $clusters}]
            set x [expr {$cx + $ring * cos($angle) - 14}]
            set y [expr {$cy + $ring * sin($angle) - 5}]
            lappend made {*}[spare_cluster $block $region $clock $index $x $y]
            lappend centres [list $x $y]
        }
        puts [format "Spare region %-10s %d clusters round (%.0f, %.0f) um, %d registers" $region $clusters $cx $cy [llength $registers]]
    }

    # GRID
    set used 0.0
    foreach inst $made {
        set cell [$inst getMaster]
        set used [expr {$used + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    }
    set per_cluster [expr {$used / ([llength $centres])}]
    set room [expr {int(($::spare_area_budget - $used) / $per_cluster)}]
    set core [$block getCoreArea]
    for {set pitch $::spare_grid_pitch} {1} {set pitch [expr {$pitch + 10}]} {
        set points {}
        for {set x [expr {[$core xMin] / double($dbu) + $pitch / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
            for {set y [expr {[$core yMin] / double($dbu) + $pitch / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
                if {![spare_point_free $block $x $y 15]} {
                    continue
                }
                set near 0
                foreach centre $centres {
                    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $pitch / 2} {
                        set near 1
                    }
                }
                if {!$near} {
                    lappend points [list $x $y]
                }
            }
        }
        if {[llength $points] <= $room} {
            break
        }
    }
    set index 0
    foreach point $points {
        lappend made {*}[spare_cluster $block grid clk_smp $index {*}$point]
        incr index
    }
    puts [format "Spare grid: %d clusters at a pitch of %.0f um" $index $pitch]

    set area 0.0
    foreach inst $made {
        set cell [$inst getMaster]
        set area [expr {$area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    }
    puts [format "Spare cells: %d, %.0f um2 against %.0f" [llength $made] $area $::spare_area_budget]
    if {$area > $::spare_area_budget} {
        error "spare cells take [format %.0f $area] um2, over the budget"
    }

    # The supply connection skips a dont_touch instance, so it runs first.
    # The flops stay free (spare_restore below).
    global_connect
    foreach inst $made {
        if {![[$inst getMaster] isSequential]} {
            set_dont_touch [get_cells [$inst getName]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match *_tie*_net [$net getName]]} {
                set_dont_touch [get_nets [$net getName]]
            }
        }
    }
    return $made
}

# Once legalized, every spare is FIRM, so that no later legalization, ECO or
# repair moves it, and its place and master are kept as properties for the
# spare report.
proc spare_fix {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![spare_is_spare $inst]} {
            continue
        }
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        odb::dbIntProperty_create $inst spare_x $x
        odb::dbIntProperty_create $inst spare_y $y
        odb::dbStringProperty_create $inst spare_master [[$inst getMaster] getName]
        incr count
    }
    puts "Spare cells fixed: $count"
}

# SPARE FLOPS AFTER REPAIR
# The spare flops cannot be dont_touch, because every net that reaches them
# (clock, scan enable, chain) must stay open to the tree builder and to
# buffering, which skips the pins of a dont_touch instance and then fails
# (RSZ-3006, RSZ-3009). A repair may therefore size one up, as the
# placement repair did to a grid spare on a long chain link in run 027.
# After each repair every spare flop gets its cluster's master, place and
# FIRM status back, before any legalization.
proc spare_restore {block} {
    set db [ord::get_db]
    set master [dict get $::spare_cluster flop0]
    set restored 0
    foreach inst [$block getInsts] {
        if {![spare_is_spare $inst] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set changed 0
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
            set changed 1
        }
        set x [odb::dbIntProperty_find $inst spare_x]
        if {$x ne "NULL"} {
            set y [odb::dbIntProperty_find $inst spare_y]
            if {[$inst getLocation] ne [list [$x getValue] [$y getValue]]} {
                $inst setLocation [$x getValue] [$y getValue]
                set changed 1
            }
            if {[$inst getPlacementStatus] ne "FIRM"} {
                $inst setPlacementStatus FIRM
                set changed 1
            }
        }
        incr restored $changed
    }
    puts "Spare flops restored: $restored"
}

source flow/load.tcl
source flow/spares.tcl
load_stage $::env(FLOW_RESULTS)/4_place.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree, so leaves take at most eight
# sinks. Each of the twelve clock gates is a sink of the main tree and gets a
# tree of its own below it. There are no dummy loads, because the stock tree
# alone took 1.2% of the 46% utilization budget. The builder sizes every
# buffer for drive, and the leaves are sized to their loads further down.
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_buffer_max_cap_derate 0.3 \
    -dont_use_dummy_load \
    -repair_clock_nets

# FANOUT LIMIT
# Where a gated branch is small, the builder drops the inner levels of its
# H-tree and its first buffer drives 16 others. Those loads are split into
# groups of eight by position, each behind a buffer of its own, so that every
# load of the net keeps the same depth.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y [$iterm getName]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        incr split
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
            -buffer_name clkbuf_split_$split -net_name clknet_split_$split \
            -load_pins [get_pins [lmap load $group {string map {: /} [lindex $load 2]}]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# FIRST BUFFER OF EACH GATE
# The gate cell drives its own tree through one wire. In release 1.1 the up
# capture read gate stood in the channel between its two SRAMs and its first
# buffer 136 um away, so the weak gate drove 101 fF once routed and its
# registers arrived 0.715 ns after the mean. A first buffer more than 20 um
# from its gate moves beside it, so that the 8x buffer takes the long wire.
set ::clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend ::clock_gates $inst
    }
}
set gate_buffer_moves 0
foreach gate $::clock_gates {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] findITerm X] eq "NULL"} {
        continue
    }
    set buffer [lindex $loads 0]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y) > 20 * $dbu} {
        $buffer setLocation $gate_x $gate_y
        incr gate_buffer_moves
    }
}
puts "First gate buffers moved beside their gates: $gate_buffer_moves"

# LEAF BUFFERS ACROSS A MACRO
# Where a branch point of the tree falls on an SRAM, legalization puts its
# leaf buffer on the far side of the macro from registers in the channel, and
# the wire runs round the macro's end. In run 010 three capture read clocks
# did so, the worst at 154 ps of clock slew at the typical corner against
# 150. A leaf buffer whose straight way to its registers meets a macro moves
# to their centre.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

set leaf_moves 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isSequential]} {
            set xs {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] buffer_x buffer_y
    foreach box $macro_boxes {
        if {min($x, $buffer_x) < [$box xMax] && max($x, $buffer_x) > [$box xMin]
                && min($y, $buffer_y) < [$box yMax] && max($y, $buffer_y) > [$box yMin]} {
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            incr leaf_moves
            break
        }
    }
}
puts "Leaf clock buffers moved beside their registers: $leaf_moves"
detailed_placement

# LONG CLOCK WIRES
# In a small gated branch whose registers spread over several hundred
# microns, the last buffer of the H-tree can sit 450 um from its registers.
# Sign-off holds clock pins to 150 ps at the typical corner, so such wires
# get a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 450
estimate_parasitics -placement

# GATED BRANCHES
# The builder takes the delay of each gate's own tree into account when it
# balances the gate against the main tree, so no gate is moved up the tree
# here. The groups are reported against the mean of the main tree.
proc gated_registers {gate} {
    set names {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] findMTerm X] ne "NULL"} {
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend names [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $names
}

# Slow-corner latency of every clk_smp register clock pin, by pin name
proc register_latencies {} {
    set table [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_smp] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set table [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $table
}

proc mean_latency {table names} {
    set sum 0.0
    set count 0
    foreach name $names {
        if {[dict exists $table $name]} {
            set sum [expr {$sum + [dict get $table $name]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

proc report_gated_groups {} {
    global block
    set gated [dict create]
    foreach gate $::clock_gates {
        foreach name [gated_registers $gate] {
            dict set gated $name 1
        }
    }
    set latencies [register_latencies]
    set main_registers [lmap name [dict keys $latencies] {expr {[dict exists $gated $name] ? [continue] : $name}}]
    set target [mean_latency $latencies $main_registers]
    foreach gate $::clock_gates {
        puts [format "Clock gate %-36s registers %+.3f ns from the main tree mean" [$gate getName] \
            [expr {[mean_latency $latencies [gated_registers $gate]] - $target}]]
    }
}

# SRAM CLOCKS
# The read data leave an SRAM about 5.3 ns after its clock and need a flop
# beside the macro, and the address and data inputs need 0.85 to 1.16 ns of
# hold at the slow corner. An SRAM clocked early gains on both, and pays it on
# its input setup, which has more room. The tree builder balances the SRAMs to
# the registers with a chain of delay buffers, and the long-wire repair may
# have added repeaters behind it. Each SRAM gets a buffer of its own beside
# its clock pin, for a sharp edge, whose input moves to the net of that
# chain that brings the SRAM closest to 0.4 ns ahead of the mean register
# arrival at the slow corner. Chain and tree buffers left without loads go. The
# buffer stands two rows off the macro, because in the row that touches it
# the cell's n-well came within 1.8 um of the SRAM's (NW.b1).
set sram_lead 0.4
set target [expr {[mean_clock_arrival clk_smp slow] - $sram_lead}]
set sram_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {2 * $y < [$box yMin] + [$box yMax] ? -10.0 : 10.0}]
    incr sram
    insert_buffer -net [[$clock_pin getNet] getName] -buffer_cell sg13g2_buf_8 \
        -buffer_name clkbuf_sram_$sram -net_name clknet_sram_$sram \
        -load_pins [get_pins [$inst getName]/A_CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side}]]
    lappend sram_buffers [$inst getName]/A_CLK [[[$clock_pin getNet] getFirstOutput] getInst]
}

# The buffer and its wire add about the same delay wherever its input joins
# the chain, so one estimate gives the net to move to. Moving past a repeater
# lengthens the wire, so a second pass corrects for that.
foreach pass {1 2} {
    estimate_parasitics -placement
    foreach {sram_pin buffer} $sram_buffers {
        set net [[$buffer findITerm A] getNet]
        set driver [[$net getFirstOutput] getInst]
        set offset [expr {[get_property [get_pins $sram_pin] arrival_max_rise]
            - [get_property [get_pins [$driver getName]/X] arrival_max_rise]}]
        set best $net
        set best_miss inf
        while 1 {
            set miss [expr {abs([get_property [get_pins [$driver getName]/X] arrival_max_rise] + $offset - $target)}]
            if {$miss < $best_miss} {
                set best $net
                set best_miss $miss
            }
            if {![regexp {^(delaybuf|wire|max_length)} [$driver getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            set driver [[$net getFirstOutput] getInst]
        }
        set input [get_pins [$buffer getName]/A]
        disconnect_pin [[[$buffer findITerm A] getNet] getName] $input
        connect_pin [$best getName] $input
    }
}

set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {[regexp {^(delaybuf|wire|max_length|clkbuf)} [$inst getName]] && [llength [[$output getNet] getITerms]] == 1} {
            set net [[$output getNet] getName]
            delete_instance [$inst getName]
            delete_net $net
            set removed 1
        }
    }
}
estimate_parasitics -placement

# LEAVES
# A leaf drives register clock pins only, never an SRAM or a gate. In release 1.1 every leaf was an
# 8x buffer and the leaves took 7.5 of the tree's 14.8 mW. Each leaf now
# takes the smallest buffer that holds the slew at its registers to 140 ps
# at the slow corner, which is about 90 ps at the typical corner where the
# limit is 150 ps. The SRAM clock drivers above are left as they are.
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
            return {}
        }
        lappend loads $iterm
    }
    return $loads
}

proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
                || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
                || ![llength [leaf_loads $net]]} {
            continue
        }
        lappend leaves [$driver getInst]
    }
    return $leaves
}

# Registers of the subtract stages, the update engines and the register
# file are where the late changes land. A full leaf there hands one sink to
# a sibling leaf of the same parent within 60 um, so that a flop added by a
# later ECO finds a free sink on its own leaf and every sink keeps its
# depth. Where no sibling has room, the leaf is split in two under its
# parent, if the parent has fewer than eight loads, because the fanout
# limit binds the tree too.
set eco_regions {^u_(dn|up)\.u_sub\. ^u_(dn|up)\.u_update\. ^u_regs\.}
proc in_eco_region {loads} {
    foreach iterm $loads {
        foreach pattern $::eco_regions {
            if {[regexp $pattern [[$iterm getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

set leaf_handovers 0
set leaf_splits 0
set leaf_full 0
foreach buffer [clock_leaves] {
    set net [[$buffer findITerm X] getNet]
    set loads [leaf_loads $net]
    if {[llength $loads] < 8 || ![in_eco_region $loads]} {
        continue
    }
    set parent [[$buffer findITerm A] getNet]
    set best {}
    set best_distance [expr {60 * $dbu}]
    foreach iterm [$parent getITerms] {
        set sibling [$iterm getInst]
        if {![$iterm isInputSignal] || $sibling eq $buffer || [$sibling findITerm X] eq "NULL"} {
            continue
        }
        set sibling_loads [leaf_loads [[$sibling findITerm X] getNet]]
        if {![llength $sibling_loads] || [llength $sibling_loads] > 6} {
            continue
        }
        foreach load $loads {
            if {[distance $load $sibling] < $best_distance} {
                set best [list $load $sibling]
                set best_distance [distance $load $sibling]
            }
        }
    }
    if {[llength $best]} {
        lassign $best load sibling
        $load disconnect
        $load connect [[$sibling findITerm X] getNet]
        incr leaf_handovers
        continue
    }
    if {[llength [$parent getITerms]] > 8} {
        incr leaf_full
        continue
    }
    set loads [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    incr leaf_splits
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_free_$leaf_splits]
    set copy_net [odb::dbNet_create $block clknet_free_$leaf_splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $copy_net
    set x 0
    set y 0
    foreach iterm $moved {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $copy setPlacementStatus PLACED
}
puts "Full leaves in the late-change regions: $leaf_handovers gave a sink to a sibling, $leaf_splits split, $leaf_full left full"
detailed_placement
estimate_parasitics -placement

set leaf_sizes [dict create]
foreach buffer [clock_leaves] {
    set loads [leaf_loads [[$buffer findITerm X] getNet]]
    set limit [expr {[in_eco_region $loads] ? 0.120 : 0.140}]
    foreach size {2 4 8} {
        replace_cell [$buffer getName] sg13g2_buf_$size
        set worst 0.0
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit} {
            break
        }
    }
    dict incr leaf_sizes sg13g2_buf_$size
}
puts "Clock leaf sizes: $leaf_sizes"
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
        error "clock net [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins, over the fanout limit of 8"
    }
}
detailed_placement
estimate_parasitics -placement
report_gated_groups

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR
# Power recovery downsizes cells off the critical paths, for area. The hold
# margin is small because the hold buffers, mostly for the 1 ns hold
# uncertainty of clk_mgmt, fill what is left of the utilization budget.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -recover_power 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
spare_restore $block

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(FLOW_RESULTS)/5_cts.odb

# TIMING
estimate_parasitics -placement
set report [open $::env(FLOW_REPORTS)/5_cts_timing.rpt w]
puts $report [format "Setup WNS %.3f ns, TNS %.1f ns at the slow corner" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts $report [format "Hold WNS %.3f ns, TNS %.1f ns at the fast corner" \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts $report [format "Hold WNS %.3f ns at the slow corner" [sta::worst_slack -corner slow -min]]
puts $report [format "Slew and capacitance violations: %d, %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Clock arrival at the SRAMs against the mean register arrival
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_smp $corner]
    puts $report [format "clk_smp mean register arrival %.3f ns at the %s corner" $mean $corner]
    foreach pin [get_pins -hierarchical *u_macro/A_CLK] {
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_smp $corner]
        puts $report [format "  %-36s %+.3f ns" [get_full_name $pin] [expr {[sta::time_sta_ui $arrival] - $mean}]]
    }
}

# Registers on port paths, which sign-off holds near the mean
set port_registers {}
set inputs [get_ports {*_adc_data* agc_gain* cfg_rx_data* cfg_rx_valid cfg_tx_ready}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set outputs [get_ports {*_dac_data* cfg_rx_ready cfg_tx_data* cfg_tx_valid}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set latencies [::clock_arrival::latencies]
foreach clock {clk_smp clk_mgmt} {
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $clock $corner]
        set worst 0.0
        dict for {pin corners} [dict get $latencies $clock] {
            if {[get_full_name [get_cells -of_objects $pin]] in $port_registers} {
                set worst [expr {max($worst, abs([sta::time_sta_ui [dict get $corners $corner]] - $mean))}]
            }
        }
        puts $report [format "%s port registers within %.3f ns of the mean at the %s corner" $clock $worst $corner]
    }
}

# Clock fanout
set widest 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    }
}
puts $report "Largest clock net fanout: $widest"
set slowest 0.0
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -hierarchical *u_macro/A_CLK]] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
puts $report [format "Slowest clock pin slew %.3f ns at the slow corner" $slowest]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $::env(FLOW_REPORTS)/5_cts_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $::env(FLOW_REPORTS)/5_cts_timing.rpt

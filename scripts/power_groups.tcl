set failures {}

proc failure {check detail} {
    global failures
    lappend failures [format "FAIL  %-18s %s" $check $detail]
}

proc stop_on_failure {} {
    global failures
    if {![llength $failures]} {
        return
    }
    set out [open $::env(REPORT) w]
    foreach line $failures {
        puts $line
        puts $out $line
    }
    close $out
    exit 1
}

proc first {items} {
    set text [join [lrange $items 0 2] "; "]
    if {[llength $items] > 3} {
        append text "; ..."
    }
    return "[llength $items] ($text)"
}

# TABLE
set path $::env(POWER_TABLE)
if {![file isfile $path] || [file size $path] == 0} {
    failure table "$path is missing or empty"
    stop_on_failure
}
set file [open $path]
set lines [split [read $file] \n]
close $file
if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

set header [join {instance cell internal_w switching_w leakage_w total_w} \t]
if {[lindex $lines 0] ne $header} {
    failure header "first line is not the header '[string map {\t " "} $header]'"
    stop_on_failure
}
if {[llength $lines] < 2} {
    failure table "$path has no rows"
    stop_on_failure
}

set number {^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$}
set rows [dict create]
set bad {}
set duplicates {}
set table_sums {0.0 0.0 0.0 0.0}
for {set index 1} {$index < [llength $lines]} {incr index} {
    set fields [split [lindex $lines $index] \t]
    set line [expr {$index + 1}]
    if {[llength $fields] != 6} {
        lappend bad "line $line, [llength $fields] fields"
        continue
    }
    set values [lrange $fields 2 5]
    set column [lsearch -not -regexp $values $number]
    if {$column >= 0} {
        lappend bad "line $line, [lindex $header [expr {$column + 2}]] '[lindex $values $column]' is not a number"
        continue
    }
    lassign $fields name cell
    if {[dict exists $rows $name]} {
        lappend duplicates $name
        continue
    }
    dict set rows $name [list $cell {*}$values]
    set table_sums [lmap sum $table_sums value $values {expr {$sum + $value}}]
}
if {[llength $bad]} {
    failure table "lines that do not parse: [first $bad]"
}
if {[llength $duplicates]} {
    failure rows "instances with more than one row: [first $duplicates]"
}
stop_on_failure

# INSTANCES
# The table drops the escapes of the database's names (g_phase\[1\] is read
# as g_phase[1]), so both sides are compared without backslashes.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set instances [dict create]
set unmatched {}
set cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $instances $name]} {
        failure instances "two database instances read as $name"
        continue
    }
    dict set instances $name $inst
    if {![dict exists $rows $name]} {
        lappend unmatched $name
    } elseif {[lindex [dict get $rows $name] 0] ne [[$inst getMaster] getName]} {
        lappend cells "$name [lindex [dict get $rows $name] 0], database [[$inst getMaster] getName]"
    }
}
set unknown {}
foreach name [dict keys $rows] {
    if {![dict exists $instances $name]} {
        lappend unknown $name
    }
}
if {[llength $unmatched]} {
    failure rows "database instances without a row: [first $unmatched]"
}
if {[llength $unknown]} {
    failure rows "rows that name no database instance: [first $unknown]"
}
if {[llength $cells]} {
    failure cells "rows that give another cell than the database: [first $cells]"
}
stop_on_failure

# CLOCK TREE
# Level of each buffer and clock gate, traced from the clock ports
set levels [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend queue [list $net 1]
    }
}
if {![llength $queue]} {
    failure clock-tree "no input port drives a clock net"
    stop_on_failure
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $levels $inst]} {
            continue
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
        } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        dict set levels $inst $level
        if {[$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$level + 1}]]
        }
    }
}

proc is_register {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

proc is_clock_buffer {inst} {
    global levels
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    return [expr {[dict exists $levels $inst] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")}]
}

# GROUPS
set sums [dict create]

proc add {section key values} {
    global sums
    if {![dict exists $sums $section $key]} {
        dict set sums $section $key {0 0.0 0.0 0.0 0.0}
    }
    set sum [dict get $sums $section $key]
    lset sum 0 [expr {[lindex $sum 0] + 1}]
    foreach position {1 2 3 4} value $values {
        lset sum $position [expr {[lindex $sum $position] + $value}]
    }
    dict set sums $section $key $sum
}

set groups {flops "spare flops" "clock tree buffers" "clock gates" "hold and delay buffers" "logic and data buffers" \
    "spare logic and ties" SRAMs filler decap tap antenna}
foreach group $groups {
    dict set sums group $group {0 0.0 0.0 0.0 0.0}
}

# Columns that may be non-zero in each group of cells without a function.
# The kit's Liberty gives decap leakage (the tunnelling current of its gate
# oxide, 395.59 pW for sg13g2_decap_4 at typical), and the antenna diode a
# leakage and a passive pin power that the timer sums to a few pW either way.
set passive {filler {} tap {} decap leakage antenna {internal leakage}}
set powered {}
set decap_cells [dict create]
set clock_buffers {}
dict for {name inst} $instances {
    set master [$inst getMaster]
    set cell [$master getName]
    set values [lrange [dict get $rows $name] 1 end]
    set spare [odb::dbStringProperty_find $inst spare_region]
    if {$spare ne "NULL"} {
        set group [expr {[$master isSequential] ? "spare flops" : "spare logic and ties"}]
        add region [$spare getValue] $values
    } elseif {[$master isBlock]} {
        set group SRAMs
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set group "clock gates"
    } elseif {[is_register $master]} {
        set group flops
        # Units are the first two module levels of the name. A generate scope
        # (u_regs.g_direction[0]) stays with its module.
        set unit {}
        foreach scope [lrange [split $name .] 0 end-1] {
            if {![string match u_* $scope] || [llength $unit] == 2} {
                break
            }
            lappend unit $scope
        }
        add unit [expr {[llength $unit] ? [join $unit .] : "top"}] $values
    } elseif {[is_clock_buffer $inst]} {
        set group "clock tree buffers"
        add drive $cell $values
        add level [expr {[dict exists $levels $inst] ? [dict get $levels $inst] : "off tree"}] $values
        lappend clock_buffers $inst
    } elseif {[string match sg13g2_dlygate* $cell]} {
        set group "hold and delay buffers"
    } elseif {[string match *decap* $cell]} {
        set group decap
        dict incr decap_cells $cell
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set group filler
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set group tap
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        set group antenna
    } else {
        set group "logic and data buffers"
    }
    add group $group $values
    if {[dict exists $passive $group]} {
        foreach column {internal switching leakage} value [lrange $values 0 2] {
            if {$column ni [dict get $passive $group] && $value != 0} {
                lappend powered "$name ${column}_w $value"
            }
        }
    }
}
if {[llength $powered]} {
    failure passive "filler, tap, decap or antenna cells with power in a column that must be zero: [first $powered]"
}

# DECAP
set capacitance_file flow/decap_capacitance.tcl
if {[info exists ::env(DECAP_CAPACITANCE)]} {
    set capacitance_file $::env(DECAP_CAPACITANCE)
}
set decap_farads 0.0
if {[file isfile $capacitance_file]} {
    source $capacitance_file
}
if {![info exists ::decap_capacitance]} {
    failure decap-capacitance "$capacitance_file is missing or sets no ::decap_capacitance"
} else {
    set missing {}
    dict for {cell count} $decap_cells {
        set farads {}
        if {[dict exists $::decap_capacitance $cell]} {
            set farads [dict get $::decap_capacitance $cell]
        }
        if {![string is double -strict $farads] || $farads <= 0} {
            lappend missing $cell
            continue
        }
        set decap_farads [expr {$decap_farads + $count * $farads}]
    }
    if {[llength $missing]} {
        failure decap-capacitance "decap masters without a capacitance in $capacitance_file: [first $missing]"
    }
}

# CLOCK LEAVES
# A leaf drives only register and SRAM clock pins. Antenna diodes on its net
# are not counted as sinks. CTS clusters at most 8 sinks per leaf, so a leaf
# of 8 has no free sink for a new flop.
set leaf_size 8
set regions {u_dn.u_sub u_up.u_sub u_dn.u_update u_up.u_update u_regs}
set by_sinks [dict create]
set by_region [dict create]
foreach region [list {*}$regions other] {
    dict set by_region $region {0 0}
}
set clock_leaves 0
foreach buffer $clock_buffers {
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks 0
    set leaf 1
    set touched {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || !([$master isBlock] || [is_register $master])} {
            set leaf 0
            break
        }
        incr sinks
        foreach region $regions {
            if {[string match $region.* [string map {\\ {}} [$load getName]]] && $region ni $touched} {
                lappend touched $region
            }
        }
    }
    if {!$leaf || $sinks == 0} {
        continue
    }
    incr clock_leaves
    dict incr by_sinks $sinks
    if {![llength $touched]} {
        set touched other
    }
    foreach region $touched {
        lassign [dict get $by_region $region] count full
        dict set by_region $region [list [incr count] [expr {$full + ($sinks == $leaf_size)}]]
    }
}

# SUMS
# Every row must land in one group, and the table's own columns must add up
set group_total 0.0
foreach group $groups {
    set group_total [expr {$group_total + [lindex [dict get $sums group $group] 4]}]
}
lassign $table_sums internal switching leakage total
if {abs($group_total - $total) > 1e-6} {
    failure sum [format "groups give %.6f mW, the table %.6f mW" [expr {$group_total * 1e3}] [expr {$total * 1e3}]]
}
if {abs($internal + $switching + $leakage - $total) > 1e-6} {
    failure sum [format "internal, switching and leakage give %.6f mW, total_w %.6f mW" \
        [expr {($internal + $switching + $leakage) * 1e3}] [expr {$total * 1e3}]]
}
stop_on_failure

# REPORT
set out [open $::env(REPORT) w]
set row_format "%-34s %7s %12s %12s %12s"

proc mw {watts} {
    set text [format %.3f [expr {$watts * 1e3}]]
    if {$text eq "-0.000"} {
        return 0.000
    }
    return $text
}

proc section {title section keys} {
    global out sums row_format
    puts $out ""
    puts $out $title
    puts $out [format $row_format "" cells "internal mW" "switching mW" "total mW"]
    foreach key $keys {
        lassign [dict get $sums $section $key] count internal switching leakage total
        puts $out [format $row_format $key $count [mw $internal] [mw $switching] [mw $total]]
    }
}

puts $out "Power by group, [dict size $rows] rows of $path"
section GROUPS group $groups
puts $out [format $row_format total [dict size $rows] [mw $internal] [mw $switching] [mw $total]]
puts $out [format "Filler and tap cells draw no power, decap only leakage (%.3f nW), antenna diodes only leakage\
    and pin power (%.3f nW)." [expr {[lindex [dict get $sums group decap] 4] * 1e9}] \
    [expr {[lindex [dict get $sums group antenna] 4] * 1e9}]]

puts $out ""
puts $out "DECAP"
puts $out [format "%-34s %7s %12s" "" cells "pF"]
foreach cell [lsort [dict keys $decap_cells]] {
    set count [dict get $decap_cells $cell]
    puts $out [format "%-34s %7d %12.3f" $cell $count [expr {$count * [dict get $::decap_capacitance $cell] * 1e12}]]
}
puts $out [format "%-34s %7d %12.3f" total [lindex [dict get $sums group decap] 0] [expr {$decap_farads * 1e12}]]
puts $out "Capacitance of each master from $capacitance_file."

if {[dict exists $sums region]} {
    section "SPARES BY REGION" region [lsort [dict keys [dict get $sums region]]]
}

section "FLOPS BY UNIT" unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::sums unit $b] 4] > [lindex [dict get $::sums unit $a] 4] ? 1 : -1}
}}} [dict keys [dict get $sums unit]]]
section "CLOCK TREE BUFFERS BY DRIVE" drive [lsort -dictionary [dict keys [dict get $sums drive]]]
section "CLOCK TREE BUFFERS BY LEVEL" level [lsort -dictionary [dict keys [dict get $sums level]]]

puts $out ""
puts $out "CLOCK LEAVES BY SINKS"
puts $out [format "%-10s %7s" sinks leaves]
set sink_counts [lsort -integer -unique [list 1 2 3 4 5 6 7 8 {*}[dict keys $by_sinks]]]
foreach sinks $sink_counts {
    puts $out [format "%-10s %7d" $sinks [expr {[dict exists $by_sinks $sinks] ? [dict get $by_sinks $sinks] : 0}]]
}
puts $out [format "%-10s %7d" total $clock_leaves]

puts $out ""
puts $out "CLOCK LEAVES BY REGION"
puts $out [format "%-16s %7s %12s" region leaves "$leaf_size sinks"]
dict for {region counts} $by_region {
    puts $out [format "%-16s %7d %12d" $region {*}$counts]
}
puts $out "A leaf that clocks registers of two regions is counted in both."
close $out

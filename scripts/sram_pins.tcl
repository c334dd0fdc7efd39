# Slew, capacitance and fanout at the driven inputs of every SRAM at one
# corner, with the extracted parasitics, against the macro's Liberty limit
# and the 10% slew margin that the late changes need.
set margin 0.10
foreach library $::env(LIBRARIES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set smp_period 6.666
set mgmt_period 40.0
read_sdc constraints/func.sdc

# SLEW LIMITS
# max_transition of each macro pin or bus, read from the macro Liberty
set limits [dict create]
foreach library $::env(LIBRARIES) {
    if {![string match *RM_IHPSG13* $library]} {
        continue
    }
    set macro [lindex [regexp -inline {RM_IHPSG13_\w+?_bist} [file tail $library]] 0]
    set file [open $library]
    set group ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
            set group $name
        }
        if {$group ne "" && [regexp {max_transition\s*:\s*"?([0-9.]+)} $line -> value]} {
            dict set limits $macro $group $value
        }
    }
    close $file
}

proc slew_limit {macro pin} {
    global limits
    set bus [regsub {\[\d+\]$} $pin {}]
    foreach name [list $pin $bus] {
        if {[dict exists $limits $macro $name]} {
            return [dict get $limits $macro $name]
        }
    }
    # The Liberty gives a bus's limit under its last bit
    foreach name [dict keys [dict get $limits $macro]] {
        if {[string match "$bus\\\[*" $name]} {
            return [dict get $limits $macro $name]
        }
    }
    error "no slew limit for $macro/$pin"
}

# REPORT
set out [open $::env(REPORT) w]
puts $out [format "%-34s %-16s %8s %8s %7s  %-16s %8s  %-16s %s" \
    SRAM "worst slew pin" "slew ns" "limit" margin "worst cap pin" "cap fF" "worst fanout pin" fanout]
set misses 0
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [[$inst getMaster] getName]
    set worst_slew {0 ""}
    set worst_cap {0 ""}
    set worst_fanout {0 ""}
    set worst_margin 1.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set pin [get_pins "[$inst getName]/$name"]
        set slew [get_property $pin slew_max]
        set limit [slew_limit $macro $name]
        set sta_net [get_nets [$net getName]]
        set cap [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
        set fanout [llength [get_pins -of_objects $sta_net -filter "direction == input"]]
        if {$slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew $name]
            set worst_margin [expr {1.0 - $slew / $limit}]
            set worst_limit $limit
        }
        if {$cap > [lindex $worst_cap 0]} {
            set worst_cap [list $cap $name]
        }
        if {$fanout > [lindex $worst_fanout 0]} {
            set worst_fanout [list $fanout $name]
        }
    }
    if {[lindex $worst_slew 1] eq ""} {
        error "no driven input found on [$inst getName]"
    }
    if {$worst_margin < $margin} {
        incr misses
    }
    puts $out [format "%-34s %-16s %8.4f %8.4f %6.1f%%  %-16s %8.2f  %-16s %d" \
        [$inst getName] [lindex $worst_slew 1] [lindex $worst_slew 0] $worst_limit [expr {100 * $worst_margin}] \
        [lindex $worst_cap 1] [lindex $worst_cap 0] [lindex $worst_fanout 1] [lindex $worst_fanout 0]]
}
puts $out [format "SRAMs with less than %.0f%% slew margin: %d" [expr {100 * $margin}] $misses]
close $out
if {$misses} {
    error "$misses SRAMs with less than [expr {100 * $margin}]% slew margin at an input"
}

# Register clock latency of each clock at the slow and fast corners, and of
# the registers behind each clock gate, from the database and its SPEF files
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DATABASE)
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set smp_period 6.666
set mgmt_period 40.0
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Registers behind each gate, through the buffers of its own tree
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

proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

set table [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $::env(REPORT) w]
puts $out [format "%-10s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max spread]
foreach clock [lsort [dict keys $table]] {
    foreach corner {slow fast} {
        set values {}
        dict for {pin corners} [dict get $table $clock] {
            lappend values [sta::time_sta_ui [dict get $corners $corner]]
        }
        lassign [summary $values] count low mean high
        puts $out [format "%-10s %-6s %9d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
        dict set means $clock $corner $mean
    }
}

# Gated registers against the mean of the registers on the main tree
puts $out ""
puts $out [format "%-40s %-6s %9s %8s %8s %8s %8s" "clock gate" corner registers min mean max "vs main"]
set by_name [dict create]
dict for {pin corners} [dict get $table clk_smp] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set by_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corners
}
set main_names [dict create]
foreach name [dict keys $by_name] {
    dict set main_names $name 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        foreach name [gated_registers $inst] {
            dict unset main_names $name
        }
    }
}
foreach corner {slow fast} {
    set values [lmap name [dict keys $main_names] {sta::time_sta_ui [dict get $by_name $name $corner]}]
    lassign [summary $values] count low mean high
    puts $out [format "%-40s %-6s %9d %8.3f %8.3f %8.3f %+8.3f" "main tree" $corner $count $low $mean $high 0.0]
    dict set means main $corner $mean
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    foreach corner {slow fast} {
        set values {}
        foreach name [gated_registers $inst] {
            if {[dict exists $by_name $name]} {
                lappend values [sta::time_sta_ui [dict get $by_name $name $corner]]
            }
        }
        if {![llength $values]} {
            error "no register found behind [$inst getName]"
        }
        lassign [summary $values] count low mean high
        puts $out [format "%-40s %-6s %9d %8.3f %8.3f %8.3f %+8.3f" [$inst getName] $corner $count $low $mean $high \
            [expr {$mean - [dict get $means main $corner]}]]
    }
}

# Enable of each clock gate: setup slack at the slow corner, the cell that
# drives it, the load of its net and the slew at the gate
puts $out ""
puts $out [format "%-40s %8s %-22s %9s %9s" "clock gate" slack "enable driver" "load fF" "slew ns"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    set enable [get_pins [$inst getName]/GATE]
    set path [lindex [find_timing_paths -to $enable -path_delay max -corner slow] 0]
    set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
    set net [get_nets -of_objects $enable]
    puts $out [format "%-40s %+8.3f %-22s %9.1f %9.3f" [$inst getName] [get_property $path slack] \
        [[[$driver getInst] getMaster] getName] [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}] \
        [get_property $enable slew_max]]
}
close $out

# NETLIST OF THE START DATABASE
# One line for each port and cell, with the database's own names, so that
# the patch names the same objects.
set block [ord::get_db_block]
set dump_file $::env(ECO_RESULTS)/eco_start.txt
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

# ARRIVAL AND REQUIRED TIMES
# The latest arrival at every cell output lets the generator reuse the
# earliest of several equal nets, and the required time at every flop input
# shows which endpoints it must split. Unconstrained pins are left out.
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

# PATCH
set patch_file $::env(ECO_RESULTS)/eco_patch.tcl
set generator [list python3 scripts/eco_patch.py $dump_file $::env(ECO_NETLIST) $patch_file \
    --prefix $::env(ECO_PREFIX)]
foreach pattern $::env(ECO_REWIRE) {
    lappend generator --rewire $pattern
}
foreach pattern $::env(ECO_INSERTED) {
    lappend generator --inserted $pattern
}
if {[info exists ::env(ECO_TIMING)] && $::env(ECO_TIMING)} {
    lappend generator --timing
}
puts [exec {*}$generator 2>@1]

# The edits go through the timer's netlist commands, so that timing and
# repair see the new cells. Database names escape their brackets, which the
# timer's patterns read as plain brackets.
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y pins} {
    make_instance $name $master
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        if {[[ord::get_db_block] findNet $net] eq "NULL"} {
            error "patch cell $name: net $net on pin $pin does not exist"
        }
        connect_pin [get_nets $net] [get_pins $name/$pin]
    }
    lappend ::eco_cells $name
}

proc eco_move {inst pin net} {
    if {[[ord::get_db_block] findNet $net] eq "NULL"} {
        error "moved pin $inst/$pin: net $net does not exist"
    }
    set load [get_pins $inst/$pin]
    disconnect_pin [get_nets -of_objects $load] $load
    connect_pin [get_nets $net] $load
}

proc eco_port {port net} {
    set load [get_ports $port]
    disconnect_pin [get_nets -of_objects $load] $load
    connect_pin [get_nets $net] $load
}

# Nets left without pins go with the cell
proc eco_remove {name} {
    set nets [get_nets -quiet -of_objects [get_cells $name]]
    delete_instance [get_cells $name]
    foreach net $nets {
        if {[llength [get_pins -quiet -of_objects $net]] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
            delete_net $net
        }
    }
}

set ::eco_cells {}
source $patch_file

# The timer keeps the constants that it drew from the removed tie cells
# until case analysis changes, and then sees no path through the patch. One
# patch pin therefore gets a case set and cleared.
set patch_inputs [get_pins -of_objects [get_cells $::eco_cells] -filter "direction == input"]
if {[llength $patch_inputs]} {
    set_case_analysis 0 [lindex $patch_inputs 0]
    unset_case_analysis [lindex $patch_inputs 0]
}

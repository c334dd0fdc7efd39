set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set corners $::env(VIEW_CORNERS)
set failed 0

proc result {ok item detail} {
    puts [format "%s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failed
    }
}

# ABSTRACT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_lef $views/$name.lef

set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $name]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    result 0 lef "no macro $name"
    exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
result [$master isBlock] lef-class "[$master getType], [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um"

set signal_pins {}
set supplies {}
set bare {}
set unprotected {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    dict incr supplies [$mterm getName]
                }
            }
        }
    } else {
        lappend signal_pins [$mterm getName]
        if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
            lappend unprotected [$mterm getName]
        }
    }
    if {![llength [$mterm getMPins]]} {
        lappend bare [$mterm getName]
    }
}
result [expr {![llength $bare]}] lef-pins "[llength $signal_pins] signal pins[expr {[llength $bare] ? ", without shapes: [lrange $bare 0 4]" : ""}]"
result [expr {![llength $unprotected]}] lef-antenna "[llength $unprotected] inputs without a gate area[expr {[llength $unprotected] ? ": [lrange $unprotected 0 4]" : ""}]"
result [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}] lef-supplies "TopMetal1 straps: $supplies"

set obstructed {}
foreach box [$master getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName]
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 OVERLAP} {
    if {![dict exists $obstructed $layer]} {
        lappend missing $layer
    }
}
result [expr {![llength $missing]}] lef-obs "[dict size $obstructed] layers[expr {[llength $missing] ? ", missing $missing" : ""}]"

# Verilog ports of a LEF macro, buses gathered from their bits
proc verilog_ports {master with_supplies} {
    set ports {}
    foreach mterm [$master getMTerms] {
        if {!$with_supplies && [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set port $pin
        regexp {^(.*)\[\d+\]$} $pin -> port
        set bits [expr {[dict exists $ports $port] ? [dict get $ports $port bits] : {}}]
        lappend bits $pin
        dict set ports $port [list direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]] bits $bits]
    }
    return $ports
}

proc verilog_name {name} {
    return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
}

proc declarations {ports} {
    set lines {}
    dict for {port fields} $ports {
        set bits [dict get $fields bits]
        set range [expr {[lindex $bits 0] ne $port ? "\[[expr {[llength $bits] - 1}]:0\] " : ""}]
        lappend lines "  [dict get $fields direction] $range[verilog_name $port];"
    }
    return [join $lines \n]
}

# NETLIST CELLS
# The Liberty views have no supply pins, so Yosys reads the netlist with
# supplies against the kit's LEF macros.
set file [open $views/reports/kit_cells.v w]
foreach library [[ord::get_db] getLibs] {
    foreach kit_master [$library getMasters] {
        if {[$kit_master getName] eq $name} {
            continue
        }
        set ports [verilog_ports $kit_master 1]
        puts $file "(* blackbox *)\nmodule [verilog_name [$kit_master getName]] ([join [lmap port [dict keys $ports] {verilog_name $port}] {, }]);"
        puts $file "[declarations $ports]\nendmodule\n"
    }
}
close $file

# TIMING MODELS
# The cell is placed in a wrapper and linked with both corners' models. It
# must give timed paths at its sample and configuration pins at each corner.
set ports [verilog_ports $master 0]
set buses [dict keys [dict filter $ports script {port fields} {expr {$port ne [lindex [dict get $fields bits] 0]}}]]
set wrapper $views/reports/${name}_wrapper.v
set file [open $wrapper w]
puts $file "module ${name}_wrapper ([join [dict keys $ports] {, }]);\n[declarations $ports]"
puts $file "  $name u_block ([join [lmap port [dict keys $ports] {format ".%s(%s)" $port $port}] {, }]);\nendmodule"
close $file

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${name}_$corner.lib
}
read_verilog $wrapper
link_design ${name}_wrapper

foreach corner $corners {
    set cell [get_lib_cells ${name}_$corner/$name]
    set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    set extra [lmap pin $model_pins {expr {$pin in $signal_pins || $pin in $buses ? [continue] : $pin}}]
    set absent [lmap pin $signal_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
    result [expr {![llength $extra] && ![llength $absent]}] lib-pins-$corner \
        "[llength $model_pins] pins[expr {[llength $extra] ? ", not in the LEF: [lrange $extra 0 4]" : ""}][expr {[llength $absent] ? ", missing: [lrange $absent 0 4]" : ""}]"
    set clocks [lmap pin {clk_smp clk_mgmt} {expr {[get_property [get_lib_pins ${name}_$corner/$name/$pin] is_clock] ? $pin : [continue]}}]
    result [expr {[llength $clocks] == 2}] lib-clocks-$corner "clock pins: $clocks"
}

create_clock -name clk_smp -period 6.666 [get_ports clk_smp]
create_clock -name clk_mgmt -period 40.0 [get_ports clk_mgmt]
# With ideal clocks OpenSTA takes the model's insertion delay off its arcs,
# using the first library read at every corner.
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_smp [get_ports {dn_adc_data* up_adc_data* agc_gain*}]
set_input_delay 0 -clock clk_mgmt [get_ports {cfg_rx_data* cfg_rx_valid cfg_tx_ready}]
set_output_delay 0 -clock clk_smp [get_ports {dn_dac_data* up_dac_data*}]
set_output_delay 0 -clock clk_mgmt [get_ports {cfg_rx_ready cfg_tx_data* cfg_tx_valid}]

foreach corner $corners {
    foreach {from to clock} {
        dn_adc_data* "" clk_smp
        up_adc_data* "" clk_smp
        agc_gain* "" clk_smp
        cfg_rx_data* "" clk_mgmt
        "" dn_dac_data* clk_smp
        "" up_dac_data* clk_smp
        "" cfg_tx_data* clk_mgmt
    } {
        foreach delay {max min} {
            set arguments [list -path_delay $delay -corner $corner -group_path_count 1000]
            if {$from ne ""} {
                lappend arguments -from [get_ports $from]
                set ends [llength [get_ports $from]]
            } else {
                lappend arguments -to [get_ports $to]
                set ends [llength [get_ports $to]]
            }
            set paths [find_timing_paths {*}$arguments]
            set timed [lmap path $paths {expr {[get_name [get_property $path endpoint_clock]] eq $clock ? $path : [continue]}}]
            result [expr {[llength $timed] == $ends}] "paths-$corner" \
                "$delay $from$to: [llength $timed] of $ends timed on $clock"
        }
    }
}

# A fast model written with the slow corner loaded as well gets the slow
# clock-to-output, so each corner's output must come earlier than the one
# listed before it.
if {[llength $corners] > 1} {
    set arrivals {}
    foreach corner $corners {
        set path [find_timing_paths -path_delay max -corner $corner -to [get_ports {dn_dac_data[0]}]]
        lappend arrivals [format %.3f [expr {6.666 - [get_property $path slack]}]]
    }
    result [expr {$arrivals eq [lsort -real -decreasing -unique $arrivals]}] lib-corners \
        "clock to dn_dac_data\[0\] at $corners: $arrivals ns"
}

puts "[expr {$failed ? "VIEWS FAIL" : "VIEWS PASS"}]: $views"
exit [expr {$failed ? 1 : 0}]

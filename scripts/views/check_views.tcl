set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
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
# The cell is placed in a wrapper and linked with every model, each as a
# corner of its own. Each model must time the pins that its mode uses.
set ports [verilog_ports $master 0]
set buses [dict keys [dict filter $ports script {port fields} {expr {$port ne [lindex [dict get $fields bits] 0]}}]]
set wrapper $views/reports/${name}_wrapper.v
set file [open $wrapper w]
puts $file "module ${name}_wrapper ([join [dict keys $ports] {, }]);\n[declarations $ports]"
puts $file "  $name u_block ([join [lmap port [dict keys $ports] {format ".%s(%s)" $port $port}] {, }]);\nendmodule"
close $file

set models $::env(VIEW_MODELS)
define_corners {*}$models
foreach model $models {
    read_liberty -corner $model $views/${name}_$model.lib
}
read_verilog $wrapper
link_design ${name}_wrapper

# A copied model keeps the library name of its source, and OpenSTA then
# holds two libraries of one name, so each name must give exactly one cell.
foreach model $models {
    set cell [get_lib_cells -quiet ${name}_$model/$name]
    result [expr {[llength $cell] == 1}] lib-name-$model "cells $name in a library ${name}_$model: [llength $cell]"
    if {[llength $cell] != 1} {
        continue
    }
    set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    set extra [lmap pin $model_pins {expr {$pin in $signal_pins || $pin in $buses ? [continue] : $pin}}]
    set absent [lmap pin $signal_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
    result [expr {![llength $extra] && ![llength $absent]}] lib-pins-$model \
        "[llength $model_pins] pins[expr {[llength $extra] ? ", not in the LEF: [lrange $extra 0 4]" : ""}][expr {[llength $absent] ? ", missing: [lrange $absent 0 4]" : ""}]"
    set clocks [lmap pin {clk_smp clk_mgmt} {expr {[get_property [get_lib_pins ${name}_$model/$name/$pin] is_clock] ? $pin : [continue]}}]
    result [expr {[llength $clocks] == 2}] lib-clocks-$model "clock pins: $clocks"
}

create_clock -name clk_smp -period 6.666 [get_ports clk_smp]
create_clock -name clk_mgmt -period 40.0 [get_ports clk_mgmt]
# With ideal clocks OpenSTA takes the model's insertion delay off its arcs,
# using the first library read at every corner.
set_propagated_clock [all_clocks]
set smp_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set smp_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_input_delay 0 -clock clk_smp [get_ports [list dn_adc_data* up_adc_data* agc_gain* rst_smp_n {*}$smp_scan_in]]
set_input_delay 0 -clock clk_mgmt [get_ports {cfg_rx_data* cfg_rx_valid cfg_tx_ready rst_mgmt_n scan_in[7]}]
set_output_delay 0 -clock clk_smp [get_ports [list dn_dac_data* up_dac_data* {*}$smp_scan_out]]
set_output_delay 0 -clock clk_mgmt [get_ports {cfg_rx_ready cfg_tx_data* cfg_tx_valid scan_out[7]}]

# PORT PATHS
# Ports that each mode must time, with the model's clock at each. That is
# the capturing clock at an input and the launching clock at an output.
set functional_ports {
    dn_adc_data* clk_smp
    up_adc_data* clk_smp
    agc_gain* clk_smp
    cfg_rx_data* clk_mgmt
    dn_dac_data* clk_smp
    up_dac_data* clk_smp
    cfg_tx_data* clk_mgmt
}
set scan_ports [list $smp_scan_in clk_smp {scan_in[7]} clk_mgmt $smp_scan_out clk_smp {scan_out[7]} clk_mgmt]
set timed_ports [dict create func $functional_ports capture $functional_ports shift $scan_ports]

foreach model $models {
    set mode [lindex [split $model _] 0]
    foreach {pattern clock} [dict get $timed_ports $mode] {
        set pins [get_ports $pattern]
        set label [expr {[llength $pattern] > 1 ? "[lindex $pattern 0] to [lindex $pattern end]" : $pattern}]
        if {[get_property [lindex $pins 0] direction] eq "input"} {
            set side -from
            set model_clock endpoint_clock
        } else {
            set side -to
            set model_clock startpoint_clock
        }
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -corner $model -group_path_count 1000 $side $pins]
            set timed [lmap path $paths {expr {[get_name [get_property $path $model_clock]] eq $clock ? $path : [continue]}}]
            result [expr {[llength $timed] == [llength $pins]}] paths-$model \
                "$delay $label: [llength $timed] of [llength $pins] timed on $clock"
        }
    }
}

# CORNERS
# A fast model written with the slow corner loaded as well gets the slow
# clock-to-output, so in each mode every corner's output must come earlier
# than the one listed before it.
set probes {func dn_dac_data[0] capture dn_dac_data[0] shift scan_out[0]}
dict for {mode output} $probes {
    set mode_models [lsearch -all -inline -glob $models ${mode}_*]
    set arrivals {}
    foreach model $mode_models {
        set path [find_timing_paths -path_delay max -corner $model -to [get_ports $output]]
        if {[llength $path]} {
            lappend arrivals [format %.3f [expr {6.666 - [get_property $path slack]}]]
        } else {
            lappend arrivals none
        }
    }
    set ordered [expr {[llength $mode_models] > 1 && "none" ni $arrivals && $arrivals eq [lsort -real -decreasing -unique $arrivals]}]
    result $ordered lib-corners "$mode, clock to $output at [lmap model $mode_models {lindex [split $model _] end}]: $arrivals ns"
}

# MODES
# With test_mode high each reset pin reaches every flop of its domain, not
# only its synchronizer, so capture and shift must need the reset earlier
# than func. Capture and shift give the same arcs to within 0.1 ps, because
# the scan flops' setup checks do not depend on their scan enable.
set test_corners [lmap model [lsearch -all -inline -regexp $models {^(capture|shift)_}] {lindex [split $model _] end}]
foreach corner [lsort -unique $test_corners] {
    set test_models [lsearch -all -inline -regexp $models "^(capture|shift)_$corner\$"]
    set earlier 1
    set figures {}
    foreach reset {rst_smp_n rst_mgmt_n} {
        set slacks {}
        foreach model [list func_$corner {*}$test_models] {
            set path [find_timing_paths -path_delay max -corner $model -from [get_ports $reset]]
            if {[llength $path]} {
                lappend slacks [format %.3f [get_property $path slack]]
            } else {
                lappend slacks none
            }
        }
        set func_slack [lindex $slacks 0]
        foreach slack [lrange $slacks 1 end] {
            if {$func_slack eq "none" || $slack eq "none" || $slack >= $func_slack} {
                set earlier 0
            }
        }
        lappend figures "$reset [join $slacks /]"
    }
    result $earlier lib-modes-$corner "reset slack in func/[join [lmap model $test_models {lindex [split $model _] 0}] /]: [join $figures {, }] ns"
}

puts "[expr {$failed ? "VIEWS FAIL" : "VIEWS PASS"}]: $views"
exit [expr {$failed ? 1 : 0}]

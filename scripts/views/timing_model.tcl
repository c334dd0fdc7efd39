set results $::env(VIEW_RESULTS)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner a session. With several corners loaded, the fast model gets the
# slow clock-to-output and hides hold misses at the chip level.
foreach library $::env(LIBRARIES) {
    read_liberty $library
}
read_db $results/6_final.odb

# The driving cell of the clock pins would be counted into every arc of the
# model, so the mode's constraints are read without set_driving_cell.
set file [open $views/${name}_$mode.sdc]
set constraints [read $file]
close $file
set kept {}
set dropped 0
foreach line [split $constraints \n] {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
    } else {
        lappend kept $line
    }
}
if {!$dropped} {
    error "no set_driving_cell in ${name}_$mode.sdc"
}
set model_sdc $views/reports/model_${mode}_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $model_sdc
read_spef $views/${name}_$corner.spef

# PARASITICS
# Every driver must be annotated from the corner's SPEF, except the unused
# SRAM data outputs, whose nets have no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count drivers partial]} {
    error "unreadable parasitic annotation report: $annotation"
}
set missing {}
foreach driver $drivers {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {[llength $net] && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
        lappend missing $driver
    }
}
if {[llength $missing] || $partial} {
    error "${name}_$corner.spef leaves [llength $missing] drivers and $partial in part without parasitics: [lrange $missing 0 4]"
}
puts "Parasitics: $count drivers without a load, every other driver annotated"

# CLOCK INSERTION
# Latency from the clock port to each register's clock pin, midway between
# early and late, with an ideal edge at the port as the model sees it
source /opt/signoff/sdc.tcl
set report [open $views/reports/clocks_${mode}_$corner.txt w]
foreach clock {clk_smp clk_mgmt} {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    set latencies {}
    dict for {pin corners} $pins {
        lappend latencies [lindex [dict values $corners] 0]
    }
    puts $report [format "%s %s %s registers %d min %.3f mean %.3f max %.3f ns" $mode $corner $clock [llength $latencies] \
        [expr {[tcl::mathfunc::min {*}$latencies] * 1e9}] [mean_clock_arrival $clock] \
        [expr {[tcl::mathfunc::max {*}$latencies] * 1e9}]]
}
close $report

# MODEL
set model ${name}_${mode}_$corner
write_timing_model -library_name $model -cell_name $name $views/$model.lib

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They become pg_pins, so
# that the cell has the same signal pins as the netlist without supplies.
set file [open $views/$model.lib]
set text [read $file]
close $file
if {![regexp -indices {\n *nom_voltage *: *([0-9.]+);\n} $text line voltage]} {
    error "no nominal voltage in the model"
}
set voltage [string range $text {*}$voltage]
set maps "  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n"
set text [string range $text 0 [lindex $line 1]]$maps[string range $text [lindex $line 1]+1 end]
foreach {net type} {VDD primary_power VSS primary_ground} {
    set pin "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set pg_pin "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }\n"
    if {[string first $pin $text] < 0} {
        error "no plain pin $net in the model"
    }
    set text [string map [list $pin $pg_pin] $text]
}
set file [open $views/$model.lib w]
puts -nonewline $file $text
close $file

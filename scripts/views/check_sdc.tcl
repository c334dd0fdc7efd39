set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set mode $::env(MODE)

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_verilog $views/$name.v
link_design $name
read_sdc $views/${name}_$mode.sdc

# The mode needs both clocks, propagated, and port delays on the sample pins
set failed 0
foreach clock {clk_smp clk_mgmt} {
    set found [get_clocks -quiet $clock]
    if {![llength $found] || ![get_property $found is_propagated]} {
        puts "FAIL  $mode: clock $clock missing or ideal"
        incr failed
    } else {
        puts "PASS  $mode: clock $clock, period [get_property $found period] ns, propagated"
    }
}
# OpenSTA passes over a pin name that matches nothing, so every object
# that the file names must be found in the netlist
set file [open $views/${name}_$mode.sdc]
set text [read $file]
close $file
set names {}
foreach {match kind object} [regexp -all -inline {\[get_(pins|ports|clocks) \{([^\}]*)\}\]} $text] {
    dict set names "$kind $object" 1
}
set unmatched {}
dict for {key unused} $names {
    lassign $key kind object
    if {![llength [get_$kind -quiet $object]]} {
        lappend unmatched $object
    }
}
set references [llength [regexp -all -inline -- {-reference_pin} $text]]
if {[llength $unmatched] || !$references} {
    incr failed
}
puts "[expr {[llength $unmatched] || !$references ? "FAIL" : "PASS"}]  $mode: [dict size $names] objects named,\
    [llength $unmatched] not found[expr {[llength $unmatched] ? " ([lrange $unmatched 0 2])" : ""}],\
    $references port delays against a reference register"
exit [expr {$failed ? 1 : 0}]

# Worst setup path of each class that the 150 MHz grade closes, at the slow
# corner with one corner loaded, in the functional mode
foreach library $::env(LIBRARIES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set smp_period 6.666
set mgmt_period 40.0
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set out [open $::env(REPORT) w]
puts $out [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
set violating [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts $out "setup endpoints below 0 ns: $violating"

# CLASSES
# Each is a set of start points and end points, by pin
set classes {
    "clock gate enables"                   {}                        {*.u_cell/GATE}
    "bridge copy registers"                {u_bridge_smp.copy_*/CLK} {}
    "correlator multiplies"                {}                        {*.u_corr.product_*/D}
    "coefficient gain register to SRAM"    {*.u_coef.gain_reg*/CLK}  {*.u_coef.u_ram*.u_macro/A_DIN*}
    "FIR tree 2 (sum register)"            {}                        {*.u_fir.*total_*/D}
    "rounding (tree 2 to subtract)"        {*.u_fir.*total_*/CLK}    {*.u_sub.residual_pair*/D *.u_sub.saturated_pair*/D}
    "update engine (update guard)"         {}                        {*.u_update.*/D}
    "select and swap (update guard)"       {}                        {*.u_coef.select_reg*/D *.u_coef.flip_reg/D u_regs.*swap_*/D}
    "SRAM inputs"                          {}                        {*.u_macro/A_*}
    "SRAM read registers"                  {*.u_macro/A_CLK}         {}
    "guard flag and count"                 {}                        {u_regs.*guard*/D spare_regs_*/D}
}
foreach {name from to} $classes {
    set arguments [list -path_delay max -group_path_count 1 -sort_by_slack]
    foreach {flag patterns} [list -from $from -to $to] {
        if {[llength $patterns]} {
            set pins [get_pins -quiet $patterns]
            if {![llength $pins]} {
                error "$name: nothing matches $patterns"
            }
            lappend arguments $flag $pins
        }
    }
    set path [lindex [find_timing_paths {*}$arguments] 0]
    if {$path eq ""} {
        error "$name: no timed path"
    }
    puts $out [format "%-32s %+8.3f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# Worst paths of one mode at one corner, and the paths that the two late
# changes alter. One corner is loaded per session, as sign-off times it.
set corner $::env(CORNER)
set mode $::env(MODE)
foreach library $::env(LIBRARIES) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set smp_period 6.666
set mgmt_period 40.0
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set check [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
set out [open $::env(REPORT) w]

proc unit {name} {
    set parts [split [regsub {\$.*} $name {}] .]
    if {[llength $parts] < 2} {
        return port
    }
    return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

proc list_paths {out title paths} {
    puts $out "$title"
    if {![llength $paths]} {
        puts $out "  no path"
        return
    }
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [format "  %8.3f  %-22s %-22s %s -> %s" [get_property $path slack] \
            [unit $start] [unit $end] $start $end]
    }
}

# WORST PATHS
list_paths $out "worst $::env(CHECK) paths, $mode mode, $corner corner (slack ns, start unit, end unit)" \
    [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

# LATE CHANGES
# Rounding: tree 2 register through the carry-in to the subtract register.
# The base drives the carry-in from kept tie cells, which revision 1 removes.
set sums [get_pins -quiet {*.u_fir.*total_*/CLK}]
set subtract [get_pins -quiet {*.u_sub.residual_pair*/D *.u_sub.saturated_pair*/D}]
if {![llength $sums] || ![llength $subtract]} {
    error "rounding path: registers not found"
}
puts $out "carry-in tie cells: [llength [get_pins -quiet {*.u_carry.u_tie/L_HI}]]"
list_paths $out "rounding: tree 2 register to subtract register" \
    [find_timing_paths -path_delay $check -from $sums -to $subtract -group_path_count 4 -endpoint_path_count 1 -sort_by_slack]

# Update guard: the stored saturation counts, the update engine's decision
# registers and the status register's reserved flag
set counts [get_pins -quiet {*.u_capture.sat_store*/CLK}]
set decision [get_pins -quiet {*.u_update.state*/D}]
set flag [get_pins -quiet {u_regs.*guard*/D}]
if {![llength $counts] || ![llength $decision] || ![llength $flag]} {
    error "update guard path: registers not found"
}
list_paths $out "update guard: from the stored saturation counts" \
    [find_timing_paths -path_delay $check -from $counts -group_path_count 4 -endpoint_path_count 1 -sort_by_slack]
list_paths $out "update guard: into the update engine's state register" \
    [find_timing_paths -path_delay $check -to $decision -group_path_count 4 -endpoint_path_count 1 -sort_by_slack]
list_paths $out "update guard: into the status register's guard flag" \
    [find_timing_paths -path_delay $check -to $flag -group_path_count 2 -endpoint_path_count 1 -sort_by_slack]
close $out

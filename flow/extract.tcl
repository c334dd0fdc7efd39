# As in the final stage, one extraction with the platform's rules, and the
# slow and fast corners at 12% more and 12% less capacitance, of the routed
# database (6_route) or, where EXTRACT_STAGE names it, of another stage's
set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "6_route"}]
read_db $results/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/$stage.spef
set file [open $results/$stage.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $results/$stage.$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $file
}
file delete $results/$stage.spef

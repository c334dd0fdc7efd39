set results $::env(VIEW_RESULTS)
set mode $::env(MODE)

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $results/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.$corner.spef
}

# The port delays of every mode count from a register that at_mean_arrival
# picks on the routed tree, with the parasitics of both corners. write_sdc
# then resolves that register, the variables and the sourced files into
# plain commands.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(OUTPUT)

source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START)/6_final.$corner.spef
}

# PATCH SETTINGS
# The carry-in of each subtractor phase comes from a kept tie cell. Its loads
# move to the round-half-even compare, which drives the net of that name in
# the changed netlist, and the tie cell goes. Scan outputs are tied low in
# the RTL and driven by the chains in the layout, so they are not compared.
set ::env(ECO_PREFIX) eco1
set ::env(ECO_REWIRE) {.*\.u_carry\.u_tie}
set ::env(ECO_INSERTED) {scan_out.*}

source scripts/eco_layout.tcl

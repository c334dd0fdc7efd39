source flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START)/6_final.$corner.spef
}

# PATCH SETTINGS
# The guard reuses the kept STATUS.GUARD flops and the stored saturation
# counts, so the patch is logic alone. The generator stops if the changed
# netlist has a flop that the start lacks, because such a flop would need a
# clock-tree leaf and a place in a scan chain.
set ::env(ECO_PREFIX) eco2
set ::env(ECO_REWIRE) {}
set ::env(ECO_INSERTED) {scan_out.*}

# The update state takes a late net of the correlator, and the guard adds
# logic behind it. New cells are therefore placed among their loads, an
# endpoint whose estimate nears its required time is split on its latest net,
# and a net past the fanout limit gets buffers.
set ::env(ECO_TIMING) 1

source scripts/eco_layout.tcl

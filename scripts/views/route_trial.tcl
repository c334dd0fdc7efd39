set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_lef $views/$name.lef
read_liberty $views/${name}_func_slow.lib

# STAND-IN CHIP
# The wrapper of check_views.tcl with one buffer for the fuse bank, whose
# pins must be reached inside the keep-out
set file [open $views/reports/${name}_wrapper.v]
set text [read $file]
close $file
set text [string map [list "module ${name}_wrapper (" "module ${name}_chip (fuse_in, fuse_out, " \
    "  $name u_block" "  input fuse_in;\n  output fuse_out;\n  sg13g2_buf_1 u_fuse (.A(fuse_in), .X(fuse_out));\n  $name u_block"] $text]
set chip $views/reports/${name}_chip.v
set file [open $chip w]
puts -nonewline $file $text
close $file
read_verilog $chip
link_design ${name}_chip

# FLOORPLAN
# The block sits 500 tracks in from the chip's south-west corner, on the
# 0.48 um by 0.42 um grid of its own pins.
set master [[ord::get_db] findMaster $name]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set left [expr {500 * 0.48}]
set bottom [expr {500 * 0.42}]
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $left}] [expr {$height + 2 * $bottom}]] \
    -core_area [list 0 0 [expr {$width + 2 * $left}] [expr {$height + 2 * $bottom}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set block [ord::get_db_block]
set macro [$block findInst u_block]
$macro setLocation [expr {round($left * $units)}] [expr {round($bottom * $units)}]
$macro setPlacementStatus FIRM

# The buffer goes to the middle of the keep-out, a quarter of the width by a
# third of the height at the block's north-east corner
set fuse [$block findInst u_fuse]
set fuse_x [expr {$left + round(0.875 * $width / 0.48) * 0.48}]
set fuse_y [expr {$bottom + round($height * 5.0 / 6 / 3.78) * 3.78}]
$fuse setLocation [expr {round($fuse_x * $units)}] [expr {round($fuse_y * $units)}]
$fuse setPlacementStatus FIRM

# Every chip pin on the north edge, so that the wires from the south and
# side pins run round the block
set_io_pin_constraint -region top:* -pin_names [get_ports *]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# ROUTING
set_routing_layers -signal Metal1-Metal5
global_route
detailed_route -output_drc $views/reports/route_trial_drc.rpt -droute_end_iter 10

set markers [file size $views/reports/route_trial_drc.rpt]
puts [format "%s  route-trial    %d nets to the block and the fuse buffer, %s" [expr {$markers ? "FAIL" : "PASS"}] \
    [llength [get_nets *]] [expr {$markers ? "router violations in route_trial_drc.rpt" : "no router violation"}]]
exit [expr {$markers ? 1 : 0}]

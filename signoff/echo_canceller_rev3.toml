include = ["signoff/echo_canceller.limits.toml", "signoff/power_sources.toml"]
name = "echo_canceller-rev3"
design = "$work/rev3/design.json"

[vars]
work = "build"

[files]
synth = "$work/eco/03/build/flat/orfs/results/ihp-sg13g2/echo_canceller/base/1_2_yosys.v"
odb = "$work/rev3/6_final.odb"
gds = "$work/rev3/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_mgmt_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_mgmt_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every reset pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_mgmt.request_level*", "u_bridge_smp.acknowledge_level*", "u_bridge_smp.ready_level*"]
reason = "bridge request, acknowledge and ready levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_mgmt.payload_*", "u_bridge_smp.payload_*"]
reason = "bridge payloads, held stable while their request or acknowledge is high and loaded by the receiving side only after its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains are stitched after global placement"

# ECO
[frozen]
start = "$work/rev2/6_final.odb"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the guard count is a metal-only change on spare cells of the base, whose flops are already clock-tree sinks and scan chain members, so only pins move between nets"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
